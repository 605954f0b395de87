Base recovery for release 1.3
=============================

Release 1.2 added spare cells to the base and paid for them in the clock
tree, the scan enable tree, the reach of the spares and the hold count.
The base of release 1.3 is built again from the same RTL, testbench, cases
and limits, with each of those mended in the flow where it arose. This
record gives each item's cause, fix and figures against the release 1.2
base. ECO 1 on the new base is in ``eco1.rst``.

Runs
----

The development runs were made in the working tree at the commits named
below, with ``THREADS=8``. Synthesis was taken over from the release 1.2
build, since its inputs had not changed. The flow then ran from the
floorplan, or from the first stage whose inputs had changed, to the
finished database.

==================  ====================================  =========================================
attempt             commit (flow to the finished base)    result
==================  ====================================  =========================================
base 1              8268392                               routed; flow read -0.702 ns setup at
                                                          finish, not signed off
base 2              e11255e, with the clock ECO of        routed; sign-off failed slack (-0.901 ns),
                    fda293a                               electrical (1.385 ns slew) and clocks
                                                          (164.9 ps clock slew); DRC and LVS passed
base 3              4253bdc, with the clock ECO of        routed; sign-off below
                    ef8a3c8
==================  ====================================  =========================================

Base 1 sized 272 leaf buffers up on the extraction (the late-leaf rule of
the first clock ECO), which moved 0.02 ns and made the ECO stage reroute
1,371 nets. Base 2 and base 3 are described in the sections below. The
sign-off of base 3 ran with ``make signoff-level LEVEL=base THREADS=8
SIGNOFF_FLAGS=`` in the working tree from commit bf3635d on, whose later
commits changed only records, documents and the ECO level's files.

Spare plan
----------

ECO 1 took 22 gates, nine of them ``nor2`` and five ``nand2``, all around
the register file. The release 1.2 groups held two of each, so the change
spread over nine groups and up to 478 um from the register file. The new
plan (``doc/specification.rst``, Spare cells) puts control groups with four
``nand2`` and four ``nor2`` at an 80 um pitch wherever three control
registers lie after global placement, and keeps the 150 um grid elsewhere::

   spares: 26 control groups from 482 control registers at 82.5 x 82.6 um, 41 datapath groups at 157.4 x 165.2 um
   spares: 897 spare cells and 294 tie cells in 67 groups

Eight control groups lie within 250 um of the register file's flops. The
global routing of the new base has no overflow, and its wire is 3.9%
longer than release 1.2's (2,842,380 against 2,736,489 um), from the spares
and the scan order below. The congestion map at global routing (Metal2
54.6%, Metal3 51.3% of the derated capacity) shows no hot spot at the
control groups.

Reachable outputs
-----------------

Release 1.2 routed its base while the spare outputs had no net, so 175 of
754 spares ended with another net's Metal2 over the output pin. From global
routing on, an obstruction on Metal2 now covers every Metal1 shape of each
spare logic output (3,792 obstructions), and the spares are fixed. The
finish stage removes them::

   spare outputs: 3792 Metal2 obstructions
   spare outputs: 3792 obstructions removed

The router gives no access point to a pin without a net, and the base found
its access points while the obstructions stood, so the ECO finds them again
in a session of its own (``flow/eco_access.tcl``, ``eco1.rst``).

Scan enable tree
----------------

The spare flops' ``SCE`` pins were on the ``scan_en`` port's net, so port
buffering and repair built 19 ``sg13g2_buf_1`` above the existing enable
tree. Detailed placement now takes them off the port's net while the port
is buffered and repaired, and joins each to the nearest net of the enable
tree below the port's own net with room under the fanout limit::

   spare scan enables: 67 joined to 67 nets of the enable tree, farthest 83 um

``make fanout-tree`` on the new base's detailed placement reads 10 levels,
the depth of release 1.1 (release 1.2: 14). A first version also took the
port's own net as a candidate, and ``make check-spares`` caught a spare flop
there; the port's net is now left out.

Clock tree
----------

The builder's balancing chains (``delaybuf_*``, 93 ``sg13g2_buf_8`` on the
new placement) are replaced by a planned balance in ``flow/cts.tcl``: each
chain keeps its last buffer, which drives the branch, and one buffer for
every 150 um of its span, and the delay of the others is made up by
``sg13g2_buf_2`` or kit delay cells ahead of the last buffer, fitted on the
estimate to within 0.066 ns::

   balance: 17 chains, 51 balancing buf_8 replaced by 28 delay cells, worst error 0.066 ns

The skew trims then take back a pass that widens the spread, since a gate
moved onto a tap slows that tap's other loads, which the trim's estimate of
the move leaves out. Nets behind the planned balance's cells are no taps.

