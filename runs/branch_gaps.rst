Branch gaps, spare nets at finish, and the clock's power
=========================================================

Attempt G (``partial_sample.rst``) left five misses after its clean
rebuild: ECO 1 broke ``frozen``, two spare nets stayed on Metal4, the
weak-driver case of ``make data-slew-rejects`` no longer failed, and the
clock and block power missed their goals. We mended the first three and
tried them on copies of G's build folder, and we traced the power rise
without mending it. No clean ``make signoff`` was run for these changes.

ECO 1: a branch against its own kept wire
------------------------------------------

ECO 1 keeps the base wire of a net that only gains pins and routes a
branch to the new pins from the nearest pin of the net with room for a
second via (``flow/eco_route.tcl``). On G's base the first session left six
violations, all between a kept wire and its own branch where the two vias
share a pin::

   Metal Spacing  net:bridge_address\[4\] net:eco_branch_5  (924.855, 31.225) - (925.065, 31.355) Metal1
   Metal Spacing  net:bridge_address\[1\] net:eco_branch_3  (937.820, 36.685) - (938.020, 36.815) Metal2
   Metal Spacing  net:u_regs/access net:eco_branch_8        (935.415, 73.645) - (935.625, 73.775) Metal1
   Metal Spacing  net:u_regs/access net:eco_branch_8        (935.440, 73.645) - (935.625, 73.775) Metal1
   Metal Spacing  net:u_regs/access net:eco_branch_8        (935.420, 73.645) - (935.620, 73.775) Metal2
   Short          net:bridge_address\[4\] net:eco_branch_5  (924.860, 30.930) - (925.060, 31.225) Metal2

The second session then routed the three nets in full, and the full route
of ``u_regs/access`` lost the base's Via4 at (950.4, 73.92), so sign-off's
``frozen`` and ``make eco1-masks`` failed. The branch and the kept wire
are one net once joined: a short merges, and a gap can be filled. The
session now takes a route whose only violations lie between a kept wire
and its own branch, and after the join fills each such gap with a patch
of metal on its layer (commit 80dd2b1). A named net whose wire reaches
Via4 also keeps its wire in a later session and branches from its next pin
with room (commits 7c5d022 and 2168976). ``u_regs/access`` has no other such
pin, so only the gap fill mends it.

We ran the ECO level on a copy of G's build folder (``build_eco1fix``, its
worktree at 80dd2b1 with ``flow/cts.tcl`` of 03f3e1f so that the base's
stages kept their keys). Its base ``finish`` stage ran again with the
spare-net mend below, and ECO 1 routed in one session::

   eco_route: top layer Metal3, every violation lies between a kept wire and its own branch
   eco_route: u_regs/access: gap to its branch filled on Metal1, (935.415, 73.645) - (935.625, 73.775) um
   eco_route: 45 nets routed up to Metal3, 12 of them on a kept wire, 6 violations only between a kept wire and its branch, no antenna violation
   eco1: masks declared held: Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

``make signoff-level LEVEL=eco1`` on that copy passed every check of
sign-off but ``goals``, which stayed open on the power rows, DRC in 4,094
s. ``frozen`` found every frozen layer unchanged, and shows FAIL only
because ``signoff/pending`` held the two rows of G's Via4 miss, under
which nothing fails now (they are removed)::

   fail pending/layer/Via4: nothing fails under the pending row order_tracker_eco1:frozen:layer/Via4: remove the row

``make eco1-masks`` passed. ``make eco1-compare`` failed on
``spare_16_low_0`` and ``spare_66_flop_scan_loop``, because this copy never
rebuilt the base's ``final.odb`` after its ``finish`` stage changed those
two nets, so the comparison read G's old base. A ``make signoff`` builds
the base's ``final`` first.

Spare nets above Metal3
-----------------------

The detailed router reads its layer range once a session, so the reroute
passes of the routing stages cannot hold a spare net below Metal4 (2 of
266 on G). The finish stage now gives the spare nets that are still above
Metal3 to the ECO router, alone, with Metal3 as its top layer and every
other wire held (commit a57467f). On a copy of G's build folder::

   spare routes: 2 spare nets above Metal3 before finishing: spare_66_flop_scan_loop spare_16_low_0
   eco_route: top layer Metal3, 0 violations, 0 nets with unjoined pins
   eco_route: routing up to Metal3 took 19 s

