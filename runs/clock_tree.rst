Clock tree
==========

The ``clk`` tree feeds 6,083 flops and six SRAM clock pins. About 97% of
the flops sit behind 150 ``sg13g2_slgcp_1`` gates, so the tree is a trunk
from the south edge to the gates and a subtree under each gate. We
compared the tree of commit 82da8c9 with 82da8c9 plus the new
``flow/cts.tcl`` on one placement. The old tree's figures come from a
whole build of 82da8c9 (8 threads). The new tree started from that
build's stitched database and was built with ``THREADS=4`` through global
routing.

The old tree
------------

The tree builder was given ``sg13g2_buf_8`` and ``sg13g2_buf_16`` with
``sg13g2_buf_16`` as its root. It puts the root buffer at the head of every
gated subtree and through the H-tree below it, so 1,796 of the 1,807
buffers were ``sg13g2_buf_16``, most of them driving eight flops. Five more
``sg13g2_buf_16`` beside the pin delayed the tree into the window.

Two other things showed at the tree stage:

* The gates were placed away from their flops. The median gate sat 159 um
  from the centroid of its clock pins, the worst 455 um
  (``u_ridge/u_datapath_gate``, 536 pins over a half-perimeter of
  2,194 um). The tree builder moves gates itself: in a run of the new tree
  without the move below, it moved 146 gates by 150 um on average, but
  left 0.12 ns more skew.
* The SRAMs were clocked with the flops that launch into them (2.43 to
  2.54 ns against 2.32 to 2.62 ns at the slow corner). An SRAM input needs
  about 0.85 ns of hold there, so before repair 176 SRAM inputs were under
  the 0.05 ns hold margin at the slow corner and 195 at the fast one.

The new tree
------------

* Each gate is moved to the centroid of its flops and legalized before the
  tree is built. The median distance fell from 159 um to 5 um, the worst
  to 11 um.
* The kit has no clock buffers of its own, only ``sg13g2_buf_1`` to
  ``sg13g2_buf_16``. Leaves are ``sg13g2_buf_4`` (eight flop clock pins are
  24 fF, far below its Liberty limit of 1.2 pF), the H-tree and the gated
  subtrees use ``sg13g2_buf_8``, and ``sg13g2_buf_16`` is left to the root
  delay. The slew that binds is sign-off's 150 ps at clock pins at the
  typical corner, about 0.23 ns at the slow one. A clock buffer whose loads see more than
  0.2 ns of slew at the slow corner is sized up one step. That took four
  buffers, two of them leaves of ``u_ridge/datapath_clock``.
* Skew trim. The tree builder balances the gated subtrees by delay
  buffers above the gates, and with the smaller buffers it missed by up to
  0.3 ns either way. A gate whose flops are clocked more than 0.06 ns off
  the median is therefore moved to the tap of ``clk`` that brings them
  nearest to it, through a ``sg13g2_buf_4`` of its own where that comes
  nearer. Three passes took the flops from 2.00 to 2.55 ns to 2.07 to
  2.47 ns (late arrival at the slow corner, before the root delay).
* The SRAM clock pins leave ``clk`` before the tree is built and are hung
  from a tap afterwards, through one or two ``sg13g2_buf_4`` beside the
  pin. The tap is chosen so that the SRAM leads its launching flops by up
  to 0.5 ns but sits no more than 0.52 ns (late arrival) below the latest
  flop, which keeps the skew limit.
* The root delay now stops within half a buffer of a mean slow arrival of
  2.38 ns. The new tree needed three ``sg13g2_buf_16`` at the pin instead
  of five.

Results
-------

Figures at the tree stage use placement parasitics, with each corner in a
session of its own. Insertion, skew and the port-register arrival are from
``make clock-tree``. Power is ``report_power`` at OpenSTA's default
activity (0.1 at the inputs, clocks at their period) for both trees, so
only the difference is meaningful. Hold cells are the ``hold*`` cells in
the database, each classed by the worst hold path through it at the fast
corner. The repair log's count differs from the cells that remain (235
logged against 210 cells for the old tree, 117 against 158 for the new).
Setup and hold WNS at post_cts and global_route are the flow's own figure
over both corners, where setup binds at the slow corner and hold at the
fast one.

