Release 1.2
===========

Release 1.2 of the order tracker is the design of commit 7ae3109. It has
two levels, built from one checkout by one ``make signoff``:

==========================  ======================================  ============================================
level                       configuration                           what it is
==========================  ======================================  ============================================
``order_tracker``           ``signoff/order_tracker.toml``          the base: release 1.1 with 58 groups of
                                                                    spare cells (``spares.rst``)
``order_tracker_eco1``      ``signoff/order_tracker_eco1.toml``     the base's finished database with ECO 1
                                                                    wired into its spares, metal only
                                                                    (``eco1.rst``); the level that the chip
                                                                    receives
==========================  ======================================  ============================================

ECO 1 adds the sticky flag ``STATUS.ADDRESS_REFUSED`` (bit 5) and raises
the revision in ``ID`` bits 15:8 to 0x02 (``doc/interface.rst`` as patched
by ``eco/30-interface.patch``). The hand-off abstract now carries antenna
figures on every signal pin (``doc/integration.rst``, Antenna figures).

Release run
-----------

``make signoff THREADS=8`` on a clean clone of 7ae3109 with an empty
HOME, 06:50:01 to 09:06:15 UTC on 2026-12-25 (2 h 16 min). Both levels
were built from nothing: synthesis to the base's finished database took
29 min (finish.odb at 07:19), the ECO stage 2 min (08:10:53 to 08:12:44).
Sign-off's DRC took 2,574 s at the base and 2,689 s at the ECO level.
``signoff/pending`` was empty.

Every own script passed at both levels. At the base: check-floorplan,
clock-tree, clock-gating, scan-shift, four-state, each with its rejects,
the engine bench, check-views and check-views-rejects, eco-slew-parse and
eco-slew-parse-rejects, check-spares and check-spares-rejects. At the ECO
level the same, and eco1-gates and eco1-gates-rejects, eco1-diff,
eco1-compare, compare-wires-rejects and compare-arrivals-rejects.

Closing lines of the base::

    PASS  drc          3 of 3 items passed, 2574 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS order_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of the ECO level::

    PASS  frozen       10 of 10 items passed, 130 s
    PASS  drc          3 of 3 items passed, 2689 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS order_tracker_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Then, on the same build folder, each level's ``signoff run ... --release``
with its own ``--out`` (``build/signoff-release`` and
``build/eco1/signoff-release``, ``-j 7`` each, side by side), started at
09:07:14. Both passed, the base's done at 09:17:44 and the ECO level's at
09:18:25. The base::

    PASS  drc          3 of 3 items passed, 505 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS order_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO level::

    PASS  frozen       10 of 10 items passed, 195 s
    PASS  drc          3 of 3 items passed, 612 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS order_tracker_eco1: 31 passed; not applicable: rebuilt, levels, faults

The finished databases are the same files as those of the development
runs: base sha256 c01931f9..., ECO level bb48534b..., so the figures
measured on those builds (``spares.rst``, ``eco1.rst``) are this run's
too.

``runs/signoff.csv`` holds the 16 figures of each level that this run
recorded; commit cdd0953, the first after 7ae3109, carries them. The ECO level's manifest
names the source revision ``7ae3109e1e3e-dirty``: by the time the ECO
level's hand-off folder was written, the base's ``--record`` had already
rewritten ``runs/signoff.csv`` in the clone, and no other file differed.
Since commit a8770e1 the manifest names a change under ``runs/`` alone as
changed run records.

Figures
-------

From sign-off's ``report.json`` of each level, and our scripts' logs on the
same build:

======================================  =============================================  ======================================
figure                                  ``order_tracker``                              ``order_tracker_eco1``
======================================  =============================================  ======================================
setup slack, func (slow)                +0.189 ns, ``u_sums/u_macro`` to               +0.189 ns, the same path
                                        ``u_ridge/sum_capture[15]``
hold slack, func (fast)                 +0.048 ns, ``u_ridge/backptr_write_data[20]``  +0.048 ns, the same path
                                        to ``u_backptr/u_macro``
