Release 1.1
===========

Release 1.1 of the order tracker is the design of commit 7c6799a. It keeps
the function, outline and limits of release 1.0 (commit 3346e18) and
changes the clock tree (``clock_power.rst``): clock power 10.11 mW
against 21.90 mW, block power 23.36 mW against 35.21 mW, in sign-off's
power run (typical corner, ``+test=workload``).

Release run
-----------

``make signoff THREADS=8`` on a clean clone of 7c6799a with an empty
HOME, 22:59:02 on 2026-12-24 to 00:51:39 UTC on 2026-12-25 (1 h 53 min;
the finished database at 23:40, 41 min in; sign-off's DRC 3,619 s). Every
own script passed: check-floorplan, clock-tree, clock-gating, scan-shift,
four-state, each with its rejects, the engine bench, check-views and
check-views-rejects, eco-slew-parse and eco-slew-parse-rejects.
``signoff/pending`` was empty. Closing lines::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS order_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Then, on the same build folder, ``signoff run signoff/order_tracker.toml
--release --out build/signoff-release -j 8``, done at 01:02:16::

    PASS  drc          3 of 3 items passed, 523 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS order_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

The finished database has sha256 ee899348...; the build of clock attempt 2
with the ECO's slew fix (``clock_power.rst``) gave the same file, so the
figures measured on that build are this run's too.

The commit that carries this record differs from 7c6799a in the README,
``doc/``, ``runs/``, ``model/make_cases.py`` and ``tests/cases/README.rst``
(the generated index of the cases, which 7c6799a had edited by hand and
which CI's case check then failed). The build and sign-off read none of
them.

Figures
-------

From sign-off's ``report.json`` of the run, and our scripts' logs on the
same build:

==========================================  ==========================================
figure                                      release run of 1.1
==========================================  ==========================================
setup slack, func (slow)                    +0.110 ns, ``spec_valid`` to ``u_writer/spec_ready``
hold slack, func (fast)                     +0.043 ns, ``res_ready`` to ``u_interp/store_write_pointer[1]``
setup / hold slack, shift                   +2.802 ns (recovery, ``rst_n``) / +0.043 ns
clk insertion, skew (slow, own script)      2.519 ns, 0.418 ns over 6,089 sinks (fast 1.096, 0.167)
clk port registers (slow, fast)             2.245 to 2.487 ns, 0.995 to 1.085 ns (139)
reg_clk insertion, skew (slow)              0.772 ns, 0.032 ns
clock slew (typical), clk port skew         105.9 ps, 0.247 ns
power (typical, workload)                   23.36 mW, clock 10.11 mW
static IR drop                              0.071% (0.85 mV, VSS)
DRC, LVS, antennas                          clean, clean, none
placed cells (``make cell-counts``)         43,252
cell area (sign-off)                        731,209 um2
wire length                                 1,945,682 um (Metal2 565, Metal3 884, Metal4 256, Metal5 241 mm)
coverage, mutants                           100% lines and branches; 93.3% all, 95.0% control
equivalence                                 ``rtl`` 7 of 7, ``equiv`` 6 of 6 items; 51 of 19,512 points on random cycles
==========================================  ==========================================

Cell classes (``make cell-counts``): 35,652 logic, 634 ties, 1 lockup
latch, 1,830 clock buffers and 309 dummy loads, 512 hold buffers, 4,314
other repair buffers, 24 antenna diodes. Hold buffers by class (``make
hold-classes``): 195 register to SRAM, 126 input port to flop, 92 register
to output port, 69 scan, 21 register to flop, 3 register to gate, 2 input
port to gate, 2 input port to scan, 2 input port to SRAM (512).

Interfaces (``make interface-timing`` on the run's build, slack in ns):

================  ======  =====  ======  ========  ======
interface         corner  check  flow    sign-off  model
================  ======  =====  ======  ========  ======
input ports       slow    setup  0.112   0.110     0.378
input ports       slow    hold   0.195   0.194     0.331
input ports       fast    setup  2.026   2.024     2.117
input ports       fast    hold   0.042   0.043     0.100
output ports      slow    setup  0.881   0.883     1.122
output ports      slow    hold   0.454   0.454     0.425
output ports      fast    setup  2.069   2.071     2.166
output ports      fast    hold   0.075   0.073     0.145
SRAM inputs       slow    setup  3.269   3.269
SRAM inputs       slow    hold   0.104   0.104
SRAM inputs       fast    setup  6.126   6.126
SRAM inputs       fast    hold   0.051   0.051
SRAM outputs      slow    setup  0.358   0.358
SRAM outputs      slow    hold   5.689   5.689
SRAM outputs      fast    setup  5.105   5.105
SRAM outputs      fast    hold   2.050   2.050
reg-to-reg        slow    setup  0.113   0.113
reg-to-reg        slow    hold   0.187   0.187
reg-to-reg        fast    setup  4.927   4.927
reg-to-reg        fast    hold   0.052   0.052
================  ======  =====  ======  ========  ======

The views' port timing (check-views) agrees with flat timing of the
hand-off netlist and SPEF to 1 ps at every port at both corners (222 ports
each).

``layout.png``, ``congestion.png`` (busiest bin at 46% of its tracks) and
``clock_tree.png`` are drawn from this run's database by ``make pictures``.
``final_paths.txt`` held this run's worst setup and hold paths, cut from
sign-off's listings by ``make final-paths`` (``scripts/path_excerpts.py``)
after the release record was made, until the release 1.2 run's replaced
them (this run's are in the history of that file).

Views built
-----------

``build/handoff/`` of the run, from its MANIFEST (source revision
7c6799a98a25, final database sha256 ee899348...):

==================================  ===========  ==========================================
file                                bytes        made by
==================================  ===========  ==========================================
``order_tracker.gds``               65,370,392   ``make final``, KLayout def2stream
``order_tracker.lef``               37,425       ``make views``, write_abstract_lef
``order_tracker.def``               64,690,003   ``make views``, write_def
``order_tracker.v``                 10,111,006   ``make views``, scan netlist without supply pins
``order_tracker_power.v``           23,739,480   ``make views``, with supply pins
``order_tracker_chains.txt``        355,092      ``make handoff``, chains traced in the database
``order_tracker_slow.lib``          161,538      ``make views``, write_timing_model, slow session
``order_tracker_fast.lib``          161,539      ``make views``, write_timing_model, fast session
``order_tracker_slow.spef``         48,122,628   ``make views``, wire capacitance x 1.12
``order_tracker_fast.spef``         48,148,303   ``make views``, wire capacitance x 0.88
``order_tracker_func_slow.sdc``     95,505       ``make handoff``, write_sdc
``order_tracker_func_fast.sdc``     102,191      ``make handoff``, write_sdc
``order_tracker_shift_slow.sdc``    1,002,853    ``make handoff``, write_sdc
``order_tracker_shift_fast.sdc``    1,009,539    ``make handoff``, write_sdc
==================================  ===========  ==========================================

Notes that sign-off printed
---------------------------

As at release 1.0: equivalence is compared with ``scan_en`` and
``test_mode`` at 0, scan outputs not compared, and 51 of 19,512 points rest
on 20,000 random cycles (``u_interp.operand``); DRC and LVS treat the SRAMs
as black boxes and density was not checked; power comes from an activity
run without cell delays, so glitch power is left out; three mutants survive
(the bridge's capture enable, a lane's clock-gate ``run`` term,
``read_odd``'s reset); under ``--release`` the kit's extra DRC rules were
not run, since the design has over 10,000 cells.
