Order tracker integration notes
===============================

The order tracker is delivered as a hard macro, ``order_tracker``, built
flat in IHP SG13G2 with six ``RM_IHPSG13_1P_512x32_c2_bm_bist`` SRAMs
inside. These notes give what the chip needs to place it, feed it and time
it. The ports and their protocols are in ``doc/interface.rst``, the design
in ``doc/specification.rst``.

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
signal routing      Metal1 to Metal5 only
supply pins         ``VDD`` and ``VSS`` on TopMetal1
TopMetal2           nothing of ours; free for the chip
==================  ============================================

Pin sides follow the data flow: ``spec_*`` west, ``cap_*`` north, ``res_*``
east, and ``clk``, ``reg_*``, ``speed_*``, ``scan_*`` and ``test_mode`` south.
``clk`` lies within 20 um of the centre of the south edge.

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

The rings are 5 um wide. The chip's horizontal TopMetal2 straps feed the
block where they cross our straps of the same net, through TopVia2 arrays
that the chip places; those crossings are the feed points. The block's own
static drop is judged by ``signoff`` with every TopMetal1 pin as a source,
so the drop of the chip's TopMetal2 straps and of a sparse set of feed
points comes on top of it. The static drop limit is 3% a rail for the
block and the chip's grid together.

Clocks
------

``clk`` (122.88 MHz) enters at the south edge. Five ``sg13g2_buf_16``
beside the pin delay the whole tree so that our registers see it inside the
agreed arrival window (2.1 to 2.7 ns at the slow corner, 0.9 to 1.3 ns at
the fast corner, see ``doc/specification.rst``, Clock tree). The FFT and
the capture buffer must meet the same windows at their port registers,
since data crosses between us unretimed. On the second whole sign-off
(``runs/second_signoff.rst``) our flops and SRAMs saw ``clk`` between
2.009 and 2.478 ns at the slow corner (mean 2.235 ns), and the 139 port
registers between 2.132 and 2.352 ns, or 0.990 and 1.081 ns at the fast
corner. ``reg_clk`` (40 MHz) has a small
tree of its own in the south gap and crosses to ``clk`` only through
synchronizers.

The timing models (``order_tracker_slow.lib``, ``order_tracker_fast.lib``)
start at the clock ports, so the tree's insertion delay is inside every arc.
Each was written in a session that loaded only its own corner and that
corner's SPEF, with ``clk`` and ``reg_clk`` entering as ideal edges: the
SDC's driving cell on them would add its delay to every arc. The models
carry neither the SDC's clock uncertainty nor its 5% derates.

Test
----

Scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``, 770 or 771 flops
each, shifted at 25 MHz with ``test_mode`` and ``scan_en`` high and both
clocks driven from one waveform. One chain holds the ``reg_clk`` flops
behind a lockup latch, so the two clock pins may be driven together. The
scan netlist is ``order_tracker.v``; ``build/flow/reports/stitch/chains.rpt``
gives each chain's length and end flops. ``test_mode`` and ``scan_en`` must
be 0 in functional use.

Hand-off views
--------------

``make views`` writes them to ``build/flow/views/``:

============================  ====================================================
file                          contents
============================  ====================================================
``order_tracker.gds``         layout, SRAMs and cells merged
``order_tracker.lef``         abstract for placement and routing
``order_tracker_slow.lib``    timing model, 1.08 V, 125 C
``order_tracker_fast.lib``    timing model, 1.32 V, -40 C
``order_tracker.v``           routed scan netlist without physical cells
``order_tracker_power.v``     the same with supply connections
``order_tracker_slow.spef``   parasitics, nominal extraction with wire capacitance x 1.12
``order_tracker_fast.spef``   parasitics, nominal extraction with wire capacitance x 0.88
``order_tracker.sdc``         constraints as the views read them, no driving cell on the clocks
``order_tracker.def``         routed layout
============================  ====================================================

The SRAM timing is the kit's Liberty at each corner; the SRAMs are black
boxes to LVS, as the kit supplies no transistor netlist for them.
