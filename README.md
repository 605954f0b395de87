# Order tracker

`order_tracker` is the tacholess order tracker of a vibration analyzer chip:
a flat macro in IHP SG13G2 that takes 1,024-bin FFT magnitude frames,
estimates shaft speed with a harmonic sum over 512 candidate fundamentals and
an eight-frame ridge recursion, integrates the speed to shaft angle, and
resamples eight 24-bit capture channels at fixed angle steps with a cubic
Farrow interpolator. The core clock is 122.88 MHz, the register port 40 MHz.
It holds six 512x32 SRAMs and, at `LANES` = 16, 35,509 logic cells and
44,655 placed cells, 1,186 of them spare cells and their ties, in a
1,767.36 x 1,194.48 um outline.

![Routed layout of attempt I, cells coloured by unit, SRAMs grey, spare groups black](runs/power_swaps_layout.png)

The design is **signed off**: a clean `make signoff THREADS=8` of commit
cedda23, on a clean clone with an empty HOME, gave SIGNOFF PASS at both
levels with every own script passing (4 h 23 min, `runs/steep_descent.rst`,
Sign-off). The clone started at b739ae8 and moved to cedda23 during the
clock-tree stage; the commits between change only the bench, its cases
and their generator, `design.json`'s run list, the ECO's testbench and
design patches and records, none of which a layout stage's key hashes. Its
sign-off figures equal those of the clean make of 743bef6 (4 h 38 min,
`runs/power_swaps.rst`, Clean make). The clean `make signoff` before that is attempt G (commit
03f3e1f, `runs/partial_sample.rst`), whose sign-off stopped with its session during DRC. There ECO 1 failed
`frozen`, the power missed its goals of 23.5 and 9.8 mW (23.595 and 9.948
mW), and four own scripts failed. The commits since mend the causes in the
flow:

- ECO 1 takes a branch whose only violations lie against its own kept
  wire, and fills each such gap with metal, so no tapped net loses its
  Via4 or Metal5 (80dd2b1);
- the finish stage routes the spare nets still above Metal3 again, alone,
  up to Metal3 (a57467f);
- the weak-driver case of `make data-slew-rejects` takes the first pin
  that it can put over the aim and checks that the check names it
  (287e13a);
- the ECO stage, once nothing else is left to mend, makes clock buffers of
  the branches that the workload keeps clocking `buf_4` where the tree
  keeps 20 ps inside its limits, and reads the port budgets after the
  swaps (743bef6, `runs/power_swaps.rst`).

The first three ran on copies of G's build folder, attempt H
(`runs/branch_gaps.rst`), and all four on attempt I
(`runs/power_swaps.rst`): a copy of H's base from its second ECO round,
with the ECO stage's last rounds, the finish stage, the hand-off and ECO 1
run again by the commands of 743bef6, then `make signoff-level` at each
level. The clean make of 743bef6 then wrote its tree, detailed-route,
extraction, ECO and final databases byte for byte as attempts H and I,
and its sign-off gave the same figures.

The bench run `steep_descent` (e4b56b4, `runs/steep_descent.rst`) changes
no RTL: a shaft falling by four candidates a frame, the only case whose
traced path takes a backpointer of 8, so a traceback that reads three bits
of a backpointer fails it. Sign-off's `bench` and `gatesim` ran it at both
levels in the clean make of cedda23.

This base also carries the mends of attempt E (`runs/offset_and_clock.rst`).
A lower `SAMPLE_OFFSET` written before the first speed could move the
needed sample behind the sample ring, and results read from overwritten
slots left without `STATUS.RING_OVERFLOW`; the bench run `offset_back`
checks the flag in three parts. The clock-tree check and the clock ECO
measure each corner on its own wires (1.12 times the nominal wire
capacitance at slow, 0.88 at fast), and every clock figure below is on
those wires. The base is built with the flow of release 1.4, without the
SRAM launch leaves; release 1.4 itself is deferred.

Release 1.3 (commit 815e27b, `runs/release_1.3.rst`) is the previous
signed-off design: the base of release 1.2 built again with the recovery
of `runs/recovery.rst` and the clock power of `runs/clock_power.rst`, and
ECO 1 carried onto it (`runs/eco1.rst`). Release 1.2 (commit 7ae3109,
`runs/release_1.2.rst`) added spare cells to the base of release 1.1 and
made the first functional change, ECO 1, as a metal-only change on them.

| level | configuration | what it is |
|---|---|---|
| `order_tracker` | `signoff/order_tracker.toml` | the base: the RTL of release 1.1 with the sample ring's mends, and 70 groups of spare cells (33 control, 37 datapath) |
| `order_tracker_eco1` | `signoff/order_tracker_eco1.toml` | the base's finished database with ECO 1 wired into its spares, metal only; the chip receives this one |

## Targets and results

