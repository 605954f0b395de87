SAMPLE_OFFSET behind the ring, and the clock check on each corner's wires
=========================================================================

Two faults of the signed-off release 1.3 design are mended here together,
because both change the laid-out base: the sample ring let results from
overwritten slots leave without ``STATUS.RING_OVERFLOW``, and the
clock-tree check timed both corners on the nominal extraction.

SAMPLE_OFFSET moved behind the ring
-----------------------------------

``SAMPLE_OFFSET`` is taken until the first speed reaches the integrator,
and until then the integrator's sample follows it. The ring's overflow
register was set only with a capture beat
(``ring_overflow <= capture_valid & overwrites_needed``). A lower
``SAMPLE_OFFSET`` written after the capture stream had stopped therefore
moved the needed sample behind the eight samples that the ring holds, and
nothing compared the two. With ``SAMPLE_OFFSET`` 3,000, samples 0 to 1,199
captured, then ``SAMPLE_OFFSET`` 500 and ten frames, block 0 read its taps
from slots holding samples 1,192 to 1,199, and over a thousand results left
while ``STATUS`` read 0x10.

We chose to take the write and set the flag, as the interface already says
of a lost sample, rather than refuse it (*Order tracker interface*,
Registers and Where requests meet):

- ``rtl/sample_ring.sv`` sets ``RING_OVERFLOW`` when the ring's lead over
  the needed sample steps to eight or more without a beat (tap n-1 older
  than the oldest sample held), commit 6ae45e5.
- ``rtl/angle_integrator.sv`` reports the cycle in which its sample moves
  to a new ``SAMPLE_OFFSET`` (``offset_moved``), and the ring flags that
  move too while the lead stays at eight or more, commit e9f1336. Without
  it a second lower write after software had cleared the flag lost more
  taps with no flag.

``STATUS`` shows the flag three ``clk`` cycles after the register takes
the value. The new bench run ``offset_back`` (``tb/README.rst``) checks
it through the ports: the flag before the first result is offered, the
boundary at a lead of seven (clear) and eight (set), and a further move
after a clear. On the RTL before each commit it fails::

   BENCH FAIL cycle 9845: STATUS after SAMPLE_OFFSET 500 with samples 0 to 1,199 in: register 18 reads 00000000, expected 00000002
   BENCH FAIL cycle 272636: STATUS with the first result of SAMPLE_OFFSET 500 waiting: register 18 reads 00000010, expected 00000012
   BENCH FAIL cycle 354902: STATUS after a further move to SAMPLE_OFFSET 1100: register 18 reads 00000000, expected 00000002

The first two lines are from the RTL of 63618be, the third from that of
680b59f. ``scripts/bench_faults.sh`` plants both older forms again
(``overflow_beat_only``, ``overflow_step_only``) and each fails the run.
``make test`` at ``TEST_JOBS=3`` then passed: 13 of 13 bench items,
coverage 583 of 583 lines and 253 of 253 branches, mutants 28 of 30 (19 of
20 control, the same three survivors as before), ``rtl_simulation_s``
32.4 s with 3.1 s for ``offset_back``. ``make test-eco1`` passed with the
same figures.

Clock check on each corner's parasitics
---------------------------------------

Sign-off times the slow corner with 1.12 times the nominal extraction's
wire capacitance and the fast corner with 0.88 (``flow/common.tcl``), and
the hand-off SPEF files are scaled the same way. ``scripts/clock_tree.tcl``
extracted once with the nominal rules and timed both corners on that file,
and the ECO's clock trim judged its swaps on the same nominal wires. On
release 1.3's first base the check read the latest sink at 2.550 ns where
the hand-off slow SPEF gave 2.591 ns (``recovery.rst``), and on release
1.2's 2.623 against 2.673 ns (``clock_paths_base.txt``).

The check now extracts with its corner's scale, and the ECO stage and its
rounds measure the clock on the scaled extractions that they already read
for timing (commit 42372c1). The tree stage aims its leaves on placement
estimates less a bias from estimate to extraction. Its biases moved by
the change of wires, from -0.193 to -0.148 ns slow and from -0.145 to
-0.163 ns fast, a derivation from the two comparisons above and not a
measurement.

On one database, attempt A's detailed-route stage below (before any ECO),
the check of 63618be (nominal wires) and the new one read:

===================================  ==================  ==================
figure                               nominal wires       corner's own wires
===================================  ==================  ==================
slow: latest sink                    2.617 ns            2.678 ns
slow: earliest sink                  1.872 ns            1.922 ns
slow: mean, skew                     2.323, 0.745 ns     2.382, 0.757 ns
slow: port registers                 2.193 to 2.548 ns   2.246 to 2.601 ns
fast: latest sink                    1.121 ns            1.098 ns
fast: mean, skew                     1.005, 0.285 ns     0.980, 0.286 ns
fast: port registers                 0.974 to 1.102 ns   0.949 to 1.081 ns
===================================  ==================  ==================

