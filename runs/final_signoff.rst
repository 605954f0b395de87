Run 8: the signed-off run
=========================

``make signoff THREADS=8`` on a clean clone of 651c7b3 with an empty HOME,
started 09:16 and ended 11:05 UTC on 2026-12-24 (1 h 49 min): the flow to
the finished database in 44 minutes, the hand-off folder, our own scripts,
then ``signoff run signoff/order_tracker.toml --record``. 651c7b3 differs
from run 7's c9d3e0e in ``flow/views.tcl`` alone (the models are written
without output load, ``parasitics.rst``), so the flow's stages and their
figures equal run 7's.

Closing lines of the sign-off::

    PASS  drc          3 of 3 items passed, 3470 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS order_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own script of ``make signoff`` passed first (make stops at the first
that fails): check-floorplan and its rejects, clock-tree and its rejects,
clock-gating and its rejects, scan-shift and its rejects, four-state and
its rejects, the engine bench, check-views and check-views-rejects.
``signoff/pending`` was empty.

Then ``signoff run signoff/order_tracker.toml --release --out
build/signoff-release -j 6`` on the same build folder::

    PASS  drc          3 of 3 items passed, 496 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS order_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

From sign-off's ``report.json`` of the run, and our scripts' logs:

==========================================  ==========================================
figure                                      run 8
==========================================  ==========================================
setup slack, func (slow)                    +0.047 ns, ``u_sums`` A_DOUT[15] to ``u_ridge/sum_capture[15]``
hold slack, func (fast)                     +0.051 ns, ``reg_addr[4]`` to ``u_bridge.bridge_address[4]``
setup / hold slack, shift                   +4.138 ns (recovery) / +0.051 ns
clk insertion, skew (slow, own script)      2.478 ns, 0.469 ns over 6,089 sinks
clk port registers (slow, fast)             2.133 to 2.353 ns, 0.991 to 1.081 ns (139)
reg_clk insertion, skew (slow)              0.845 ns, 0.054 ns
clock slew (typical), clk port skew         86.7 ps, 0.241 ns
power (typical, workload)                   35.21 mW, clock 21.90 mW
static IR drop                              0.087% (1.04 mV)
DRC, LVS, antennas                          clean, clean, none
placed cells (sign-off)                     43,361
cell area, utilisation                      784,590 um2, 63.0%
wire length                                 1,958,640 um (Metal2 566, Metal3 891, Metal4 259, Metal5 243 mm)
coverage, mutants                           100% lines and branches; 93.3% all, 95.0% control
equivalence                                 ``rtl`` 7 of 7, ``equiv`` 6 of 6 items; 51 of 19,512 points on random cycles
==========================================  ==========================================

Cell classes (``make cell-counts`` on the run's database): 35,652 logic,
634 ties, 1 lockup latch, 1,816 clock buffers and 311 dummy loads, 615
hold buffers, 4,309 other repair buffers, 23 antenna diodes. Hold buffers
by class (``make hold-classes``): 289 register to SRAM, 146 input port to
flop, 80 register to output port, 77 scan, 14 register to flop, 3 input
port to gate, 4 input port to scan, 2 register to gate (615).

Interfaces (``make interface-timing`` on the run's database, slack in ns;
the model column is from the corrected models, which carry neither the
derates nor the clock uncertainty):

================  ======  =====  ======  ========  ======
interface         corner  check  flow    sign-off  model
================  ======  =====  ======  ========  ======
input ports       slow    setup  0.144   0.144     0.312
input ports       slow    hold   0.199   0.199     0.373
input ports       fast    setup  1.978   1.978     2.054
input ports       fast    hold   0.051   0.051     0.115
output ports      slow    setup  0.865   0.865     1.141
output ports      slow    hold   0.455   0.455     0.395
output ports      fast    setup  2.067   2.067     2.180
output ports      fast    hold   0.051   0.051     0.105
SRAM inputs       slow    setup  3.435   3.435
SRAM inputs       slow    hold   0.181   0.181
SRAM inputs       fast    setup  6.270   6.270
SRAM inputs       fast    hold   0.056   0.056
SRAM outputs      slow    setup  0.047   0.047
SRAM outputs      slow    hold   5.993   5.993
SRAM outputs      fast    setup  4.964   4.964
SRAM outputs      fast    hold   2.170   2.170
reg-to-reg        slow    setup  0.155   0.155
reg-to-reg        slow    hold   0.216   0.216
reg-to-reg        fast    setup  4.935   4.935
reg-to-reg        fast    hold   0.054   0.054
================  ======  =====  ======  ========  ======

The views' port timing (``make check-port-timing``) agrees with flat
timing of the hand-off netlist and SPEF to 1 ps at every port at both
corners (222 ports each).

Pictures and paths: ``layout.png`` and ``congestion.png`` were drawn from
this run's database (``make pictures``; busiest bin at 47% of its tracks),
and ``final_paths.txt`` held the worst setup and hold paths from
sign-off's listings. The release 1.1 run's have replaced all three; this
run's are in their history.

Notes that sign-off printed
---------------------------

These are the command's own notes, each a limit of what it checked:

* equivalence is compared with ``scan_en`` and ``test_mode`` at 0, and the
  scan outputs are not compared; 51 of 19,512 points rest on 20,000 random
  cycles (``u_interp.operand``);
* DRC and LVS treat the SRAMs as black boxes, and density was not checked;
* the nominal extraction rules give the corners as capacitance x 1.12 and
  x 0.88;
* power comes from an activity run without cell delays, so glitch power is
  left out;
* three mutants survive (the bridge's capture enable, a lane's clock-gate
  ``run`` term, ``read_odd``'s reset), as listed in ``tb/README.rst``;
* under ``--release`` the kit's extra DRC rules were not run, since the
  design has over 10,000 cells.
