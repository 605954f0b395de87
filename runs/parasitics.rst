Parasitics in the flow's own timing
===================================

The flow times the routed layout itself in four places: after extraction
(``extract``), before the ECO's repairs (``eco_before``), after the ECO
(``finish``) and while writing the hand-off views. On the second whole
sign-off ``finish`` and the slow views session read hold misses of -0.451
ns at the inputs of the six ``RM_IHPSG13_1P_512x32`` macros, where
sign-off's own extraction and timing met hold at every corner
(``first_route.rst`` left the cause open). ``extract`` did not time, and
the ECO, which read its parasitics from SPEF files, saw -0.025 ns. All figures below are from the layout of that sign-off, built from
commit e3d229b with the ECO of 7d84a20, and timed with the SDC of e8f352e,
which is also the SDC of the current commit.

Cause
-----

``extract_parasitics`` fills only the database. The timer reads no wire
until a SPEF file is read back, and ``finish.tcl`` and ``views.tcl`` timed
straight after extraction. Every net was therefore timed as a bare pin
load::

   Found 43631 unannotated drivers.

On the clock tree ``clkbuf_0_clk`` drove 0.032 pF (two ``sg13g2_buf_16``
pins) where sign-off reads 0.061 pF. We read the worst path of the
``finish`` report, from ``u_ridge/cost_write_address[4]`` to
``u_backptr/u_macro/A_ADDR[1]``, both ways at the slow corner with
``report_checks -path_delay min -format full_clock_expanded -fields {slew
cap input_pins}``. The second column is the flow after the fix, which
gives sign-off's slack for this endpoint (+0.348 ns in its listing):

===============================  =============  ==============
slow corner                      no wires (ns)  extracted (ns)
===============================  =============  ==============
launch clock at the register     1.845          2.154
data at ``A_ADDR[1]``            2.492 (rise)   3.221 (fall)
data slew at ``A_ADDR[1]``       0.048          0.277
capture clock at ``A_CLK``       2.152          2.456
clock reconvergence pessimism    -0.091         -0.111
SRAM hold time                   0.833          0.477
slack                            -0.451         +0.348
===============================  =============  ==============

With wires, the data reached the SRAM 0.729 ns later and the capture clock
0.304 ns later. The data path from the ridge unit to the SRAM is mostly
wire, so it gained the most. The SRAM's hold time depends on the slews at
its pins, and with the sharp edges of bare pin loads it was 0.356 ns
larger. At the fast corner the same path read -0.207 ns against sign-off's
+0.055 ns. The ten worst hold endpoints of ``clk`` in the old ``finish``
report were all SRAM inputs.

We ruled out the other suspects on the same data:

* Several corners in one session: both corners loaded with sign-off's own
  SPEF files by ``read_spef -corner`` gave sign-off's worst slacks at both
  corners to the 10 ps printed (setup +0.03 and +1.99 ns, hold +0.18 and
  +0.03 ns). The design has no generated clock, so no latency is mixed
  between corners.
* ``read_spef`` without ``-corner``: the ECO already read one file per
  corner with ``-corner``.
* Via resistance: the platform's ``setRC.tcl`` leaves 2 ohm vias in the
  database, where sign-off sets the LEF's 20 ohm. Extraction gave the same
  total resistance either way, and the same total capacitance as sign-off
  (327.347 pF slow, 257.201 pF fast).
* Propagated clocks: the SDC's ``at_mean_arrival`` sets them once
  ``clock_tree_built`` is set, as every routed stage does.
* The SDC's hold window: the flow takes the fast window (0.4 ns) at both
  corners, and sign-off 0.6 ns at the slow corner. The worst input hold
  at the slow corner is on ``reg_clk`` inputs, which do not use the window.

A second, smaller effect came from the order of reading. The SDC picks its
reference registers for the port budgets from the timing it sees when it
is read. With the SPEF read after the SDC, ``finish`` read setup +0.047 ns
and hold +0.049 ns, both on port paths, instead of +0.034 and +0.027 ns.

Fix
---

