Spare cells in the base
=======================

Release 1.1 had no spare cells, so any later change would have needed new
base layers. The base of release 1.2 carries 58 groups of spares, added by
``flow/spares.tcl`` after global placement and legalized with the rest of
the design by ``flow/detail_place.tcl`` (``doc/specification.rst``, Spare
cells).

.. image:: spares.png
   :width: 600

The picture is the base's finished database from the run below, cells
coloured by unit, SRAMs grey and the spare groups black.

Plan as built
-------------

- The grid takes the largest whole number of columns and rows at a pitch of
  at least 150 um: 11 x 7 points at 157.44 x 165.24 um. Points whose group
  would reach into an SRAM keep-out or lie within 50 um of a port pin are
  left out, which leaves 58 groups. Every cell then has a group within
  about 115 um.
- A group is two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two
  ``sg13g2_nor2_2``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
  ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_dlygate4sd3_1`` and
  ``sg13g2_antennanp``, and one ``sg13g2_sdfrbpq_1``: 13 spare cells,
  754 in all. Its 23 tied inputs share three ``sg13g2_tielo`` cells of at
  most eight loads, and a ``sg13g2_tiehi`` holds the flop's reset: 232 tie
  cells in all.
- The logic spares, delay cells, diodes and ties are ``dont_touch``. The
  flops are not, so the tree builder connects them as sinks of the ungated
  ``clk`` tree, and the stitching puts them in the eight chains.
- ``global_connect`` skips a ``dont_touch`` cell, so the spare stage joins
  the supplies before it sets the flag. The later stages' warning for each
  such cell (ODB-0383) is suppressed in ``flow/common.tcl``.
- The shared-tie step of detailed placement leaves the groups' own ties
  alone.

Run
---

