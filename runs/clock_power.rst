Clock power
===========

At release 1.0 (run 8) the clock took 21.90 of the block's 35.21 mW in
sign-off's power run (typical corner, ``+test=workload``). Sign-off's
instance list puts 21.4 mW of it in 1,825 ``sg13g2_buf_16``, 15.2 mW of that
internal. The builder's tree uses its root buffer at the head of every
gated subtree and every leaf, so most ``sg13g2_buf_16`` drive eight flops.

The designed tree of run 6 (``clock_tree.rst``) read 13.16 mW of clock
power in its own sign-off run, with 1,174 ``sg13g2_buf_8`` leaves taking
7.0 mW of that. A ``sg13g2_buf_4`` switches half the internal energy of a
``sg13g2_buf_8`` (0.018 against 0.036 pJ a transition at the typical
corner) and has 3.7 fF of input against 8.6 fF, and a leaf load of eight
flops and a 60 um cluster is well inside it. So this tree starts from the
designed tree and makes every leaf a ``sg13g2_buf_4``.

Estimates against the routed tree
---------------------------------

We measured the run 6 tree (``8ad2cc2``) at every sink at the slow corner,
mean of early and late arrival, on its tree-stage database with placement
estimates, on its global-route database with global-route estimates, and
on its extracted database:

=============================  =========  ===========  ============  =========
parasitics                     mean (ns)  flops (ns)   routed less   std. dev.
                                                       this (mean)   (ns)
=============================  =========  ===========  ============  =========
placement estimate             2.540      2.225-2.781  -0.108        0.051
global-route estimate          2.578      2.175-2.840  -0.146        0.024
extracted                      2.432      2.038-2.658
=============================  =========  ===========  ============  =========

Most of the routed spread of run 6 sat between gated subtrees (gate means
from -0.265 to +0.127 ns about the median), while inside a gate's subtree
it was under 0.01 ns (median). The exceptions were two registers of
``u_engine/u_unload_bank_gate`` that the tree builder hung one level up
(0.17 ns early), the ungated flops (0.325 ns), and the SRAMs behind chains
of up to 21 buffers. So the tree trims gates and single registers, takes the
SRAMs off the tree, and sets the root delay with the measured bias.

The tree
--------

``flow/cts.tcl`` with ``flow/clock_trim.tcl``:

* gates moved to their flops, then the tree builder with ``sg13g2_buf_4``
  and ``sg13g2_buf_8`` and clusters of eight, and oversized fanouts split,
  as in the designed tree;
* the SRAM clock pins taken off before the tree is built;
* every leaf made ``sg13g2_buf_4`` (1,166 buffers);
* a ``sg13g2_buf_16`` beside the ``clk`` pin to drive the wire to the root;
* three passes of gate trim (0.06 ns) and register trim inside a domain
  (0.1 ns) on placement estimates, which took the flops from 1.995-2.584 to
  2.110-2.540 ns (late arrival);
* each SRAM hung from a tap through one to three ``sg13g2_buf_4``, wanted
  0.25 ns ahead of the median flop;
* one delay cell in front of the pin driver, chosen so that the mean
  arrival less the 0.108 ns bias is near 2.4 ns. It came out as one
  ``sg13g2_dlygate4sd2_1`` (0.36 ns at the slow corner by estimate).

``flow/eco.tcl`` then reads the extraction. Where the latest flop is over
2.64 ns (the limit is 2.7 ns) the root cell becomes
``sg13g2_dlygate4sd1_1``, and where an SRAM is more than 0.52 ns ahead of
the latest flop the buffers of its branch become ``sg13g2_dlygate4sd1_1``,
one for each 0.1 ns. Both swaps keep the cell's width, so only the cell's
own nets are routed again. In both attempts below the extraction read flops
from 2.233 to 2.648 ns and ``u_frame0`` 0.639 ns ahead of the latest flop, so
the root cell and ``clk_sram_u_frame0_cts_1`` were swapped.

Delay cells were checked against the tree before use. From the fast to the
slow corner ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd3_1`` slow down
2.15 and 2.14 times at light load, against 1.83 for ``sg13g2_buf_4`` and
``sg13g2_buf_8`` and about 2.17 for our port registers' arrival. The
root cell drives one ``sg13g2_buf_16`` input beside it, about 0.12 ns of
slew at the slow corner by the tables, and sign-off's worst clock slew was
105.9 ps at the typical corner (limit 150 ps).