setup / hold slack, shift               +4.192 / +0.048 ns                             +3.458 / +0.049 ns
clk insertion, skew (slow, own script)  2.623, 0.510 ns over 6,147 sinks               2.622, 0.510 ns
clk insertion, skew (fast, own script)  1.151, 0.214 ns                                1.152, 0.215 ns
clk port registers, slow                2.324 to 2.623 ns (139)                        2.323 to 2.622 ns
clk port registers, fast                1.036 to 1.146 ns                              1.036 to 1.146 ns
reg_clk insertion, skew (slow)          0.769, 0.033 ns                                0.771, 0.032 ns
clock slew (typical), clk port skew     99.6 ps, 0.300 ns                              99.6 ps, 0.300 ns
power (typical, workload)               23.95 mW, clock 10.40 mW                       23.95 mW, clock 10.40 mW
static IR drop                          0.071% (0.85 mV)                               0.071% (0.85 mV)
DRC, LVS, antennas                      clean, clean, none                             clean, clean, none
frozen: added, removed, resized, moved  n/a                                            0, 0, 0, 0
frozen: nets rerouted                   n/a                                            56
masks unchanged from the base           n/a                                            TopVia1, TopMetal1, TopVia2, TopMetal2
placed cells (``make cell-counts``)     44,296 (986 spares and ties)                   44,296 (23 spares used)
cell area (sign-off)                    745,210 um2                                    745,210 um2
wire length                             1,972,640 um                                   1,982,118 um
wire on Metal2, 3, 4, 5                 570, 891, 261, 251 mm                          574, 896, 261, 251 mm
coverage, lines and branches            100%, 100%                                     100%, 100% (patched copy)
mutants, all and control                93.3%, 95.0%                                   93.3%, 95.0% (patched copy)
======================================  =============================================  ======================================

Cell classes at both levels (``make cell-counts`` on the run's build):
35,652 logic, 634 ties, 986 spares and their ties, 1 lockup latch, 1,834
clock buffers and 323 dummy loads, 548 hold buffers, 4,318 other repair
buffers, 19 antenna diodes. The ECO level uses 23 of the 754 spare cells
and adds none.

The shift mode's worst setup path at the ECO level runs through the ECO:
from the bridge's ``bridge_address[2]`` (``reg_clk``) to
``u_regs/core_read_data[9]`` through ``spare_08_mux2``, timed by the
8.138 ns ``set_max_delay`` between the clocks, with 3.458 ns of slack. The
old read data net that the mux now takes (``u_regs/_567_``, an
``sg13g2_nand4_1``) reaches it with 1.04 ns of slew at the slow corner.
The base's worst shift path (``rst_n`` to a ``u_ring`` flop, recovery)
has 4.192 ns.

Hold cells by class at the base (``make hold-classes``, scripts of commit
99627f4, which skip the 58 idle spare delay cells): 178 register to SRAM,
143 input port to flop, 117 register to scan input, 76 register to output
port, 24 register to flop, 3 register to gate, 3 input port to scan input,
2 input port to gate, 2 input port to SRAM (548).

Interfaces (``make interface-timing`` on the run's build after the
release checks, with the script of commit 99627f4; slack in ns, the base
first, then the ECO level):

================  ======  =====  ======  ========  ======  ======  ========  ======
interface         corner  check  flow    sign-off  model   flow    sign-off  model
================  ======  =====  ======  ========  ======  ======  ========  ======
input ports       slow    setup  0.279   0.279     0.530   0.252   0.252     0.529
input ports       slow    hold   0.200   0.200     0.332   0.196   0.196     0.330
input ports       fast    setup  2.048   2.049     2.142   2.048   2.048     2.142
input ports       fast    hold   0.051   0.050     0.100   0.051   0.050     0.100
output ports      slow    setup  0.813   0.812     1.060   0.812   0.812     1.060
output ports      slow    hold   0.462   0.463     0.438   0.461   0.461     0.435
output ports      fast    setup  2.044   2.043     2.144   2.044   2.043     2.143
output ports      fast    hold   0.050   0.051     0.121   0.051   0.052     0.122
SRAM inputs       slow    setup  3.072   3.072             3.041   3.041
SRAM inputs       slow    hold   0.107   0.107             0.108   0.108
SRAM inputs       fast    setup  6.070   6.070             6.060   6.060
SRAM inputs       fast    hold   0.048   0.048             0.048   0.048
SRAM outputs      slow    setup  0.189   0.189             0.189   0.189
SRAM outputs      slow    hold   5.837   5.837             5.837   5.837
SRAM outputs      fast    setup  5.039   5.039             5.039   5.039
SRAM outputs      fast    hold   2.106   2.106             2.106   2.106
reg-to-reg        slow    setup  0.277   0.277             0.266   0.266
reg-to-reg        slow    hold   0.218   0.218             0.218   0.218
reg-to-reg        fast    setup  4.960   4.960             4.957   4.957
reg-to-reg        fast    hold   0.049   0.049             0.049   0.049
================  ======  =====  ======  ========  ======  ======  ========  ======

``final_paths.txt`` holds the ECO level's worst setup and hold paths, cut
from sign-off's listings by ``make final-paths LEVEL=eco1`` (the script of
commit 9eaaa1b, which names the listing folder it reads) after
the release checks.

