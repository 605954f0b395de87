Runs
====

Timing is at the slow corner (1.08 V, 125 C) with ideal clocks, scan flops,
clock gates, 5% derate and 0.25 ns setup uncertainty; hold is at the fast
corner. No run has reached the clock tree, so overflow and DRC are not
measured yet. Area is the placed standard-cell area.

==================  ====================  ==============  =========  =====  =========  ========  =====  ===========  ======
run                 commit                stage reached   WNS (ns)   TNS    hold (ns)  overflow  DRC    area (um2)   cells
==================  ====================  ==============  =========  =====  =========  ========  =====  ===========  ======
first_synthesis     37c8cc5 (LANES 32)    synthesis       n/a        n/a    n/a        n/a       n/a    937,110      64,178
first_placement     37c8cc5               detailed place  +0.554     0      -0.584     n/a       n/a    n/a          55,663
narrow_core         44d7b12               detailed place  +0.432     0      -0.579     n/a       n/a    n/a          44,624
narrow_core (fix)   f3e07a3               detailed place  +0.281     0      -0.566     n/a       n/a    1,197,538    44,693
==================  ====================  ==============  =========  =====  =========  ========  =====  ===========  ======

The synthesis area is the logic alone; the placed area counts every placed
instance, SRAMs included. The first synthesis ran on the tree of 37c8cc5
with ``LANES`` at 32 before that commit set it to 16. Hold misses all start at
input ports, whose minimum delay is -0.6 ns, and wait for repair after the
clock tree.

Records: ``first_synthesis.rst``, ``first_placement.rst``,
``narrow_core.rst``. The layout picture of the last run is
``placement.png`` (cells coloured by unit, SRAMs grey), its placement
density in 40 um bins is ``placement_density.png`` (white empty, then light
to dark blue up to 90%, red above), and its worst paths are in
``placement_paths.txt``. The pictures are drawn by
``scripts/dump_instances.tcl`` and ``scripts/layout_picture.py``.