Every figure is from the clean `make signoff THREADS=8` of cedda23
(`runs/steep_descent.rst`, Sign-off), whose sign-off figures equal those of
the clean make of 743bef6 (`runs/power_swaps.rst`, Clean make); that
make's databases equal those of attempt I, its trial on a copy of H's
build folder. Cell
counts, hold classes and the picture are `make cell-counts`,
`make hold-classes` and `make pictures` on attempt I's base. Clock figures
are each corner on its own wires.

| target | specification | base `order_tracker` | ECO 1 `order_tracker_eco1` | where |
|---|---|---|---|---|
| core clock, setup, func | 8.138 ns, slack >= 0 at every corner | +0.020 ns at the slow corner, in `u_ridge` (sign-off `slack` passed; attempt G +0.010 ns) | +0.020 ns | sign-off |
| register clock `reg_clk` | 40 MHz | timed at 25 ns in every mode and corner; every path met (the block's worst setup and hold are on `clk`) | the same | sign-off `slack` |
| hold, func | slack >= 0 | +0.003 ns at the fast corner, register to SRAM (`u_frame1`) | +0.003 ns | sign-off |
| scan shift, 25 MHz | setup and hold met | +4.826 ns and +0.003 ns | +4.339 ns and +0.003 ns | sign-off |
| clock insertion and skew, slow | <= 2.7 ns, <= 0.6 ns | 2.659 ns, 0.537 ns over 6,156 flops and 6 SRAM clock pins | 2.659 ns, 0.537 ns | `scripts/clock_tree.tcl` |
| clk port registers in the arrival window | 2.1 to 2.7 ns slow, 0.9 to 1.3 ns fast | 2.318 to 2.590 ns slow, 0.970 to 1.066 ns fast (139 registers) | the same | same |
| flops behind clock gates | at least 85% | 96.1% (5,994 of 6,235) | 96.1% | `make clock-gating` |
| frame latency | at most ceil(512 / `LANES`) x 1,024 + 1,100 = 33,868 cycles | 33,342 cycles (`FIGURE frame_cycles` of the workload run) | 33,342 cycles | sign-off `bench` |
| stalls | random stalls over two back-to-back frames of a speed ramp leave every output bit-exact, no sample lost or repeated | the `stalls` run passes on the RTL, and `gatesim` on both netlists | the same, with the ECO's bench | sign-off `bench`, `gatesim` |
| scan | eight chains, 25 MHz shift | 8 chains of 779 and 780 flops with the 70 spare flops, one lockup latch, flushed through every chain | the same | `scripts/scan_shift.py` |
| no control output unknown after reset | four-state simulation | passes on the routed netlist | passes, with the ECO's bench | `scripts/four_state.py` |
| outline (fixed at RTL freeze) | die <= 2,112,000 um2 | 1,767.36 x 1,194.48 um = 2,111,076 um2, core 1,731.84 x 1,156.68 um | the same | goal, `scripts/check_floorplan.tcl` |
| routing layers, supply pins | signals Metal1 to Metal5, supply on TopMetal1, nothing on TopMetal2 | met (`check-floorplan`) | met | same, and sign-off grid and routing |
| LVS, DRC, antennas | clean, no waiver | pass; DRC 4,009 s | pass; DRC 3,866 s | sign-off |
| static IR drop, power | <= 3% a rail; clock <= 13.5 mW, block <= 28.0 mW, goals 9.8 and 23.5 mW | 0.06% (VDD); 9.332 mW clock, 22.977 mW block, goals met | 0.06%; 9.332 mW clock, 22.977 mW block, goals met | sign-off |
| function | bench, coverage 90%, mutants 26 of 30 and 14 of 20, every register proved or listed | `bench`, `coverage`, `mutants`, `equiv`, `rtl`, `gatesim` pass | pass on the patched copy | sign-off |
| ring overflow after a lower `SAMPLE_OFFSET` | `RING_OVERFLOW` set before a result reads a lost tap (`doc/interface.rst`) | bench run `offset_back` passes on the RTL (`make test`); sign-off `gatesim` passed | passes | sign-off `bench`, `gatesim` |
| placed cells | about 33,000 planned | 44,655: 35,509 logic, 634 ties, 1,186 spares and their ties, 1 latch, 2,293 clock (1,813 buffers and delay cells, 152 gates, 328 dummy loads), 1,367 in the `scan_en` and reset trees, 545 hold, 3,120 repair, 20 diodes | 23 spares used | `make cell-counts` |
| spare cells | control groups at about 80 um, datapath groups on the 150 um grid, flops on the ungated tree and in the chains, nets on Metal1 to Metal3 (`doc/specification.rst`, Spare cells) | 33 control and 37 datapath groups, 943 spares and 243 ties; 70 of 70 flops on the ungated clk tree and in chains; 0 of 266 spare nets above Metal3 | 23 used, 920 free; 0 of 282 routed spare nets above Metal3 | `make check-spares` |
| ECO 1, metal only | no cell added, removed or moved | n/a | 45 nets changed in one session, five branch gaps on three nets filled; held masks Via4, Metal5, TopVia1 to TopMetal2 (`make eco1-masks`); sign-off `frozen` finds every frozen layer unchanged; `make eco1-compare` passes | sign-off `frozen`, `make eco1-masks`, `make eco1-compare` |
| hand-off views | port timing of the models within 30 ps of flat timing; antenna figures on every signal pin | passes (`make check-views`) | passes | `make check-views` |
| own scripts | every one passes | 21 of 21 | 32 of 32 | `make signoff-level` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass; `lock` not applicable, as the clean clone had no lock beside it (attempt I, on the same commit, passed it: 29) | SIGNOFF PASS: 29 checks pass, `lock` as at the base (attempt I: 30) | sign-off |

Attempt E's figures of each row are in `runs/offset_and_clock.rst` and
release 1.3's in `runs/release_1.3.rst`.

## What is open

- **Release not cut.** The signed-off run has not been followed by
  `signoff run --release` at either level, and no release number is
  given to it.
- **Clock and block power.** Met: 9.332 and 22.977 mW
  against the goals of 9.8 and 23.5 mW (attempt G: 9.948 and 23.595 mW).
  The tree stage still keeps the `buf_8` that the 1.4 targets bind (71
  of 333 candidates made `buf_4`); the ECO stage's power round makes 128
  of 145 buffers in the ungated clocks and the engine lanes `buf_4` on the
  routed tree (`runs/power_swaps.rst`). It is judged on the ECO's own
  extraction only: the latest sink moved from 2.623 to 2.659 ns and the
  skew from 0.500 to 0.537 ns, 41 and 63 ps inside the limits.
- **Hold and setup margins.** Sign-off's hold slack is +0.003 ns at the
  fast corner, on register to SRAM paths into `u_frame1` (attempt G:
  +0.043 ns). The power round keeps a swap while hold stays met, its fix
  round's hold repair (margin 0.01 ns) read these paths above the margin
  before routing, and a check round plans repair only for a negative
  slack, so the +0.003 ns of round 4's extraction stood.
  Setup is +0.020 ns at the slow corner in `u_ridge`. The power round
  moved the register nearest the mean clock arrival 44 ps later, and the
  input `spec_valid` to `u_writer/spec_ready` went to -0.033 ns on the
  budgets after the swaps until one resize mended it.
- **Spare ties against the output obstructions.** In attempt G the first
  detailed routing and one spare reroute pass each spent about 15 passes
  on a short between a spare's tie net and the Metal2 obstruction over the
  output of the same `sg13g2_nand2_2` (`spare_19_low_0`,
  `spare_20_low_0`), and came clean only at their 23rd pass. The router
  would otherwise go on to its limit of 64 passes. The flow is not changed
  for it yet (`runs/partial_sample.rst`, Spare ties against the output
  obstructions).
- **Clock (1.4 targets).** On attempt I, each corner on its own wires, the
  slow corner's insertion is 2.659 ns and skew 0.537 ns against the 1.4
  targets of 2.55 and 0.45 ns (limits 2.7 and 0.6 ns). The port registers
  sit 0.218 and 0.110 ns inside the slow window and 0.070 and 0.234 ns
  inside the fast one, which meets the margins of 0.1 and 0.065 ns.
- **Hold cells (1.4).** 545 on attempt I against the target of 400
  (attempt G: 544; release 1.3: 541): 211 register to SRAM, 167 input port
  to flop, 77 register to port, 64 register to scan input, 26 others (`make
  hold-classes`). The SRAM launch registers clocked later, the third
  attempt at fewer, set the latest sink 0.2 to 0.5 ns late on the ring
  mend's placement and were removed (`runs/offset_and_clock.rst`).
- **Release 1.3 misses.** The previous signed-off release keeps its
  misses of the 1.3 targets: skew 0.564 ns against 0.45, port registers
  26 ps (slow) and 5 ps (fast) short of their margins, 541 hold cells
  against 400, an eleven-level `scan_en` tree with +0.085 ns of setup, and
  `u_cost0/u_macro/A_DIN[17]` 6 ps inside its slew limit
  (`runs/release_1.3.rst`), all on nominal wires.
- **Release 1.4 not made.** The development build of the 1.4 flow
  (`runs/margins.rst`, commit 38ba139) ran only `signoff run --only
  slack,electrical,power,clocks,ir`, and its routing was never checked by
  sign-off. Attempts E and G are bases of that flow with a whole sign-off;
  the 1.4 targets that they miss are listed in section Release 1.4.
- The base finds its pin access points while the spare outputs are under
  their obstructions, and the router gives none to a pin without a net,
  so the ECO finds them again in a session of its own
  (`flow/eco_access.tcl`, about 3 min).
- Mutant survivors: the bridge's capture enable, a lane's clock-gate `run`
  term (killed by the engine bench, which signoff's mutant run does not
  use) and `read_odd`'s reset; see `tb/README.rst`.
- No `LANES` value reaches the planned 33,000 placed cells; the corrected
  planned size is in `doc/specification.rst`, Planned size.
- DR-18 (a stall rising in the cycle of a speed pulse) is not reached by
  any seed of the stalls run.
- `make interface-timing` on the release 1.3 build reads every interface
  better through the timing models than in the flow's own timing
  (`doc/integration.rst`, Port timing). At release 1.2 it read output hold
  at the slow corner 0.024 ns (base) and 0.026 ns (ECO level) worse through
  the models; the cause was the table's method (a driving cell on the clock
  ports in the flow's session), not the models. `make check-views`, which
  compares like with like, agrees to 5 ps on the release 1.3 build.
- The ECO's hold and antenna repairs with a group's delay cell or diode
  (`flow/eco1_repair.tcl`, DR-20) have run only on a copy with a raised
  hold margin and a named net; ECO 1 itself needed none. No changed net
  of ECO 1 comes above 90% of its slew limit (least slack to that aim
  0.278 ns), so no inverter pair is taken. In a trial with the aim
  lowered to 50%, pairs on `u_regs/access` and `bridge_write_data[5]` cut
  their slew by 12 and 23 ps only, because the nearest free inverters
  within reach of the register file stand 67 and 130 um from those
  drivers (`runs/eco1.rst`, Slew aim and held masks).
- The ECO keeps a spare flop's reset that is already on the core reset
  tree. Besides the copy of the release 1.3 base in `make
  eco1-core-reset`, it has run on the development build of 1.4
  (`runs/margins.rst`, ECO 1).
- The wire antenna figures of the abstract (`ANTENNAPARTIALMETALAREA`,
  `ANTENNAPARTIALCUTAREA`) are checked against the DEF by `make
  check-views` at both levels of the release 1.3 run. The metal areas sum
  unmerged shapes and read a few percent high (`doc/integration.rst`,
  Antenna figures).

## Release 1.4 (deferred)

Release 1.4 rebuilds the base from the same RTL, testbench, cases,
constraints and outline, and ECO 1 on it with its script. Its flow has
landed and built attempts E and G (with the ring's mends in the RTL and
without the SRAM launch leaves); the release itself is deferred.
The development build is commit 38ba139 (`runs/margins.rst`): the flow's
own checks at finish and `signoff run --only
slack,electrical,power,clocks,ir` on the base, with clock figures on
nominal wires. The figures of attempts E and G are from their sign-off and
own scripts (`runs/offset_and_clock.rst`, `runs/partial_sample.rst`), with
clock figures on each corner's own wires.

| figure | release 1.3 base | 1.4 development build | attempt E | attempt G | 1.4 target | measured by |
|---|---|---|---|---|---|---|
| `scan_en` tree | 11 levels, `buf_1` and `buf_2`, 0.59 ns slew | 5 levels, `buf_4` to `buf_16`, 0.204 ns | 5 levels, 0.188 ns | 5 levels, 0.302 ns | at most 6 levels, no `buf_1`/`buf_2`, 0.35 ns | `make fanout-tree` |
| `scan_en` setup, func, slow | +0.085 ns | +2.002 ns | +1.967 ns | +2.046 ns | at least +1.0 ns | `make fanout-tree` |
| core reset tree | stock repair | 4 levels, recovery +5.401/+6.822 ns, removal +1.386/+0.570 ns (slow/fast) | 4 levels, recovery +5.229/+6.765 ns, removal +1.372/+0.568 ns | 4 levels, recovery +5.248/+6.778 ns, removal +1.384/+0.578 ns | planned, met | `make fanout-tree` |
| worst data pin of its limit | 99.0% (`u_cost0/u_macro/A_DIN[17]`) | 89.5% (`u_backptr/u_macro/A_ADDR[3]`) | 89.9% (`u_frame1/u_macro/A_DIN[29]`) | 88.7% (`u_interp/place14228/A`) | at most 90% | `make data-slew` |
| clk insertion, skew, slow | 2.531, 0.564 ns | 2.544, 0.448 ns | 2.604, 0.575 ns (missed) | 2.623, 0.500 ns (missed) | at most 2.55, 0.45 ns | `scripts/clock_tree.tcl` |
| port registers, slow / fast | 2.174 to 2.430, 0.960 to 1.036 ns | 2.239 to 2.502, 0.970 to 1.085 ns | 2.144 to 2.570, 0.900 to 1.072 ns (missed; the fast window itself by under 0.5 ps) | 2.317 to 2.594, 0.970 to 1.068 ns | 0.1 ns / 0.065 ns inside the windows | same |
| hold cells | 541 | 527 | 552 | 544 | at most 400 (missed) | `make hold-classes` |
| spare nets above Metal3 | 44 of 312 | 1 of 246 | 2 of 255 | 2 of 266 | none (missed) | `make check-spares` |
| clock, block power | 9.43, 23.04 mW | 9.51, 23.13 mW | 9.37, 22.98 mW | 9.948, 23.595 mW (missed) | at most 9.8, 23.5 mW | sign-off power |
| setup, hold slack | +0.085, +0.023 ns | +0.181, +0.018 ns | +0.102, +0.046 ns | +0.010, +0.043 ns | not negative | sign-off slack |
| worst functional setup, slow / fast | +0.093 / +1.977 ns | +0.181 / +2.053 ns | +0.102 / +1.984 ns | +0.010 / +2.035 ns | n/a | sign-off slack |
| placed cells | 44,661 | 44,559 (1,364 in the two trees) | 44,613 (1,365 in the two trees) | 44,654 (1,367 in the two trees) | n/a | `make cell-counts` |

## Release 1.3

Release 1.3 is commit 815e27b. It rebuilds the base from the same RTL,
testbench, cases and limits, mending what the spares cost release 1.2 at
its causes, cuts the clock's power, and carries ECO 1 onto the new base
with its script:

- **Spare plan.** Control groups with four `nand2` and four `nor2` at an
  80 um pitch where control registers lie, the 150 um grid elsewhere: 26
  and 41 groups, 897 spares, 2.01% of the placed cells
  (`doc/specification.rst`, Spare cells). The plan is stored in the
  database and the spare checks read it.
- **Reachable outputs.** Metal2 obstructions over every spare output while
  the base is routed, removed at finish; the ECO finds no covered output.
- **Scan enable.** Spare `SCE` pins join the enable tree below the port
  after repair: 10 levels at detailed placement on the development build
  (release 1.2: 14), 11 at finish in the release run.
- **Clock.** The builder's balancing chains become a planned balance of
  kit delay cells; the clock ECO balances subtrees on the extraction in the
  clock-tree script's measure, steps the root delay down only while every
  port register stays clear of its window's edge at both corners
  (`make root-swap-rule`), and bounds the SRAMs' lead by the skew target.
- **Clock power.** The builder's branches, subtree roots and the chains'
  kept buffers become `sg13g2_buf_4` where the slew stays within 0.15 ns
  and a branch's loads come at most 0.03 ns later (210 of 357 and 21 of
  22); gate and register trims are taken back each on its own; the clock
  ECO takes the least-power swap within 0.02 ns of the best (`make
  least-power-swap`). `make stage-power` estimates a stage database's
  power with a sign-off run's activity (`runs/clock_power.rst`, Release
  1.3: buffers by their power).
