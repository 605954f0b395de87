Closure runs
============

Four whole runs followed the baseline (``baseline_signoff.rst``), each
``make signoff THREADS=8`` on a clean clone with an empty HOME. They took
in the designed clock tree (``clock_tree.rst``), the parasitics read back
before timing (``parasitics.rst``), the hand-off folder and its view checks,
the engine bench and the narrowed ``[[retimed]]`` entry. The first three
each showed a fault that only a routed run could show, and each was fixed
at its cause before the next started.

Run 3, commit 75e4b0f
---------------------

The flow reached the finished database, with the flow's own timing at
+0.121 ns setup and +0.037 ns hold after extraction, and then stopped in
the views::

    [ERROR STA-0100] unsupported object type LibertyCell.
    Error: views.tcl, 22 STA-0100

``write_verilog -remove_cells`` takes master names, not Liberty cells. With
that fixed in the checkout, the own scripts and sign-off ran on the same
layout and showed three more faults:

* The skew trim named each new net after its buffer. A SPEF reader takes
  ``NAME:N`` as a pin of instance ``NAME``, so 55 clock nets lost their
  parasitics (``STA-1652 ... pin clk_trim_2_5_1:8 not found``; sign-off's
  parasitics check: 23 of 43,194 loaded nets without parasitics), and
  Icarus refused the netlist (``'clk_sram_u_backptr_1' has already been
  declared``), which failed the scan shift and four-state simulations.
* The clock-tree check failed: skew 0.674 ns (SRAM clock of ``u_frame0`` at
  1.708 ns, latest flop 2.382 ns) and 32 of 139 port registers below the
  window (from 2.039 ns). Routed, the tree read 0.17 ns earlier than the
  placement estimate that set the root delay (mean 2.207 against 2.375 ns),
  and the SRAMs' own short branches 0.13 ns earlier still.
* The view checks: inputs differed from flat timing by 60 ps (the hand-off
  SDC kept a driving cell on the clock ports, which the models leave out)
  and outputs by up to 93 ps at the slow corner (below).

Fixes: nets of the trim and SRAM buffers get names of their own (e523642),
the netlist drops fill cells by master name, the root delay targets
2.53 ns by placement estimate and the SRAM lead is held to 0.37 ns
(f9ead86), and the hand-off SDC is written without the clock driving cell,
as the models are (458d608).

Run 4, commit e523642
---------------------

Stopped at the clock tree once run 3's clock figures were read, since it
carried the same root delay and SRAM lead.

Run 5, commit f9ead86 (458d608 from the views on)
-------------------------------------------------

The root delay took five buffers and the port registers came inside both
windows (2.217 to 2.540 ns slow, 0.988 to 1.124 ns fast), but skew was
0.716 ns. The SRAM taps missed their plan both ways: no tap in reach kept
``u_cost0`` inside the limit (1.927 ns routed), and ``u_frame0``'s tap came
out late (2.642 ns, the latest sink). The SRAM clock pins were put back on
the tree with the flops (8ad2cc2); their inputs' hold is then met by delay
cells, as in the baseline.

Run 6, commit 8ad2cc2
---------------------

With the SRAM clock pins on the tree again, the root delay took four
buffers. The flow's own timing after the ECO read setup -0.084 ns at one
endpoint, the read of ``u_sums`` into ``u_ridge/sum_capture[15]``, with the
SRAM clocked at 2.89 ns and its capture flop at 2.21 ns at global route.
The clock-tree check read skew 0.616 ns over the flops alone
(``u_engine/unload_sum[149]`` at 1.993 ns, ``u_regs/status[0]`` at
2.609 ns) and every port register inside both windows.

Sign-off agreed: 28 checks passed, DRC among them (2,650 s), and slack
failed alone::

    fail setup/func/slow_1p08V_125C: -0.083921 ns (at least 0), u_sums/u_macro/A_DOUT[15] to u_ridge/sum_capture[15]$_DFF_P_/D
    SIGNOFF FAIL order_tracker (not signed off): 28 passed; failed: slack

Its typical-corner power was 26.44 mW with 13.16 mW in the clock, against
35.21 and 21.90 mW in the baseline.

Three routed runs of the designed tree missed the 0.6 ns skew limit
(``clock_tree.rst``), so c9d3e0e went back to the builder's tree of the
baseline and kept every other change.

Run 7, commit c9d3e0e
---------------------

The session's time allowed the flow to the views and every sign-off check
but DRC and the mutants (``signoff run --only``, so SIGNOFF PARTIAL). The
databases up to the clock tree's repair were byte-identical to the
baseline's, and timing matched through extraction. The ECO, which now reads
the parasitics back before the SDC, inserted 79 hold cells where the
baseline's inserted 14, so the layout is not the baseline's::

    SIGNOFF PARTIAL order_tracker (not signed off): 27 passed; not run: mutants, frozen, drc, rebuilt, levels, faults, record

=====================================  ==============  ==============
figure                                 baseline        run 7
=====================================  ==============  ==============
setup slack, worst (ns)                +0.034          +0.047
hold slack, worst (ns)                 +0.027          +0.051
flow's own figures after the ECO (ns)  (unannotated)   +0.047 / +0.051
clk insertion / skew, slow (ns)        2.478 / 0.469   2.478 / 0.469
port registers, slow (ns)              2.132 to 2.352  2.133 to 2.353
power, clock (mW)                      35.21, 21.90    35.21, 21.90
placed cells (sign-off)                43,343          43,361
DRC                                    pass            not run
=====================================  ==============  ==============

The flow's own figures after the ECO now equal sign-off's. Of our own
scripts only the clock-tree check ran on run 7, and it passed at both
corners.

The hand-off views
------------------

With the same SDC on both sides, the models' setup and hold at every input
and the clock latencies agree with flat timing of the hand-off netlist and
SPEF to 1 ps. The clock-to-output arcs of the slow model read 60 to 93 ps
over flat timing (``reg_ack`` 1.383 ns in the model, 1.292 ns flat, the
same path in the session that wrote the model); the fast model agrees
within 30 ps. The offset is about the delay of the SDC's 20 fF port load,
but neither removing that load nor the derates before
``write_timing_model``, nor reading the SPEF before or after the SDC,
changed the slow model. The cause was not found, and ``check-views`` fails
on these arcs.
