Design review
=============

The plan was reviewed twice before the RTL, by reading it against the
requirements and working concrete cases through it. Each row below is a
fault that a case showed, with its fix and the test or run that covers it.
Bench runs are named as in ``tb/README.rst``; the status of each run is in
the README's results table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The engine follows the writer through one frame SRAM. At one beat a
       cycle the engine's read of word w meets the writer's write of word
       2w+1, so the single port sees 256 collisions.
     - high
     - Fixed slots while following: engine reads in even cycles, writer
       writes in odd cycles, from a free-running parity.
     - bench ``workload`` (frame at full rate while followed) and
       ``stalls`` (FFT pauses while followed); assertion on each frame SRAM
   * - DR-2
     - The writer's SRAM writes are qualified by the stall, so beats taken
       during ``res_ready`` low are never written.
     - high
     - Only stalled units' SRAM accesses are qualified by the stall.
     - bench ``stalls`` (``res_ready`` low from the end of frame 8 until
       frame 9, sent back to back, is in)
   * - DR-3
     - The last pass's sums reach ``u_sums`` in the next frame, or collide
       with the ridge's first reads.
     - high
     - After the last pass the unload runs at once and the ridge starts when
       it ends.
     - bench ``top_candidates`` (best candidate at 480 or above)
   * - DR-4
     - With a lane count that does not divide 512, the last pass writes
       candidates 512 and above over words 0 onwards.
     - medium
     - Lanes past candidate 511 are idle on the last pass and unload nothing.
     - harmonic engine bench (``make engine-bench``, in CI) at 20 and 48
       lanes: 512 sums a frame against the model, unload bursts of the
       model's pass sizes (12 and 32 on the last pass), no idle lane
       clocked on the last pass; rejects ``idle_lanes_unload`` and
       ``idle_lanes_run``. At ``LANES`` = 16 every lane has a candidate on
       the last pass, and bench ``top_candidates`` keeps the best candidate
       at 480 or above.
   * - DR-5
     - An ``F0_BASE`` change labels older frames with the new base.
     - high
     - Each backpointer slot keeps its frame's base and the speed uses the
       base of its own frame.
     - bench ``resets`` (replays ``base_change``) and ``band_edges``
   * - DR-6
     - A missing speed number stops the resampled output for good.
     - high
     - Malformed frames are completed so frame numbers never skip, every
       frame gets one speed, ``SAMPLE_OFFSET`` is refused after the first
       speed.
     - bench ``malformed``; ``top_candidates`` (``SAMPLE_OFFSET`` refused
       after the first speed)
   * - DR-7
     - An early ``spec_last`` while the engine follows leaves the engine
       waiting for words that never come.
     - high
     - The writer completes the frame with zero words.
     - bench ``malformed``
   * - DR-8
     - Harmonics at the top of the band are dropped or land in the next
       pass; a base above 64,961 overflows Q0.32.
     - medium
     - Window's last bin clamped to 1,023; ``F0_BASE`` range enforced.
     - bench ``band_edges`` and ``registers``
   * - DR-9
     - No check holds the clock insertion and skew caps over flops and SRAM
       clock pins.
     - high
     - An own script measures both after the clock tree in every run.
     - ``scripts/clock_tree.tcl`` (``make clock-tree``) in ``make signoff``:
       2.482 ns and 0.466 ns on the first whole sign-off; rejects the
       database without a tree
   * - DR-10
     - A 10 ns budget on scan pins in ``func`` exceeds the 8.138 ns period.
     - high
     - Test pins get 25% of the clock period in every mode.
     - ``signoff run --early`` (sdc) in CI, both modes
   * - DR-11
     - The latency goal is fixed at the 32-lane figure.
     - high
     - The bench prints ``frame_passes`` from the package, and the goal uses
       it.
     - bench ``workload``; sign-off goal ``frame_latency_margin``
   * - DR-12
     - ``cells = 66000`` allows twice the planned size.
     - medium
     - Not changed: the key is a ceiling against a runaway synthesis; the
       33,000 target is met by choosing ``LANES``.
     - first synthesis record in ``runs/``
   * - DR-13
     - The ring's tolerance to back-pressure is short and not stated.
     - medium
     - The specification states the bound; overflow sets a sticky flag.
     - bench ``top_candidates`` (``res_ready`` low just inside and just
       past the bound)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - The FFT sends 100 beats and pauses for 4,000 cycles. The engine,
       started early, catches the writer, and the frame-buffer term of the
       global stall freezes the integrator and interpolator while the
       capture stream goes on, so needed samples are overwritten.
     - high
     - The frame buffer no longer raises the stall. An engine that catches
       the writer in pass 0 abandons the pass and restarts it when the frame
       is full.
     - bench ``stalls`` (a 4,000-cycle pause after beat 100 and one beat
       every 75 cycles while the engine follows, resampler never waiting);
       ``workload`` fails a gapless frame whose pass 0 is abandoned
   * - DR-15
     - A stall of odd length moves the engine's read into the writer's odd
       slot while following.
     - high
     - The slot parity runs free, and the stall register changes only in
       even cycles, so every stall lasts an even number of cycles.
     - bench ``stalls`` (odd ``res_ready`` lows and odd ``spec_valid``
       gaps while the engine follows frame 8); assertion on each frame SRAM
   * - DR-16
     - The 2.7 ns insertion cap has no minimum. An FFT register clocked at
       1.3 ns can change data before our port register, clocked at 2.6 ns,
       samples it, and both sign-offs pass.
     - high
     - Arrival windows of 2.1 to 2.7 ns at the slow corner and 0.9 to
       1.3 ns at the fast corner are agreed for port registers; their
       widths are added to the ``clk`` port budgets in the SDC, and root
       buffers place our tree inside them.
     - SDC and ``signoff run --early`` in CI; ``scripts/clock_tree.tcl``
       in ``make signoff`` measures our 139 port registers against both
       windows (2.138 to 2.357 ns and 0.993 to 1.083 ns on the first whole
       sign-off)
   * - DR-17
     - After an ``F0_BASE`` change the previous costs are read at the old
       index, so the ridge stays at the old candidate for tens of frames.
     - high
     - Previous costs are read at c + d + (new base - old base), with a
       stated rule for candidates without a predecessor, and the traceback
       follows the same shift.
     - bench ``resets`` replays the ``base_change`` case (steady shaft,
       base 1,000 to 1,200): every speed equals the one before the change
   * - DR-18
     - A stall in the cycle of ``speed_valid`` repeats the pulse, and a
       repeated buffer release can free a buffer in use.
     - high
     - Every event from a stalled unit to an unstalled one or a port is
       qualified by the inverted stall; ``speed_*`` has an output register
       outside the stall.
     - bench ``stalls`` (pulse count against frames, ``res_ready`` low at
       the pulses of frames 8 and 9 while their blocks are captured) and
       assertions in the engine and traceback

