Runs
====

Up to detailed placement, timing is the flow's own at the slow corner
(1.08 V, 125 C) with ideal clocks, scan flops, clock gates, 5% derate and
0.25 ns setup uncertainty, and hold is at the fast corner. For routed runs
the figures are sign-off's: the worst setup and hold slack over both modes
and all corners, with extracted parasitics and propagated clocks. Overflow
is the global router's; DRC is sign-off's KLayout run. Area counts every
placed instance but fill, SRAMs included.

==================  ====================  ===============  ========  =====  =========  ========  ====  ==========  ======
run                 commit                stage reached    WNS (ns)  TNS    hold (ns)  overflow  DRC   area (um2)  cells
==================  ====================  ===============  ========  =====  =========  ========  ====  ==========  ======
first_synthesis     37c8cc5 (LANES 32)    synthesis        n/a       n/a    n/a        n/a       n/a   937,110     64,178
first_placement     37c8cc5               detailed place   +0.554    0      -0.584     n/a       n/a   n/a         55,663
narrow_core         44d7b12               detailed place   +0.432    0      -0.579     n/a       n/a   n/a         44,624
narrow_core (fix)   f3e07a3               detailed place   +0.281    0      -0.566     n/a       n/a   1,197,538   44,693
first_route         2d656e8               GDS, sign-off    +0.040    0      -1.169     0         pass  1,260,672   43,207
first_signoff       2fc5d5b, clean        GDS, sign-off    -4.758    -5.40  -0.034     0         pass  1,282,957   44,602
second_signoff      e3d229b to e8f352e    GDS, sign-off    +0.034    0      +0.027     0         pass  1,262,616   43,349
baseline            82da8c9, clean        GDS, sign-off    +0.034    0      +0.027     0         pass  1,262,616   43,343
closure run 3       75e4b0f, clean        GDS, sign-off    +0.121    0      +0.037     0         pass  1,219,229   n/a
closure run 5       f9ead86, clean        GDS, sign-off    -0.095    -0.10  +0.041     0         n/a   n/a         n/a
closure run 6       8ad2cc2, clean        GDS, sign-off    -0.084    -0.08  +0.002     0         pass  1,222,227   43,383
run 8 (signed off)  651c7b3, clean        GDS, sign-off    +0.047    0      +0.051     0         pass  1,262,909   43,361
release 1.0         3346e18, clean        GDS, sign-off    +0.047    0      +0.051     0         pass  1,262,909   43,361
clock attempt 1     dd55a99               routed, partial  -0.150    -0.18  +0.043     0         n/a   n/a         n/a
clock attempt 2     dd55a99, hold margin  routed, partial  +0.110    0      +0.043     0         n/a   n/a         n/a
release 1.1         7c6799a, clean        GDS, sign-off    +0.110    0      +0.043     0         pass  1,209,528   43,252
base with spares    2481d46, tree         GDS, sign-off    +0.189    0      +0.048     0         pass  1,223,530   44,296
ECO 1 attempt 1     61f9896 to 81c726d    ECO, sign-off    +0.189    0      +0.048     0         n/a   1,223,530   44,296
ECO 1 attempt 2     4830dd5, tree         ECO, sign-off    +0.189    0      +0.048     0         pass  1,223,530   44,296
ECO 1 attempt 3     21c4b77, tree         ECO, sign-off    +0.189    0      +0.048     0         pass  1,223,530   44,296
release 1.2 base    7ae3109, clean        GDS, sign-off    +0.189    0      +0.048     0         pass  1,223,530   44,296
release 1.2 ECO 1   7ae3109, clean        ECO, sign-off    +0.189    0      +0.048     0         pass  1,223,530   44,296
1.3 base 1          8268392               finish (flow)    -0.702    -1.0   +0.049     0         n/a   n/a         n/a
1.3 ECO, base 1     9329d97               ECO (flow)       n/a       n/a    n/a        n/a       n/a   n/a         n/a
1.3 base 2          e11255e               GDS, sign-off    -0.901    -2.40  +0.038     0         pass  1,226,609   n/a
1.3 ECO, base 2     9329d97               ECO (flow)       n/a       n/a    n/a        n/a       n/a   n/a         n/a
1.3 base 3          ef8a3c8               GDS, sign-off    +0.098    0      +0.034     0         pass  1,226,172   44,576
1.3 ECO, base 3     bf3635d               ECO, sign-off    +0.098    0      +0.035     0         pass  1,226,172   44,576
1.3 power, 0.06 ns  92ed829, clean        sign-off, part   n/a       n/a    n/a        0         n/a   n/a         n/a
release 1.3 base    815e27b, clean        GDS, sign-off    +0.085    0      +0.023     0         pass  1,225,607   44,661
release 1.3 ECO 1   815e27b, clean        ECO, sign-off    +0.085    0      +0.023     0         pass  1,225,607   44,661
fanout trees        0dc91fd               finish (flow)    +0.109    0      -0.009     n/a       n/a   1,235,583   n/a
clock windows       80ed123               finish (flow)    +0.061    0      +0.024     n/a       n/a   n/a         44,700
1.4 margins build   38ba139               sign-off, part   +0.181    0      +0.018     0         n/a   1,237,773   44,559
offset A            988dc06/6ae45e5       detailed route   +0.072    0      +0.049     n/a       n/a   1,234,861   n/a
offset B            296266b/e9f1336       ECO, stopped     +0.301    0      +0.036     n/a       n/a   1,235,868   n/a
offset C            4321e36/e9f1336       tree, stopped    n/a       n/a    n/a        n/a       n/a   n/a         n/a
offset D            b4efc11/e9f1336       sign-off, fail   +0.102    0      +0.045     0         fail  1,238,401   44,613
offset E            5b9e22f/e9f1336       GDS, sign-off    +0.102    0      +0.046     0         pass  1,238,392   44,613
offset E, ECO 1     5b9e22f/e9f1336       ECO, sign-off    +0.102    0      +0.046     0         pass  1,238,392   44,613
offset F            cf81154/abce806       global route     n/a       n/a    n/a        n/a       n/a   n/a         n/a
offset G            03f3e1f, clean        sign-off, part   +0.010    0      +0.043     0         n/a   1,239,830   44,654
offset G, ECO 1     03f3e1f, clean        sign-off, part   +0.010    0      +0.043     0         n/a   1,239,830   44,654
offset H            a57467f on G          GDS, sign-off    +0.010    0      +0.043     0         pass  1,239,830   44,674
offset H, ECO 1     80dd2b1 on G          ECO, sign-off    +0.010    0      +0.043     0         pass  1,239,830   44,674
tree 2.60/0.50      a07f2c6 on G          ECO, stopped     -0.216    -1.8   +0.006     0         n/a   n/a         n/a
offset I            743bef6 on H          GDS, sign-off    +0.020    0      +0.003     0         pass  1,238,687   44,675
offset I, ECO 1     743bef6 on H          ECO, sign-off    +0.020    0      +0.003     0         pass  1,238,687   44,675
power swaps base    743bef6, clean        GDS, sign-off    +0.020    0      +0.003     0         pass  1,238,687   44,675
power swaps ECO 1   743bef6, clean        ECO, sign-off    +0.020    0      +0.003     0         pass  1,238,687   44,675
steep_descent base  cedda23, clean        GDS, sign-off    +0.020    0      +0.003     0         pass  1,238,687   44,675
steep_descent ECO   cedda23, clean        ECO, sign-off    +0.020    0      +0.003     0         pass  1,238,687   44,675
==================  ====================  ===============  ========  =====  =========  ========  ====  ==========  ======