- **Hold.** Chains are ordered by clock leaf after the tree is built;
  clock delay cells count as clock in `make cell-counts` and
  `make hold-classes`, which also class the repair buffers.
- **Data transition.** 1.0 ns in both modes (`doc/specification.rst`,
  Data transition).
- **Abstract.** Each signal pin also carries `ANTENNAPARTIALMETALAREA` and
  `ANTENNAPARTIALCUTAREA` by layer, checked against the DEF by
  `make check-views`.
- **ECO 1 on the new base.** Every gate within 136 um of the register
  file, no inverter pair needed, all 13 tapped nets keep their base wires.

The release run, on a clean clone of 815e27b with an empty HOME, took
2 h 35 min for `make signoff THREADS=8` (both levels from nothing, DRC
2,770 s and 2,404 s), then `--release` at both levels
(`runs/release_1.3.rst`). The first base of 1.3 (`runs/recovery.rst`, base
3, development build at ef8a3c8 with its ECO level at bf3635d) met the
clock targets but missed the power goals; the release's tree trades clock
margin for power. To rebuild the release, run `make signoff THREADS=8` on
a clean checkout of 815e27b, then `signoff run signoff/order_tracker.toml
--release` and `signoff run signoff/order_tracker_eco1.toml --release`,
each with its own `--out`. Against release 1.2 and that first base:

| figure | release 1.2 base | 1.3 target | first 1.3 base (development) | release 1.3 base | release 1.3 ECO 1 | by |
|---|---|---|---|---|---|---|
| clock and block power (typical, workload) | 10.40, 23.95 mW | at most 9.8, 23.5 mW | 10.14, 23.76 mW (missed) | 9.43, 23.04 mW | 9.43, 23.04 mW | sign-off goals |
| clk insertion, skew (slow) | 2.623, 0.510 ns | at most 2.55, 0.45 ns | 2.550, 0.442 ns | 2.531, 0.564 ns (skew missed) | 2.531, 0.564 ns, every sink within 7.2 ps of the base | `scripts/clock_tree.tcl` |
| port registers inside the window | 0.077 ns (slow, upper edge) | at least 0.1 ns slow, 0.065 ns fast | 0.202 ns slow, 0.095 ns fast | 0.074 ns slow, 0.060 ns fast (2.174-2.430, 0.960-1.036 ns; missed) | the same | same |
| clock slew (typical) | 99.6 ps | at most 150 ps (limit) | 126.6 ps | 136.1 ps | 136.1 ps | sign-off `clocks` |
| hold cells | 548 | at most 400 | 453 (missed) | 541 (missed) | 541 | `make hold-classes` |
| `scan_en` tree depth | 14 levels | at most 10 | 10 at detailed placement, 12 at finish | 11 at finish | the same | `make fanout-tree`, `make check-spares` |
| spares left out by the ECO | 175 of 754 | 0 | 0 | n/a | 0 (a covered output stops the ECO) | ECO log |
| ECO gates from the register file | up to 478 um | at most 250 um | at most 135.9 um | n/a | at most 135.9 um | ECO record |
| masks held by ECO 1 | TopVia1 to TopMetal2 | those and every mask the change does not touch | TopVia1 to TopMetal2 | n/a | Via4, Metal5, TopVia1 to TopMetal2 | `make eco1-compare` |
| builder's balancing `sg13g2_buf_8` | 82 | planned balance | 44 left | 1 left (53 replaced by 20 delay cells, 21 kept as `sg13g2_buf_4`) | the same | `flow/cts.tcl` log |
| setup, hold (sign-off, func) | +0.189, +0.048 ns | slack >= 0 | +0.098, +0.034 ns | +0.085, +0.023 ns | +0.085, +0.023 ns | sign-off |
| DRC, LVS | pass, pass | clean | pass (2,931 s), pass | pass (2,770 s), pass | pass (2,404 s), pass | sign-off |
| placed cells | 44,296 | | 44,576 | 44,661, 1,191 spare and tie cells | the same, 23 spares used | `make cell-counts` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL (`goals`, `record`) | SIGNOFF PASS; `--release` PASS | SIGNOFF PASS; `--release` PASS | sign-off |