Attempts
--------

Both routed attempts started from the stitched database of the release 1.0
build (same netlist and earlier stages, whose keys match), with
``THREADS=8``. Sign-off figures are from ``signoff run --only
power,clocks,slack`` on the finished database; the clock figures are from
``make clock-tree``.

Global-route trim, not routed. A second trim of gates and registers on
global-route estimates made the spread worse (late arrival 2.464-2.952 ns
to 2.348-3.078 ns after one pass, 2.494-3.100 ns after two). The new wires
across a subtree came out slower than the trim's 0.1 ns per 500 um. Setting
the SRAM branches and the root delay again at global route stopped in
``global_route -end_incremental`` and in ``estimate_parasitics
-global_routing`` after the edits (over 20 minutes without progress in
each), so both stay at the tree stage and the extraction step above.

Attempt 1 (dd55a99). Clock and block power met their targets, and skew,
insertion and both windows passed. Setup failed at sign-off::

    FAIL  slack        38 of 39 items passed, 58 s
          fail setup/func/slow_1p08V_125C: -0.1497 ns (at least 0), spec_valid to u_writer/spec_ready$_DFF_PN0_/D; 2 of 19026 endpoints miss, by 0.1832 ns in all

The path runs through three ``sg13g2_dlygate4sd3_1`` hold cells (2.15 ns at
the slow corner). The ECO's hold repair inserted 56 hold cells against 76
endpoints, mostly on the ``spec_*`` inputs of ``u_writer``, with 0.05 ns of
setup margin on estimated wires. Routed, ``spec_ready`` came out about
0.2 ns worse than that estimate.

Attempt 2 (dd55a99 with the ECO's hold repair at ``-setup_margin 0.2``).
Every figure in the table passed::

    PASS  slack        39 of 39 items passed, 81 s
    PASS  clocks       16 of 16 items passed, 168 s
    PASS  power        4 of 4 items passed, 172 s
    figures: power_mw=23.363 period_ns=8.138 setup_slack_ns=0.10986 hold_slack_ns=0.043379

``make signoff THREADS=8`` was then run on the attempt's own build (not a
clean checkout). Every own script passed, and of sign-off's checks all had
passed but one when this record was written, with DRC still running::

    FAIL  electrical   17 of 19 items passed, 137 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_backptr/u_macro/A_MEN 0.6729 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_backptr/u_macro/A_MEN 0.6729 ns (at most 0.5952)

The slow slew at the enable of ``u_backptr`` is new in attempt 2. The net
(``_030_``) is driven by ``_270_``, a ``sg13g2_or2_1`` about 290 um away,
with no buffer between. The cell and its place are those of release 1.0,
whose routed net had 0.033 pF in sign-off's slow SPEF; in attempt 2 the
router took it round a detour, 0.076 pF in the flow's extraction and 0.068
pF in sign-off's. The ECO's extracted timing showed the miss (0.67 ns,
``report_check_types -max_slew``), but ``repair_design`` judges a net by
its own Steiner estimate and left it: in a probe on the attempt's extraction
it still reported 0.673 ns after ``repair_design``, and 0.349 ns once the
driver was an ``sg13g2_or2_2``.

Fix (7c6799a): before its repairs, the ECO reads the slew violators of the
extraction (``flow/routed_slew.tcl``, which fails on a report line that it
cannot read or a count that differs from OpenSTA's; ``make
eco-slew-parse-rejects``) and sizes each driver up one drive step. On
attempt 2's build it sized ``_270_`` to ``sg13g2_or2_2`` and
``u_ridge/_09241_`` (2.571 ns at a clock gate's enable, which
``repair_design`` had mended before) to ``sg13g2_nor3_2``. Sign-off then
passed on that build::

    PASS  electrical   19 of 19 items passed, 86 s
    PASS  slack        39 of 39 items passed, 86 s
    PASS  power        4 of 4 items passed, 157 s
    PASS  clocks       16 of 16 items passed, 172 s
    figures: power_mw=23.363 period_ns=8.138 setup_slack_ns=0.10986 hold_slack_ns=0.043379

Attempt 3: release 1.1
----------------------

