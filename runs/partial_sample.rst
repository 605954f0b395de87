A partly captured sample at a lead of seven, and a clean rebuild
================================================================

The mend of ``SAMPLE_OFFSET`` behind the ring (``offset_and_clock.rst``)
left one case open, and the clock trim of attempt E let one port register
stay under its fast window. Both change the laid-out base, so they go into
one new run of the base from a clean checkout, with ECO 1 carried onto it.

A lead of seven with a sample partly captured
---------------------------------------------

The ring counted tap n-1 as lost from a lead of eight complete samples on
(``write_lead >= 8``), where ``sample_count`` steps with the beat of channel
7. A sample that is partly captured has already overwritten the sample
eight before it on the channels written. With ``SAMPLE_OFFSET`` 3,000,
samples 0 to 1,199 and channels 0 to 3 of sample 1,200 captured, and
``cap_valid`` then low, a write of 1,193 was taken with ``STATUS`` at 0.
Slot 0 held sample 1,200 on channels 0 to 3, so the instants of block 0
read the wrong tap 1,192 on those channels, and the flag came only with the
next beat.

``rtl/sample_ring.sv`` now keeps a register that a beat of channels 0 to 6
sets and the beat of channel 7 clears, and a lead of seven counts as lost
while it is set (commit abce806). The flag then follows the write as it
does at a lead of eight, three ``clk`` cycles after the register takes the
value. The ``offset_back`` run has a new middle part after its own
``rst_n``: with channels 0 to 3 of sample 1,200 in, ``SAMPLE_OFFSET`` 1,194
(lead six) must leave ``STATUS`` clear, 1,193 must set ``RING_OVERFLOW``
with no further beat, and a rewrite after the clear must not set it again.
The bench fault ``overflow_lead_seven_whole`` plants the ring as it was,
and the run fails::

   BENCH FAIL cycle 354605: STATUS at a lead of seven with sample 1,200 partly captured: register 18 reads 00000000, expected 00000002

The other eight runs and the rest of ``offset_back`` pass as before. The
interface's rule for a lower ``SAMPLE_OFFSET`` and the specification's
Sample ring paragraph state the mended rule, and the interface now says
that a rewrite of the same value does not set the flag.

A limit before a target in the clock trim
-----------------------------------------

On attempt E, ``u_writer/zero_filling``, the only load of ``clk_port_6_3``
on port leaf ``clk_port_6``, arrived under the fast window's 0.9 ns by
less than 0.5 ps. The ECO's trim read that leaf 0.256 ns early at the slow
corner, swapped its driver in each round and took the swap back, because
the tree after it missed the latest-sink and skew targets of release 1.4
by more than before. The rule for keeping a swap (``clock_swap_allowed``
in ``flow/clock_trim.tcl``) knew only the targets.

It now reads the specification's limits first, in the same figures:
latest sink 2.7 ns and skew 0.6 ns at the slow corner, and both windows
with no margin. A swap that misses a limit, or misses one by more than
before, is taken back, and a swap that brings a missed limit nearer is
kept whatever it costs a target (commit cf81154). Six new cases of ``make
clock-targets-rule`` cover it, and two of them fail on the old rule::

   FAIL fast port 0.8996, then 0.960: taken back
   FAIL skew 0.6005, then 0.6010: kept

Antenna diodes on the planned trees
-----------------------------------

Attempt F, ``make signoff THREADS=8`` on a clean clone of cf81154 with an
empty build folder and HOME, stopped in global routing 39 minutes in::

   [INFO GRT-0012] Found 12 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_en_tree_net_L5_60

The planned ``scan_en`` and reset trees hold their nets dont_touch, and the
router's antenna repair cannot join a diode to such a net. The trees keep
the eighth place of each leaf for a diode, and ``make fanout-tree`` allows
one, but no earlier build had needed it. ``repair_antennas_on_held_nets``
(``flow/common.tcl``, commit 03f3e1f) clears dont_touch on every held net
but the spare nets for the repair alone and sets it again after, so the
``repair_design`` that follows still cannot buffer a tree net. All five
repair sites use it. On attempt G the global-route stage put 16 diodes in
and left no fanout violation (``antennas: 0 fanout violations left``).

Spare ties against the output obstructions
------------------------------------------