The release's misses of the job's own targets (skew, port margin, hold
cells) are listed under What is open with their causes. Every limit of the
specification is met at both levels.

## Release 1.2

Release 1.2 is commit 7ae3109. It holds:

- **Spare cells.** `flow/spares.tcl` adds 58 groups after global placement
  on an 11 x 7 grid (157.44 x 165.24 um), each of 13 spare cells with its
  own ties (`doc/specification.rst`, Spare cells; `runs/spares.rst`, with
  the picture). `make check-spares` checks them on the finished database,
  the floorplan check checks the grid, and `make spares` lists them into
  the hand-off folder.
- **ECO 1.** The change is kept as patches in `eco/`, applied with no fuzz
  to a copy of the tracked sources in `build/eco1/src` (`make
  eco1-source`) and synthesized there (`make eco1-synth`):

  | patch | contents |
  |---|---|
  | `eco/10-rtl.patch` | package and register file: `status` widened to six bits, the flag's set term, `ID` revision |
  | `eco/20-model.patch` | register model: `address_refused` count, `id_value` |
  | `eco/30-interface.patch` | `doc/interface.rst`: address rules, `STATUS` bit 5, revisions |
  | `eco/50-tb.patch` | testbench: the `address_refused` run, the base runs' new `ID` and flag, the four-state bench's `ID` |
  | `eco/60-design.patch` | `design.json`: the `address_refused` run |

  The testbench patch was written from the interface note, not from the
  RTL patch. `make test-eco1` passes lock, design, bench (eleven runs),
  coverage (100% lines and branches) and mutants (28 of 30, 19 of 20) on
  the copy, and CI runs it. The generated cases do not change.