Attempt 3 is the release run of 7c6799a (``release_1.1.rst``): attempt 2's
flow with the ECO's slew fix, a clean ``make signoff THREADS=8`` with an
empty HOME. Its finished database is the same file as that of attempt 2's
build with the fix (sha256 ee899348...). Every own script passed, and::

    SIGNOFF PASS order_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS order_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

the second under ``--release``. Its ECO log::

    clock eco: flops 2.233 to 2.648 ns at the slow corner
    clock eco: clk_root_delay_0 made sg13g2_dlygate4sd1_1
    clock eco: u_frame0 clocked at 2.010 ns, 0.639 ns ahead of the latest flop
    clock eco: clk_sram_u_frame0_cts_1 made sg13g2_dlygate4sd1_1
    eco: slew 0.673 ns at u_backptr/u_macro/A_MEN, driver _270_ (sg13g2_or2_1) made sg13g2_or2_2
    eco: slew 2.571 ns at u_ridge/u_cost0_capture_gate.u_cell/GATE, driver u_ridge/_09241_ (sg13g2_nor3_1) made sg13g2_nor3_2

Results
-------

Release 1.1 against release 1.0. The release column is from the release
run (sign-off's ``report.json``, ``make clock-tree``, ``make
hold-classes``, ``make cell-counts`` on its build); the clock cells by
master and the SRAM clock arrivals were measured on attempt 2's build with
the fix, whose finished database is the same file.

=======================================  ========================  ========================
figure                                   run 8 (release 1.0)       release 1.1 (attempt 3)
=======================================  ========================  ========================
clock power (mW, sign-off)               21.90                     10.11
block power (mW, sign-off)               35.21                     23.36
clock cells by master (sign-off's        1,825 buf_16, 11 buf_8,   1,364 buf_4, 482 buf_8,
clock group, both clocks)                152 gates, 291 inverters  4 buf_16, 2 dlygate4sd1,
                                                                   152 gates, 289 inverters
clock power of those cells (mW)          buf_16 21.44              buf_4 5.21, buf_8 4.38
delay cells in the tree                  0                         2
insertion, skew, slow (ns, own script)   2.478, 0.469              2.519, 0.418
insertion, skew, fast (ns)               1.128, 0.208              1.096, 0.167
port registers, slow (ns)                2.133 to 2.353            2.245 to 2.487
port registers, fast (ns)                0.991 to 1.081            0.995 to 1.085
SRAM clock pins, slow (ns, sign-off      on the tree               2.171 to 2.271, latest
SPEF, mean of early and late)                                      flop 2.573
SRAM read into ``sum_capture[15]``,      +0.047                    +0.358
setup (ns, ``make interface-timing``)
setup / hold WNS (ns, sign-off)          +0.047 / +0.051           +0.110 / +0.043
hold cells (``make hold-classes``)       615                       512
register to SRAM                         289                       195
input port to flop                       146                       126
register to port                         80                        92
scan                                     77                        69
other                                    23                        30
cells (``make cell-counts``)             43,338                    43,252
clock tree, dummy loads                  1,816, 311                1,830, 309
repair buffers                           4,309                     4,314
=======================================  ========================  ========================

The SRAMs now lead the latest flop by 0.30 to 0.40 ns, so their read data
leave earlier (the worst SRAM read went from +0.047 to +0.358 ns) and their
inputs need less hold delay (195 hold cells against 289). The worst setup
path is now an input: ``spec_valid`` to ``u_writer/spec_ready`` at +0.110
ns, through two ``sg13g2_dlygate4sd3_1`` hold cells that the ``spec_*``
inputs need for the window's -0.4 ns at the fast corner.


The tree builder's balancing buffers
------------------------------------

