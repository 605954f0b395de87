Clock power swaps in the ECO stage
==================================

Attempts G and H (``partial_sample.rst``, ``branch_gaps.rst``) read 9.948
mW of clock power and 23.595 mW for the block at sign-off, against the
goals of 9.8 and 23.5 mW. The rise over attempt E sits in the branches
that the workload keeps clocking, the engine lanes' gated branches and the
ungated ``clk``, where the tree stage left ``sg13g2_buf_8`` because its
swaps were bounded by the release 1.4 clock targets (``branch_gaps.rst``,
The clock's power). Commit 743bef6 mends it in the ECO stage.

The change
----------

Once an ECO check round finds nothing else to mend, and in one round only,
it judges ``buf_8`` to ``buf_4`` swaps one at a time on its own
extraction (``flow/eco_round.tcl``, CLOCK POWER):

- only clock buffers of the ungated clocks (``clk`` and ``reg_clk``) and of
  the engine lanes' gates are candidates, found by walking up the tree to
  the nearest clock gate; buffers on a port register's clock path are
  never candidates;
- a swap is kept while its loads' slew stays within 0.2 ns, the tree
  stays 20 ps inside the limits of 2.7 ns latest sink and 0.6 ns skew, no
  port target is missed by more than before, setup stays at or above the
  lower of 0.02 ns and its start, and hold stays met;
- the fix round applies the swaps before it reads the constraints, so the
  port budgets count from the register nearest the mean clock arrival
  after the swaps, as at sign-off, and repairs setup where it is under
  0.02 ns, without buffer removal;
- the stage allows four rounds of repair in place of three.

The first trial of 251c085 judged every ``buf_8`` of the tree and kept the
budgets' reference as read before its swaps: 277 swaps moved that
reference 74 ps later and setup at ``u_writer/spec_ready`` went to -0.064
ns (``branch_gaps.rst``). Swaps below the other gates save nothing in the
workload, since those gates are nearly always closed, but they still move
the mean arrival, so they are left out now.

Trial on attempt H's base
-------------------------

We ran the stage's rounds 3 to 5 by hand, in the stage's own commands, on
a copy of attempt H's base (``build_pow2``, worktree at 743bef6), from
H's round-2 database, which H's check round 3 had found clean.

The first try matched the lanes' gates by their names as written in the
RTL, but the database escapes them (``u_engine\/gen_group\[1\]...``), so
no lane buffer was a candidate: 31 of 45 ungated buffers were taken, and
stage power read 9.833 mW of clock against 9.981 mW before. The
candidates are now matched without the escapes, and the check prints how
many it found of each kind::

   eco round 3: 128 of 145 clock buffers (45 ungated, 100 in the lanes) made sg13g2_buf_4, setup 0.011 ns, hold 0.005 ns on the budgets before them
   eco round 3: 128 clock buffers made sg13g2_buf_4 for power, setup -0.033 ns, hold 0.005 ns on the budgets after them
   eco_round4: setup WNS 0.020 ns, TNS 0.0 ns, hold WNS 0.003 ns (slow fast corners, propagated clocks)
   clock measure round 4: sinks 2.122 to 2.659 ns (...), skew 0.537 ns; port registers 2.318 to 2.590 ns slow, 0.970 to 1.066 ns fast
   eco round 4: nothing to mend

On the budgets after the swaps, setup at ``u_writer/spec_ready`` fell by
44 ps to -0.033 ns. The fix round's repair mended it with one resize, and
round 4's new extraction checked clean. ``scripts/stage_power.tcl``, with
attempt G's workload activity on placement estimates, read:

============================================  ==========  ==========
database                                      clock (mW)  block (mW)
============================================  ==========  ==========
H's round 2 (G's and H's ECO database)        9.981       23.937
with the 31 ungated swaps of the first try    9.833       23.787
with the 128 swaps                            9.362       23.314
============================================  ==========  ==========

Attempt I
---------

Attempt I carries the trial on: the finish stage, the views and the
hand-off on round 3's database, then ``make signoff-level THREADS=8`` at
the base and, beside it, the ECO level (ECO 1 on that base, its views,
its own scripts and its sign-off), all in ``build_pow2`` with the
worktree at 743bef6 and an empty ``signoff/pending``. The two levels ran
on six cores beside the clean make below, so their DRC took longer than
H's::

   SIGNOFF PASS order_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS order_tracker_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's figures (``report.json`` of each level) against attempt G:

=====================================  ======================  ==============================
figure                                 attempt G / H           attempt I
=====================================  ======================  ==============================
clock and block power, base            9.948, 23.595 mW        9.332, 22.977 mW
clock and block power, ECO level       9.948, 23.595 mW        9.332, 22.977 mW
setup, hold (func)                     +0.010, +0.043 ns       +0.020, +0.003 ns
scan shift setup, hold, base           +4.827, +0.043 ns       +4.826, +0.003 ns
clk latest sink, skew (slow)           2.623, 0.500 ns         2.659, 0.537 ns
port registers, slow                   2.317 to 2.594 ns       2.318 to 2.590 ns
port registers, fast                   0.970 to 1.068 ns       0.970 to 1.066 ns
own scripts, base and ECO level        21 of 21, 31 of 32 (H)  21 of 21, 32 of 32
DRC, base and ECO level                4,282 and 4,094 s (H)   6,190 and 6,070 s
placed cells (sign-off)                44,674 (H)              44,675
=====================================  ======================  ==============================

The hold slack fell from +0.043 to +0.003 ns, on register to SRAM paths
into ``u_frame1`` at the fast corner: the power round keeps a swap while
hold stays met, and round 4's check, which plans repair only for a
negative slack, found it at +0.003 ns. Setup rose to +0.020 ns because
the fix round repaired every path under 0.02 ns after the budgets moved.
The ECO level's ECO 1 took one session, with the five branch gaps of
attempt H on ``bridge_address[4]``, ``bridge_address[1]`` and
``u_regs/access`` filled, and held Via4 and Metal5.

``make cell-counts`` on attempt I's base counts 44,655 placed cells (G:
44,654): 545 hold cells (G: 544) and 1,813 clock buffers and delay cells,
as G. ``power_swaps_layout.png`` is ``make pictures`` on that base.

Clean make
----------

``make signoff THREADS=8`` of 743bef6 ran on a clean clone with an empty
HOME (``build_rel5``), beside attempt I, in 4 h 38 min. Its ``cts.odb``,
``post_cts.odb``, ``detail_route.odb``, ``extract.odb`` and ECO rounds 0
to 2 came out byte for byte H's, its round 3 planned the same 128 swaps,
and its ``eco.odb`` and ``final.odb`` came out byte for byte attempt I's.
Every own script passed at both levels (21 and 32), and::

   SIGNOFF PASS order_tracker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS order_tracker_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` was not applicable because the clone had no lock beside it;
attempt I, on the same commit, passed it. DRC took 2,870 s and 2,937 s.
Every figure of ``report.json`` above came out the same at both levels,
and ``signoff.csv`` is the figures that this run recorded.
``signoff run --release`` was not run.