- **The ECO on the layout.** `flow/eco1.tcl` wires the gate-level change
  (one flop and 22 gates, `make eco1-diff` and `make eco1-gates`) into
  free spares of the base's finished database and routes only the 55
  changed nets, every other wire held (`flow/eco_route.tcl`,
  `runs/eco_route_trial.rst`). It adds, removes and moves no cell
  (`runs/eco1.rst`). `LEVEL=eco1` gives every make target the ECO level's
  folders under `build/eco1`, and `make signoff` runs the base and then
  the ECO.
- **Antenna figures in the abstract.** Every signal pin of the hand-off LEF
  carries `ANTENNAGATEAREA` or `ANTENNADIFFAREA` from the kit's cell LEF,
  and `make check-views` checks them against the DEF
  (`doc/integration.rst`, Antenna figures).

The release run, on a clean clone of 7ae3109 with an empty HOME, took
2 h 16 min for `make signoff THREADS=8` (both levels from nothing, DRC
2,574 s and 2,689 s), then 11 min for `--release` at both levels side by
side (`runs/release_1.2.rst`, with the closing lines, figures and views).
It rebuilt bit for bit the finished databases of the development runs
(the base of 2481d46 and the ECO of 21c4b77), whose records are
`runs/spares.rst` and `runs/eco1.rst`. Against release 1.1:

| figure | release 1.1 | base | ECO 1 |
|---|---|---|---|
| setup, func, slow | +0.110 ns | +0.189 ns | +0.189 ns |
| hold, fast | +0.043 ns | +0.048 ns | +0.048 ns |
| clk insertion and skew, slow | 2.519, 0.418 ns | 2.623, 0.510 ns | 2.622, 0.510 ns |
| port registers, slow and fast | 2.245-2.487, 0.995-1.085 ns | 2.324-2.623, 1.036-1.146 ns | 2.323-2.622, 1.036-1.146 ns |
| clock and block power, typical | 10.11, 23.36 mW | 10.40, 23.95 mW | 10.40, 23.95 mW |
| placed cells (`make cell-counts`) | 43,252 | 44,296, 986 spare and tie cells | 44,296, 23 spares used |
| sign-off, `--release` | SIGNOFF PASS, PASS | SIGNOFF PASS, PASS | SIGNOFF PASS, PASS |

The hand-off folder of the ECO level, `build/eco1/handoff`, is what the
chip receives; the base's, `build/handoff`, is kept for planning the next
change from its spare list. To rebuild the release, run `make signoff
THREADS=8` on a clean checkout of 7ae3109, then `signoff run
signoff/order_tracker.toml --release` and `signoff run
signoff/order_tracker_eco1.toml --release`, each with its own `--out`.

## Release 1.1

Release 1.1 is commit 7c6799a. It keeps the function, outline and limits
of 1.0 and changes the clock tree: gates at their flops, `sg13g2_buf_4`
leaves, SRAM clocks on branches of their own ahead of the flops, a delay
cell (`sg13g2_dlygate4sd1_1`) as the root delay ahead of one
`sg13g2_buf_16` at the pin, and a clock ECO on the extraction
(`doc/specification.rst`, Clock tree). The ECO also sizes up the driver of
any net over a slew limit on its routed wire, which the flow's
`repair_design` misses (`runs/clock_power.rst`, attempt 2). Its views are
the hand-off folder of the release run (`runs/release_1.1.rst`, Views
built). Open items are listed above.

## Release 1.0

Release 1.0 is commit 3346e18. Its views are the hand-off folder that
`make handoff` builds (`doc/integration.rst`, Hand-off views): GDS, LEF,
DEF, the scan netlist with and without supply pins, the chain description,
Liberty models and SPEF at the slow and fast corners, and SDC for `func`
and `shift` at both corners, with a MANIFEST of checksums. To rebuild a
release, run `make signoff THREADS=8` on a clean checkout of its commit
(about 115 minutes on 15 cores), then `signoff run
signoff/order_tracker.toml --release`. The release runs and their closing
lines are in `runs/release_1.0.rst`.

## RTL freeze

The RTL is frozen as it stands since commit 44d7b12. An RTL change needs a
reason from a report, a review finding or a failing test, stated in its
commit.