Hanging the spare flops on taps after the builder was tried and dropped:
46 of 67 needed a buffer of their own over long wires, and the estimate
spread went from 2.116-2.591 to 1.995-2.781 ns. The spare flops stay sinks
of the builder's ungated tree, as in release 1.2.

On the extraction, the clock ECO in ``flow/eco.tcl`` now works in the
clock-tree script's measure (nominal extraction, mean of early and late at
each corner):

- Subtrees of ``clk`` whose sinks all lie more than 0.08 ns to one side of
  the median take the kit cell, for their root or for the chain that feeds
  only them, that brings their mean nearest the median. This is where the
  late branches of DR-25 are brought earlier by name on the new tree: the
  ``u_traceback`` gates' leaf and the gated branches of the lanes. A swap
  is taken only while its loads see at most 0.2 ns of slew at the slow
  corner.
- Cells on the latest flop's path are made faster while the latest flop of
  all comes earlier.
- The root delay steps down the kit's cells while the latest sink is over
  2.55 ns, and a step is kept only while every port register stays at or
  above 2.2 ns slow and 0.965 ns fast (DR-24). ``make root-swap-rule``
  checks the rule on four cases, two of them rejects with a port register
  near the edge.
- No SRAM leads the latest sink by more than the skew target of 0.45 ns
  (DR-26).

``scripts/clock_tree.tcl`` on the finished base 3 (own script
``clock-tree`` of its sign-off run), against the release 1.2 base:

==============================  ==========================  ==========================
figure                          release 1.2 base            release 1.3 base 3
==============================  ==========================  ==========================
insertion, skew (slow)          2.623, 0.510 ns             2.550, 0.442 ns
port registers, slow            2.324 to 2.623 ns           2.313 to 2.498 ns
port registers, fast            1.036 to 1.146 ns           0.995 to 1.078 ns
earliest sink (slow)            2.168 ns (``u_ridge``)      2.108 ns (``u_frame1`` SRAM)
==============================  ==========================  ==========================

The port registers lie 0.213 and 0.202 ns inside the slow window and 0.095
and 0.222 ns inside the fast one, against targets of 0.1 and 0.065 ns. The
insertion meets its target of 2.55 ns with no margin. The clock ECO's own
lines on base 3::

   clock measure before: sinks 2.130 to 2.678 ns (u_frame0/u_macro/A_CLK to u_traceback/read_pointer[0]$_DFF_PN0_/CLK), skew 0.549 ns; port registers 2.349 to 2.654 ns slow, 1.036 to 1.162 ns fast
   clock eco: root delay swap to sg13g2_dlygate4sd1_1 kept, earliest port register 2.310 ns slow and 0.997 ns fast
   clock eco: root delay swap to sg13g2_buf_2 undone, earliest port register 2.148 ns slow, under 2.200 ns
   clock measure after: sinks 2.106 to 2.553 ns (u_frame1/u_macro/A_CLK to u_interp/coef_step[0]$_DFF_P_/CLK), skew 0.446 ns; port registers 2.310 to 2.501 ns slow, 0.997 to 1.084 ns fast

The second step of the root delay, to ``sg13g2_buf_2``, was refused by the
rule, as DR-24 asks: it would have put a port register at 2.148 ns.

Hold
----

The chains are now taken leaf by leaf after the tree is built
(``flow/post_cts.tcl``), each leaf in the place of its first flop along the
stitched order, with the ``reg_clk`` part, the lockup latch and the last
flop kept in place. The hand-off chain check and the scan shift read the
new order::

   scan order: 8 chains, 4395 scan inputs moved

Register to scan input hold cells fell from 117 to 39. Clock delay cells
count as clock in ``make cell-counts`` and ``make hold-classes`` (DR-27).

``make hold-classes`` on the finished databases:

====================  ==================  ==================
class                 release 1.2 base    release 1.3 base 3
====================  ==================  ==================
register to SRAM      178                 164
input port to flop    143                 143
register to scan      117                 42
register to port      76                  82
register to flop      24                  13
others                10                  9
total                 548                 453
====================  ==================  ==================

The total misses the target of 400. The two port classes (225 cells) are
set by the arrival windows: an input is held only 0.4 ns after the mean
arrival at the fast corner, and the registers at the ports lie within the
window as the clock targets ask. The SRAM class follows the SRAM's own
hold time (about 0.33 ns fast) against launching flops that now arrive
with the rest of the tree; clocking those flops later within their setup
slack was not tried in this round.

Repair buffers
--------------