The 1.3 rows are development builds of the base recovery
(``recovery.rst``) and of ECO 1 on the new base (``eco1.rst``, Release 1.3
base). Bases 1 and 2 and the ECO runs on them were rebuilt; the ECO rows
marked "flow" give only the ECO's own checks. The sign-off of base 3 failed
only ``goals`` (power) and ``record``. The release rows are the release
run of 1.3 (``release_1.3.rst``), with the clock power of
``clock_power.rst`` (Release 1.3: buffers by their power); the row "1.3
power, 0.06 ns" is the clone that ran beside it with the looser branch
bound (commit 92ed829, one line on 815e27b, kept off main), whose sign-off failed ``electrical`` (one SRAM address pin at
0.646 ns) and was stopped during DRC.

The row "fanout trees" is the flow's own timing at finish of the planned
``scan_en`` and reset trees (``fanout_trees.rst``); sign-off was not run on
it. The row "1.4 margins build" joins the planned trees, the data slew aim,
the clock windows, the low spare nets and the ECO stage's rounds
(``margins.rst``); its figures are from ``signoff run --only
slack,electrical,power,clocks,ir``, and DRC was not run. The "offset"
rows rebuild the base with the sample ring's mend and the clock check on
each corner's own wires (``offset_and_clock.rst``); their commit column
gives the flow's commit and then the RTL's. The figures of A to C
are the flow's own at the stage reached, where they were stopped; those of
D and E are sign-off's. D's sign-off failed routing, DRC and LVS on the
port pins' Metal3 pads. E was signed off on a build folder that kept D's
stages. F and G (``partial_sample.rst``) add the ring's mend for a partly
captured sample and the clock trim's rule of a limit before a target, each
as a clean ``make signoff``: F stopped in global routing on a diode for a
tree net (ODB-0373), and G is the first clean build of the mended base.
G's sign-off stopped with the session during DRC at both levels; its
figures are from the checks that had ended, and ``frozen`` failed at the
ECO level.
H (``branch_gaps.rst``) is G's build folder copied, with the finish
stage's spare routing of a57467f at the base and ECO 1 of 80dd2b1, each
level's ``make signoff-level`` run to the end: the base's sign-off was OPEN
on the power goals alone, and the ECO level's failed only ``frozen`` on
G's two pending rows and left the goals open. Its cell count is
sign-off's ``placed_cells``. The row "tree 2.60/0.50" is the tree stage of
a07f2c6 run on a copy of G's stages, with the flow's own timing at the
ECO stage's start (+0.045 ns at global routing); its routed tree came out
over the clock limits, and the change was taken back.
I (``power_swaps.rst``) is H's base copied from its second ECO round,
with the ECO stage's power round of 743bef6, the finish stage, ECO 1 and
each level's ``make signoff-level`` run to the end: SIGNOFF PASS at both
levels with every own script passing, on a copy, not a clean make. Its
cell count is sign-off's ``placed_cells``. The "power swaps" rows are the
clean ``make signoff THREADS=8`` of 743bef6, whose databases came out
byte for byte those of H and I, and which passed sign-off at both levels
with every own script. The "steep_descent" rows are the clean ``make
signoff THREADS=8`` with the bench run of that name
(``steep_descent.rst``, Sign-off): the clone moved from b739ae8 to
cedda23 during its clock-tree stage, with no change to what a layout stage
reads, and its sign-off figures equal the power swaps rows'.