## Using it

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), the
IHP SG13G2 kit (`$PDK_ROOT`), Yosys with `read_slang`, OpenROAD, KLayout
and its Python module (`$PYTHON_EXE`), Verilator 5, Icarus Verilog, and
Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: model tests, case check, `make test`, the flow through detailed placement with `signoff run --early` and the floorplan check, then the bench, scan, four-state, clock-gating and view checks and the ECO's slew-report reader against their bad inputs, the engine bench, `make test-eco1`, and the ECO's own checks against their bad inputs |
| `make test` | `signoff run signoff/order_tracker.toml --only lock,design,bench,coverage,mutants` |
| `make signoff` | the base's flow to GDS, views and hand-off folder, then both levels side by side, each with our own scripts and `signoff run` of its configuration with `--record`, into `build/signoff-base.log` and `build/signoff-eco1.log` (attempt G took 3 h 23 min to the start of the levels' checks); `make signoff-level LEVEL=eco1` runs one level |
| `make handoff`, `make check-views` | the hand-off folder `build/handoff` with its manifest, and our checks of its views against the block |
| `make engine-bench` | the engine's unit bench at 20 and 48 lanes against the model |
| `make interface-timing`, `make cell-counts`, `make hold-classes` | worst slack by interface (flow, sign-off, models), placed cells by class, hold cells by class |
| `make final`, `make views` | the routed database, GDS, netlists, LEF, Liberty and SPEF at both corners, SDC and DEF |
| `make synth`, `make place`, `make cts`, `make global-route`, `make detail-route` | the flow's stages, each redone only when its inputs change |
| `make eco` | the base's ECO stage: the clock ECO and the repairs on the first extraction (`flow/eco.tcl`), then rounds of extraction, data slew check and repair (`flow/eco_round.tcl`) until no data pin is over 90% of its transition limit; it fails after three rounds of repair |
| `make pictures` | the layout, density and routed wire density pictures |
| `make root-swap-rule`, `make cell-classes-rejects` | the clock ECO's rule for the root delay on cases with a port register near its window's edge, and the cell classing of the counts on named cells; both in CI |
| `make least-power-swap` | the clock ECO's choice of the least-power swap within a tolerance of the best, on seven cases; in CI |
| `make clock-targets-rule` | the clock targets' misses and the rule for keeping a swap, on 13 cases, one of which must stop; in CI |
| `make stage-power POWER_DB=...` | clock and block power of a stage database on placement estimates with the activity of this level's last sign-off run (an estimate for judging a tree, not sign-off's figure) |
| `make delay-buffers` | the tree builder's balancing buffers of the finished database, chain by chain |
| `make fanout-tree` | the planned `scan_en` and core reset trees of the finished database against the record of `flow/fanout_trees.tcl`: levels, masters, load slew, fanout, scan_en setup and reset recovery and removal (`doc/specification.rst`, High-fanout trees) |
| `make fanout-tree-rejects` | `make fanout-tree` on a copy with a weak leaf buffer and a split leaf net, on an unreadable record and without an extraction; each must fail |
| `make clock-paths` | where the clk tree's late sinks hang: sinks by branch (clock gate, the ungated tree `clk_regs`, or the trunk) at both corners of the finished database with its hand-off SPEF, and the latest sink's path cell by cell (a diagnostic; it judges nothing) |
| `make check-spares`, `make spares` | the spare cells of the finished database (or `SPARES_DB`) against its spare plan and the specification, and their list with group kind, origin and use in `build/handoff` |
| `make final-paths` | `runs/final_paths.txt`'s source: the worst setup and hold paths cut from a sign-off run's listings (`PATHS_SIGNOFF`, `PATHS_LABEL`) into `build/flow/reports` |
| `make compare-wires`, `make compare-wires-rejects` | the nets whose wiring differs between two databases or DEF files (`COMPARE_START`, `COMPARE_END`), failing on one outside `COMPARE_ALLOWED`, and the check against its bad inputs |
| `make data-slew`, `make data-slew-rejects` | every data pin of the finished database (`DATA_SLEW_DB`) within 90% of its transition limit at both corners on its extraction (`DATA_SLEW_SPEF`), with the ten worst listed, and the check against a weakened SRAM data driver and three bad slew listings |
| `make eco-trial`, `make eco-trial-incremental` | a metal-only ECO routed on a finished database (`ECO_TRIAL_BASE`) by `flow/eco_route.tcl`, and by the router's incremental passes for comparison (`runs/eco_route_trial.rst`) |
| `make model` | unit tests of the reference model |
| `make cases-check` | regenerates `tests/cases` from the model and fails on any difference |
| `make eco1-source`, `make eco1-synth` | the copy with `eco/*.patch` applied in `build/eco1/src`, and its netlist in `build/eco1/flow` |
| `make eco1-diff` | registers added, removed or changed between the base's netlist and the copy's, against the expected change |
| `make test-eco1` | `signoff run signoff/order_tracker_eco1.toml --only lock,design,bench,coverage,mutants` on the copy |
| `make eco1-source-rejects`, `make eco1-diff-rejects` | the copy and the netlist comparison against their bad inputs |
| `make eco1-gates`, `make eco1-gates-rejects` | the gate list of `flow/eco1.tcl` against ECO 1's register map over every reachable input, and against a wrong list |
| `make finish LEVEL=eco1` | the ECO on the base's finished database, into `build/eco1/flow`, with up to three repair rounds on the extraction: inverter pairs for nets above 90% of their slew limit, then hold and antenna repairs, until none is needed (`ECO_SLEW_AIM`, `ECO_HOLD_MARGIN`, `ECO_DIODE_NETS` force them for a trial, and `ECO1_WHOLE` routes known branch conflicts in full from the first session); with `LEVEL=eco1` every view, hand-off and check target works on the ECO level |
| `make eco1-masks`, `make eco1-masks-rejects` | the `[frozen]` layers of `signoff/order_tracker_eco1.toml` against the masks that the ECO declared held before routing (`held_masks.txt`), and against a wrong list |
| `make eco1-core-reset LEVEL=eco1` | the ECO on a copy of its access database whose spare flops take their reset from the core reset tree, as the next base will: it must keep the flag's reset and change no reset net (about 10 min) |
| `make eco1-rejects LEVEL=eco1` | the ECO on two faulted copies of the base's finished database, which it must refuse: a spare output under another net's Metal2, and no free nor2 within 250 um of the register file |
| `make eco1-slew-parse`, `make eco1-slew-parse-rejects` | the ECO's reader of a net's slew checks on saved reports, and against its bad inputs |
| `make eco1-compare`, `make compare-arrivals-rejects` | the ECO's database against the base's: only its own nets' wiring may differ, and every clock sink's arrival within 20 ps at both corners |

`build/` holds every generated file. The hand-off folder is described in
`doc/integration.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, scan-shift and four-state benches, and their run lists |
| `model/` | reference model, case generator and model tests |
| `tests/cases/` | generated cases, and bad inputs for the bench and the layout checks |
| `constraints/` | SDC for both modes |
| `flow/` | ORFS settings and our own stages, synthesis to the hand-off views |
| `scripts/` | own checks, simulations and picture scripts |
| `eco/` | ECO 1 as patches to a copy of the sources: RTL, model, interface note, testbench, bench runs |
| `signoff/` | sign-off configurations of both levels, locked limits and pending items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, pictures and report excerpts |
