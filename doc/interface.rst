Order tracker interface
=======================

This note specifies everything that is seen at the ports and registers of
``order_tracker``, enough to verify the block from. The arithmetic behind
the values is in *Order tracker specification*. All ``clk`` interfaces
transfer on the rising edge of ``clk``, and the register port on the rising
edge of ``reg_clk``.

Ports
-----

=====================  =====  ======  =====================================================
port                   dir    width   use
=====================  =====  ======  =====================================================
``clk``                in     1       core clock, 122.88 MHz
``rst_n``              in     1       core rese   t, active low, asynchronous assertion
``reg_clk``            in     1       register-port clock, 40 MHz, asynchronous to ``clk``
``reg_rst_n``          in     1       register-port reset, active low, asynchronous assertion
``spec_valid``         in     1       spectrum beat valid
``spec_data``          in     32      bins 2w (15:0) and 2w+1 (31:16), unsigned
``spec_last``          in     1       last beat of a frame
``spec_ready``         out    1       beat accepted when ``spec_valid`` and ``spec_ready``
``cap_valid``          in     1       capture beat valid, never held off
``cap_channel``        in     3       channel of the beat, 0 to 7 in order
``cap_data``           in     24      sample, two's complement
``res_valid``          out    1       resampled beat valid
``res_channel``        out    3       channel of the beat, 0 to 7 in order
``res_data``           out    24      resampled value, two's complement
``res_ready``          in     1       DSP takes the beat when ``res_valid`` and ``res_ready``
``speed_valid``        out    1       one-cycle pulse, one for each frame from frame 0
``speed_data``         out    32      speed in Q0.32 revolutions per sample, valid with the pulse
``reg_req``            in     1       register request (four-phase)
``reg_write``          in     1       1 for a write
``reg_addr``           in     8       byte address
``reg_wdata``          in     32      write data
``reg_ack``            out    1       register acknowledge (four-phase)
``reg_rdata``          out    32      read data, valid while ``reg_ack`` is high
``test_mode``          in     1       0 in functional use
``scan_en``            in     1       0 in functional use
``scan_in``            in     8       scan chain inputs
``scan_out``           out    8       scan chain outputs
=====================  =====  ======  =====================================================

Timing budgets (``func`` mode) count from our mean clock arrival. Each
``clk`` budget is widened by the 0.6 ns arrival window agreed with the
neighbours (*Order tracker specification*, section Clock tree).

================================  ======  ==================  ============
interface                         edge    budget              clock
================================  ======  ==================  ============
``spec_*``                        west    3.3 ns in and out   ``clk``
``cap_*``                         north   3.7 ns in           ``clk``
``res_*``                         east    4.1 ns in and out   ``clk``
``speed_*``                       south   4.4 ns out          ``clk``
``reg_*``                         south   10 ns in and out    ``reg_clk``
``test_mode``, ``scan_*``         south   25% of the period   both
================================  ======  ==================  ============

Spectrum stream
---------------

A beat is accepted in a cycle with ``spec_valid`` and ``spec_ready`` high.
``spec_data`` and ``spec_last`` must be stable while ``spec_valid`` is high
and ``spec_ready`` low. ``spec_ready`` does not depend on ``spec_valid`` in
the same cycle. A frame is 512 beats with ``spec_last`` on beat 511.

* While the engine follows the frame being written, ``spec_ready`` is high at
  most every second cycle. Otherwise it can be high in every cycle. The
  engine starts to follow two or three cycles after word 0 is written, so up
  to the first five beats of a frame can be accepted in consecutive cycles.
  A stalled engine does not start a frame, and the writer may then take a
  beat in every cycle. An engine that already follows keeps following
  through a stall, and ``spec_ready`` stays high at most every second cycle.
* ``spec_ready`` is low while no frame buffer is free, while an early
  ``spec_last`` is being completed with zero words, and while the core is in
  reset.
