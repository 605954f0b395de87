Release 1.0
===========

Release 1.0 of the order tracker is the design of commit 3346e18.

Signed-off run
--------------

Run 8 (``final_signoff.rst``): ``make signoff THREADS=8`` on a clean clone
of 651c7b3 with an empty HOME, 09:16 to 11:05 UTC on 2026-12-24 (1 h 49
min; the flow to the finished database 44 min, sign-off's DRC 3,470 s).
Closing line::

    SIGNOFF PASS order_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Then, on the same build folder, ``signoff run signoff/order_tracker.toml
--release --out build/signoff-release -j 6`` (about 11 min)::

    SIGNOFF PASS order_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

The commit that carries this record differs from 651c7b3 only in the
README, ``doc/`` and ``runs/``, none of which the build reads.

Release run
-----------

``make signoff THREADS=8`` on a clean clone of 3346e18, the release commit,
with an empty HOME, 11:53:33 to 13:12:16 UTC on 2026-12-24 (1 h 19
min; sign-off's DRC 2,330 s), then ``signoff run
signoff/order_tracker.toml --release --out build/signoff-release -j 8``,
done at 13:19:52. Closing lines::

    SIGNOFF PASS order_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS order_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``--record`` left ``runs/signoff.csv`` unchanged from run 8's, and its
finished database has the same sha256 as run 8's (8db8b5bf...), so the
views listed above are those of the release.

Views built
-----------

``build/handoff/`` of run 8, from its MANIFEST (source revision 651c7b3560e4,
final database sha256 8db8b5bf...):

==================================  ===========  ==========================================
file                                bytes        made by
==================================  ===========  ==========================================
``order_tracker.gds``               64,455,548   ``make final``, KLayout def2stream
``order_tracker.lef``               37,425       ``make views``, write_abstract_lef
``order_tracker.def``               63,574,061   ``make views``, write_def
``order_tracker.v``                 10,119,630   ``make views``, scan netlist without supply pins
``order_tracker_power.v``           22,875,689   ``make views``, with supply pins
``order_tracker_chains.txt``        355,092      ``make handoff``, chains traced in the database
``order_tracker_slow.lib``          161,513      ``make views``, write_timing_model, slow session
``order_tracker_fast.lib``          161,540      ``make views``, write_timing_model, fast session
``order_tracker_slow.spef``         47,902,823   ``make views``, wire capacitance x 1.12
``order_tracker_fast.spef``         47,928,425   ``make views``, wire capacitance x 0.88
``order_tracker_func_slow.sdc``     98,515       ``make handoff``, write_sdc
``order_tracker_func_fast.sdc``     95,791       ``make handoff``, write_sdc
``order_tracker_shift_slow.sdc``    1,005,863    ``make handoff``, write_sdc
``order_tracker_shift_fast.sdc``    1,003,139    ``make handoff``, write_sdc
==================================  ===========  ==========================================

Our checks of the views (``make check-views``) passed in the run: the
abstract against the DEF and GDS, the four SDCs read by plain OpenSTA, the
models' port timing within 1 ps of flat timing at both corners, and the
scan shift simulation on the hand-off netlist.

Open at release
---------------

Nothing is open for sign-off. The README's "What is open" lists what stays
open beyond it: the clock tree's power, hold cells fixed only by buffers,
three mutant survivors, the planned size, DR-18 and the models' output
hold at the slow corner.