``flow/common.tcl`` now has ``extract_corners``, which extracts once with
the platform's nominal rules and writes one SPEF per corner with the wire
capacitance scaled by 1.12 (slow) or 0.88 (fast), and
``read_extracted_constraints``, which reads the SPEF files, then the SDC,
then the SPEF files again. ``extract.tcl``, ``eco.tcl``, ``finish.tcl`` and
``views.tcl`` use both. ``adjust_rc`` scales the extracted values, not the
last adjusted ones: the old ``extract_slow.spef`` and ``extract_fast.spef``
already held 1.12 and 0.88 of nominal (326.991 and 256.922 pF).

==============  ========================  ========================  ========================
session         before (setup, hold ns)   after (setup, hold ns)    sign-off (setup, hold ns)
==============  ========================  ========================  ========================
extract         not timed                 +0.048, -0.025            not timed
finish          +0.128, -0.451            +0.034, +0.027            +0.034, +0.027
views, slow     +0.128, -0.451            +0.041, +0.181            +0.034, +0.181
views, fast     +2.188, -0.207            +1.991, +0.027            +1.989, +0.027
==============  ========================  ========================  ========================

``extract`` times the layout before the ECO's repairs, so sign-off has no
figure for it. The ECO's own ``eco_before`` read the same +0.048 and
-0.025 ns on the second sign-off. The views sessions drive the clock
ports ideally (below), which moves setup at the slow corner by 7 ps.

Hand-off views
--------------

``views.tcl`` runs once per corner with only that corner loaded. Each
session writes its own SPEF, reads it and writes its timing model from it:

=============================  ================================================
file                           contents
=============================  ================================================
``order_tracker_slow.spef``    nominal extraction, wire capacitance x 1.12
``order_tracker_fast.spef``    nominal extraction, wire capacitance x 0.88
``order_tracker_slow.lib``     timing model from the slow SPEF
``order_tracker_fast.lib``     timing model from the fast SPEF
=============================  ================================================

The nominal ``order_tracker.spef`` is no longer written. The two SPEF files
hold 327.347 and 257.201 pF of wire, exactly sign-off's figures for the
same layout. The SDC drives every input, ``clk`` and ``reg_clk`` included,
with ``sg13g2_buf_4``, and ``write_timing_model`` would count that cell
into every arc: it put the output of the first clock buffer 68 ps later at
the slow corner. The views sessions therefore leave the driving cell off
the clock ports, so the written ``order_tracker.sdc`` has none there
either. With wires, the models' clock-to-output delays grew by 0.47 ns at
the slow corner (``speed_data[31]`` at 1 fF: 3.006 to 3.474 ns) and by
0.20 ns at the fast one.

Interface timing
----------------

``make interface-timing`` prints the table below (script
``scripts/interface_timing.tcl``). It extracts the routed database
(``INTERFACE_DB``) with the flow's procedures, takes the worst path to each
endpoint at each corner, and files it by interface: output ports by
endpoint, input ports by startpoint, SRAM pins by endpoint or startpoint,
and the rest as register to register. Resets (recovery and removal) are
left out. Sign-off's column files the endpoints
of its own listings (``timing/func/CORNER/sta.tsv`` under
``INTERFACE_SIGNOFF``) by the same rule. For the model column each
corner's Liberty model is placed in a top of its own and timed in ``sta``
with the budgets that the flow found at each port, the SDC's loads and
uncertainty, and propagated clocks. Crossings between ``clk`` and
``reg_clk``, which the SDC bounds by ``set_max_delay``, are not timed
there. ``make interface-timing-rejects``
shows the script refusing a model that lacks a port, a table without the
flow's figures and a sign-off folder without listings.

Worst slack in ns, func mode, on the second sign-off's layout. Sign-off's
column is read from that run's own listings; the flow and model columns
were run on the same database and SPEF as described above:

================  ======  =====  ======  ========  ======
interface         corner  check  flow    sign-off  model
================  ======  =====  ======  ========  ======
input ports       slow    setup  +0.034  +0.034    +0.250
input ports       slow    hold   +0.199  +0.199    +0.373
input ports       fast    setup  +1.989  +1.989    +2.065
input ports       fast    hold   +0.051  +0.051    +0.115
output ports      slow    setup  +1.241  +1.241    +1.433
output ports      slow    hold   +0.455  +0.455    +0.476
output ports      fast    setup  +2.304  +2.304    +2.367
output ports      fast    hold   +0.027  +0.027    +0.114
SRAM inputs       slow    setup  +3.438  +3.438
SRAM inputs       slow    hold   +0.181  +0.181
SRAM inputs       fast    setup  +6.267  +6.267
SRAM inputs       fast    hold   +0.055  +0.055
SRAM outputs      slow    setup  +0.047  +0.047
SRAM outputs      slow    hold   +5.993  +5.993
SRAM outputs      fast    setup  +4.964  +4.964
SRAM outputs      fast    hold   +2.170  +2.170
reg-to-reg        slow    setup  +0.155  +0.155
reg-to-reg        slow    hold   +0.217  +0.217
reg-to-reg        fast    setup  +4.935  +4.935
reg-to-reg        fast    hold   +0.054  +0.054
================  ======  =====  ======  ========  ======

The flow now agrees with sign-off to the picosecond at every interface.
The models read every port better than the flow does, by up to 0.216 ns
(input setup, slow) and 0.087 ns (output hold, fast). ``write_timing_model``
leaves out the SDC's 5% derates: with the derates set to 1 and the clock
ports driven ideally in the flow's session as well, the input figures of
the flow and the models were equal at both corners (+0.429, +0.288, +2.138
and +0.089 ns). The outputs still differed by 0.035 to 0.080 ns. At
``res_data[17]`` the slow model's clock-to-output delay at 0.02 pF is
4.103 ns where the flow times 4.055 ns. The cause, found later, is in the
next section, and the views now leave it out; the model column above is
from the views before that change.

Clock-to-output of the models
-----------------------------

The difference at the outputs came from ``write_timing_model`` itself.
OpenSTA's source (``search/MakeTimingModel.cc``, ``makeGateModelTable``)
builds each output table as the session's arrival at the port, plus the
driver cell's delay at each load of the table's axis, less the driver's
delay at the load that the delay calculator gives for the port pin. The
arrival holds the SDC's ``set_load`` of 0.020 pF on every output; the
subtracted delay does not. A top that adds its own load at the port then
counts our 0.020 pF a second time. The output drivers are ``sg13g2_buf_1``,
about 4.6 ps/fF at slow, hence the 80 to 92 ps. Our earlier attempt set the
loads to zero after a timing report and changed nothing: the timer keeps
the nets it reduced from the SPEF with the load they were first timed with,
until the SPEF is read again.

Shown first with plain OpenSTA on run 6's hand-off netlist, SPEF and SDC
(slow corner): the model of a session without ``set_load`` read
``reg_ack`` at 1.2935 ns for 0.025 pF, against 1.2940 ns flat; with the
SDC's loads it read 1.3736 ns. ``flow/views.tcl`` now sets the outputs'
load to zero and reads the corner's SPEF again before it writes the model.
``make check-port-timing`` on run 7's layout with that ``views.tcl``
(only the views and the hand-off rebuilt), largest clock-to-output per
group on the rising edge: flat, then the model's difference before (run
6's hand-off, same script) and after:

===========  ======  ==========  ============  ===========
group        corner  flat (ns)   model before  model after
===========  ======  ==========  ============  ===========
``reg_*``    slow    1.412       +92 ps        -1 ps
``res_*``    slow    4.080       +107 ps       -1 ps
``speed_*``  slow    4.084       +107 ps       -1 ps
``reg_*``    fast    0.590       +39 ps        -1 ps
``speed_*``  fast    1.762       +44 ps        -1 ps
===========  ======  ==========  ============  ===========

The "before" column is the difference between the group maxima that run
6's own check printed (its flat figures belong to run 6's layout). After the
change the largest difference of any port is 1 ps at both corners, and
``PORT TIMING PASS`` was printed for both models (222 ports each).

Not checked
-----------

* The ECO's repairs and reroute did not run with the new reading order.
  Only its reading and ``eco_before`` report did (+0.048, -0.025 ns, as
  before), and ``extract``, ``finish`` and both views sessions ran on the
  second sign-off's databases.
* Sign-off was not run on the new views, and no top reads them yet.
* The shift mode is not in the table, since the flow times func alone.
