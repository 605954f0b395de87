Spare plan checks
=================

Commit 55ca297 replaced the 58 spare groups of release 1.2 with two kinds
of group, control groups on an 80 um lattice where the control registers
lie and datapath groups on the 150 um grid away from them
(``doc/specification.rst``, Spare cells). The spare stage keeps the plan
in the database as the block's ``spare_plan`` property. We moved
``make check-spares``, ``make spares``, the spare lines of
``scripts/check_floorplan.tcl`` and their rejects targets onto that plan.

Databases read
--------------

- The spare stage of 55ca297 run on the release 1.2 global placement:
  27 control and 42 datapath groups, 924 spare cells.
- A build of 55ca297 from synthesis to finish. We read copies of its
  floorplan, global placement, detailed placement, stitch, global routing
  and finished databases. Its spare stage gave 26 control and 41 datapath
  groups, 897 spare cells and 294 tie cells. Its CTS stage first stopped in
  the commit's own ``flow/cts.tcl``::

     Error: cts.tcl, 305 cts: no tap of clk within reach of spare_34_flop

  ``spare_34`` is a datapath group at 96.48, 432.00 um, in the west
  channel between the SRAMs. The finished database comes from later runs
  in which CTS, post-CTS, extraction and the ECO stage ran other versions
  of ``flow/cts.tcl``, ``flow/clock_trim.tcl``, ``flow/post_cts.tcl``,
  ``flow/extract.tcl`` and ``flow/eco.tcl`` than the commit's (their stage
  keys hold other hashes). Every other stage ran the commit's scripts.
- The finished database of the release 1.2 base. It has no plan, so the
  spare check fails it at once. For the routed-database items we also ran
  the check on a copy to which a plan naming its 58 groups as datapath
  groups was added.

Results
-------

On the finished database of the 55ca297 build every line of
``make check-spares`` and of ``make check-floorplan`` with
``CHECK_CHAINS=1`` passed::

   control registers 482, 80 um cells clear of keep-outs and pins with three or more: 26 now against 26 control groups in the plan, 22 counting only registers 10 um clear of the cell edges
   PASS spare cells 2.01% of placed cells (897 of 44586), about 2% (1.5% to 2.5%)
   scan_en tree: 11 levels below the port, 6385 sinks; spare SCE at levels 1 to 9, on nets of up to 8 loads
   groups 67, spare cells 897, tie cells 294, flops on the tree 67, in chains 67, used 0
   check_spares: all passed

=============================================  =================  =====================
figure                                         release 1.2 base   55ca297 build
=============================================  =================  =====================
groups                                         58                 26 control, 41 datapath
spare and tie cells                            754 and 232        897 and 294
spare cells of placed cells                    1.70% of 44,296    2.01% of 44,586
largest distance from a group's point          25.6 um            29.9 um
``scan_en`` tree, levels below the port        14                 11
largest move of a control register             7.3 um             5.6 um
=============================================  =================  =====================

The release 1.2 column was read with the added plan. The largest move is
between global placement and the finished database. It sets the checks'
10 um allowance for recounting control registers.

Spare scan enable on the port's net
-----------------------------------

From detailed placement to CTS, ``spare_15_flop``'s ``SCE`` sat on the
``scan_en`` port's own net, beside the two top buffers of the tree::

   FAIL spare flops with SCE on a net of the scan_en tree below the port: 66 of 67, first spare_15_flop: SCE on the scan_en port's own net

``flow/detail_place.tcl`` collects the candidate nets from the port's net
down, so the port's net, with two buffers on it after repair, had room
and was the nearest. The hold repair after CTS put ``hold16588``
(``sg13g2_dlygate4sd3_1``) in front of that pin, and from global routing
on the flop is at level 1 and the check passes. The join should leave the
port's own net out of its candidates. We did not change the stage.

Rejects
-------

``make check-spares-rejects`` passed on a copy of the finished database
of the 55ca297 build, and ``make check-floorplan-rejects`` on copies of
its floorplan, global placement and detailed placement. Every fault of
``scripts/spare_faults.tcl`` was caught by the message it was made for.
On the database of the stitch stage, where ``spare_15_flop`` was still on
the port's net, the spare rejects target stopped at its first step,
because the database itself failed.

Not checked
-----------

- The ECO level. No ECO database with the new plan was built, so the
  fault targets' search for free groups in such a database has not run.
- The hand-off spare list was written from the finished database with
  ``make spares``, but not in a whole ``make handoff``.
- ``make signoff`` was not run.
