Order tracker integration notes
===============================

The order tracker is delivered as a hard macro, ``order_tracker``, built
flat in IHP SG13G2 with six ``RM_IHPSG13_1P_512x32_c2_bm_bist`` SRAMs
inside. These notes give what the chip needs to place it, feed it, clock it
and time it. The ports and their protocols are in ``doc/interface.rst``, the
design in ``doc/specification.rst``. The clock figures come from attempt I
(commit 743bef6, ``runs/power_swaps.rst``), the base with the sample ring's
mends and the ECO stage's clock power round, at the ECO level,
``order_tracker_eco1``. The other layout and timing figures come from the
release run of release 1.3 (commit 815e27b, ``runs/release_1.3.rst``) at
the ECO level unless noted; outline, pins and supplies are the same in
attempt I, and the port timing figures were not measured again on it.

Outline and pins
----------------

==================  ============================================
item                value
==================  ============================================
die                 1,767.36 x 1,194.48 um, origin at lower left
core                17.76 um in from the west and east edges,
                    18.90 um from the south and north edges
signal pins         Metal3 on the west and east edges, Metal4 on
                    the north and south edges
signal routing      Metal1 to Metal5 only, with obstructions over
                    the whole outline on those layers in the LEF
supply pins         ``VDD`` and ``VSS`` on TopMetal1
TopMetal2           nothing of ours; free for the chip
==================  ============================================

Pins by edge (from the DEF of the baseline run, whose floorplan and pin
placement the release run shares; pitch in um):

======  ================================================  ======  ======================  =====
edge    pins                                              layer   span (um)               pitch
======  ================================================  ======  ======================  =====
west    ``spec_valid``, ``spec_last``,                    Metal3  y 546.00 to 588.84      1.26
        ``spec_ready``, ``spec_data[31:0]``
east    ``res_valid``, ``res_ready``,                     Metal3  y 597.66 to 632.94      1.26
        ``res_channel[2:0]``, ``res_data[23:0]``
north   ``cap_valid``, ``cap_channel[2:0]``,              Metal4  x 1,377.60 to 1,403.52  0.96
        ``cap_data[23:0]``
south   ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``,   Metal4  x 901.44 to 1,068.48    0.96
        ``reg_req``, ``reg_write``, ``reg_ack``,
        ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
        ``reg_rdata[31:0]``, ``speed_valid``,
        ``speed_data[31:0]``, ``test_mode``,
        ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
======  ================================================  ======  ======================  =====

Along each edge the pins come in the order listed, from west to east or
from south to north, each bus in one block. ``clk`` lies at x = 903.36 um,
within 20 um of the centre of the south edge. The exact positions are in
the LEF and the DEF.

Supply
------

Both supplies run as vertical TopMetal1 straps 2.2 um wide over the whole
height (y = 2.4 to 1,192.08 um), one of each every 75.6 um:

======  ====================================================================
net     strap centres, x in um
======  ====================================================================
VDD     3.76 (ring), 69.16 + 75.6 k for k = 0 to 22, 1,763.60 (ring)
VSS     10.76 (ring), 31.36 + 75.6 k for k = 0 to 22, 1,756.60 (ring)
======  ====================================================================

The rings are 5 um wide. The chip's horizontal TopMetal2 straps should
cross the block over its whole width and feed it where they cross our
straps of the same net, through TopVia2 arrays that the chip places. Every
crossing is a feed point, so the closer the chip's straps, the more feed
points. The block's own static drop is judged by ``signoff`` with every
TopMetal1 pin as a source: 0.063% (0.76 mV) at 23.0 mW (typical corner, workload
run). The drop of the chip's TopMetal2 straps and of a sparse set of feed
points comes on top of it, and the limit is 3% a rail for the block and the
chip's grid together.

Clocks
------

``clk`` (122.88 MHz, 8.138 ns) enters at the south edge. The flow puts a
delay cell at the root until our registers' mean arrival lies near the
middle of the agreed arrival window; in attempt I an
``sg13g2_dlygate4sd1_1`` (``clk_root_delay_0``) takes the pin (none in
release 1.3, ``sg13g2_dlygate4sd2_1`` in release 1.2). The FFT and the capture buffer
must meet the same window at their port registers, since data crosses
between us unretimed:

======  ===============  =================================================
corner  window (ns)      our port registers (ns)
======  ===============  =================================================
slow    2.1 to 2.7       2.318 to 2.590
fast    0.9 to 1.3       0.970 to 1.066
======  ===============  =================================================