The release database still holds the buffers that the tree builder adds
to balance a branch against the rest of its tree: 87 ``sg13g2_buf_8``
named ``*delaybuf_*`` (the README gave 80 before this count, which missed
seven inside units). ``make delay-buffers`` (``scripts/delay_buffers.tcl``)
on the release run's finished database lists their chains, each from the
cell that drives its first buffer, with what its buffers feed::

    balancing buffers: 87 (87 sg13g2_buf_8)
    length  driven from             feeds                         clock gates fed (first three)
    11      clk_root_driver         1 gate, 1 buf_8               u_ridge/u_datapath_gate
    8       clkbuf_leaf_4_clk       6 buf_4, 4 gate, 1 flop       u_engine/gen_group[1].gen_lane[4].u_lane/u_gate u_engine/gen_group[0].gen_lane[0].u_lane/u_gate u_engine/gen_group[1].u_group_gate and 1 more
    7       clkbuf_3_0_0_clk        6 buf_4, 5 gate               u_ridge/g_slot[5].u_slot_gate u_ridge/g_slot[4].u_slot_gate u_ridge/g_slot[3].u_slot_gate and 2 more
    6       clkbuf_2_0_0_clk        1 buf_8
    5       clkbuf_3_3_0_clk        4 buf_4, 4 gate               u_engine/u_ridge_gate u_engine/gen_group[0].u_group_pass_gate u_writer/gen_settings[1].u_settings_gate and 1 more
    5       clkbuf_3_6_0_clk        8 buf_4, 5 gate               u_ring/g_slot[4].g_channel[6].u_write_gate u_ring/g_slot[6].g_channel[6].u_write_gate u_ring/g_slot[6].g_channel[2].u_write_gate and 2 more
    4       clkbuf_2_3_0_clk        1 buf_8
    4       clkbuf_3_2_0_clk        2 buf_4
    4       clkbuf_leaf_24_clk      1 buf_4, 1 gate, 3 flop       u_stall.g_replica[5].u_replica_gate
    4       clkbuf_leaf_25_clk      1 gate                        u_ridge/u_control_gate
    4       reg_clk                 1 buf_8
    3       clkbuf_0_clk            1 buf_8
    3       clkbuf_1_1_0_clk        1 buf_8
    3       clkbuf_leaf_26_clk      1 gate                        u_stall.g_replica[3].u_replica_gate
    3       clkbuf_leaf_6_clk       6 gate                        u_engine/gen_group[1].gen_lane[7].u_lane/u_gate u_ring/g_slot[4].g_channel[2].u_write_gate u_ring/g_slot[4].g_channel[7].u_write_gate and 3 more
    2       clkbuf_2_1_0_clk        1 buf_8
    2       clkbuf_leaf_2_clk       3 gate, 1 buf_4               u_engine/gen_group[0].gen_lane[2].u_lane/u_gate u_engine/gen_group[0].gen_lane[4].u_lane/u_gate u_engine/u_root0_gate
    2       clkbuf_leaf_3_clk       1 buf_4, 2 gate               u_engine/gen_group[0].gen_lane[3].u_lane/u_gate u_engine/gen_group[0].gen_lane[1].u_lane/u_gate
    1       clkbuf_2_2_0_clk        1 buf_8
    1       clkbuf_3_1_0_clk        3 buf_4, 3 gate               u_regs/u_angle_step_gate u_traceback/u_step_gate u_ridge/u_best_gate
    1       clkbuf_3_4_0_clk        6 gate                        u_ring/g_slot[7].g_channel[7].u_write_gate u_ring/g_slot[2].g_channel[3].u_write_gate u_ring/g_slot[2].g_channel[2].u_write_gate and 3 more
    1       clkbuf_3_5_0_clk        8 gate                        u_ring/g_slot[7].g_channel[6].u_write_gate u_ring/g_slot[7].g_channel[3].u_write_gate u_ring/g_slot[7].g_channel[1].u_write_gate and 5 more
    1       clkbuf_3_7_0_clk        4 gate                        u_ring/u_capture_gate u_ring/g_slot[7].g_channel[2].u_write_gate u_ring/g_slot[3].g_channel[5].u_write_gate and 1 more
    1       clkbuf_leaf_0_clk       1 gate                        u_engine/u_unload_bank_gate
    1       clkbuf_leaf_27_clk      2 gate                        u_interp/u_sum_gate u_interp/u_product_gate
    chains: 25, buffers: 87

They stand above the clock gates of the ridge, the capture ring, the
engine's lanes and the stall replicas, above four branches of the clock's
H-tree, above the cluster of flops on the root (``clkbuf_regs_0_clk``,
behind the chain of 11 from ``clk_root_driver``) and ahead of ``reg_clk``'s
flops. In sign-off's power listing of the release run
(``build/signoff/power/instances.tsv``, summed over ``*delaybuf_*``) they
take 1.18 mW of the clock's 10.11 mW, 11.5 uW each at the median. On the
worst setup path each adds 0.11 to 0.14 ns at the slow corner, where the
root's ``sg13g2_dlygate4sd1_1`` adds 0.29 ns for 6.6 uW. Delay cells in
their place, or a tree that needs less balancing, are a further saving that
no routed attempt has tried.