``make check-spares`` then read 0 of 266 spare nets above Metal3 at the
base, and ``check-spares-rejects`` passed. At the ECO level of
``build_eco1fix`` it read 0 of 282.

Weak-driver case of the data-slew rejects
------------------------------------------

The case weakened the driver of ``u_cost0/u_macro/A_DIN[17]`` alone, and
on G that driver is a ``buf_4`` on a short net which stays under the aim
as ``buf_1``. It now goes through the data pins worst first, weakens each
one's driver to the smallest cell of its family, keeps the first that
takes its pin over the aim and names that pin, and fails where none does
(commit 287e13a). The Makefile checks that the check names the same pin.

=======================  ===============================  ===========================  =========================
database                 pin taken over the aim           driver                       ``data-slew-rejects``
=======================  ===============================  ===========================  =========================
G, base                  ``u_frame1/u_macro/A_DIN[28]``   ``place13969`` buf_2, buf_1  pass
G, ECO level             ``u_frame1/u_macro/A_DIN[28]``   the same                     pass
E, base                  ``u_frame1/u_macro/A_DIN[29]``   ``place14954`` buf_2, buf_1  pass
=======================  ===============================  ===========================  =========================

A copy of the case that resizes to the same cell stopped with ``weak
driver case: no weakened driver takes its pin over the aim`` and the target
failed, and one that named another pin failed at the pin check.

The clock's power
-----------------

Sign-off's per-instance listing puts G's clock 0.577 mW over E's (9.948
against 9.370 mW): +0.298 mW in the engine lanes' gated branches and +0.273
mW on the ungated ``clk``, with every other branch within 0.006 mW. By
cell, G has 393 ``buf_8`` in the tree against E's 287 and 1,244 ``buf_4``
against 1,385. The tree stage made 71 of 333 candidates ``buf_4`` (E: 192
of 346), and the difference is kept through the ECO.

The tree stage judges its swaps against the release 1.4 targets (latest
sink 2.55 ns, skew 0.45 ns). G's tree began at 2.079 to 2.506 ns. A run of
the tree stage with 500 trials in place of 120 (commit e6a1099, build
``build_ver``) wrote a ``cts.odb`` byte for byte G's, with the same 83
swaps taken and 12 taken back::

   power swaps: 83 of 333 clock buffers made sg13g2_buf_4 in 502 trials, refused 116 for slew and 358 for the clock targets

With each refusal listed (a scratch copy of the stage), 27 batches failed on
the latest sink and skew together, 7 on the fast port registers' early
margin and 4 on skew alone. Every swap in the lanes' leaves moved their
sinks to 2.5504 ns, just over the latest-sink target. The bound went back
to 120 (commit 251c085).

We then tried one round of power swaps in the ECO stage, once nothing else
is left to mend (commit 251c085): each ``buf_8`` of the tree judged on its
own on the round's extraction, kept while its loads' slew stayed within
0.2 ns, the tree 20 ps inside the limits of 2.7 and 0.6 ns, no port target
missed by more than before, and setup and hold not below 0.02 ns or their
start. On G's round-2 database, by hand as rounds 3 to 5 of the stage
(``build_pow``)::

   eco round 3: 277 of 308 clock buffers made sg13g2_buf_4, setup 0.011 ns, hold 0.020 ns
   eco round 4: worst setup slack -0.064 ns
   Signal 11 received ... rsz::UnbufferMove::doMove

``scripts/stage_power.tcl`` with G's workload activity, on placement
estimates, read the clock 9.981 mW before the round and 9.350 mW after it
(block 23.937 and 23.302 mW). The setup miss is at ``u_writer/spec_ready``
from ``spec_valid``. The port budgets count from the register nearest the
mean clock arrival, and that register's clock moved from 2.494 to 2.568 ns,
while the port registers, which take no swap, stayed where they were::

   2.494 ^ u_integrator/sample[8]$_DFF_P_/CLK                      (round 3, slack +0.011)
   2.568 ^ u_ring/g_slot[7].g_channel[7].value[6]$_DFF_PN0_/CLK    (round 4, slack -0.064)