Insertion delay over every flop and SRAM clock pin is 2.659 ns at the
slow corner, and skew 0.537 ns (1.095 ns and 0.205 ns fast), each corner
timed on its own wires as sign-off times them (the nominal extraction's
wire capacitance x 1.12 slow, x 0.88 fast); the earliest sink is
``u_engine/root0_word[14]`` at 2.122 ns. ``reg_clk`` (40 MHz),
0.879 ns and 0.095 ns slow, has a small tree of its own in the south gap
and crosses to ``clk`` only through synchronizers. The two clocks are
asynchronous to each other. Release 1.3's figures (2.531 ns, 0.564 ns;
port registers 2.174 to 2.430 and 0.960 to 1.036 ns) were timed on the
nominal extraction at both corners.

At the shared edges the neighbours must meet our port budgets
(``doc/interface.rst``, Ports). Each ``clk`` budget counts from our mean
clock arrival and already holds the window's width, so a neighbour whose
port registers are in the window and whose paths meet the budget needs no
other margin from us.

Port timing
-----------

The timing models (``order_tracker_slow.lib``, ``order_tracker_fast.lib``)
start at the clock ports, so the tree's insertion delay is inside every arc.
Each was written in a session that loaded only its own corner and that
corner's SPEF, with ``clk`` and ``reg_clk`` entering as ideal edges. The
models carry neither the SDC's clock uncertainty nor its 5% derates, so a
top that times with them should keep its own derates. Their port timing
agrees with flat timing of the hand-off netlist and SPEF to 5 ps at every
port at both corners (``make check-port-timing``, release 1.3 run; 1 ps at
release 1.2). Worst slack by
interface on the release 1.3 run's ECO database, from ``make interface-timing``
(run on that build after the release checks): the flow's
own timing with the SDC's derates and uncertainty, and the models' with
neither. The models read every interface better than the flow, by about
those margins. At release 1.2 output hold at the slow corner read 0.026 ns
worse in the model (0.029 ns at release 1.1); at release 1.3 it reads
0.005 ns better. The difference is the table's method, not the model: the model session
takes each output's budget from the flow's session, whose SDC puts a
``sg13g2_buf_4`` driving cell on ``clk`` and ``reg_clk`` as well, while the
model's arcs start at an ideal edge on the clock port. Timed by hand in
OpenSTA on release 1.1's database and sign-off's slow SPEF, the worst
port, ``reg_rdata[21]``, arrives at 1.2293 ns with the driving cell and
the SDC's 5% early derate, at 1.1412 ns without the driving cell, and at
1.2009 ns in the model, which carries no derate (1.1412 / 0.95 = 1.2013).
The driving cell (0.047 ns at the port, and a slower edge into the tree)
adds 0.088 ns that the model does not see and the derate takes 0.060 ns
that the model does not lose. Flat slack is 0.454 ns with the driving
cell and 0.454 ns without it, since the budget's reference register moves
with the clock.

=============  ======  =====  ===========  ============
interface      corner  check  flow (ns)    model (ns)
=============  ======  =====  ===========  ============
input ports    slow    setup  0.085        0.298
input ports    slow    hold   0.191        0.307
input ports    fast    setup  1.976        2.055
input ports    fast    hold   0.049        0.090
output ports   slow    setup  1.112        1.387
output ports   slow    hold   0.477        0.482
output ports   fast    setup  2.283        2.381
output ports   fast    hold   0.065        0.119
=============  ======  =====  ===========  ============

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each is
asserted asynchronously and released through a two-flop synchronizer on its
own clock. Either can be asserted alone, at any time, and must be held for
at least 100 ns (four ``reg_clk`` cycles) with both clocks running. Outputs
during and after reset are in ``doc/interface.rst``, Resets.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk`` (``reg_req``,
``reg_ack``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
``reg_rdata[31:0]``). The inputs must be stable from ``reg_req`` rising to
``reg_req`` falling, and a transfer takes about eight ``reg_clk`` cycles.
Its budgets are 10 ns in and out. The register map is in
``doc/interface.rst``, Registers.

Test
----

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``, of 778 or 779
flops with the 67 spare flops included, shifted at 25 MHz with
``test_mode`` and ``scan_en`` high and both clocks driven from one
waveform. One chain opens with the 79
``reg_clk`` flops and passes to its ``clk`` flops through a lockup latch
(``sg13g2_dllrq_1``, open while ``reg_clk`` is low), so the two clock pins
may be driven together. ``order_tracker_chains.txt`` in the hand-off folder
lists each chain's ports, length and flops in shift order, and the latch.
``test_mode`` and ``scan_en`` must be 0 in functional use. In ``func`` the
SDC holds ``test_mode`` at 0 by case analysis, but ``scan_en`` is timed as
an input with the test pins' budget of a quarter of the period (2.03 ns
after the mean clock arrival), because a capture edge may follow the last
shift at the functional period (*Order tracker specification*, High-fanout
trees). The chip must time ``scan_en`` in ``func`` too.

