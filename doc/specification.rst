Order tracker specification
===========================

The order tracker is a flat macro, ``order_tracker``, in IHP SG13G2. It takes
FFT magnitude frames from the west, estimates the shaft speed with a harmonic
sum and a ridge recursion, integrates the speed to shaft angle, and resamples
the eight capture channels at fixed angle steps for the DSP on the east side.
Every output is bit-exact against the reference model (``model/``), which
follows this document.

The core clock ``clk`` runs at 122.88 MHz (8.138 ns), 600 cycles per
204.8 kHz sample. The register port runs on ``reg_clk`` at 40 MHz,
asynchronous to ``clk``. Ports, registers and protocols are specified in
*Order tracker interface*; this document covers the arithmetic, the units and
the physical plan.

Sizes
-----

=====================  =========================================  ==========
name                   meaning                                    value
=====================  =========================================  ==========
``LANES``              harmonic lanes (package parameter)          16
``PASSES``             ceil(512 / ``LANES``)                       32
candidates             fundamentals tried per frame                512
bins                   magnitudes per frame                        1,024
``HARMONICS``          harmonics summed (register, 1 to 8)         8 at reset
frame period           cycles between FFT frames in the system     38,400
frame latency bound    ``PASSES`` x 1,024 + 1,100 cycles           33,868
=====================  =========================================  ==========

``LANES`` is the one sizing parameter. It was chosen at the first synthesis
so that the placed design comes nearest 33,000 cells (see *Sizing* below).

Units
-----

==========================  ==========  ==============================================
unit                        clock       job
==========================  ==========  ==============================================
``spectrum_writer``         clk         accepts beats, fills ``u_frame0``/``u_frame1``, completes malformed frames, keeps buffer states
``harmonic_engine``         clk         pass sequencer, frame read, bin broadcast, lanes, unload into ``u_sums``
``harmonic_lane``           clk         one candidate: target, window, running maximum, saturating sum
``ridge_tracker``           clk         cost recursion, renormalization, backpointers, best candidate
``ridge_traceback``         clk         eight-frame traceback, speed output, speed queue
``angle_integrator``        clk         40-bit phase, instants, sequential divider
``sample_ring``             clk         capture input, eight samples of every channel, overflow flag
``farrow_interpolator``     clk         cubic Farrow, one result every three cycles, output skid buffer
``stall_control``           clk         the global stall register and its replicas
``register_bridge``         reg_clk     request/acknowledge port, handshake into the core domain
``register_file``           clk         configuration and status registers
==========================  ==========  ==============================================

``sram_512x32``, ``clock_gate``, ``sync_bit`` and ``reset_sync`` wrap the SRAM
macro, ``sg13g2_slgcp_1``, a two-flop synchronizer and a reset synchronizer.

Frames
------

A frame is 512 beats. Beat w carries bin 2w in bits 15:0 and bin 2w+1 in bits
31:16, and ``spec_last`` marks beat 511. Frames are numbered from 0 after
``rst_n``, and frame t is written into buffer t mod 2 (``u_frame0`` or
``u_frame1``), word w holding beat w unchanged.

Each buffer is free, filling, full or in use. The writer takes the next
buffer when it is free, and ``spec_ready`` is low while it is not. The engine
releases a buffer when it has read word 511 in the frame's last pass.

A malformed frame is still a frame, so frame numbers never skip:

* ``spec_last`` on beat b < 511 ends the frame early. The writer then writes
  zero words b+1 to 511, one a cycle in its write slots, with ``spec_ready``
  low, and only then marks the buffer full.
* Beat 511 without ``spec_last`` ends the frame at beat 511. Following beats
  are accepted and discarded up to and including the next beat with
  ``spec_last``.

Either case sets ``STATUS.FRAME_ERROR``.

Configuration for a frame
~~~~~~~~~~~~~~~~~~~~~~~~~

``F0_BASE``, ``HARMONICS`` and ``PENALTY`` are sampled by the writer in the
cycle that accepts a frame's first beat and travel with the buffer, so the
engine and the ridge use them for that frame alone. A register write whose
``reg_ack`` rises before a frame's first beat is offered applies to that
frame, and a write made while a frame arrives applies from the next one. A
write that completes while a first beat is being offered may apply to either
frame.

Frame SRAM slots
~~~~~~~~~~~~~~~~

A free-running parity bit toggles every ``clk`` cycle from reset and is never
stalled. While the engine follows the writer through one buffer, the engine
reads only in even cycles and the writer writes only in odd cycles, so
``spec_ready`` is high at most every second cycle and the single port never
sees a read and a write together. In every other case the writer may write in
every cycle.

Harmonic sum
------------

Candidate c (0 to 511) has the fundamental f0 = ``F0_BASE`` + c in units of
1/64 bin. Pass p loads lane i with candidate p x ``LANES`` + i. On the last
pass a lane whose candidate would pass 511 is idle and unloads nothing.
Each lane has its own clock gate. A lane is clocked only in cycles where a
bin reaches it and the engine is not stalled, and an idle lane is not clocked
on the last pass.

A pass streams bins 0 to 1,023 to every lane in order, one bin a cycle, and
the next pass follows without a gap. The frame is read from its buffer one
word in every second cycle, each word giving two bins.

For harmonic h = 1 to ``HARMONICS`` the lane's target is T = h x f0 (1/64
bin). The window of harmonic h is every bin k with \|64k - T\| <= 64, that is
k from ceil(T/64) - 1 to floor(T/64) + 1. The lane keeps the running maximum
of the bins in the window and, on the window's last bin, adds that maximum
into its sum with saturation at 2^24 - 1, then moves to harmonic h + 1. The
last bin is clamped to 1,023, so every open window is added by the end of the
pass. A window whose first bin is above 1,023 adds nothing, and neither do the
windows after it. ``F0_BASE`` lies from 192 to 64,961, so two windows of one
lane never overlap and the next window starts after the previous one ends.