The synthesis area is the logic alone; the placed area counts every placed
instance, SRAMs included. The first synthesis ran on the tree of 37c8cc5
with ``LANES`` at 32 before that commit set it to 16. Hold misses all start at
input ports, whose minimum delay is -0.6 ns, and wait for repair after the
clock tree.

In first_route the worst hold slack is in shift, between the two clock
trees, and in first_signoff the worst setup slack is in shift at
``scan_in[4]``; its TNS adds the slow corner's misses of both modes (0.64
ns in func, 4.76 ns in shift). ``first_signoff.rst`` gives the worst of
each class in each mode. The cell counts of routed runs include clock, hold and antenna
cells.

Run 8 (``final_signoff.rst``) is the signed-off run: SIGNOFF PASS in a
whole run and under ``--release``. It shares run 7's flow, and its
timing figures equal run 7's; its worst paths were ``final_paths.txt``
until the release 1.1 run's replaced them, and those gave way to the
release 1.2 run's ECO level (earlier ones are in the history of that
file).

The clock attempts (``clock_power.rst``) and release 1.1
(``release_1.1.rst``) build the tree of release 1.1. Attempts 1 and 2 ran
``signoff run --only`` on their finished databases (attempt 2 also a
``make signoff`` on its own build, which failed one slew limit). Release
1.1 is the third routed attempt: a clean ``make signoff`` of 7c6799a,
SIGNOFF PASS and ``--release`` SIGNOFF PASS. ``layout.png``,
``congestion.png`` and ``clock_tree.png`` are drawn from its database.