Release 1.3: buffers by their power
-----------------------------------

The first release 1.3 base (``runs/recovery.rst``) read 10.139 mW of clock
against the goal of 9.8. Sign-off's instance list of that run, summed by
name and cell, puts 3.1 mW in about 360 ``sg13g2_buf_8`` of the builder's
branches and subtree roots (1.56 mW of it their internal power), 0.68 mW in
the 44 balancing ``sg13g2_buf_8`` that the chains keep, and 0.70 mW in 32
``sg13g2_buf_16``, 28 of which the clock ECO had made out of ``sg13g2_buf_4``
to bring a subtree 0.04 to 0.06 ns nearer the median. The 1,137 leaves,
already ``sg13g2_buf_4``, take 3.2 mW, and the 152 gates 0.39 mW.

Each change was tried on that base's ``stitch.odb`` through the tree stage
and the post-tree repair alone (``flow/cts.tcl`` and ``flow/post_cts.tcl``
run by ``make tcl`` into scratch folders, four threads), and its clock
power estimated by ``scripts/stage_power.tcl`` on placement estimates with
that run's workload activity. The spread is the tree stage's last
``flop_spread`` line (late arrival at the slow corner, placement estimate,
flops only); the estimate reads about 0.3 mW above sign-off's extraction on
the finished database (10.44 against 10.14 mW).

======  ===========  ===========  ======  =============  ====  ===========
try     made buf_4   flops (ns)   median  setup / hold   hold  clock (mW)
======  ===========  ===========  ======  =============  ====  ===========
base    --           2.568-2.952  2.762   +0.100/+0.039  130   10.056
A       all          2.567-3.253  2.898   --             --    8.989 (T)
B       328 of 357   2.539-3.001  2.741   +0.047/+0.047  231   9.404 (T)
C       391 of 421   2.486-3.082  2.784   --             --    9.168 (T)
D       210 of 357   2.341-2.886  2.587   +0.090/+0.033  107   9.659
E       300 of 357   2.404-3.014  2.624   +0.049/+0.033  24    9.414
F       164 of 357   2.368-2.975  2.676   --             --    --
======  ===========  ===========  ======  =============  ====  ===========

* base: the first base's flow (``ef8a3c8``).
* A: the builder given only ``sg13g2_buf_4``.
* B: every builder buffer whose loads keep a slew within 0.15 ns made
  ``buf_4``, before the chains are balanced.
* C: the same after balancing, the chains' buffers included.
* D: slew within 0.15 ns and each buffer's loads at most 0.03 ns later;
  the chains' kept buffers by slew alone, before their delay cells are
  fitted; gate and register trims taken back each on its own. This is the
  flow.
* E and F: as D, with 0.06 and 0.015 ns.

Setup and hold are the post-tree repair's closing line, and hold the hold
buffers it added. (T) marks an estimate on the tree stage's database, the
others are on the post-tree database; the first base read 10.062 mW there.

A builder that has only ``buf_4`` builds a tree 0.14 ns later at the median
and 0.3 ns wider. Downsizing by slew alone breaks the builder's balance:
the chains, fitted to the builder's delays, then balance the wrong thing,
and the late end moves out. Bounding each buffer's added delay at its loads
keeps the spread before the trim where the builder left it (0.536 against
0.547 ns). The trim of the flow's first try took back its first pass whole,
because the register trim after a gate trim that had narrowed the spread
widened it again; gate trim and register trim are now judged and taken
back each on its own. The 0.03 ns bound is taken over 0.06 for the wider
spread and the post-tree setup slack (+0.049 ns) of the latter.

The clock ECO now takes, of the swaps that come within 0.02 ns of the best
(0.005 ns on the latest flop's path), the one of least power. Run on the
first base's extraction (its clock section alone, the rest of
``flow/eco.tcl`` left out), it made 4 ``sg13g2_buf_16`` where the old rule
made 28, and ended at sinks 2.106 to 2.553 ns with skew 0.446 ns and port
registers at 2.310 to 2.517 ns slow and 0.997 to 1.085 ns fast
(``scripts/clock_tree.tcl``'s measure), where the old rule ended at 2.550,
0.442, and 2.313 to 2.498 / 0.995 to 1.078. Its clock estimate on placement
parasitics fell from 10.436 to 10.273 mW.