Example: f0 = 1,056 (16.5 bins), ``HARMONICS`` = 2. Window 1 is bins 16 and
17, window 2 (T = 2,112, 33 bins exactly) is bins 32 to 34. The sum is
max(bin 16, bin 17) + max(bin 32, bin 33, bin 34).

At the end of a pass every active lane's sum is copied into an unload
register, which writes one sum a cycle into ``u_sums`` while the next pass
runs. Word c of ``u_sums`` holds the 24-bit sum of candidate c in bits 23:0
and zeros above. After the last pass the unload runs at once, and the ridge
starts when it has ended.

Starting early and abandoning pass 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine starts frame t while its beats are still arriving, as soon as
word 0 is written and the engine has finished the passes of frame t-1. It then
follows the writer in pass 0. If the engine's next read would reach a word
that the writer has not written, the engine abandons pass 0: lanes are
cleared and nothing is unloaded, and pass 0 starts again from word 0 once the
frame is full. The frame-buffer state therefore never stalls anything, and a
pause in the FFT's frame never holds the resampler. A frame whose beats come
as fast as ``spec_ready`` allows is never abandoned.

Ridge recursion
---------------

For frame t the ridge steps through candidates c = 0 to 511, one a cycle:

    cost_t[c] = clamp(sum_t[c] + max over d in -4..4 of term(d), -2^31, 2^31 - 1)

    term(d) = cost_t-1[c'] - M_t-1 - \|d\| x ``PENALTY``,  c' = c + d + (base_t - base_t-1)

where base_t and ``PENALTY`` are frame t's values and M_t-1 is the largest
(clamped) cost of frame t-1. Reading the previous costs at c' keeps both frames on one
frequency grid, so a change of ``F0_BASE`` neither moves nor breaks the
ridge. Predecessors c' outside 0 to 511 are left out of the maximum. A
candidate with no predecessor in range takes term = -M_t-1 (a predecessor of
cost zero at d = 0). The first frame after reset has no previous frame and
uses costs of zero with M = 0 and base_t-1 = base_t.

Ties go to the d of least magnitude, and between -d and +d to -d. The sum
and the term are computed exactly (34 bits are enough) before the clamp. The
upper clamp is reached only when a frame's best cost M_t-1 is negative and a
candidate without a predecessor takes -M_t-1, which a run of ``F0_BASE``
jumps with empty spectra can cause. Costs are 32-bit two's complement, in ``u_cost0`` (even frames) and
``u_cost1`` (odd frames), word c holding candidate c. M_t and the best
candidate b_t (the lowest c of cost M_t) are kept for the next frame and the
traceback.

The backpointer of candidate c is d + 4 (0 to 8; 4 where no predecessor was
in range). ``u_backptr`` holds eight frames: frame t uses slot s = t mod 8,
words 64s to 64s + 63, with candidate c in word 64s + c/8, bits 4(c mod 8) + 3
down to 4(c mod 8). The ridge writes whole words. Each slot keeps the
``F0_BASE`` of its frame in flops beside it.

Traceback and speed
-------------------

After the ridge of frame t (t >= 7), the traceback starts at f_t = base_t +
b_t and steps back through frames k = t, t-1, ..., t-6:

    f_k-1 = f_k + d_k

where c_k = f_k - base_k. If c_k lies in 0 to 511, d_k is the backpointer of
candidate c_k in slot k mod 8 less 4. Otherwise (a path through a candidate
that had no predecessor) d_k = 0. The speed of frame j = t - 7 is

    speed_j = f_j x 2^15   (Q0.32 revolutions per sample)

because the FFT is taken as 2,048 real points at the sample rate, a bin is
2^-11 revolutions per sample and f is in 1/64 bin. The largest f is
65,472, so the speed fits 32 bits. Every frame number from 0 gets exactly one
speed, in order, so F frames give F - 7 speeds. It is given on ``speed_valid``/``speed_data`` and put in a
queue of four entries for the integrator. The integrator takes a block's
speed out of the queue as soon as it has passed the last sample of the
block before (block 0's as soon as it is queued), so the four entries hold
the speeds after the one in use. If the queue is full, the speed is not
queued and ``STATUS.SPEED_OVERFLOW`` is set.

Frame latency
~~~~~~~~~~~~~

The latency of frame t is counted from the cycle that accepts its first beat
to the ``speed_valid`` pulse of frame t's traceback. With no stall and the
FFT sending beats as fast as ``spec_ready`` takes them, it is at most
``PASSES`` x 1,024 + 1,100 cycles for a frame whose first beat finds the
engine free, as every frame does at the system period of 38,400 cycles. A
frame whose first beat is accepted while the engine still works on the
frame before waits for it. Sent back to back, frames take 66,111 cycles
from the first beat at 16 lanes and 23,119 at 48, and their speeds come
32,770 and 11,266 cycles apart. The testbench prints it as ``FIGURE
frame_cycles`` and ``PASSES`` as ``FIGURE frame_passes``.

Angle integration
-----------------

Samples are numbered from 0 on the capture stream, from the first beat
taken after ``rst_n`` (*Order tracker interface*, Capture stream). Speed j
applies to samples ``SAMPLE_OFFSET`` + 64j to ``SAMPLE_OFFSET`` + 64j + 63,
so which speed meets which sample depends on the data alone. Samples before
``SAMPLE_OFFSET`` give no output.

The phase is 40 bits, Q8.32 revolutions, and wraps modulo 2^40. At sample n0
= ``SAMPLE_OFFSET`` the phase and the first angle target are zero. For each
sample n from n0 on, with s the speed that applies to n:

1. While D = (target - phase) mod 2^40 is less than s, an instant is issued at
   sample n with mu = floor(D x 2^16 / s), and target = (target +
   ``ANGLE_STEP``) mod 2^40.
2. Then phase = (phase + s) mod 2^40 and the integrator moves to n + 1.

mu is a 16-bit fraction (0 <= mu < 2^16) from a restoring divider, one
quotient bit a cycle. ``ANGLE_STEP`` is taken at the start of each speed
block (the first sample of a block of 64) and is a Q0.32 number of
revolutions, never zero.

The integrator works on sample n only when samples n-1 to n+2 are complete in
the ring (n + 2 <= newest complete sample). When it reaches a sample whose
speed has not arrived, it holds. This hold is local and never raises the
global stall.

Sample ring
-----------

A sample is eight beats, channels 0 to 7 in order. ``cap_channel`` selects
the channel slot and the beat of channel 7 completes the sample. The ring
keeps the newest eight samples of every channel in flops, slot n mod 8 for
sample n. Its flops are cleared by ``rst_n``, so a sample before sample 0
reads as zero. The capture stream cannot be held, so the ring is outside the
stall.

A beat of sample m overwrites sample m-8 of its channel. If sample m-8 is
still needed, that is, if the oldest instant not yet interpolated, or the
integrator's current sample, is at sample n <= m-7 (so that tap n-1 <= m-8),
``STATUS.RING_OVERFLOW`` is set and that sample's data is lost. Before the
first speed the integrator's sample follows ``SAMPLE_OFFSET``, so a lower
value can put tap n-1 behind the ring with no beat at all. The flag is
therefore also set when tap n-1 becomes older than the eight newest complete
samples, or the oldest of them while the next sample is partly captured,
since the first beats of that sample have already overwritten it on their
channels. It is set again whenever n moves to a new ``SAMPLE_OFFSET`` that
is as far behind, and not by a rewrite of the same value. A result read
from the lost slots never leaves before the flag.
The integrator normally runs two samples behind the newest complete sample, so it may fall
three more samples (1,800 cycles at the system sample rate) behind before a
sample is lost. This bounds how long the DSP may hold ``res_ready`` low and
how late a speed may be.

Interpolator
------------

For an instant (n, mu) the interpolator produces eight results, channels 0
to 7, one every three cycles. An instant therefore takes 24 cycles, and at
most 25 instants a sample can be sustained. With x-1, x0, x1, x2 the samples
n-1 to n+2 of the channel (24-bit two's complement), it uses the Catmull-Rom
cubic in Farrow form with all coefficients doubled to keep them integers:

    C3 = -x-1 + 3x0 - 3x1 + x2
    C2 = 2x-1 - 5x0 + 4x1 - x2
    C1 = x1 - x-1
    C0 = 2x0

and evaluates it in Horner form with eight guard bits, where floor is
rounding towards minus infinity (an arithmetic right shift):

    a2 = C2 x 2^8 + floor(C3 x mu / 2^8)
    a1 = C1 x 2^8 + floor(a2 x mu / 2^16)
    a0 = C0 x 2^8 + floor(a1 x mu / 2^16)
    y  = floor((a0 + 2^8) / 2^9)

y is a0 / 2^9 rounded half up, and it is saturated to -2^23 .. 2^23 - 1. C3
takes 27 bits and C2 28, both signed. a2, a1 and a0 + 2^8 stay below 2^36 in
magnitude, so each fits 37 signed bits. The three multiplies of a result
share one multiplier (37-bit signed by 16-bit unsigned, radix-4 Booth) with
two pipeline stages. It takes one Horner step a cycle and interleaves the
steps of two channels, and the taps of a channel are read from the ring again
for each step. Step 0 computes a2 as (x-1 + x1 - 2x0) x 2^8 + floor(C3 x
(mu - 2^16) / 2^8), which is the same value because x-1 + x1 - 2x0 - C3 = C2.

Results leave through an output skid buffer on ``res_*``, in instant order
and channel order.

Global stall
------------

``stall`` is one register stage. It is set from the output skid buffer alone:
its fill plus the results in flight against its depth. In the next cycle it
reaches every pipeline register and clock-gate enable of the engine, ridge,
traceback, integrator and interpolator. The writer, the ring's write side,
the skid buffer's drain, the register file and the synchronizers are never
stalled.

The stall register changes state only in cycles where the free-running
parity is even, so every stall lasts an even number of cycles and the engine
resumes in its own read slot. The stall is requested as soon as
the skid buffer holds a result, and the pipeline can deliver two more before
the stall reaches it (the wait for an even cycle and the stall's one-cycle
reach). Results deeper in the pipeline freeze in place, so the buffer is an
output register plus three entries.

Every SRAM enable of a stalled unit is qualified by the stall, so a stalled
SRAM keeps its last read on its output. Every event that a stalled unit sends
to an unstalled one or to a port (a buffer release, a speed) is qualified by
the inverted stall, so that it is given once. ``speed_*`` is driven by an
output register outside the stall.

``stall`` is built as identical replica flops, one for each region (lane
groups, ridge and traceback, integrator, interpolator), each computing the
same next state from the same registered sources. They carry a keep
attribute so that synthesis does not merge them.

Clocks and resets
-----------------

=============  ================  ================  ===========================
clock          period (func)     period (shift)    source
=============  ================  ================  ===========================
``clk``        8.138 ns          40 ns             port ``clk``, south edge centre
``reg_clk``    25 ns             40 ns             port ``reg_clk``, south edge
=============  ================  ================  ===========================

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Each is asserted asynchronously and released through its own
``reset_sync`` (two flops). Either can be asserted alone. In scan shift
(``test_mode`` high) the internal resets follow the ports directly.

Each reset must be held for at least four ``reg_clk`` cycles (100 ns, 13
``clk`` cycles) with both clocks running. That covers the other domain's
two-flop view of the handshake: a core reset clears the acknowledge level,
which the bridge sees within three ``reg_clk`` edges, and a register-port
reset clears the request level, which the core sees within three ``clk``
edges and answers in one more.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The bridge captures the address, write flag and write data in ``reg_clk``
flops when ``reg_req`` rises and raises a request level. The core sees the
level through ``sync_bit``, carries out the access once, stores the read
data and raises an acknowledge level. The bridge sees that through
``sync_bit``, captures the read data into ``reg_clk`` flops, drops the
request level and raises ``reg_ack``. The captured fields are stable
whenever the other side reads them, so they cross as qualified data.

Data transition
~~~~~~~~~~~~~~~

The constraints limit every transition to 1.0 ns in both modes
(``set_max_transition`` on the design), and the flow's repair and sign-off's
electrical check hold it. The kit's Liberty allows 2.5 ns, almost a third of
the 8.138 ns ``clk`` period at the slow corner, so a weak driver on a long
net could spend that much on one edge and slow every gate it feeds. At 1.0
ns, an eighth of the period, one slow edge takes a small part of a cycle,
and a net that needs more gets a buffer. The SRAM inputs keep their own
0.595 ns and the clock pins the clock slew limit.

The flow aims at 90% of every limit and leaves the rest to the routed
wires, which the repairs before the extraction only estimate. Every
``repair_design`` of the flow runs with ``-slew_margin 10``, and the ECO
stage checks the data pins against the same aim on the extraction after
each of its edits (``flow/eco_round.tcl``). Sign-off keeps the full limits.

=====================  ===========  =============  ===========
pin                    corner       limit (ns)     aim (ns)
=====================  ===========  =============  ===========
data pin (the SDC)     both         1.0            0.900
SRAM input             slow         0.5952         0.536
SRAM input             fast         0.38           0.342
=====================  ===========  =============  ===========

On the first extraction of release 1.3 the worst SRAM input stood at 101%
of its limit (``u_cost0/u_macro/A_ADDR[0]``, 0.602 ns), and the ECO's own
edits and rerouting took ``u_cost1/u_macro/A_ADDR[3]`` from 0.487 ns (82%)
to 0.589 ns (99%). A tenth of the limit, 60 ps at an SRAM input, covers
the first case, and the ECO's check after its edits catches the second. Clock pins are left out of
this check, because the clock tree has its own 150 ps limit. The
capacitance limits keep no margin. The largest load on any pin of release
1.3 was 73% of its limit (an SRAM data output, 0.047 against 0.064 pF).

The limit costs little. At the first repair of timing-driven global
placement it found 433 slew violations against 146 under the kit's limits,
and that repair inserted 4,656 buffers against 4,603 (the release 1.3 base
against the release 1.2 one).

Floorplan
---------

The core is a rectangle of about 3:2 sized so that the synthesized standard
cells plus the six SRAMs (0.478 mm2) fill 52% of it. The figures are derived
from the first synthesis under *Sizing*.

* North row, flush with the north core edge, R0 so the pins face south:
  ``u_frame0``, ``u_frame1``, ``u_sums`` from the west corner, 40 um apart.
* South row, flush with the south core edge, MX so the pins face north:
  ``u_cost0``, ``u_cost1`` from the west corner, 40 um apart, and
  ``u_backptr`` flush with the east corner. The gap between them starts
  just east of the centre of the edge and holds ``clk`` at its west end
  (within 20 um of the centre) and every other south pin.
* The writer sits at the west end below ``u_frame0``, with ``spec_*`` on the
  west edge between the rows.
* The lanes fill the band between the rows. Two registered levels (root,
  group of eight lanes) carry a bin from the frame read registers to every
  lane with equal latency.
* The ridge and traceback sit at the south centre. The read of ``u_sums``
  crosses the band in one registered stage.
* The ring, integrator and interpolator take the north-east corner, with
  ``cap_*`` on the free part of the north edge and ``res_*`` on the upper
  east edge.
* The register bridge and file sit in the south gap, with ``reg_*``,
  ``speed_*`` and the test pins on the edge below them.

Signals route on Metal1 to Metal5. The power grid uses Metal1 rails, Metal5
horizontal straps (which also cross the SRAMs' Metal4 supply pins) and
TopMetal1 vertical straps, which carry the block's supply pins. TopMetal2 is
left to the chip.

Clock tree
~~~~~~~~~~

One tree for ``clk`` from the centre of the south edge, with a trunk to the
core centre and clusters of at most eight sinks. Insertion delay must be at
most 2.7 ns and skew at most 0.6 ns at the slow corner, over every flop and
SRAM clock pin. ``reg_clk`` has a small tree in the south-east.

The FFT and the capture buffer exchange unretimed data with us on ``clk``.
Their port registers and ours must see the clock within one agreed arrival
window at each corner:

======  ===============  =====
corner  window (ns)      width
======  ===============  =====
slow    2.1 to 2.7       0.6
fast    0.9 to 1.3       0.4
======  ===============  =====

Port budgets count from our mean arrival, so a window's width is added to
every ``clk`` port budget. Setup binds at the slow corner, so ``-max`` is the
budget plus 0.6 ns. Hold binds at the fast corner, so ``-min`` is -0.4 ns
there and -0.6 ns where the slow corner is timed alone. The fast window is
the slow one scaled by the ratio of fast to slow delay in our tree (about
0.45), widened to 0.4 ns. The clock tree is delayed at its root by a delay
cell beside the ``clk`` pin until the mean arrival at the slow corner is
near the middle of the window. The clock-tree check measures our port
registers' arrival against both windows.

The tree is built as follows (``runs/clock_power.rst``):

* Each clock gate is moved to the centroid of its flops before the tree is
  built.
* The SRAM clock pins leave the tree before it is built, so that the tree
  builder does not balance them with chains of buffers.
* The tree builder gets ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with clusters
  of at most eight sinks, and a buffer that drives more than eight leaves is
  split into groups of eight that lie together. Every leaf, a buffer that
  drives only sinks, is then made ``sg13g2_buf_4``.
* The builder's balancing chains of ``sg13g2_buf_8`` (``delaybuf_*``) keep
  their last buffer and one buffer for every 150 um of their span. The
  delay of the others is made up by ``sg13g2_buf_2`` or kit delay cells
  ahead of the last buffer, fitted on the estimate to within 0.07 ns.
* A ``sg13g2_buf_16`` beside the ``clk`` pin drives the wire to the tree's
  root.
* Up to three passes of skew trim on placement estimates move a gate whose
  flops are more than 0.06 ns off the median to another tap, and a register
  more than 0.1 ns off its domain's median to another net of its domain. A
  gate trim or a register trim that widens the spread is taken back, each
  on its own, and ends the trim.
* Each SRAM hangs from a tap through one to three ``sg13g2_buf_4``, 0.25 ns
  ahead of the median flop and no more than 0.4 ns ahead of the latest
  (placement estimate).
* One delay cell (``sg13g2_buf_2`` to ``sg13g2_dlygate4sd3_1``) ahead of
  the pin driver sets the root delay, so that the latest flop comes near
  2.45 ns on the estimate less its bias. Delay cells slow down from the
  fast to the slow corner by about 2.14 times, close to the tree's 2.17,
  where buffers alone slow down by 1.83 times.
* The port registers hang in groups of up to eight, within 80 um and in
  their own clock domain, on leaves of their own aimed at the slow window's
  centre (2.4 ns). The tree's fast to slow ratio of about 0.43 puts that
  near 1.03 ns at the fast corner. Where no tap of a gated domain reaches
  the aim, the gate moves to another tap of ``clk`` first.
* The registers that launch into an SRAM input stay on the tree as built.
  Leaves of their own, clocked later by their setup slack, took 12 hold
  cells off a development build, but on a later placement they set the
  latest sink 0.2 to 0.5 ns late (``runs/offset_and_clock.rst``).
* The builder's other buffers become ``sg13g2_buf_4`` where the slew at
  their loads stays within 0.15 ns at the slow corner and the tree measured
  after the swap, at both corners, still meets every clock target or
  misses none by more than before. The cells above the port registers keep
  their size.
* On the extraction, the clock ECO works in the clock-tree check's measure
  and repeats its trim, up to three rounds, while a figure misses its
  target. A subtree whose sinks all lie more than 0.08 ns to one side of
  the median takes the kit cell (at its root or on the chain that feeds
  only it) that brings it nearest, and cells on the latest flop's path are
  made faster while the latest flop comes earlier, each swap only while
  its loads see at most 0.2 ns of slew at the slow corner. Of the swaps
  that come within 0.02 ns of the best (0.005 ns on the latest flop's path)
  the one of least power is taken only when the tree measured after it
  still meets every target or misses none by more than before, and the
  best otherwise. A port leaf more than 0.03 ns off 2.4 ns has a cell of
  its chain swapped, and an SRAM that leads the latest sink by more than
  the skew target has its branch buffers swapped for delay cells. The root
  delay then steps down the kit's cells while the latest sink is over
  2.55 ns, and a step is kept only while every port register stays at
  least 0.1 ns inside the slow window's early edge (2.2 ns) and 0.065 ns
  inside the fast one (0.965 ns).
* The ECO's swaps change the routed wires of their cells' nets, so the
  ECO stage's rounds (``flow/eco_round.tcl``) extract the routed database
  in a session of their own and measure the clock there with the data
  slews and timing. A round whose clock misses a target trims it again,
  repairs hold and reroutes in the next session, until no figure misses,
  the trim finds no swap that mends it, or four rounds of repair have run.
* Once a round finds nothing else to mend, one round of power swaps
  follows on its extraction. Clock buffers below no gate (``clk`` and
  ``reg_clk``) or below an engine lane's gate, the branches that the
  workload keeps clocking, go from ``sg13g2_buf_8`` to ``sg13g2_buf_4``
  one at a time. A swap is kept while its loads see at most 0.2 ns of slew
  at the slow corner, the tree stays 20 ps inside the limits of 2.7 and
  0.6 ns, no port target is missed by more than before, setup stays at
  or above the lower of 0.02 ns and its value before the round, and hold
  stays met. The next session reads the port budgets after the swaps,
  from the register nearest the new mean arrival, repairs setup under
  0.02 ns, and reroutes.

For release 1.3 the targets are tighter than the limits: insertion at most
2.55 ns and skew at most 0.45 ns at the slow corner, and every port
register at least 0.1 ns inside both edges of its window at the slow corner
and 0.065 ns at the fast one.

Power
~~~~~

Sign-off's power run (typical corner, the ``+test=workload`` bench at the
signed-off period, extracted parasitics) gives the goals of release 1.3 at
both levels: the clock at most 9.8 mW and the block at most 23.5 mW
(release 1.2: 10.40 and 23.95 mW). The clock's share is its buffers, delay
cells, dummy loads and gates; the flops' own clock pins count as
sequential. Of the clock tree's power, about half went to the internal
power of its buffers, so the tree uses ``sg13g2_buf_4`` wherever its slew
and balance allow (Clock tree, above). ``make stage-power`` estimates the
figures on a stage database with placement estimates and a sign-off run's
activity, for judging a tree before routing; it is not the sign-off figure.

Scan
~~~~

Every flop is replaced by its scan twin before the power grid is built, and
the flops are stitched by placement into eight chains of 778 or 779 flops,
the 67 spare flops included (777 or 778 with the 58 of release 1.2).
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and each port meets a
buffer. The chains take stripes of the core from west to east, and each
stripe is walked in eight columns, up and down in turn, so that a chain
starts and ends near the south edge. The 79 ``reg_clk`` flops open the
chain whose stripe lies under them. Their tree is the earlier one, so a
lockup latch (``sg13g2_dllrq_1``, open while ``reg_clk`` is low) passes each
bit to the first ``clk`` flop half a cycle later. Every chain ends on a
``clk`` flop with a reset, so ``scan_out`` is known after reset, never on
the first stage of a synchronizer and never on a spare flop, whose reset
now comes from the core reset tree and which the stitch stage's repair
would otherwise size up for the wire to ``scan_out``.

In shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at 25 MHz
from one waveform. Every clock gate is open and the reset synchronizers
pass ``rst_n`` and ``reg_rst_n`` straight through.

High-fanout trees
~~~~~~~~~~~~~~~~~

Two nets reach thousands of pins. ``scan_en`` drives the ``SCE`` pin of
every scan flop and clock gate, and ``core_rst_n``, the output of
``u_core_reset``, drives every ``RESET_B`` of the core domain. Both are
built as planned trees in a stage of their own (``flow/fanout_trees.tcl``),
after the spare cells are added and before detailed placement:

* The buffers that global placement put on each net are removed and the
  loads collected. The spare flops are loads like any other, with ``SCE``
  on ``scan_en`` and ``RESET_B`` on ``core_rst_n``.
* The loads are cut by placement into leaves of at most seven. Each cut
  runs across the wider side of a set's box, in proportion to the leaves
  that each side will hold, so a leaf is a compact cluster. The eighth
  place under the kit's fanout limit is kept for a diode from antenna
  repair, which cannot split a dont_touch net.
* The leaves are grouped the same way, eight to a buffer, until eight or
  fewer remain, and those hang on a root buffer. The root of ``scan_en``
  stands at the port on the south edge, as a port buffer would, and the
  root of the reset at the gate that drives ``core_rst_n``. Every other
  buffer is placed at the centroid of what it drives, or on the child
  nearest to it when the centroid falls on an SRAM or its halo.
* Leaves are ``sg13g2_buf_4``, branches ``sg13g2_buf_8`` and roots
  ``sg13g2_buf_16``. A buffer whose net is above 0.25 ns of slew on
  placement estimates is made one size stronger.
* The tree nets, their buffers and both source nets are dont_touch, so
  port buffering, ``repair_design``, ``repair_timing`` and the ECO stage
  leave them alone. Hold repair cannot add a cell on them either, so any
  hold or removal margin must come from the tree itself.

The sizes follow from the load counts, spare flops included:

==============  ==========  =====  ======  ==========================  =======
tree            loads       spare  leaves  buffers by level            levels
==============  ==========  =====  ======  ==========================  =======
``scan_en``     6,381       67     912     1, 2, 15, 114, 912          5
``core_rst_n``  1,952       67     279     1, 5, 35, 279               4
==============  ==========  =====  ======  ==========================  =======

Each level holds ceil(n / 8) buffers of the level below it, and the leaves
ceil(loads / 7). Every load is at most six buffers from its source, which
leaves room for one more level if the load count grows eightfold.

``scan_en`` is timed in func against ``clk`` with the test pins' budget of
a quarter of the period (2.03 ns from the mean clock arrival at the
registers). In a capture cycle the tester lowers ``scan_en`` after the last
shift, and the capture edge may follow at the functional period, so the
enable must settle at every flop within a functional cycle. Its minimum
input delay is 0, so the tree's own delay gives the hold margin on ``SCE``
at the fast corner. The reset tree is timed for recovery and removal from
``u_core_reset`` at both corners.

The stage writes every tree net with its level, driver, master and load
pins to ``build/flow/reports/fanout_trees/trees.txt``. ``make fanout-tree``
checks the finished database against that record on the finish stage's
extraction (the hand-off SPEF at the eco1 level). It fails when a load is
more than six buffers from its source, a tree buffer is ``sg13g2_buf_1`` or
``sg13g2_buf_2``, a load's slew is above 0.35 ns, a tree net has more than
eight loads, or a tree net differs from the record. A diode from antenna
repair may join a tree net, and at the eco1 level a spare flop may leave
its leaf and a new load may join one. The check also
reports the masters of each level, the worst load slew, the worst func
setup slack from ``scan_en`` at the slow corner and the reset's worst
recovery and removal slack at both corners.

Spare cells
~~~~~~~~~~~

We add spare cells after global placement, so that a later logic change
can be made in the metal layers without moving cells. There are two kinds
of group, and the plan follows where changes land.

ECO 1 (``runs/eco1.rst``) needed 22 gates, nine of them ``nor2`` and five
``nand2``, all around the register file. The release 1.2 groups held two of
each, so nine ``nor2`` took five groups, and with the nearest groups used
up or unreachable the change spread to 478 um from the register file.
Changes of that kind land in control logic, so:

* Control groups stand in the middle of each cell of an 80 um grid (the
  largest whole number of columns and rows at a pitch of at least 80 um,
  82.47 x 82.62 um on this core) that holds at least three control
  registers after global placement. A control register belongs to the
  register file, the register bridge or the stall logic, or is a register
  of at most 10 bits outside the generated lanes, slots and entries (a
  unit's sequencer).
* Datapath groups keep the grid of release 1.2 (the largest whole number of
  columns and rows at a pitch of at least 150 um, 157.44 x 165.24 um), less
  every point within 80 um of a control group in both directions.
* No group comes within 12 um of an SRAM keep-out, and no group's centre
  lies within 50 um of a port pin in both directions.

On the release 1.3 base this gives 26 control groups (from 482 control
registers) and 41 datapath groups: 897 spare cells and 227 tie cells, 2.0%
of the placed cells. Eight control groups lie within 250 um of the register
file's flops, with 32 ``nor2``, 32 ``nand2``, 8 ``mux2`` and 16 inverters
between them, which covers ECO 1 three times over. The denser groups cost
no routing headroom: the global routing of that base has no overflow, and
its busiest 40 um bin uses 46% of its tracks, as in release 1.2
(``runs/recovery.rst``). The plan is stored in
the database as the block property ``spare_plan``, one line a group with
its name, kind and point.

=====================  ========================  =======  ========
role                   cell                      control  datapath
=====================  ========================  =======  ========
``inv_0``, ``inv_1``   ``sg13g2_inv_2``          2        2
``nand2_0`` to ``_3``  ``sg13g2_nand2_2``        4        2
``nor2_0`` to ``_3``   ``sg13g2_nor2_2``         4        2
``a21oi``              ``sg13g2_a21oi_1``        1        1
``o21ai``              ``sg13g2_o21ai_1``        1        1
``mux2``               ``sg13g2_mux2_1``         1        1
``xor2``               ``sg13g2_xor2_1``                  1
``delay``              ``sg13g2_dlygate4sd3_1``           1
``diode``              ``sg13g2_antennanp``               1
``flop``               ``sg13g2_sdfrbpq_1``      1        1
``tielo_N``            ``sg13g2_tielo``          4        3
=====================  ========================  =======  ========

Datapath groups have ``nand2_0``, ``nand2_1``, ``nor2_0`` and ``nor2_1``
only.

* Every logic input and the flop's ``D`` are tied low by the group's own
  tie cells (nets ``spare_NN_low_N``, at most eight loads each). The flop's
  ``RESET_B`` is on a leaf of the core reset tree (High-fanout trees,
  above). Its output drives nothing but the chain, so the reset changes no
  function, and a change that takes the flop finds its reset in place. The
  outputs and the diode's pin are open.
* The logic spares, the delay cell, the diode, the ties and the tie nets
  are dont_touch, so that repair does not size or remove them and the
  shared-tie step of detailed placement leaves the groups' ties alone.
* While the base is routed, an obstruction on Metal2 covers every Metal1
  shape of each spare's output pin, so that no other net runs over it and
  an ECO can always reach it with a via. The spares are fixed from global
  routing on, and the obstructions are removed from the finished database.
  In release 1.2, 175 of 754 spares could not be used because another
  net's Metal2 lay over the output.
* The tie nets and every net whose pins are all on spare cells and their
  ties (a scan link from one spare flop to the next, for example) are
  routed on Metal1 to Metal3 only, so that an ECO that reroutes them
  changes no mask from Via3 up. The global router cannot limit the layers
  of single nets, so the flow moves their guides on Metal4 and Metal5 two
  layers down, onto Metal2 and Metal3 of the same direction, after global
  routing and after the ECO stage's incremental routing. A net that the
  detailed router still takes above Metal3 loses its wire and is routed
  again on its lowered guides, up to three times, with the stage's own
  layer range (``flow/spare_routes.tcl``): the detailed router reads its
  range only when it first reads the design in a session, and a narrower
  range set between passes moved the Metal4 port pins' access onto Metal3.
  In the release 1.3 base, 44 of the 312 such nets reached Metal4 and 9
  of them Metal5.
* The flop is a sink of the ungated ``clk`` tree and sits on a scan chain,
  so a change that needs a flop finds one already clocked and tested by
  shift. Its ``CLK`` is on ``clk``, so the tree builder takes it into the
  ungated tree. Its ``SCE`` is on a leaf of the ``scan_en`` tree, counted
  in the leaf's seven loads.

Legalization may move a spare cell, but every one must stay within 40 um of
its group's point. A spare counts as used when its output drives a net or
one of its inputs is on a net other than its group's ties. A change that
uses a spare must lift its dont_touch first, because OpenROAD refuses to
connect a pin of a dont_touch cell.

The checks count the control registers again in the database at hand.
Legalization moves registers after global placement (by at most 7.3 um in
the release 1.2 base and 5.6 um in the release 1.3 base), so a register
within 10 um of a cell's edge may have been counted in the neighbouring
cell. Every clear cell with three control registers at least 10 um inside
its edges must have a control group, and every control group's cell must
hold three, counting those up to 10 um outside it. The checks take "about
2%" as 1.5% to 2.5% of the placed cells.

``make check-spares`` checks the groups of the finished database, or of an
ECO's database given as ``SPARES_DB``, against the plan and lists the
spares used. It also reports the depth of the enable tree and fails on a
spare ``SCE`` on the port's own net, a spare ``SCE`` or ``RESET_B`` that is
not on a leaf of its tree (tied, open or above the leaves), a leaf with
more than eight loads, an obstruction left in the database, or a spare net
with a wire or via above Metal3. A spare net without a wire is listed and
not judged, and a database in which no spare net is routed fails.
``scripts/check_floorplan.tcl`` derives the plan's points again from the
core, the keep-outs, the pins and the control registers and holds the
placed groups to them. ``make spares`` writes every spare cell and tie with
its group's kind, origin, orientation and use to
``build/handoff/order_tracker_spares.txt``.

Sizing
------

The first synthesis ran at the planned 32 lanes. Each lane took about 945
cells and the whole design 64,178 cells (2,788 of them ABC buffers), which
we estimated at 70,000 placed cells, and at 56,000 with 16 lanes. No lane
count from 16 to 48 comes near 33,000, so ``LANES`` is 16, the nearest.
The interpolator was then rebuilt on one shared multiplier.

The core follows from the synthesized logic without ABC buffers and tie
cells (563,382 um2 at 16 lanes) and the six SRAMs (478,319 um2):

    core area = (563,382 + 478,319) / 0.52 = 2,003,272 um2

    height = sqrt(2,003,272 / 1.5) = 1,156.68 um (306 rows of 3.78 um)

    width = 2,003,272 / 1,156.68 = 1,731.84 um (3,608 sites of 0.48 um)

so the aspect is 1.497. Each dimension is rounded to whole rows and sites.
The south row takes 3 x 416.64 + 40 = 1,289.92 um, leaving a gap of about
440 um for the south pins. The die adds a margin of about 18 um on each side
for the supply ring: 17.76 um (37 sites) east and west and 18.90 um (5 rows)
north and south.

The outline was fixed at RTL freeze from this derivation on the frozen
netlist: the die is 1,767.36 x 1,194.48 um (2,111,076 um2, against a limit
of 2,112,000 um2) with its lower left corner at the origin, and the core
1,731.84 x 1,156.68 um at (17.76, 18.90) um. The flow sets the die from
``DIE_WIDTH`` and ``DIE_HEIGHT`` (``flow/config.mk``) and reports the derived
core beside it; ``scripts/check_floorplan.tcl`` holds the die and the core to
these figures.

==============================  =========================  =====================================
figure                          value                      run
==============================  =========================  =====================================
synthesized cells, 32 lanes     64,178                     first synthesis
estimated placed cells          56,000 at 16 lanes         first synthesis
``LANES``                       16                         first synthesis
synthesized cells, 16 lanes     35,699                     after the interpolator rework
placed cells                    44,693                     detailed placement, commit f3e07a3
core width x height             1,731.84 x 1,156.68 um     floorplan, commit f3e07a3
==============================  =========================  =====================================

Planned size
~~~~~~~~~~~~

The plan estimated about 33,000 placed cells. No ``LANES`` value from 16 to
48 reaches that, and the function is fixed, so the corrected planned size is
what ``LANES`` = 16 places. We count the clock tree and the repair cells apart
from the logic (``make cell-counts``, from the finished database). A cell
that drives a clock net is counted with the clock tree whatever its master,
so the root delay cell and the delay cells of the SRAM branches are not hold
cells, and the clock gates are counted apart from the rest of the logic.

=========================  ==========  ============
class                      cells       area (um2)
=========================  ==========  ============
logic                      35,500      648,552
clock gates                152         4,688
tie cells                  634         4,601
spare cells and ties       1,191       15,330
scan lockup latch          1           29
clock tree cells           1,796       28,815
clock tree dummy loads     317         2,087
hold buffers               541         8,834
repair buffers             4,529       34,178
placed cells               44,661
=========================  ==========  ============

The figures are from the finished base database of the release 1.3 run
(``runs/release_1.3.rst``); the ECO level places the same cells. So the
planned size is 35,652 logic cells with the clock gates and about 44,700
placed cells, of which about 7,200 come from the clock tree, hold and
repair. The antenna diodes (32), the fill cells and the six SRAMs are not
counted. Release 1.2 placed 44,296 (986 spare cells and ties, 548 hold
buffers).

Repair buffers
~~~~~~~~~~~~~~

The count splits the repair buffers by the step that named them. Each name
is a prefix and a number, matched on the last part of the hierarchical name,
and a buffer or delay cell that no rule takes stops the count. The table
gives the release 1.2 run; the release 1.3 base has 203 port, 3,146
placement, 1,155 fanout, 2 slew_cap, 11 wire and 12 setup buffers
(``runs/release_1.3.rst``).

============  ====================================  ==========================  =====  ============
repair        names                                 made by                     cells  area (um2)
============  ====================================  ==========================  =====  ============
port          ``input``, ``output``,                ``buffer_ports`` at         204    1,513
              ``scan_in_buffer_``,                  detailed placement, and
              ``scan_out_buffer_``                  the scan stitching
placement     ``place``                             timing-driven global        2,933  22,038
                                                    placement, which rebuilds
                                                    every net's buffer tree
fanout        ``fanout``                            ``repair_design``           1,168  8,617
slew_cap      ``load_slew``, ``max_cap``            ``repair_design``           3      47
wire          ``wire``, ``max_length``              ``repair_design``           4      67
setup         ``rebuffer``, ``split``               ``repair_timing -setup``    6      45
============  ====================================  ==========================  =====  ============

Hold buffers are named ``hold`` by ``repair_timing -hold``. A ``wire`` buffer
cuts one wire for slew, capacitance or a length limit. The flow sets no
length limit, so every ``wire`` buffer here was placed for slew or
capacitance.

The names do not tell which stage's ``repair_design`` or ``repair_timing``
made a buffer. The stage databases of the release 1.2 run, compared in
order, add them as follows:

====================  =====  =========  ======  ========  ====  =====  ====
stage                 port   placement  fanout  slew_cap  wire  setup  hold
====================  =====  =========  ======  ========  ====  =====  ====
global placement             2,933      1,144   1
detailed placement    188               11      1         3
scan stitching        16                11      1         1
after the clock tree                                                   451
global routing                                                  6      33
ECO stage                               2                              62
====================  =====  =========  ======  ========  ====  =====  ====
