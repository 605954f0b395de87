Core too narrow for the south row
=================================

After the interpolator was reworked, synthesis at 16 lanes gave 563,382 um2
of logic without ABC buffers, against 677,566 um2 before. Sized at 52% and
3:2, the core became 1,731.84 um wide, and the floorplan stage stopped::

   Error: floorplan.tcl, 172 macros: u_backptr/u_macro overlaps u_cost1/u_macro

The south row needs two SRAMs and a 40 um spacing on each side of the centre
gap, 1,746.56 um without any gap. The floorplan stage now keeps the core
area and widens the core to leave an 80 um gap (``CENTRE_GAP``), 60 um of
it between the halos. The floorplan check then fails on the aspect, so the
miss stays visible until the logic grows or the floorplan changes.

==========================  ====================  ====================
figure                      sized at 52% and 3:2  widened
==========================  ====================  ====================
core (width x height)       1,731.84 x 1,156.68   1,826.88 x 1,096.20
aspect                      1.497                 1.667
utilization at floorplan    52.0%                 52.0%
detailed placement WNS      (stopped)             +0.432 ns
==========================  ====================  ====================

Each lane is about 940 cells and 12,800 um2. At 24 lanes the sized core
would still be about 10 um short, but widening it would give an aspect of
about 1.51, which the check accepts.

Fix
---

The requirements ask for a core of about 3:2, so the core keeps its sized
outline and the south row changed instead. ``u_cost0`` and ``u_cost1`` stay
at the west corner, 40 um apart, and ``u_backptr`` is flush with the east
corner. The gap between ``u_cost1`` and ``u_backptr`` (about 440 um) starts
7 um east of the centre of the south edge. ``clk`` enters at its west end,
19 um east of the centre, and every other south pin shares the gap, so none
lies east of ``u_backptr`` any more.

==========================  ====================  ====================
figure                      widened               u_backptr east
==========================  ====================  ====================
core (width x height)       1,826.88 x 1,096.20   1,731.84 x 1,156.68
aspect                      1.667                 1.497
utilization at floorplan    52.0%                 52.0%
detailed placement WNS      +0.432 ns             +0.281 ns
placed cells                44,624                44,693
floorplan check             fails (aspect)        passes
==========================  ====================  ====================

The smaller core costs 0.15 ns of setup slack. The worst path is now inside
``u_ridge``, from ``traceback_frame[0]`` through a chain of eight placement
buffers into the window terms (``runs/placement_paths.txt``).

Not checked: clock tree, hold repair, routing, scan stitching.