* An early ``spec_last`` (beat b < 511) ends the frame, which is completed
  with zero bins. A frame that reaches beat 511 without ``spec_last`` ends
  there, and the following beats are accepted and discarded up to and
  including the next ``spec_last``. Both set ``STATUS.FRAME_ERROR`` and count
  as one frame.
* The FFT may pause within a frame for any time. Pauses only delay the frame's
  speed.

Capture stream
--------------

A beat is taken in every cycle with ``cap_valid`` high. There is no ready.
Channels come 0 to 7 in order, and the beat of channel 7 completes a sample.
Beats while the core is in reset are ignored. Beats at the first two rising
edges of ``clk`` after ``rst_n`` rises are ignored too, because the reset
synchronizer still holds the core, and sample 0, channel 0 is the first beat
after them.

Resampled stream
----------------

A beat is taken in a cycle with ``res_valid`` and ``res_ready`` high.
``res_channel`` and ``res_data`` are stable while ``res_valid`` is high and
``res_ready`` low, and ``res_valid`` then stays high. Each instant gives eight
beats, channels 0 to 7, in instant order. The DSP may hold ``res_ready`` low
at any time. While it does, the core stalls, and the sample ring absorbs
about three samples (1,800 cycles at the system sample rate) before
``STATUS.RING_OVERFLOW`` is set and samples are lost.

Speed
-----

``speed_valid`` is a one-cycle pulse with ``speed_data``. The first comes
for frame 0 after frame 7 has been processed, and then exactly one for each
frame number in order. A stall never repeats or drops a pulse.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``:

1. ``reg_req`` rises with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable.
2. ``reg_ack`` rises, with ``reg_rdata`` valid for a read.
3. ``reg_req`` falls.
4. ``reg_ack`` falls. The next transfer may start in the cycle after.

The inputs must stay stable from step 1 to step 3. ``reg_rdata`` holds its
value until the next transfer's ``reg_ack``. A transfer takes about eight
``reg_clk`` cycles.

Registers
~~~~~~~~~

Addresses are byte addresses. Addresses not listed read zero and ignore
writes, and writes to the read-only ``ID`` and ``FRAME_COUNT`` are ignored
too, without setting a flag. A write of a value outside a register's range leaves the register
unchanged and sets ``STATUS.WRITE_REFUSED``; ``reg_ack`` is given as usual.

===========  ==================  ======  ============  ===================================================
address      name                access  reset         contents
===========  ==================  ======  ============  ===================================================
0x00         ``ID``              R       0x4F5401nn    nn is ``LANES``
0x04         ``F0_BASE``         RW      1024          bits 16:0, 192 to 64,961, taken at each frame's first beat
0x08         ``HARMONICS``       RW      8             bits 3:0, 1 to 8, taken at each frame's first beat
0x0C         ``PENALTY``         RW      256           bits 15:0, taken at each frame's first beat
0x10         ``ANGLE_STEP``      RW      0x04000000    bits 31:0, Q0.32 revolutions, not 0, taken at each speed block
0x14         ``SAMPLE_OFFSET``   RW      640           bits 13:0, refused once the first speed has reached the integrator, a value behind the ring sets ``RING_OVERFLOW``
0x18         ``STATUS``          R/W1C   0             sticky flags below; writing 1 clears a flag
0x1C         ``FRAME_COUNT``     R       0             bits 31:0, frames since ``rst_n``, counted at each first beat
===========  ==================  ======  ============  ===================================================

The interpolator takes one instant every 24 ``clk`` cycles, so at the
system sample rate (600 cycles a sample) it serves at most 25 instants a
sample. ``ANGLE_STEP`` must therefore be at least the largest speed divided
by 24, or the ring overflows.

Unused bits read zero. Bits written above a field are ignored; the range
check applies to the field. ``STATUS`` bits:

=====  ====================  ===================================================
bit    name                  set when
=====  ====================  ===================================================
0      ``FRAME_ERROR``       the beat ending a frame was accepted: an early ``spec_last``, or beat 511 without it
1      ``RING_OVERFLOW``     a capture beat overwrote a sample still needed, or a lower
                             ``SAMPLE_OFFSET`` moved a needed sample behind the ring
2      ``SPEED_OVERFLOW``    a speed found the integrator's queue full
3      ``WRITE_REFUSED``     a register write was out of range or too late
4      ``SPEED_STARTED``     the first speed has reached the integrator (read only)
=====  ====================  ===================================================

A flag that is set in the same cycle as a write clears it stays set. The
first speed reaches the integrator's queue one cycle before its
``speed_valid`` pulse, and ``SPEED_STARTED`` reads 1 from the pulse on.

Resets
------

Either reset can be asserted alone, at any time, and must be held for at
least 100 ns (four ``reg_clk`` cycles) with both clocks running.

While ``rst_n`` is low, ``spec_ready``, ``res_valid`` and ``speed_valid``
are low, capture beats are ignored and no new transfer is acknowledged
(only the case of the table below, an access made just before the reset,
can still be acknowledged). All frame,
sample and speed numbering restarts, configuration returns to its reset
values, and the SRAM contents are not used again. While ``reg_rst_n`` is
low, ``reg_ack`` and ``reg_rdata`` are zero and ``reg_req`` is ignored; the
core keeps running with its configuration.

Accesses after a reset
~~~~~~~~~~~~~~~~~~~~~~

A register transfer that starts in the first ``reg_clk`` cycle after
``reg_rst_n`` is released completes normally. ``spec_ready`` first rises
with the third rising ``clk`` edge after ``rst_n`` rises, so a spectrum beat
offered at once is accepted at the fourth. Capture beats at the first two
edges are ignored (see Capture stream).

A register transfer in flight when a reset comes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================  ===================================================================
case                                              outcome
================================================  ===================================================================
``reg_rst_n`` at any step                         ``reg_ack`` falls at once. A write may or may not have taken effect. The requester starts again after the reset.
``rst_n`` before the core has seen the request    The access is carried out once after ``rst_n`` is released, on the reset configuration, and acknowledged then.
``rst_n`` after the core has carried it out       Either the bridge had already taken the acknowledge into its synchronizer, and ``reg_ack`` rises within three ``reg_clk`` edges after ``rst_n`` falls with the read data of the access made before the reset (a write is then lost to the reset), or the access is carried out again after the reset and acknowledged then.
both resets together                              As for ``reg_rst_n``. The configuration is back at reset values, so a write is undone either way.
``rst_n`` after ``reg_ack`` has risen             The transfer completes normally. The configuration is back at reset values.
================================================  ===================================================================

Where requests meet
-------------------

* A register write and a frame start: see *Configuration for a frame* in the
  specification. The write applies to the frame whose first beat follows
  ``reg_ack``, and a write that meets a first beat may apply to that frame or
  the next.
* ``ANGLE_STEP`` written while the integrator runs applies from a speed block
  that starts after the write reaches the core; which one depends on timing.
* ``SAMPLE_OFFSET`` written in the same cycle as the first speed reaches the
  integrator is refused.
* ``SAMPLE_OFFSET`` written below the samples that the ring still holds is
  taken. If sample ``SAMPLE_OFFSET`` - 1 is older than the eight newest
  complete samples, or is the oldest of them while the next sample is partly
  captured, ``STATUS.RING_OVERFLOW`` is set three ``clk`` cycles after the
  register takes the value, before any result that reads the lost samples. A
  rewrite of the same value does not set it again. Those results are given
  from what the ring holds.
* A ``STATUS`` flag set in the cycle in which software clears it stays set.
* ``res_ready`` low during a frame's arrival stalls the engine but never the
  writer, so no spectrum beat is lost.
* Ring overflow: data of the overwritten sample is lost, the output goes on,
  and the flag stays set until cleared.