The slow corner reads 0.05 to 0.06 ns later and the fast one 0.02 to
0.03 ns earlier, so the new biases are within 0.014 ns (slow) and
0.007 ns (fast) of this measure. The port registers' fast early edge,
the tightest of the windows, loses 25 ps.

Runs
----

We built the base again from synthesis with ``THREADS=8`` in stages, each
on its own build folder, and stopped or restarted where a stage showed a
fault. Attempt D reached ``make signoff-level`` at both levels and failed
routing, DRC and LVS on one fault of the flow; attempt E mends it and is
the base that was signed off.

=========  =====================  ==================  ==========================================================
attempt    RTL, flow              reached             what it showed
=========  =====================  ==================  ==========================================================
A          6ae45e5, 42372c1       tree stage          stopped: ``clock trim: no tap within reach of clk_launch_34``
A          6ae45e5, 988dc06       detailed route      launch leaves up to 1,000 um from their taps, worst aim
                                                      error 0.462 ns; spare nets above Metal3 after each reroute
                                                      pass 19, 5, 3, 3
B          e9f1336, 296266b       ECO clock trim      spare nets 18, 2, 1, 1; the ECO read the latest sink at
                                                      2.760 ns and skew 0.833 ns, and its trim ended at 2.867 and
                                                      0.824 ns, over the limits of 2.7 and 0.6 ns; stopped
C          e9f1336, 4321e36       tree stage          late launch leaves taken back: 2.671 ns, skew 0.639 ns on
                                                      the stage's estimate, against 2.486 and 0.420 ns before
                                                      the launch leaves; stopped
D          e9f1336, b4efc11       sign-off, failed    spare nets 22, 6, 5 after detailed route, 10, 4 in the ECO
                                                      stage and 2 at finish; clock limits met on the corners'
                                                      own wires; flow timing at finish setup +0.103 ns, hold
                                                      +0.044 ns; sign-off failed routing, DRC and LVS on the
                                                      Metal4 port pins (below)
E          e9f1336, 5b9e22f       sign-off            D's stages up to the tree's repair, routed again without
                                                      the reroute passes' layer range; spare nets 22, 6, 5 after
                                                      detailed route, 10, 4 in the ECO stage and 2 after its
                                                      rounds; SIGNOFF PASS at both levels; the fast port window
                                                      missed by under 0.5 ps at one register
=========  =====================  ==================  ==========================================================

The launch leaves, the third attempt at fewer hold cells in the plan of
release 1.4, clocked the registers that launch into an SRAM later on
leaves of their own. In attempt B 21 of 35 came out more than 0.03 ns
after their aim (up to 0.484 ns, most of them in
``u_ridge/control_clock``), and 2 could not be taken back because their
former nets had been removed as idle. The latest sink on the extraction,
``u_ridge/first_frame``, hangs on a launch leaf (``clk_launch_31`` in
attempt C's tree)::

   clock measure eco before: sinks 1.927 to 2.760 ns (u_frame0/u_macro/A_CLK to u_ridge/first_frame$_DFF_PN1_/CLK), skew 0.833 ns; port registers 2.160 to 2.544 ns slow, 0.911 to 1.066 ns fast
   clock eco: misses after the trim latest 0.317, skew 0.374, port_slow_early 0.047, port_fast_early 0.057

Keeping the former nets (attempt C) put the returned registers behind
branch buffers that other leaves had loaded meanwhile, at 2.67 ns in the
estimate (``u_ridge/sums_read_address`` behind
``clkbuf_3_5_0_u_ridge/control_clock``). The leaves took 12 hold cells off
the development build of 1.4, so we removed them (2db2913) rather than
rework them now. Without them the tree stage of attempt D read::

   clock measure legalized: sinks 2.032 to 2.531 ns (u_frame0/u_macro/A_CLK to u_engine/pass_f0[7]$_DFF_P_/CLK), skew 0.499 ns; port registers 2.251 to 2.467 ns slow, 0.968 to 1.062 ns fast
   clock targets at the tree stage: misses port_fast_early 0.007

Attempt D's sign-off
--------------------

``make signoff-level LEVEL=base THREADS=8`` on attempt D gave SIGNOFF FAIL:
25 checks passed, and ``routing``, ``drc`` and ``lvs`` failed, all on one
fault at the port pins::

   FAIL  routing      4 of 8 items passed, 413 s
           fail rules/Min_Area/Metal3: 158 in .../signoff/routing/violations.txt: cap_channel[0] at 1378.560 1194.060 um, ...
           fail shorts: 27 shorts: reg_wdata[15] to reg_wdata[16] on Metal3 at 932.160 0.393 um, ...
   FAIL  lvs          9 of 10 items passed, 621 s
           fail shorts: 1 shorts: reg_wdata[23] [hold18827/A (943.44, 24.57)] with reg_wdata[26] [hold18825/A (946.32, 20.79)] with reg_wdata[27] [hold18824/A (950.64, 20.79)]
   FAIL  drc          3 of 5 items passed, 3774 s
           fail rule/M3.b: 2 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.' at (931.44, 0.39) in order_tracker, (931.92, 0.29) in order_tracker
           fail rule/M3.d: 131 of 'Min. Metal3 area (µm²) = 0.144' at (1381.44, 1194.06) in order_tracker, ...

Each of the 158 port pins on the north and south edges, on Metal4, had a
Via3 inside the pin down to a Metal3 pad below the minimum area, and
``reg_wdata[15]`` ran on Metal3 along the south edge from x = 931.6 to
957.7 um under its neighbours' pins. The same 158 Via3 are in attempt D's
detailed-route, extraction and ECO databases and in the detailed-route
database of an earlier attempt, so the detailed-route stage made them.

The cause is the spare nets' reroute passes (``flow/spare_routes.tcl``,
since 38ba139): each pass set the layer range to Metal2 to Metal3 with
``set_routing_layers`` in the session of the stage's first route. We
probed D's databases in scratch sessions, none of them kept:

- The passes held no net low. The detailed router reads its range when it
  first reads the design in a session; attempt E, routed without the
  range, gave the same counts after each pass (22, 6, 5, 5) as D.
- What the range did change was the ports' access: the ports on Metal4
  were above it, and each pass's pin access reached them from Metal3.
- ``detailed_route -top_routing_layer Metal3`` stops with DRT-0510 (the
  option is deprecated for ``set_routing_layers``), and a fresh session
  whose range is Metal2 to Metal3 stops with DRT-0415 on ``cap_channel[0]``,
  a routed net whose port pin is on Metal4. No pass over the routed base
  can hold that range.
- A fresh session on D's ECO database at the full range, with a Metal4
  obstruction over the extent of each spare net still above Metal3, took
  583 router violations to 0 in about 6 minutes, removed the 158 Via3,
  and left ``spare_50_flop_scan_loop`` (pins 170 um apart) on Metal4.

The passes now keep the stage's range (546b2b2). The spare nets above
Metal3 stay a miss of the 1.4 target.

The other checks of D's base passed. D's ``eco1`` level, its ECO 1
flow and sign-off run without ``--record``, failed the same three, and
``gatesim``, ``size`` and ``equiv``, which found no synthesised netlist of
the patched copy, and ``record``, which compared with release 1.3's
recorded figures. Its own scripts passed but ``check-spares``,
``check-spares-rejects`` and ``eco1-diff``. ``eco1-diff`` and the missing
netlist have one cause: since 8f955b0 the key of the copy's synthesis ran
``cd`` in the shell that then looked for its temporary file. The key is
computed in a subshell since b8df354, and ``make eco1-diff LEVEL=eco1``
then passed on attempt E's copy (``PASS the netlists differ exactly as
expected``).

Attempt E
---------

Attempt E is commit 5b9e22f (RTL of e9f1336, flow of 546b2b2) built with
``make final THREADS=8`` on a build folder that held attempt D's stages:
synthesis to the tree's repair matched their keys and were kept, and
global routing onward ran again, 18:08 to 20:06 UTC on 2026-12-26 on
eight cores (detailed route 46 min, ECO stage and rounds 65 min). The
routed databases have no Via3 inside a port pin. The ECO took round 2's
database, clean at round 3.

``make clock-tree`` on ``final.odb``, each corner on its own wires:

=====================================  ====================  =====================  ==================
figure                                 attempt E             limit                  target of 1.4
=====================================  ====================  =====================  ==================
insertion, skew, slow                  2.604, 0.575 ns       2.7, 0.6 ns            2.55, 0.45 ns
port registers, slow (139)             2.144 to 2.570 ns     2.1 to 2.7 ns          0.1 ns inside
port registers, fast                   0.900 to 1.072 ns     0.9 to 1.3 ns          0.065 ns inside
insertion, skew, fast                  1.078, 0.234 ns       n/a                    n/a
hold cells (``make hold-classes``)     552                   n/a                    400
placed cells (``make cell-counts``)    44,613                n/a                    n/a
spare nets above Metal3                2 of 255              n/a                    none
=====================================  ====================  =====================  ==================

