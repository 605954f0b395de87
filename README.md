# Order tracker

`order_tracker` is the tacholess order tracker of a vibration analyzer chip:
a flat macro in IHP SG13G2 that takes 1,024-bin FFT magnitude frames,
estimates shaft speed with a harmonic sum over 512 candidate fundamentals and
an eight-frame ridge recursion, integrates the speed to shaft angle, and
resamples eight 24-bit capture channels at fixed angle steps with a cubic
Farrow interpolator. The core clock is 122.88 MHz, the register port 40 MHz.
It holds six 512x32 SRAMs and, at `LANES` = 16, about 45,000 placed cells.

![Placed layout, cells coloured by unit, SRAMs grey](runs/placement.png)

The design is **not signed off**. RTL, testbench, model, constraints and the
flow through detailed placement are in place; clock tree, routing, GDS and
the hand-off views are not built yet, and every check that needs them stands
open in `signoff/pending`.

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| core clock, setup at slow corner | 8.138 ns, WNS >= 0 | +0.281 ns at detailed placement, ideal clocks, scan flops, clock gates, 5% derate, 0.25 ns uncertainty | run narrow_core (fix), commit f3e07a3 |
| hold at fast corner | >= 0 | -0.566 ns before any hold repair (input ports, -0.6 ns window) | same run |
| register clock | 25 ns | met at placement | same run |
| constraints: clocks, uncertainty, derate, port budgets, drivers, loads, both modes | locked limits | `signoff run --early` sdc, constrained, exceptions pass | CI, commit f3e07a3 |
| frame latency | <= PASSES x 1,024 + 1,100 = 33,868 cycles | 33,342 cycles (FIGURE frame_cycles, 32 passes) | bench workload, commit 44d7b12 |
| random stalls over two frames of a speed ramp | bit-exact, no sample lost or repeated | pass | bench stalls, commit 44d7b12 |
| mutants | 26 of 30 all, 14 of 20 control | 26 of 30, 18 of 20 | CI dry run of commit f3e07a3 |
| placed cells | about 33,000 | 44,693 (4,959 tie cells) | run narrow_core (fix), commit f3e07a3 |
| core outline and starting utilization | about 3:2, 52% | 1,731.84 x 1,156.68 um, 1.497, 52.0% | check_floorplan, commit f3e07a3 |
| flops behind clock gates | >= 85% | 97.3% (5,994 of 6,162) | scripts/clock_gating.tcl on the placed database of f3e07a3 |
| clock insertion and skew (slow) | <= 2.7 ns, <= 0.6 ns | not measured: no clock tree | open |
| scan: eight chains, 25 MHz shift | full scan | 6,162 flops replaced by scan flops; chains not stitched | open |
| routing layers, supply pins | Metal1-Metal5, grid Metal5 + TopMetal1 | flow settings checked by check_floorplan; no routing yet | open |
| static IR drop | <= 3% a rail | not measured | open |
| sign-off | SIGNOFF PASS | lock, design, bench, mutants pass; layout and timing checks not run | open |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review table (`doc/design_review.rst`),
the bit-exact reference model and its cases, the full RTL at 16 lanes, the
self-checking testbench (seven runs, 28 s, every output bit-exact), mutants,
SDC for `func` and `shift`, and the flow through detailed placement within
the setup target.

Open, each in `signoff/pending`:

- No `LANES` value reaches 33,000 placed cells; 16 is the nearest
  (`runs/first_synthesis.rst`). About 5,000 of the placed cells are tie
  cells on unused flop resets.
- Clock tree, hold repair, scan stitching, routing, GDS and the hand-off
  views, and every sign-off check that needs them.
- The project's own clock-tree, scan-shift and four-state scripts are not
  written yet. `scripts/clock_gating.tcl` measures the clock-gate share but
  has not yet been seen to fail on a bad input.
- Coverage is not yet in CI (it joins at RTL freeze).
- Mutant survivors without a test that kills them: a bridge capture enable
  whose only effect is on inputs that must already be stable, a lane's
  clock-gate enable term (power only), one bit of one lane's window maximum
  and the ridge's invalid-neighbour select (both show only when that
  candidate decides the best path), the interpolator's `read_odd` reset and
  the register file's acknowledge term in `access`.
- The speed-queue overflow flag has no bench run (it needs 13 frames or
  more).

## Using it

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`), the
IHP SG13G2 kit (`$PDK_ROOT`), Yosys with `read_slang`, OpenROAD, Verilator 5,
KLayout's Python module (`$PYTHON_EXE`) and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: model tests, case check, `signoff run --only lock,design,bench,mutants`, the flow through detailed placement, `signoff run --early`, and the floorplan check with its rejected bad input |
| `make test` | `signoff run signoff/order_tracker.toml --only lock,design,bench,mutants` |
| `make model` | unit tests of the reference model |
| `make cases-check` | regenerates `tests/cases` from the model and fails on any difference |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when its inputs change |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` holds every generated file. CI (`.ci/run`) takes about 7 minutes
on 15 cores.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench and its run list |
| `model/` | reference model, case generator and model tests |
| `tests/cases/` | generated cases, and a bad floorplan for the floorplan check |
| `constraints/` | SDC for both modes |
| `flow/` | ORFS settings and our own stages |
| `scripts/` | own checks and picture scripts |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, pictures and report excerpts |