Review of the spare cells and ECO 1
-----------------------------------

The plan for release 1.2 (spare cells in the base, ECO 1 as a metal-only
change on them) was reviewed in the same way before its flow stage and
ECO script were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - A spare stage that marks every spare ``dont_touch`` stops the tree
       builder at the spare flops (ODB-0370), so the base never gets past
       clock tree synthesis.
     - high
     - Logic spares, delay cells, diodes and ties are ``dont_touch``; spare
       flops are not.
     - ``make check-spares`` after the tree and on the finished database
       (58 of 58 spare flops on the ungated ``clk`` tree and in a chain),
       and ``make check-spares-rejects``, which fails it on a copy with one
       flop off the tree and one out of its chain
   * - DR-20
     - An ECO net can break the antenna rule or fast-corner hold, and with
       no cell to add there is no legal fix.
     - medium
     - Each group holds a ``sg13g2_antennanp`` and a
       ``sg13g2_dlygate4sd3_1``; spares are chosen by distance, with the
       flag's flop the free spare flop nearest the status register.
     - ``flow/eco1_repair.tcl`` checks antennas and times every path
       through a used spare at both corners with extracted parasitics,
       mends a miss with a group's delay cell or diode, and stops on one
       it cannot mend (tried with a raised hold margin on a copy,
       ``runs/eco1.rst``); sign-off ``antenna`` and ``slack`` at
       ``order_tracker_eco1``
   * - DR-21
     - A limits file locked under the base's name seems to leave the ECO
       level unlocked.
     - none
     - ``signoff/order_tracker_eco1.toml`` includes the same limits file;
       the ECO's own goals stay in its configuration. No change.
     - ``lock`` in CI at both levels (``make test`` and ``make test-eco1``)
   * - DR-22
     - The incremental router moves neighbours and clock trunks, which
       ``[frozen]`` ``clock_tree`` does not see.
     - medium
     - Only the changed nets are routed, every other net held as special
       wiring (``flow/eco_route.tcl``); ``[frozen]`` lists the masks that
       stay unchanged.
     - ``frozen`` figures and layers at ``order_tracker_eco1``; the clock
       tree script on the ECO's database; ``make eco1-compare`` (no net
       but the ECO's differs from the base, every clock sink's arrival
       within 20 ps at both corners; 12.7 ps slow, 5.0 ps fast in the
       release 1.2 run)
   * - DR-23
     - One tie cell for a group's 22 tied inputs breaks the kit's fanout
       limit of 8.
     - low
     - Each group's inputs are spread over three ``sg13g2_tielo`` cells of
       at most eight loads, with a ``sg13g2_tiehi`` for the flop's reset.
     - sign-off ``electrical`` at ``order_tracker``; ``make check-spares``
       (largest tie fanout 8)
   * - DR-24
     - The root-delay swap can put a port register out of its window, and
       its rule never reads the fast corner.
     - high
     - The clock ECO judges each step of the root delay in the clock-tree
       check's measure at both corners, and keeps it only while every port
       register stays at or above 2.2 ns slow and 0.965 ns fast
       (``flow/eco.tcl``, ``root_swap_verdict`` in ``flow/clock_trim.tcl``).
     - ``make root-swap-rule`` (four cases, two of them rejects with a port
       register near the edge, in CI); ``scripts/clock_tree.tcl`` at both
       corners on both levels (``runs/recovery.rst``). In the release run
       (``runs/release_1.3.rst``) the tree stage built no root delay cell,
       so no swap was made, and the lighter tree put a port register at
       2.174 ns slow and 0.960 ns fast, inside the windows but under the
       2.2 and 0.965 ns that the rule keeps (README, What is open)
   * - DR-25
     - The late end is not set by the spare flops, so leaves of their own
       for them do not reach 2.55 ns.
     - high
     - On the extraction, subtrees whose sinks all lie late (or early) take
       the kit cell that brings them nearest the median, and cells on the
       latest flop's path are made faster while the latest flop comes
       earlier; the root delay steps down while the latest sink is over
       2.55 ns.
     - ``scripts/clock_tree.tcl`` on the base (``runs/recovery.rst``,
       Clock tree); the clock ECO's log names each cell it changed
   * - DR-26
     - The SRAMs' clock lead is bounded by the wrong figure.
     - medium
     - An SRAM that leads the latest sink by more than the skew target of
       0.45 ns has its branch buffers swapped for delay cells; the chains
       are ordered by leaf so that scan neighbours share a clock.
     - ``scripts/clock_tree.tcl`` (skew over flops and SRAM clock pins);
       ``make hold-classes`` register-to-SRAM class (``runs/recovery.rst``,
       Hold)
   * - DR-27
     - The hold count takes in clock delay cells.
     - medium
     - A cell that drives a clock net is classed as clock before any test
       on its master, in ``make cell-counts`` and ``make hold-classes``.
     - ``make cell-classes-rejects`` in CI (the root delay cell among its
       cases); ``make hold-classes`` on the new base lists the clock delay
       cells it leaves out, ``clk_root_delay_0`` among them
   * - DR-28
     - Keeping new wires low does not hold Via4 and Metal5.
     - medium
     - Before routing, the ECO lists the masks that the removed base wires
       and the new wires touch (``masks.rpt``); a tapped net keeps its base
       wire and is routed on a branch where the router allows it. A
       violation between a branch and its own kept wire is mended by
       filling the gap once the two are joined; a branch that meets another
       net is routed in full, or from its next pin with room where its wire
       reaches Via4.
     - ``frozen`` at ``order_tracker_eco1``, whose layers follow the ECO's
       mask report (``runs/eco1.rst``, Release 1.3 base); in the release run
       every tapped net kept its base wire and Via4 to TopMetal2 were held
       (``make eco1-compare``, ``runs/release_1.3.rst``); on attempt H three
       branch gaps were filled and ``frozen`` passed on every layer
       (``runs/branch_gaps.rst``)

