Release 1.3
===========

Release 1.3 of the order tracker is the design of commit 815e27b. It has
the two levels of release 1.2, built from one checkout by one ``make
signoff``:

==========================  ======================================  ============================================
level                       configuration                           what it is
==========================  ======================================  ============================================
``order_tracker``           ``signoff/order_tracker.toml``          the base, built again with the recovery of
                                                                    ``recovery.rst`` and the clock power of
                                                                    ``clock_power.rst`` (Release 1.3: buffers
                                                                    by their power)
``order_tracker_eco1``      ``signoff/order_tracker_eco1.toml``     the base's finished database with ECO 1
                                                                    wired into its spares, metal only
                                                                    (``eco1.rst``); the level that the chip
                                                                    receives
==========================  ======================================  ============================================

RTL, testbench, model, ``eco/`` patches and the locked cases are those of
release 1.2. The function of the ECO level is release 1.2's ECO level.

Release run
-----------

``make signoff THREADS=8`` on a clean clone of 815e27b with an empty
HOME, 16:22:32 to 18:57:08 UTC on 2026-12-25 (2 h 35 min), pinned to eight
cores. Both levels were built from nothing: synthesis to the base's
finished database took 40 min (``finish.odb`` at 17:02:45), the ECO level's finished database followed at 18:06:34, 7 min after
the base's sign-off. Sign-off's DRC took 2,770 s at the base and 2,404 s at the ECO
level. ``signoff/pending`` was empty.

A second clone, of commit 92ed829 (one line on 815e27b, kept off main:
the same flow with a bound of 0.06 ns in place of 0.03 on a branch's added
delay, ``clock_power.rst``), ran side by side on cores 7 to 14, one of
them shared with the release run, until 17:28. Its power passed (the clock
estimate of ``scripts/stage_power.tcl``'s method on its ECO database was
9.70 mW against 9.74 for 815e27b), but sign-off's
``electrical`` failed on one routed data net, ``u_cost1/u_macro/A_ADDR[3]``
at 0.646 ns against the SRAM's 0.5952 ns at the slow corner, and the run
was stopped during the base's DRC.

Every own script passed at both levels. At the base: check-floorplan,
clock-tree, clock-gating, scan-shift, four-state, each with its rejects,
the engine bench, check-views and check-views-rejects, eco-slew-parse and
eco-slew-parse-rejects, check-spares and check-spares-rejects. At the ECO
level the same, and eco1-gates, eco1-gates-rejects, eco1-diff,
eco1-compare, compare-wires-rejects, compare-arrivals-rejects,
eco1-slew-parse, eco1-slew-parse-rejects and eco1-rejects.

Closing lines of the base::

    PASS  drc          3 of 3 items passed, 2770 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS order_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of the ECO level::

    PASS  frozen       10 of 10 items passed, 138 s
    PASS  drc          3 of 3 items passed, 2404 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS order_tracker_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Then, on the same build folder, each level's ``signoff run ... --release``
with its own ``--out`` (``build/signoff-release`` and
``build/eco1/signoff-release``, ``-j 7`` each). The base's started at
18:01:40, beside the ECO level's sign-off, and passed at 18:11:10::

    PASS  drc          3 of 3 items passed, 457 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS order_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO level's started at 19:05:57, after the ECO level's sign-off, and
passed at 19:16:58::

    PASS  frozen       10 of 10 items passed, 157 s
    PASS  drc          3 of 3 items passed, 570 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS order_tracker_eco1: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

From sign-off's ``report.json`` of each level, and our scripts' logs on the
same build:

======================================  =============================================  ======================================
figure                                  ``order_tracker``                              ``order_tracker_eco1``
======================================  =============================================  ======================================
setup slack, func (slow)                +0.085 ns, ``scan_en`` to a lane gate's        +0.085 ns, the same path
                                        ``SCE``
hold slack, func (fast)                 +0.023 ns,                                     +0.023 ns, the same path
                                        ``u_traceback/backptr_read_address[6]`` to
                                        ``u_backptr/u_macro/A_ADDR[6]``