The worst slack at both levels is the SRAM read path into ``u_ridge``
(+0.189 ns). The ECO level's input ports lose 0.027 ns of slow setup and
its register paths 0.011 ns against the base. Through the timing models,
output hold at the slow corner reads 0.024 ns (base) and 0.026 ns (ECO)
worse than in the flow's own timing, for the reason in the README's open
items; ``check-views``, which compares like with like, agreed to 1 ps at
every port at both levels and corners.

Views built
-----------

``build/handoff/`` (base) and ``build/eco1/handoff/`` (ECO level) of the
run, from their MANIFESTs (final databases sha256 c01931f9... and
bb48534b...); the second is what the chip receives:

==================================  ============  ============  ==========================================
file                                base bytes    ECO bytes     made by
==================================  ============  ============  ==========================================
``order_tracker.gds``               65,741,700    65,808,126    ``make final``, KLayout def2stream
``order_tracker.lef``               50,081        50,081        ``make views``, write_abstract_lef, then
                                                                ``flow/abstract_antenna.py``
``order_tracker.def``               64,936,760    64,984,261    ``make views``, write_def
``order_tracker.v``                 10,203,372    10,204,617    ``make views``, scan netlist without supply
                                                                pins
``order_tracker_power.v``           23,636,975    23,638,220    ``make views``, with supply pins
``order_tracker_chains.txt``        356,484       356,484       ``make handoff``, chains traced in the
                                                                database
``order_tracker_spares.txt``        85,638        85,638        ``make handoff``, every spare with its
                                                                place and state (the ECO level's marks 23
                                                                used)
``order_tracker_slow.lib``          161,541       161,541       ``make views``, write_timing_model, slow
                                                                session
``order_tracker_fast.lib``          161,542       161,542       ``make views``, write_timing_model, fast
                                                                session
``order_tracker_slow.spef``         48,601,231    48,692,680    ``make views``, wire capacitance x 1.12
``order_tracker_fast.spef``         48,627,248    48,718,739    ``make views``, wire capacitance x 0.88
``order_tracker_func_slow.sdc``     93,081        93,039        ``make handoff``, write_sdc
``order_tracker_func_fast.sdc``     102,233       100,939       ``make handoff``, write_sdc
``order_tracker_shift_slow.sdc``    1,005,069     1,005,027     ``make handoff``, write_sdc
``order_tracker_shift_fast.sdc``    1,014,221     1,012,927     ``make handoff``, write_sdc
==================================  ============  ============  ==========================================

The abstract is the same file at both levels (sha256 036615db...).

CI
--

``.ci/run`` passes on the release commit itself with an empty HOME. The
landing of 7ae3109 ran it and passed in 610 s. After the release checks,
a clean clone of 7ae3109 ran ``env -i PATH=... HOME=<empty folder>
PYTHON_EXE=... sh .ci/run`` on the build machine, from 09:19:49 to
09:31:42 (713 s, beside the interface runs), and exited 0: the model
tests, the case check, ``make test`` (SIGNOFF PARTIAL, 5 passed: lock,
design, bench, coverage, mutants), the flow through detailed placement
with ``signoff run --early`` (4 passed) and the floorplan check, the own
checks against their bad inputs, the engine bench, and ``make test-eco1``
(5 passed at ``order_tracker_eco1``). The commits after 7ae3109 change
records, documents, diagnostic scripts and their make targets, none of
them a stage input, and CI runs on each landing.

Notes that sign-off printed
---------------------------

As at release 1.1: equivalence is compared with ``scan_en`` and
``test_mode`` at 0, scan outputs not compared, and 51 points rest on
20,000 random cycles (``u_interp.operand``); DRC and LVS treat the SRAMs
as black boxes and density was not checked; power comes from an activity
run without cell delays; three mutants survive (the bridge's capture
enable, a lane's clock-gate ``run`` term, ``read_odd``'s reset), at both
levels. Under ``--release`` the kit's extra DRC rules were not run at
either level, since the design has over 10,000 cells.