Review of the release 1.4 plan
------------------------------

The plan for release 1.4 (planned scan-enable and reset trees, data slew
with margin, a second clock attempt, a third hold attempt, low spare ties
and ECO 1 rebuilt on the new base) was read against the 1.3 records in the
same way before the flow changes were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-29
     - A reset tree packed to eight loads a leaf leaves ECO 1's flag flop
       no reset net to join: its spare flop's reset is tied, and the leaf
       nearest the register file is full, so a ninth load fails
       ``electrical`` at the ECO level.
     - high
     - Every spare flop's ``RESET_B`` joins a leaf of the core reset tree in
       the base, as its ``SCE`` joins a ``scan_en`` leaf, and the leaves
       take seven loads, so the ECO's flag flop keeps the reset it has.
     - ``make check-spares`` (spare resets and enables on leaves of at most
       eight loads) and ``make check-spares-rejects`` (a tied reset, a reset
       above the leaves); ``make eco1-core-reset``; ``electrical`` at
       ``order_tracker_eco1``
   * - DR-30
     - A power-swap band of half the skew target either side of the aim is
       wider than the port registers' margin, so a port leaf swapped to
       2.18 ns passes the band and misses the margin again.
     - medium
     - No power swap on a port-register leaf or the branches above it; any
       other swap is kept only while the tree measured after it at both
       corners meets every clock target.
     - ``make clock-targets-rule``; ``scripts/clock_tree.tcl`` at both
       corners on both levels
   * - DR-31
     - The clock ECO repeats only while the latest sink moves, so rerouting
       that moves an SRAM's clock earlier leaves the skew above target.
     - medium
     - The ECO stage's rounds measure the clock on a new extraction after
       every rerouting and trim again while any figure misses (latest
       sink, skew over flops and SRAM pins at 0.45 ns, port margins at both
       corners), for at most four rounds of repair.
     - the ECO stage's round logs (``eco_check_*.log``);
       ``scripts/clock_tree.tcl``
   * - DR-32
     - Low spare ties do not hold Via4 and Metal5 by themselves: the 1.2 and
       1.3 changes to those masks came from tapped nets rerouted in full.
     - medium
     - ECO 1 routes its new wires with Metal3 as a fixed top layer and
       declares Via4 and Metal5 held only when the check before routing
       shows that no changed net's new or removed wires reach them.
     - ``make eco1-masks`` and ``make eco1-masks-rejects``; ``frozen`` at
       ``order_tracker_eco1``; ``make check-spares`` (spare nets on Metal1
       to Metal3)
   * - DR-33
     - ECO 1 accepts a net up to the full 1.0 ns limit, so an ECO net at
       0.95 ns passes the script and misses the 90% aim.
     - low
     - ECO 1's repair rounds hold every changed net to 90% of each pin's
       limit on the extraction, with a spare inverter pair where the
       tapped driver is too weak.
     - the ECO's slew table (``eco_slews.rpt``) at both corners;
       ``electrical`` at ``order_tracker_eco1``