setup / hold slack, shift               +4.089 / +0.023 ns                             +4.086 / +0.023 ns
clk insertion, skew (slow, own script)  2.531, 0.564 ns over 6,156 sinks               2.531, 0.564 ns
clk insertion, skew (fast, own script)  1.082, 0.206 ns                                1.082, 0.206 ns
clk port registers, slow                2.174 to 2.430 ns (139)                        2.174 to 2.430 ns
clk port registers, fast                0.960 to 1.036 ns                              0.960 to 1.036 ns
clock slew (typical), clk port skew     136.1 ps, 0.322 ns                             136.1 ps, 0.322 ns
power (typical, workload)               23.04 mW, clock 9.43 mW                        23.04 mW, clock 9.43 mW
static IR drop                          0.063% (0.76 mV)                               0.063% (0.76 mV)
DRC, LVS, antennas                      clean, clean, none                             clean, clean, none
frozen: added, removed, resized, moved  n/a                                            0, 0, 0, 0
frozen: nets rerouted                   n/a                                            53
masks unchanged from the base           n/a                                            Via4, Metal5, TopVia1, TopMetal1,
                                                                                       TopVia2, TopMetal2
placed cells (``make cell-counts``)     44,661 (897 spares and 294 ties)               44,661 (23 spares used)
cell area (sign-off)                    747,288 um2                                    747,288 um2
wire length                             2,065,902 um                                   2,068,475 um
wire on Metal2, 3, 4, 5                 582, 914, 307, 262 mm                          584, 915, 307, 262 mm
coverage, lines and branches            100%, 100%                                     100%, 100% (patched copy)
mutants, all and control                93.3%, 95.0%                                   93.3%, 95.0% (patched copy)
======================================  =============================================  ======================================

Cell classes at the base (``make cell-counts`` on the run's finished
database, scripts of 815e27b): 35,500 logic, 634 ties, 897 spares and 294
of their ties, 1 lockup latch, 1,796 clock buffers and delay cells, 152
clock gates, 317 dummy loads, 541 hold buffers, 4,529 other repair buffers
(3,146 from placement, 1,155 fanout, 203 port, 12 setup, 11 wire, 2 slew),
32 antenna diodes.

Hold cells by class at the base (``make hold-classes``): 218 register to
SRAM, 125 input port to flop, 74 register to output port, 63 register to
scan input, 53 register to flop, 4 register to gate, 2 input port to gate,
2 input port to scan input (541).

Clock power at the base, from sign-off's instance list summed by cell
(``runs/clock_power.rst``): 9.43 mW, of which ``sg13g2_buf_4`` 5.37,
``sg13g2_buf_8`` 2.83, ``sg13g2_dlygate4sd1_1`` 0.48, the 152 gates 0.37
and ``sg13g2_buf_16`` 0.21 mW (the first release 1.3 base: 10.14 mW, with
``sg13g2_buf_8`` 4.01 and ``sg13g2_buf_16`` 0.70).

Against the targets of release 1.3 (the README's Release 1.3 table):
power, insertion and the ECO's reach and arrivals are met; skew (0.564
against 0.45 ns), the port registers' margin (2.174 ns slow against 2.2,
0.960 ns fast against 0.965) and the hold count (541 against 400) are
missed, each worse than on the first base, whose tree had the larger
buffers. The README lists them as open with their causes.

The worst setup path at both levels runs from the ``scan_en`` port to the
test-enable pin of a lane's clock gate (``u_engine/gen_group[0].gen_lane[5]
.u_lane/u_gate.u_cell/SCE``); sign-off's worst data-pin slew, at both
levels, is ``u_cost0/u_macro/A_DIN[17]`` at 0.589 ns against the SRAM's
0.5952 ns at the slow corner, 6 ps inside.

Interfaces at the ECO level (``make interface-timing LEVEL=eco1`` on the
run's build after the sign-off of both levels, with the script of
815e27b; slack in ns):

================  ======  =====  ======  ========  ======
interface         corner  check  flow    sign-off  model
================  ======  =====  ======  ========  ======
input ports       slow    setup  0.085   0.085     0.298
input ports       slow    hold   0.191   0.191     0.307
input ports       fast    setup  1.976   1.977     2.055
input ports       fast    hold   0.049   0.049     0.090
output ports      slow    setup  1.112   1.112     1.387
output ports      slow    hold   0.477   0.477     0.482
output ports      fast    setup  2.283   2.283     2.381
output ports      fast    hold   0.065   0.066     0.119
SRAM inputs       slow    setup  3.574   3.574
SRAM inputs       slow    hold   0.183   0.183
SRAM inputs       fast    setup  6.169   6.169
SRAM inputs       fast    hold   0.023   0.023
SRAM outputs      slow    setup  0.390   0.390
SRAM outputs      slow    hold   5.809   5.809
SRAM outputs      fast    setup  5.123   5.123
SRAM outputs      fast    hold   2.113   2.113
reg-to-reg        slow    setup  0.235   0.235
reg-to-reg        slow    hold   0.147   0.147
reg-to-reg        fast    setup  4.941   4.941
reg-to-reg        fast    hold   0.049   0.049
================  ======  =====  ======  ========  ======