Hand-off views
--------------

``make handoff`` builds ``build/handoff/`` from the base's finished
database, and ``make handoff LEVEL=eco1`` builds ``build/eco1/handoff/``
from the database of ECO 1, which is the one the chip takes from release
1.2 on. Both folders hold the same files, with a ``MANIFEST`` that gives
each file's make target, the step that wrote it and its SHA-256:

================================  ===============================================================
file                              contents, and how it is made
================================  ===============================================================
``order_tracker.gds``             layout with the SRAMs and cells merged (``def2stream.py``)
``order_tracker.lef``             abstract (``write_abstract_lef``) with antenna figures added
``order_tracker_slow.lib``        timing model, 1.08 V, 125 C (``write_timing_model``, slow session)
``order_tracker_fast.lib``        timing model, 1.32 V, -40 C (``write_timing_model``, fast session)
``order_tracker.v``               routed scan netlist without fill cells (``write_verilog``)
``order_tracker_power.v``         the same with supply connections and fill cells
``order_tracker_slow.spef``       parasitics, nominal extraction with wire capacitance x 1.12
``order_tracker_fast.spef``       parasitics, nominal extraction with wire capacitance x 0.88
``order_tracker_func_slow.sdc``   constraints of each mode and corner, every value resolved
``order_tracker_func_fast.sdc``   (``write_sdc`` in a session of that mode and corner)
``order_tracker_shift_slow.sdc``
``order_tracker_shift_fast.sdc``
``order_tracker_chains.txt``      scan chains traced in the database, checked against the stitch order
``order_tracker_spares.txt``      spare cells and ties with group kind, master, origin, orientation and use
``order_tracker.def``             routed layout (``write_def``)
================================  ===============================================================

``make check-views`` checks them against the block: the abstract's outline
and pins against the DEF and the GDS, its antenna figures against the DEF's
nets, its routed wires and the kit's LEFs, each SDC read by plain OpenSTA with
the netlist and SPEF, the models' port timing against flat timing of the
netlist at both corners (within 30 ps), and the scan shift simulation on
the hand-off netlist. Each check rejects planted faults in
``tests/cases/views``.

Antenna figures
---------------

Every signal pin of the abstract carries the antenna figures of the cells
that its net reaches inside the block and of the wire that joins them, so
that the chip's antenna check can count the gates, drivers and metal behind
our pins:

* An input carries ``ANTENNAGATEAREA``, the sum of the gate areas of every
  cell input on the pin's net. The net ends at the first cell, so a
  buffered input counts that buffer's input only.
* An output carries ``ANTENNADIFFAREA``, the diffusion area of its driver.
  An output whose net also fed cell inputs would carry both figures. None
  does in release 1.3.
* Every pin carries ``ANTENNAPARTIALMETALAREA`` and
  ``ANTENNAPARTIALCUTAREA`` for each layer of its net's routed wire inside
  the block.

Each area is the kit's LEF figure for the cell pin, with the layer and
``ANTENNAMODEL OXIDE1`` written as the kit writes them. Every cell that our
pins reach gives its figure on Metal1. The SRAM's LEF carries figures too
(gate area on Metal2 and Metal3, diffusion area on Metal2), and they would
be summed in the same way, but no pin's net reaches an SRAM. The figures of
release 1.3, the same at both levels (the abstract is one file), in um2:

==========================================  ==========  ======  ====================================================
cells on the net                            figure      um2     pins
==========================================  ==========  ======  ====================================================
one ``sg13g2_dlygate4sd3_1`` (hold cell)    gate area   0.1092  ``cap_channel[2:0]``, ``cap_data[23:0]``,
                                                                ``cap_valid``, ``spec_data[31:0]``, ``spec_last``,
                                                                ``reg_addr[4,0]``, ``reg_wdata[26,24,22]``,
                                                                ``scan_in[6:5]``
one ``sg13g2_buf_1``                        gate area   0.1807  ``reg_addr[7:5,3:1]``,
                                                                ``reg_wdata[31:27,25,23,21:0]``, ``reg_req``,
                                                                ``reg_write``, ``reg_rst_n``, ``res_ready``,
                                                                ``rst_n``
