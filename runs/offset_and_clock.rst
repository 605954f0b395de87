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
fault. No attempt has reached sign-off yet.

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
D          e9f1336, b4efc11       finish, views       spare nets 22, 6, 5 after detailed route, 10, 4 in the ECO
                                                      stage and 2 at finish; clock limits met on the corners'
                                                      own wires (below); flow timing at finish setup +0.103 ns,
                                                      hold +0.044 ns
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

Spare nets above Metal3
-----------------------

The detailed-route stage reroutes a spare net that went above Metal3 with
the router's top layer at Metal3. In attempts A and B one to three tie
nets stayed on Metal4 (``spare_26_low_0``, ``spare_02_low_0``,
``spare_02_low_1`` and ``spare_10_low_0``), so ``make check-spares``
would fail. ``spare_02_low_0`` runs 20 um on Metal4 down a spare group's
column of gates. On attempt A's detailed-route database we rerouted those
three with a Metal4 obstruction first over their Metal4 shapes and then
over their whole extent (a ``flow/spare_metal4.tcl`` that is not kept):
both left 3 of 3 above Metal3. Each pass costs about 20 minutes, because
two Metal2 shorts between a tie net and the spare outputs' obstructions
(``spare_26_low_0``, ``spare_28_low_0``) last through most of the
router's iterations. The rounds now stop when a pass leaves as many nets
above Metal3 as before (b4efc11).

Not run
-------

Attempt D ran to ``make final`` (views and GDS). On its finished database
the ECO first read skew 0.691 ns (latest 2.604 ns), its trim brought that
to 0.572 ns, and two repair rounds on new extractions left it settled::

   clock measure eco before: sinks 1.913 to 2.604 ns (u_frame0/u_macro/A_CLK to u_engine/pass_f0[7]$_DFF_P_/CLK), skew 0.691 ns; port registers 2.151 to 2.549 ns slow, 0.902 to 1.068 ns fast
   eco round 3: clock misses latest 0.053, skew 0.119, port_slow_early 0.051, port_fast_early 0.063, left as the last trim found no swap
   eco: build/flow/stages/eco_round2.odb taken, clean at round 3

``make clock-tree`` on ``finish.odb``, each corner on its own wires:

=====================================  ====================  =====================  ==================
figure                                 attempt D             limit                  target of 1.4
=====================================  ====================  =====================  ==================
insertion, skew, slow                  2.603, 0.569 ns       2.7, 0.6 ns            2.55, 0.45 ns
port registers, slow (139)             2.149 to 2.569 ns     2.1 to 2.7 ns          0.1 ns inside
port registers, fast                   0.902 to 1.072 ns     0.9 to 1.3 ns          0.065 ns inside
insertion, skew, fast                  1.078, 0.231 ns       n/a                    n/a
hold cells (``make hold-classes``)     552                   n/a                    400
placed cells (``make cell-counts``)    44,613                n/a                    n/a
spare nets above Metal3                2 of 255              n/a                    none
=====================================  ====================  =====================  ==================

Every clock limit holds, the fast port registers by 2 ps at the window's
early edge. The port leaf ``clk_port_6`` stays 0.25 ns early at the slow
corner, because each round takes its swap back when the tree measured
after it misses a target by more than before. ``make check-spares`` fails
on ``spare_08_low_1`` and one more tie net (Via3, Metal4).

``signoff run signoff/order_tracker.toml --only
slack,electrical,power,clocks,ir`` on attempt D passed all five checks::

   figures: power_mw=22.985 period_ns=8.138 setup_slack_ns=0.10225 hold_slack_ns=0.044625

Its report gives clock power 9.374 mW, sign-off's skew 0.487 ns and port
skew 0.306 ns. Not run on attempt D: ``make signoff`` at either level,
DRC, LVS, the function checks, the goals and ECO 1.