The round's own check kept the SDC's reference as it was read, so it never
saw this. The setup repair of round 4 then stopped with a segmentation
fault. The round came out again (commit fb0c6ac), and the power goals stay
missed. A swap that delays most sinks moves the budgets' reference with
them, and the slow port registers have 6 ps left to their window's late
margin (2.594 against 2.6 ns), so they cannot follow. The paths from the
``spec_*`` inputs carry the hold cells that keep the early window, and
they have no setup left for it.

Last we let the tree stage's power swaps alone reach a latest sink of
2.60 ns and a skew of 0.50 ns, 0.1 ns inside the limits, in place of the
1.4 targets (commit a07f2c6), on a copy of G's stages from the tree on
(``build_diag``). The tree took 219 swaps (sinks 2.079 to 2.576 ns, skew
0.497 ns, port registers as before), and at global routing the flow's
setup read +0.045 ns (G: +0.041 ns) and stage power 9.413 mW of clock and
23.280 mW of block (G: 9.738 and 23.605 mW). After detailed routing the
ECO stage read the tree over both limits, and its trim left the latest
sink there, since the root delay step would have put a port register
under its window's margin::

   clock measure eco before: sinks 2.027 to 2.722 ns ..., skew 0.695 ns; port registers 2.319 to 2.583 ns slow, 0.970 to 1.064 ns fast
   clock eco: root delay swap to sg13g2_buf_2 undone, earliest port register 2.155 ns slow, under 2.200 ns
   clock eco: misses after the trim latest 0.172, skew 0.100

On G the same step read 2.024 to 2.631 ns and 0.607 ns at the ECO's start
against 2.079 to 2.506 ns and 0.427 ns at the tree stage, so the routed
tree grows about 0.13 to 0.15 ns in latency and 0.2 ns in skew here, more
than the 0.1 ns that the bound left. The tree stage went back to the 1.4
targets (commit 73afd38).

Attempt H
---------

Attempt H is the three mends on copies of G's build folder, with G's
stages up to the ECO stage. Its base (``build_ver``, worktree at e6a1099,
whose tree stage wrote G's ``cts.odb`` byte for byte) ran the finish
stage, the views and the hand-off again, then ``make signoff-level
LEVEL=base``. Its ECO level (``build_eco1fix``, worktree at 80dd2b1 with
G's ``flow/cts.tcl``) ran the same finish stage, whose database came out
byte for byte the base's, then ECO 1 and ``make signoff-level
LEVEL=eco1``. Both ran with the ``signoff/pending`` of G::

   SIGNOFF OPEN order_tracker (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL order_tracker_eco1 (not signed off): 28 passed; failed: frozen; open: goals; not applicable: rebuilt, levels, faults, record

=====================================  ======================  ==============================
figure                                 attempt G               attempt H
=====================================  ======================  ==============================
own scripts, base                      3 fail                  21 of 21 pass
own scripts, ECO level                 4 fail                  all but ``eco1-compare`` pass
spare nets above Metal3, base          2 of 266                0 of 266
spare nets above Metal3, ECO level     2 of 282                0 of 282
ECO 1 masks held                       TopVia1 to TopMetal2    Via4, Metal5, TopVia1 to TopMetal2
sign-off ``frozen``, ECO level         fail (Via4, Metal5)     every layer unchanged
DRC, base and ECO level                not finished            pass (4,282 s and 4,094 s)
setup, hold (func)                     +0.010, +0.043 ns       +0.010, +0.043 ns
scan shift setup, base and ECO         +4.827, +4.396 ns       +4.827, +4.341 ns
clock and block power                  9.948, 23.595 mW        9.948, 23.595 mW
=====================================  ======================  ==============================

What was not run: a clean ``make signoff`` of these commits, and the tree
stage of a07f2c6 beyond the ECO stage's first session.