On attempt G the first detailed routing kept four violations from its
seventh pass to its 22nd, and the spare reroute pass after it two, each a
short of a spare's tie net with the Metal2 obstruction over the output of
the same cell::

   violation type: Short
        srcs: obstruction:  obstruction:  net:spare_19_low_0
        bbox = (1038.2000, 138.3100) - (1038.3400, 138.3300) on Layer Metal2

Input A of ``sg13g2_nand2_2`` lies inside the Metal1 of its output Y, and
the access via at the end of A reaches 0.02 um into the obstruction over Y
(``spare_19_nand2_0`` and ``spare_20_nand2_0``). Both calls came clean at
their 23rd pass, so the stage cost about 35 minutes more than attempt E's
(whose one such short, on ``spare_28_low_0``, cleared at pass 19). The
router would otherwise repeat its passes up to its limit of 64. The flow
is unchanged here, and this stands open with the rest below.

Attempt G
---------

Attempt G is ``make signoff THREADS=8`` on a clean clone of 03f3e1f (RTL
of abce806, clock trim of cf81154, antenna repair of 03f3e1f), with an
empty build folder and an empty HOME, started at 23:38 UTC on 2026-12-26.
``make signoff`` builds the base's finished database and hand-off folder,
then runs ``signoff-level`` for both levels side by side, each into its
own log (commit cf81154). The stages ran on eight threads:

======================================  ===========  =======
stage                                   ended (UTC)  minutes
======================================  ===========  =======
synthesis to the tree's repair          23:59        21
global routing                          00:04        5
detailed routing and spare passes       01:40        96
ECO stage and three rounds              02:52        72
finish, views, hand-off                 03:01        9
======================================  ===========  =======

The ECO stage's clock trim read the tree within every limit from its first
round: sinks 2.134 to 2.631 ns, skew 0.497 ns, port registers 2.327 to
2.602 ns slow and 0.972 to 1.070 ns fast. It stayed 0.073 ns over the
latest-sink target and 0.050 ns over the skew target of 1.4. The flow's own
timing at finish read setup +0.011 ns and hold +0.043 ns.

``make clock-tree`` on ``final.odb``, each corner on its own wires:

=====================================  ====================  ====================  =====================  ==================
figure                                 attempt G             attempt E             limit                  target of 1.4
=====================================  ====================  ====================  =====================  ==================
insertion, skew, slow                  2.623, 0.500 ns       2.604, 0.575 ns       2.7, 0.6 ns            2.55, 0.45 ns
port registers, slow (139)             2.317 to 2.594 ns     2.144 to 2.570 ns     2.1 to 2.7 ns          0.1 ns inside
port registers, fast                   0.970 to 1.068 ns     0.900 to 1.072 ns     0.9 to 1.3 ns          0.065 ns inside
insertion, skew, fast                  1.082, 0.192 ns       1.078, 0.234 ns       n/a                    n/a
hold cells (``make hold-classes``)     544                   552                   n/a                    400
placed cells (``make cell-counts``)    44,654                44,613                n/a                    n/a
spare nets above Metal3                2 of 266              2 of 255              n/a                    none
=====================================  ====================  ====================  =====================  ==================

Every clock limit holds at both corners, and the port registers now keep
the margins of 1.4 as well. The spare plan came out at 70 groups (33
control, 37 datapath) with 943 spares and 243 ties.

A ``make pictures THREADS=1`` was started by hand in this run's build
folder at 03:01, while both levels ran their own scripts. Its thread count
is part of the synthesis key, so it ran synthesis and the stages to the
tree again until it was stopped at 03:15, and the two levels' makes, which
then found the keys changed back, each ran the tree stage again on eight
threads. Every file that these runs wrote (the synthesised netlist, each
stage database from the floorplan to the tree, and their keys) is byte for
byte the file of the run's own stages: sha256 compared with a copy of the
build folder taken at 01:34. The stages after the tree kept their keys and
were not run again. The layout picture above was drawn afterwards from
``finish.odb`` with ``scripts/dump_instances.tcl`` and
``scripts/layout_picture.py``, outside the build folder.

Sign-off of attempt G
---------------------

Both levels' ``signoff run`` started with ``signoff/pending`` empty, the
base's at 03:33 and the ECO level's at 03:46 UTC, and both were still in
``drc`` when the session stopped, so neither gave a verdict. Every check
that had ended passed, but for ``frozen`` at the ECO level::

   FAIL  frozen       10 of 12 items passed, 230 s
           fail layer/Via4: 1 changes: u_regs.access (Via4_YX gone from 950.4 73.92)
           fail layer/Metal5: 1 changes: u_regs.access (Via4_YX gone from 950.4 73.92)