====================================  ====================  ====================
figure                                82da8c9               new tree
====================================  ====================  ====================
clock cells                           2,084                 2,098
``sg13g2_buf_16``                     1,796                 7
``sg13g2_buf_8``                      11                    1,612
``sg13g2_buf_4``                      0                     204
inverters (dummy loads)               277                   275
root delay buffers                    5                     3
clock power, slow (mW)                12.3 of 71.4          7.3 of 66.4
clock power, typical (mW)             15.7 of 87.9          9.3 of 81.4
clock power, fast (mW)                20.0 of 111           11.8 of 102
insertion, slow / fast (ns)           2.624 / 1.419         2.526 / 1.252
skew, slow / fast (ns)                0.436 / 0.337         0.484 / 0.286
flops alone, slow (ns)                2.188 to 2.624        2.160 to 2.526
SRAM clock pins, slow (ns)            2.433 to 2.543        2.042 to 2.125
port registers, slow (ns)             2.364 to 2.496        2.371 to 2.497
port registers, fast (ns)             1.135 to 1.226        1.065 to 1.183
worst clock-pin slew, typical (ns)    0.168                 0.155
SRAM inputs under hold margin,
slow / fast, before repair            176 / 195             60 / 73
SRAM read setup, slow (ns)            -0.007                +0.334
clock-gate enable setup, slow (ns)    +0.016                +0.026
post_cts setup / hold WNS (ns)        +0.085 / +0.037       +0.168 / +0.041
post_cts hold cells                   210                   158
port inputs / outputs                 92 / 47               82 / 47
SRAM inputs / scan                    68 / 3                29 / 0
global_route setup / hold WNS (ns)    +0.018 / +0.050       +0.058 / +0.050
global_route hold cells               221                   179
port inputs / outputs                 93 / 47               83 / 50
SRAM inputs / scan                    78 / 3                46 / 0
global route overflow                 0                     0
====================================  ====================  ====================

The slow skew rose because the SRAMs now lead on purpose. Over the flops
alone it fell from 0.436 to 0.366 ns.

Most hold cells now sit on port paths. Their hold comes from the arrival
window in the SDC (``-min`` of -0.4 ns), which the tree does not change.
The SRAMs lead their earliest launching flop by 0.17 to 0.35 ns at the
slow corner, against the 0.85 ns of hold they need, so some repair remains
at their inputs. Two runs of nearly the same tree gave 183 and 158 hold
cells at post_cts, so differences of that size are noise of the repair.

The ``reg_clk`` tree is built by the same command and now reaches its
flops at 0.757 to 0.768 ns at the slow corner (0.802 to 0.856 ns before).

Moving the gates first was also tried on its own. With the gates left
where the placer put them and everything else the same, the flops spread
over 0.51 ns after the trim instead of 0.39 ns, the worst clock-gate enable
was -0.086 ns at the tree stage, and 138 SRAM inputs were under the hold
margin at the slow corner instead of 60.

Making the 1,166 ``sg13g2_buf_8`` leaves inside the gated subtrees
``sg13g2_buf_4`` was tried as well. The flops then spread over 0.52 ns
after the trim, and ``u_backptr`` found no tap within 300 um, so those
leaves stay ``sg13g2_buf_8``.

Routed
------

The figures above are placement estimates at the tree stage. Three whole
runs then routed the designed tree (``closure_signoff.rst``), and
``scripts/clock_tree.tcl`` measured it on each finished database:

==============================  ===================  ===================  ===================  ==============
figure (slow corner)            run 3, 75e4b0f       run 5, f9ead86       run 6, 8ad2cc2       baseline
==============================  ===================  ===================  ===================  ==============
root target by estimate (ns)    2.38                 2.53                 2.53                 2.38
SRAM clock pins                 hung early, 0.52 ns  hung early, 0.37 ns  on the tree          on the tree
insertion (ns)                  2.382                2.642                2.609                2.478
skew (ns, limit 0.6)            0.674                0.716                0.616                0.469
earliest sink                   SRAM u_frame0        SRAM u_cost0         unload_sum[149]      flop
port registers (ns)             2.039 to 2.347       2.217 to 2.540       2.140 to 2.597       2.132 to 2.352
port registers, fast (ns)       0.911 to 1.036       0.988 to 1.124       (in the window)      0.990 to 1.081
flow setup after the ECO (ns)   +0.121               -0.095               -0.084               +0.034
==============================  ===================  ===================  ===================  ==============

Routed and extracted, the designed tree read about 0.17 ns earlier than
its placement estimate, and the SRAMs' short branches up to 0.13 ns earlier
again, so the skew room planned at the tree stage was not there once
routed. The tap of an SRAM was chosen from estimated tap times, and in
run 5 one SRAM found no tap late enough in reach while another's came out
the latest sink of the tree. With the SRAMs back on the tree (run 6) the
flops alone spread over 0.616 ns, and the SRAM read of ``u_sums`` into
``u_ridge/sum_capture[15]`` missed setup by 0.084 ns with the SRAM clocked
at 2.89 ns against 2.21 ns at its capture flop.

Three routed attempts missed the 0.6 ns skew limit, so the flow went back to
the builder's tree of the baseline (c9d3e0e), which met every limit. The
clock power saving (about 40% of the clock's share at the tree stage) stays
open. A next attempt should set the root delay and the SRAM taps from
parasitics of the routed tree rather than from placement estimates, for
example by an ECO step after extraction.