Release 1.2 (``release_1.2.rst``) is one clean ``make signoff`` of
7ae3109 that built both levels from nothing: SIGNOFF PASS at both, then
``--release`` SIGNOFF PASS at both. Its finished databases are bit for bit
those of the base with spares and of ECO 1 attempt 3.

The base with spares (``spares.rst``) and the ECO 1 attempts
(``eco1.rst``) ran in working trees, with synthesis to global placement
taken over from the release 1.1 build, whose inputs had not changed.
The base failed only sign-off's ``record`` check, which compares with
release 1.1's recorded figures. ECO attempt 1 took a wrong gate list:
sign-off failed ``equiv``, ``gatesim``, ``electrical`` and ``frozen`` and
was stopped during DRC, so its figures are the ECO stage's own timing.
Attempt 2 failed only ``record`` (no recorded row for the level yet) and
two own scripts that were mended after it. Attempt 3 added the repair
rounds, which found nothing to repair, and gave the same layout; every own
script passed and sign-off failed only ``record``. The overflow column of the ECO
attempts is the ECO router's global route of the changed nets. The cell
counts are ``make cell-counts``; the ECO adds none.

Records: ``final_signoff.rst``, ``first_synthesis.rst``, ``first_placement.rst``,
``narrow_core.rst``, ``first_route.rst``, ``first_signoff.rst``,
``second_signoff.rst``, ``baseline_signoff.rst``, ``clock_tree.rst``,
``parasitics.rst``, ``stalls.rst``, ``clock_power.rst``,
``release_1.0.rst``, ``release_1.1.rst``, ``spares.rst``,
``eco1.rst``, ``release_1.2.rst`` and ``clock_windows.rst``. ``clock_paths_base.txt`` is the
``eco1.rst``, ``release_1.2.rst`` and ``data_slew.rst``. ``clock_paths_base.txt`` is the
base's ``make clock-paths`` report (``spares.rst``, Why the tree is later
and wider). ``eco_route_trial.rst``
records how a metal-only ECO is routed on the release 1.1 database; it is
not a sign-off run. Nor is ``spare_ties.rst``, which routes the release
1.3 base again from global routing with the spare nets kept on Metal1 to
Metal3. The
placed run's pictures are ``placement.png`` and ``placement_density.png``
(white empty, then light to dark blue up to 90%, red above), and its worst
paths are in ``placement_paths.txt``. The routed pictures, now of the
release 1.1 run, are ``layout.png`` (cells coloured by unit, SRAMs grey) and
``congestion.png`` (routed wire length on each bin's busiest layer against
its tracks, same colours). The pictures are drawn by ``make pictures``
(``scripts/dump_instances.tcl``, ``scripts/layout_picture.py`` and
``scripts/congestion_picture.py``). In second_signoff the timing figures
are those of the SDC of e8f352e on that run's layout
(``second_signoff.rst``); its busiest bin uses 47% of its tracks.

The closure runs (``closure_signoff.rst``) built the designed clock tree
of ``clock_tree.rst``. Their hold column is the flow's own after the ECO
(run 3: sign-off's), their DRC column sign-off's where it ran to the end.
Run 3's sign-off ran on a build folder that a mistaken ``make`` with another
thread count partly rebuilt during the run, so only its slack, DRC and LVS
are quoted. Run 5 was stopped during DRC. Run 7 (c9d3e0e, the builder's tree again)
ran the flow to the views and every sign-off check but DRC, see
``closure_signoff.rst``.

RTL freeze: the RTL stands as of commit 44d7b12 and is frozen from the
first whole sign-off on. A later RTL change needs a reason from a report, a
review finding or a failing test, stated in its commit.