The first ECO session left the branches of ``bridge_address[1]``,
``bridge_address[4]`` and ``u_regs/access`` with violations against held
nets, and the second routed those nets in full (``flow/eco1.tcl``), which
took one Via4 of the base's wire of ``u_regs/access`` away.

Figures read from the runs' own reports (worst slack from each corner's
``sta.tsv``, IR drop from ``VDD.log``, power summed over ``instances.tsv``
and grouped by ``clocks.log`` as sign-off sums it, which gives attempt E's
9.370 and 22.981 mW exactly):

=================================  ==============  ==============  ==============
figure                             base            ECO level       attempt E
=================================  ==============  ==============  ==============
setup, func, slow                  +0.010 ns       +0.010 ns       +0.102 ns
setup, func, fast                  +2.035 ns       +2.035 ns       +1.984 ns
hold, func, fast                   +0.043 ns       +0.043 ns       +0.046 ns
scan shift setup, slow             +4.827 ns       +4.396 ns       +4.936 ns
static IR drop, VDD                0.06%           0.06%           0.058%
clock power, typical               9.948 mW        9.948 mW        9.370 mW
block power, typical               23.595 mW       23.595 mW       22.981 mW
=================================  ==============  ==============  ==============

The power misses the goals of 9.8 and 23.5 mW at both levels (the limits
are 13.5 and 28.0 mW), so ``goals`` would fail at both. Of the 0.58 mW
more of clock, 0.27 mW is in the tree's buffers and about 0.2 mW in the
engine's gated branches; the cause is not traced. Setup at the slow corner
has 10 ps left, where attempt E had 102 ps. The worst path runs from the
input ``spec_valid`` to ``u_writer/spec_ready`` and was not analysed
further.

Of the project's own scripts, these fail, and every other passes at both
levels:

- ``check-spares`` at both levels: 2 spare nets above Metal3
  (``spare_66_flop_scan_loop`` first, Via3 and Metal4), of 266 at the base
  and of 282 at the ECO level;
- ``check-spares-rejects`` at both levels, which stops when the database
  itself fails ``check-spares``;
- ``data-slew-rejects`` at both levels. Its weak-driver case makes the
  driver of ``u_cost0/u_macro/A_DIN[17]`` the weakest of its family, which
  here is a ``sg13g2_buf_4`` slew buffer on a short net, and as
  ``sg13g2_buf_1`` the pin stays under 90% of its limit::

     weak driver case: u_cost0/slew_buffer16960 sg13g2_buf_4 made sg13g2_buf_1
     data slew: 0 data pins over 90% of their limit

- ``eco1-masks`` at the ECO level. The first ECO session left the branches
  of ``bridge_address[1]``, ``bridge_address[4]`` and ``u_regs/access``
  with violations against held nets, and the second routed them in full,
  holding only TopVia1 to TopMetal2 before routing::

     FAIL Via4 is listed in [frozen] layers but the ECO's check before routing does not hold it
     FAIL Metal5 is listed in [frozen] layers but the ECO's check before routing does not hold it

  ``make eco1-compare`` passed (48 nets rewired, all on the allowed list).

All four stand in ``signoff/pending`` with their figures, beside the
power goals and the ECO level's ``frozen`` items, so the design is not
signed off.

Not done and open
-----------------

- The spare nets above Metal3 are a target of release 1.4 that every
  attempt since release 1.3 has missed (44 of 312, 1 of 246, 2 of 255, 2 of
  266). The router reads its layer range once per session, so the reroute
  passes cannot hold a net below Metal4 (``offset_and_clock.rst``).
- The stall of the detailed router on a spare tie against an output
  obstruction is not mended. A version of ``flow/spare_routes.tcl`` that
  stops each routing call after 24 passes and takes out the obstructions
  that such shorts alone touch was written and read on this run's report,
  but it gives attempt G's routing unchanged (both calls came clean at pass
  23). A copy of this run's build folder with that version routed as far
  as the first spare pass with the same results and was stopped, and no
  run that could show a difference was made.
- The weak-driver case of ``data-slew-rejects`` and ECO 1's held masks on
  this base, as above.
- ``--release`` was not run on attempt G.