The worst setup slack is now on the input ports (``scan_en`` into a lane
gate's test enable, +0.085 ns), where release 1.2's was the SRAM read path
(+0.189 ns, now +0.390 ns); the worst hold is on an SRAM input
(``u_backptr`` address, +0.023 ns against +0.048 ns at release 1.2).

``final_paths.txt`` holds the ECO level's worst setup and hold paths, cut
from sign-off's listings by ``make final-paths LEVEL=eco1`` after the
release checks.

Views built
-----------

``build/handoff/`` (base) and ``build/eco1/handoff/`` (ECO level) of the
run, from their MANIFESTs; the second is what the chip receives. The base's
names source revision 815e27bdc64d, the ECO level's "815e27bdc64d (run
records changed since: runs/signoff.csv)", since the base's ``--record``
had rewritten that file in the clone before the ECO level's folder was
written:

==================================  ============  ============  ==========================================
file                                base bytes    ECO bytes     made by
==================================  ============  ============  ==========================================
``order_tracker.gds``               66,846,918    66,868,970    ``make final``, KLayout def2stream
``order_tracker.lef``               120,155       120,155       ``make views``, write_abstract_lef, then
                                                                ``flow/abstract_antenna.py``
``order_tracker.def``               65,681,289    65,698,349    ``make views``, write_def
``order_tracker.v``                 10,236,326    10,237,580    ``make views``, scan netlist without supply
                                                                pins
``order_tracker_power.v``           23,646,415    23,647,669    ``make views``, with supply pins
``order_tracker_chains.txt``        356,700       356,700       ``make handoff``, chains traced in the
                                                                database
``order_tracker_spares.txt``        114,139       114,139       ``make handoff``, every spare with its
                                                                place and state
``order_tracker_slow.lib``          161,538       161,538       ``make views``, write_timing_model, slow
                                                                session
``order_tracker_fast.lib``          161,538       161,538       ``make views``, write_timing_model, fast
                                                                session
``order_tracker_slow.spef``         49,598,822    49,634,334    ``make views``, wire capacitance x 1.12
``order_tracker_fast.spef``         49,625,117    49,660,686    ``make views``, wire capacitance x 0.88
``order_tracker_func_slow.sdc``     98,272        94,118        ``make handoff``, write_sdc
``order_tracker_func_fast.sdc``     93,410        93,410        ``make handoff``, write_sdc
``order_tracker_shift_slow.sdc``    1,010,980     1,006,826     ``make handoff``, write_sdc
``order_tracker_shift_fast.sdc``    1,006,118     1,006,118     ``make handoff``, write_sdc
==================================  ============  ============  ==========================================

The abstract is the same file at both levels (sha256 80b0c469...). Each
timing model is written in a session with its corner alone
(``flow/views.tcl``), so the fast model does not take the slow corner's
delays.

The layout picture of the release base is ``release_1.3_layout.png``
(``make pictures`` on the run's build; cells coloured by unit, SRAMs grey,
spare groups black).

CI
--

``.ci/run`` passes on the release commit itself with an empty HOME: a
clean clone of 815e27b ran ``env -i PATH=... HOME=<empty folder>
PYTHON_EXE=... sh .ci/run`` on the build machine from 17:28:28 to 17:40:57
(12.5 min, on seven cores beside the release run) and exited 0. The
commits after 815e27b change records and documents only, and CI runs on
each landing.

Notes that sign-off printed
---------------------------

As at release 1.2: equivalence is compared with ``scan_en`` and
``test_mode`` at 0, scan outputs not compared, and 51 points rest on
20,000 random cycles (``u_interp.operand``); DRC and LVS treat the SRAMs
as black boxes and density was not checked; power comes from an activity
run without cell delays; three mutants survive (the bridge's capture
enable, a lane's clock-gate ``run`` term, ``read_odd``'s reset). Under
``--release`` the kit's extra DRC rules were not run, since the design has
over 10,000 cells.
