Baseline sign-off
=================

A clean checkout of 82da8c9 (the outline fixed at RTL freeze, the SDC of
e8f352e) ran ``make signoff THREADS=8`` with ``--record`` and an empty HOME.
The flow took 43 minutes, the own scripts and sign-off 50 more, DRC
alone 2,780 s of them (run in parallel with the other checks). It is the
"before" of every table in ``clock_tree.rst``, ``parasitics.rst`` and
``closure_signoff.rst``.

Every check of the command passed in both modes, and all ten own scripts
passed. The one failure was the record check::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row order_tracker:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL order_tracker (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The pending row had been kept for a run with ``--record``. This run was
that run, so the row was stale, and signoff/pending was emptied in b3d9f02
together with this run's ``runs/signoff.csv``.

Figures
-------

=====================================  ==========================================
figure                                 baseline (82da8c9)
=====================================  ==========================================
setup slack, worst                     +0.034 ns, func slow, ``spec_valid`` to ``u_writer/spec_ready``
hold slack, worst                      +0.027 ns, func fast, ``u_interp/res_channel[2]`` to its port
hold slack at SRAM inputs              +0.181 ns slow (``A_DIN[15]`` of ``u_backptr``)
clk mean arrival, slow / fast          2.267 / 1.010 ns
clk skew (sign-off)                    0.468 ns
clock slew, worst (typical)            86.7 ps
power, typical, workload               35.21 mW, of which clock 21.90 mW
IR drop, worst                         0.087 % (1.04 mV)
placed cells                           43,320 and 23 antenna diodes
clock tree cells                       1,816 buffers and 311 dummy loads
hold cells (``sg13g2_dlygate4sd3_1``)  597
DRC / LVS / antenna                    pass / pass / pass
=====================================  ==========================================

Hold cells by class (``make hold-classes``: each delay cell by the source
of its net, input port or register, and the first kind of endpoint found
within six levels of logic, SRAM first):

====================  ======
class                 cells
====================  ======
register to SRAM      289
input port to flop    146
register to scan in   77
register to port      55
register to flop      20
to clock-gate enable  6
input port to scan    4
total                 597
====================  ======

The delay cells came from the repair after the clock tree (491), global
route (45 more) and the ECO (61 more).
