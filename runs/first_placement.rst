First placement of the full RTL
===============================

This run took the RTL with every unit wired at the top (``LANES`` = 16)
through synthesis, floorplan, scan replacement, power grid and placement.
It fixed the core size and showed that the south-edge gap is too narrow for
the speed pins. Every stage ran with 8 threads.

Core size
---------

The floorplan stage sizes the core from the synthesized logic without ABC
buffers and without tie cells::

   logic cells without buffers     45739
   logic area                       677565.9 um2
   tie cells (not counted)          5515, 40025.7 um2
   SRAM area                        478319.4 um2
   target core area at 52%        2222856.3 um2
   core (width x height)         1826.40 x 1217.16 um, aspect 1.501

Most tie cells hold the reset pin of a flop that has no reset in the RTL,
because every flop of this kit has one.

Pins in the south gap
---------------------

The first floorplan failed in pin placement::

   [ERROR PPL-0093] Pin group of size 34 does not fit in the constrained
   region 900.88-961.04 at BOTTOM edge on a single metal layer.

At 16 lanes the core is 1,826 um wide, so ``u_backptr``, which mirrors
``u_cost1`` about the centre line, leaves a gap of 80 um, and 60 um of it
outside the halos. The clock pin sits in its middle, so no run of 34
consecutive slots is left. The gap now holds only ``clk`` and ``rst_n``.
The speed pins moved east of ``u_backptr``, beside the register port.

Results
-------

Timing is at the slow corner with ideal clocks, 5% derate and 0.25 ns setup
uncertainty.

=====================  ==========  ==========  ==========  =========
stage                  setup WNS   setup TNS   hold WNS    cells
=====================  ==========  ==========  ==========  =========
global placement       +0.556 ns   0           -0.584 ns   55,663
detailed placement     +0.554 ns   0           -0.584 ns   55,663
=====================  ==========  ==========  ==========  =========

The worst setup path is ``scan_en`` to the scan enables of ``u_ridge``,
through a tree of ``sg13g2_buf_1`` that repair_design built. The worst
functional paths are inside ``u_ridge`` (``inner_choice`` to
``best_backpointer``, +0.557 ns), inside ``u_interp`` (+0.685 ns) and the
SRAM reads into their capture flops (+0.70 to +0.76 ns). Hold misses come
from the input ports, whose minimum delay is -0.6 ns, and are left to
repair after the clock tree.

A global route of the placed design (not part of the flow) finished with no
congestion report and read a setup WNS of -0.23 ns.

Not checked: clock tree, hold repair, routing, scan stitching.