The fast corner's window is missed: ``u_writer/zero_filling`` arrives at
0.900 ns as printed, below 0.9 ns by less than 0.5 ps, so ``make
clock-tree`` fails at the fast corner (``FAIL clk port registers within the
arrival window 0.9 to 1.3 ns: 1 of 139 outside``). The register hangs on
the port leaf ``clk_port_6`` (the only load of ``clk_port_6_3``), which the ECO's rounds read 0.256 ns early
against its aim at the slow corner; each round swapped its driver and took
the swap back, because the tree measured after it missed a target by more
than before. The slow corner and every other clock limit hold.
``make check-spares`` fails on ``spare_08_low_1`` and
``spare_50_flop_scan_loop`` (Via3, Metal4), and with it
``check-spares-rejects``, which first needs the database itself to pass.

Sign-off of attempt E
---------------------

``make signoff-level LEVEL=base THREADS=8`` and ``make signoff-level
LEVEL=eco1 THREADS=8`` ran side by side on attempt E's build folder,
pinned to cores 0 to 7 and 7 to 14, from 20:17 UTC on 2026-12-26, with the
limits' lock beside the checkout, so that ``lock`` compared it. The ECO 1
level's flow built its finished database by 20:26. The base's sign-off
ended at 21:16 and the ECO level's at 21:34. ``signoff/pending`` was empty.
Each level wrote its 16 figures to ``runs/signoff.csv`` (``--record``),
in place of release 1.3's.

Closing lines of the base::

    PASS  drc          3 of 3 items passed, 2896 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=33342 bench_frame_passes=32 synth_cells=37624 die_area_um2=2.1111e+06 core_area_um2=2.0032e+06 cell_area_um2=7.6007e+05 wire_length_um=2.0739e+06 power_mw=22.981 period_ns=8.138 setup_slack_ns=0.10218 hold_slack_ns=0.045948 timed_endpoints=36116 exceptions=13 excepted_endpoints=4804 max_delays_ns=8.138 frame_latency_margin=526
    SIGNOFF PASS order_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of the ECO level::

    PASS  frozen       12 of 12 items passed, 177 s
    PASS  drc          3 of 3 items passed, 3376 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS order_tracker_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's figures, base and ECO level: setup +0.102 ns at the slow corner
(``res_ready`` to ``u_interp/store_count[0]``) at both; hold +0.046 ns at
the fast corner (``u_traceback/speed_valid`` to ``speed_valid``) at both;
scan shift setup +4.936 and +4.236 ns; power 22.98 mW, clock 9.37 mW;
static IR drop 0.058% (VDD); skew 0.487 ns; routing with 0 violations and
0 shorts; LVS clean; 0 DRC markers. At the ECO level ``frozen`` found no
change to ports, pins, outline, base layers, clock tree, or Via4 to
TopMetal2, and the goals 0 cells added, removed and moved.

Of the project's own scripts, three fail at each level and every other
passes:

- ``clock-tree``: the fast corner's window, as above;
- ``check-spares``: 2 spare nets above Metal3 (of 255 at the base, of 272
  at the ECO level, where ECO 1's new nets count too);
- ``check-spares-rejects``, which stops when the database itself fails
  ``check-spares``.

At the base the passing ones are check-floorplan, clock-gating,
scan-shift and four-state, each with its rejects, clock-tree-rejects,
engine-bench, check-views and check-views-rejects, eco-slew-parse and
its rejects, fanout-tree and data-slew with their rejects. At the ECO
level the same, and eco1-gates, eco1-gates-rejects, eco1-diff,
eco1-compare (51 nets rewired, all on the allowed list; every clock sink
within 11.9 ps of the base at the slow corner), compare-wires-rejects,
compare-arrivals-rejects, eco1-slew-parse and its rejects, eco1-rejects,
eco1-masks and eco1-masks-rejects.

Then, on the same build folder, each level's ``signoff run ...
--release`` with its own ``--out`` (``build/signoff-release`` and
``build/eco1/signoff-release``, ``-j 4`` each, side by side on cores 7 to
14) ran from about 21:37 and passed at 21:54 and 21:55::

    PASS  drc          3 of 3 items passed, 635 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS order_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 969 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS order_tracker_eco1: 31 passed; not applicable: rebuilt, levels, faults

``.ci/run`` passed on a clean clone of 5b9e22f with an empty HOME, 21:22
to 21:38 UTC (16 min), pinned to cores 0 to 6 beside the release runs.