one ``sg13g2_buf_2``                        gate area   0.2132  ``spec_valid``, ``scan_in[7,4:0]``
``sg13g2_buf_4`` and ``dlygate4sd1_1``      gate area   0.4238  ``reg_clk``
``sg13g2_buf_2`` and ``sg13g2_buf_4``       gate area   0.5278  ``scan_en``
``o21ai_1``, ``inv_1``, two ``nand2_1``     gate area   1.0044  ``test_mode``
one ``sg13g2_buf_16``                       gate area   1.4508  ``clk``
``sg13g2_buf_1`` driver                     diffusion   0.7086  ``reg_ack``, ``reg_rdata[31:0]``, ``spec_ready``,
                                                                ``speed_data[31:15]``, ``speed_valid``,
                                                                ``res_valid``, ``res_data[10,2]``
``sg13g2_buf_2`` driver                     diffusion   0.7068  ``scan_out[7:0]``
``sg13g2_dlygate4sd3_1`` driver             diffusion   0.6772  ``res_channel[2:0]``,
                                                                ``res_data[23:11,9:3,1:0]``
``sg13g2_tielo`` (tied low)                 diffusion   0.2992  ``speed_data[14:0]``
==========================================  ==========  ======  ====================================================

The figures are written from the finished database by
``flow/abstract_antenna.py`` right after ``write_abstract_lef``, which writes
none itself. ``make check-views`` sums them again from the DEF's nets and
the kit's LEF text and allows 0.001 um2.

The wire areas count every layer that the port's net uses in the finished
database, Metal1 to Metal5, including layers above the pin's own. The metal
area of a layer is the sum of its drawn shapes: each segment's width times
its length with its end extensions, the via shapes on that metal, and the
router's patches. The cut area of a via layer is the sum of its cuts. The
pin's own shape, which the abstract draws, is not counted. The shapes are
not merged, so the metal area errs high where they overlap, at bends and
under vias. A one-off merge of the same shapes in KLayout on the release 1.2
base, not part of the flow, gave 3.3% less metal over all pins and 7.0%
less on the worst pin (``clk``); it was not repeated on release 1.3.

The wire areas are written by the same script, and ``make check-views`` sums
them again from the DEF's routed wires, with the widths and vias of the
kit's technology LEF, and allows 0.001 um2. On the release 1.3 base and
ECO level (commit 815e27b) the check finds every pin equal to the DEF's
figure: 4.10 to 50.40 um2 of metal (``spec_data[29]`` and ``scan_en``)
and 0.072 to 0.469 um2 of cut area (``res_channel[0]`` and
``test_mode``). ECO 1 reroutes no port net, so both levels carry one
abstract. The hand-off folders of the release 1.2 run were written before
the script gave wire areas, so their abstracts carry gate and diffusion
areas only.

For the chip, the figure that matters is the ratio of metal to gate area on
an input whose net reaches no driver, against the kit's cumulative ratio of
200 on the metal layers. Our own wire uses up to 96 of it. The largest ratio
of each bus from the release 1.3 abstract, with the metal that the chip's
own wire may add to the pin under that ratio (200 times the gate area, less
ours):

==================  ===========  ===========  =====  =============
pin                 metal (um2)  gate (um2)   ratio  room (um2)
==================  ===========  ===========  =====  =============
``scan_en``         50.4005      0.5278       95.5   55.16
``cap_data[19]``    8.4645       0.1092       77.5   13.38
``res_ready``       13.3856      0.1807       74.1   22.75
``reg_clk``         30.5325      0.4238       72.0   54.23
``reg_wdata[12]``   12.8847      0.1807       71.3   23.26
``cap_channel[2]``  6.5547       0.1092       60.0   15.29
``reg_addr[4]``     6.5047       0.1092       59.6   15.34
==================  ===========  ===========  =====  =============

The other input buses are between 54.2 (``spec_data[8]``) and 5.2
(``clk``, behind its ``sg13g2_buf_16``). On ``cap_data[19]`` the room is
about 67 um of 0.2 um wire on Metal2 to Metal5. The same wires with the
same gates passed the kit's antenna rules on our own GDS.

What rests on estimates
-----------------------

* SRAM timing is the kit's Liberty at each corner. The SRAM's hold and
  setup at its inputs and its clock-to-output were not measured here.
* The fast window (0.9 to 1.3 ns) is the slow one scaled by our tree's
  ratio of fast to slow delay, widened to 0.4 ns, not a figure agreed from
  the neighbours' trees.
* DRC treats the SRAMs as black boxes and did not check density.
* LVS treats the SRAMs as black boxes, since the kit supplies no transistor
  netlist for them.
* The models leave out the 5% derates and the clock uncertainty.
* The abstract's metal areas are sums of unmerged shapes, a few percent
  above the drawn metal (Antenna figures).