``make cell-counts`` classes the repair buffers by the repair that named
them (``doc/specification.rst``, Repair buffers). The placement and fanout
trees (4,101 of the 4,318 in release 1.2) follow the kit's fanout limit of
8, which sign-off's electrical check holds, on nets such as ``scan_en``
(6,374 loads) and the core reset (1,885 loads). No class comes from a
stock setting that the design does not need, so none was changed.

Antenna diodes count as loads. A net with eight loads that took a diode at
global routing broke the fanout limit, and the ECO stage's repair split it
with wire-load models: a ``sg13g2_buf_1`` on about 900 um of the enable
tree (1.385 ns of slew, -0.90 ns of setup at sign-off's slow corner). Global
routing now repairs fanout after the diodes, in two rounds, since the first
sizes the new buffer before its net is routed.

Data transition
---------------

The constraints set 1.0 ns in both modes (``doc/specification.rst``, Data
transition). At the first repair of global placement it found 433 slew
violations against 146, and that repair inserted 4,656 buffers against
4,603.

``make cell-counts`` on base 3 classes 4,525 repair buffers (release 1.2:
4,318): 3,146 placement trees and 1,157 fanout buffers (4,303 against
4,101), 203 port buffers, 12 wire buffers, 2 slew or capacitance buffers
and 5 setup buffers. The 1.0 ns limit and the longer scan wiring account
for the rise.

Figures against release 1.2
---------------------------

=================================  ======================  =====================  =====================
figure                             release 1.2 base        1.3 target             release 1.3 base 3
=================================  ======================  =====================  =====================
clk insertion, skew (slow)         2.623, 0.510 ns         at most 2.55, 0.45 ns  2.550, 0.442 ns
port registers inside the window   0.077 ns slow           0.1 slow, 0.065 fast   0.202 slow, 0.095 fast
clock, block power (typical)       10.40, 23.95 mW         at most 9.8, 23.5 mW   10.14, 23.76 mW
hold cells                         548                     at most 400            453
``scan_en`` tree depth             14 levels               at most 10             10 (detailed place)
builder's balancing ``buf_8``      82                      planned balance        44
repair buffers                     4,318                   classified             4,525
placed cells                       44,296                                         44,576
setup, hold (sign-off, func)       +0.189, +0.048 ns       slack >= 0             +0.098, +0.034 ns
DRC, LVS                           pass, pass              clean                  pass (2,931 s), pass
=================================  ======================  =====================  =====================

.. image:: recovery_layout.png
   :width: 600

The picture is the finished base 3, cells coloured by unit, SRAMs grey and
the spare groups black: the control groups gather round the register file
at the south centre and along the units' sequencers. The routed wire
density of each 40 um bin on its busiest layer (``make pictures``) peaks at
46% of the tracks, as in release 1.2, and the wire grew 2% on Metal2, 4% on
Metal3 and 18% on Metal4::

   congestion_picture: wire length Metal2 582 mm, Metal3 923 mm, Metal4 307 mm, Metal5 251 mm; busiest bin at 46% of its tracks

.. image:: recovery_congestion.png
   :width: 400

``make clock-paths`` on base 3, the latest and earliest branches::

   sinks 6156, 2.166 to 2.591
   gate u_interp/u_coef_gate.u_cell                                  5   2.585   2.591
   tree clk_regs                                                   224   2.298   2.584
   gate u_engine/gen_group[0].gen_lane[3].u_lane/u_gate.u_cell     121   2.547   2.579
   trunk clk                                                        11   2.166   2.450
   gate u_engine/gen_group[0].gen_lane[5].u_lane/u_gate.u_cell     121   2.221   2.279
   gate u_ridge/u_datapath_gate.u_cell                             536   2.284   2.547

That script reads the hand-off SPEF of the slow corner (12% more wire
capacitance), so its figures run a few tens of ps over the clock-tree
script's. The late ``u_writer`` leaf and ``u_integrator``'s speed gate of
release 1.2 are gone from the late end, and ``u_ridge``'s datapath branch no
longer starts the tree (2.284 against 2.168 ns).

``make fanout-tree`` on base 3's detailed placement::

   levels 10, widest net 8 loads
   port net loads: 2, first fanout8928 fanout9615

Not done
--------

- The power goals are missed (10.14 and 23.76 mW against 9.8 and 23.5 mW);
  where the clock power goes on the new tree was not analysed.
- Hold cells are 453 against 400; clocking the flops that launch into the
  SRAMs later was not tried.
- The insertion meets 2.55 ns with no margin.
- The input and output port classes of hold were not changed: the windows
  set them.
- The release run of 1.3 has not been made; every figure here is from the
  development build.