``make signoff THREADS=8 SIGNOFF_FLAGS=`` in the working tree of commit
2481d46, with synthesis to global placement taken over from the release
1.1 build (their inputs had not changed, so the stage keys matched). The
flow then ran from the spare stage to GDS. Every check of the command
passed but ``record``, which failed only because power and the count of
excepted endpoints moved from the figures recorded for release 1.1
(``runs/signoff.csv``). The run was not a release run and recorded
nothing. The command's closing lines::

   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 4664, recorded as 4676 (within 0.02)
           fail power_mw: 23.947, recorded as 23.363 (within 0.467)
   SIGNOFF FAIL order_tracker (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every own script of that commit passed. ``make check-spares`` and
``make check-spares-rejects`` were run afterwards on the same database with
the scripts of commit e255ec4, and passed::

   groups 58, spare cells 754, tie cells 232, flops on the tree 58, in chains 58, used 0
   PASS spare cells within 40 um of their grid points: 0 beyond, largest 25.6 um (spare_35_tielo_1)
   PASS spare tie nets on their own tie cells, dont_touch, at most 8 loads (largest 8)

Against release 1.1
-------------------

Sign-off figures unless the row says otherwise.

==========================================  ==============  ==============
figure                                      release 1.1     base with spares
==========================================  ==============  ==============
setup slack, func, slow                     +0.110 ns       +0.189 ns
hold slack, fast                            +0.043 ns       +0.048 ns
setup slack, shift, slow                    +2.802 ns       +4.192 ns
clk insertion, slow (clock tree script)     2.519 ns        2.623 ns
clk skew, slow (clock tree script)          0.418 ns        0.510 ns
port registers, slow window 2.1 to 2.7 ns   2.245-2.487 ns  2.324-2.623 ns
port registers, fast window 0.9 to 1.3 ns   0.995-1.085 ns  1.036-1.146 ns
flops behind clock gates                    97.3%           96.4%
clock power, typical, workload              10.11 mW        10.40 mW
block power, typical, workload              23.36 mW        23.95 mW
static IR drop                              0.071%          0.071%
wire length                                 1,945,682 um    1,972,640 um
DRC, LVS                                    clean           clean
==========================================  ==============  ==============

Placed cells by class (``make cell-counts``):

==================  ===========  ================
class               release 1.1  base with spares
==================  ===========  ================
logic               35,652       35,652
ties                634          634
spares and ties     0            986
clock tree          1,830        1,834
clock dummy loads   309          323
hold buffers        512          548
repair buffers      4,314        4,318
placed cells        43,252       44,296
==================  ===========  ================

Every release 1.1 limit and goal still holds. The spares cost 0.29 mW of
clock power, with 58 more sinks on the tree (we did not split the
figure), and 36 more hold cells. The tree came out later and wider: insertion
rose by 0.10 ns to 0.077 ns under its limit, skew by 0.09 ns, and the
latest port register sits at 2.623 ns, 0.077 ns inside its window. The
cause is traced below. Setup improved by 0.08 ns.

Why the tree is later and wider
-------------------------------

Traced afterwards with ``make clock-paths`` (``scripts/clock_paths.tcl``,
commit 9074fe7; the base's slow report is ``clock_paths_base.txt``) on the
finished databases of the release 1.1 run and of this run, each with its
own hand-off slow SPEF. The release 1.2 run rebuilt this run's finished
database bit for bit (sha256 c01931f9...), so the figures are that run's
too. They are the mean of the early and late rising arrival at the slow
corner, about 0.05 ns above the clock tree script's 2.623 ns, which
extracts its own parasitics (the hand-off SPEF carries wire capacitance x
1.12); only the differences count here.

- The root. The clock ECO on the extraction (``flow/eco.tcl``, Clock)
  swaps the root delay cell ``clk_root_delay_0`` from
  ``sg13g2_dlygate4sd2_1`` to ``sg13g2_dlygate4sd1_1``, which moves every
  sink about 0.08 ns earlier, only when the latest flop is after 2.64 ns
  and the earliest after 2.22 ns. Release 1.1's extraction read flops from
  2.233 to 2.648 ns, and the swap was made; the base's read 2.167 to
  2.670 ns, and it was not. The root driver's output is at 0.523 ns in
  the base against 0.443 ns in release 1.1. That is most of the 0.10 ns of
  insertion.
- The spread behind the root. Measured from the root driver's output, the
  sinks span 1.645 to 2.150 ns in the base against 1.713 to 2.130 ns in
  release 1.1: 0.068 ns more at the early end and 0.020 ns at the late end.
  The tree builder ran on a placement that the spares had moved, and its
  branches moved both ways, by -0.08 to +0.25 ns each (the mean of a
  branch's sinks against release 1.1, root shift included).
- The early end is ``u_ridge``'s datapath gate (536 sinks), whose earliest
  sink ``u_ridge/sum_capture[23]`` is also the flop that barred the swap.
- The late end is the ungated register tree ``clk_regs``, which now holds
  the 58 spare flops spread over the whole grid: 220 sinks from 2.410 to
  2.673 ns, against 158 from 2.447 to 2.571 ns. Its latest sinks, eight
  flops of ``u_writer`` on one ``sg13g2_buf_4`` leaf behind an
  ``sg13g2_buf_8`` with eight loads, are the base's latest.

Nothing was changed for this, and the base keeps its limits without the
swap. The rule's floor of 2.22 ns keeps the earliest flop above the slow
window's 2.1 ns after a swap of about 0.1 ns; ``flow/eco.tcl`` does not
state that reason, and the floor applies to every flop, though the window
binds only the port registers (the earliest of those is at 2.324 ns).

Notes
-----

- Before the tree, the flow's own timing of the stitched design read
  -3.7 ns setup on ``scan_en``: ``repair_design`` at detailed placement
  built its fanout tree out of ``sg13g2_buf_1`` with slews up to 1.8 ns
  (release 1.1 read +0.26 ns there). The repair after the tree mended it,
  and sign-off's shift setup is +4.19 ns. Traced afterwards with ``make
  fanout-tree`` (``scripts/fanout_tree.tcl``) on this run's stage
  databases and release 1.1's: ``flow/spares.tcl`` joins the 58 spare
  flops' ``SCE`` pins straight to the port's net, which till then drove
  only the two roots of the existing tree. ``buffer_ports`` then buffers
  the port (it had left it alone in release 1.1), and ``repair_design``
  builds 19 ``sg13g2_buf_1`` across the die for the spares, which puts
  the old tree's roots five levels deeper. At ``detail_place.odb``
  (levels below the port's net, buffers and sinks on each)::

     level buffers                                   spares  others
         0 sg13g2_buf_1 1                                 0       0
         1 sg13g2_buf_1 1                                 0       0
         2 sg13g2_buf_1 4                                 0       0
         3 sg13g2_buf_1 5                                17       0
         4 sg13g2_buf_1 3                                33       0
         5 sg13g2_buf_1 5, sg13g2_buf_8 1                 8       0
         6 sg13g2_buf_1 27                                0       1
         ...
        14                                                0      60

  In release 1.1 the same lower tree starts at level 1 (10 levels in all,
  against 14). The post-tree repair sized the new top levels up to
  ``sg13g2_buf_8``. Nothing was changed; a later base could join each
  spare flop's ``SCE`` to the nearest net of the existing tree instead.
- Not run: the kit's DRC deck on a GDS made from a clean checkout, and the
  release bars (``--release``). Both belong to the release run.
