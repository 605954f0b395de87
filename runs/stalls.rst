Stall test runs
===============

The ``stalls`` run of the top-level bench is our back-pressure case: two
back-to-back frames of the ramp case (frames 8 and 9) under random odd
``res_ready`` and ``spec_valid`` lows, every output bit-exact and no
resampled sample lost or repeated. ``tb/README.rst`` (The stall test) gives
the pattern. These runs are on the RTL with ``LANES`` = 16.

What changed
------------

Before, frame 9 waited for the engine to finish frame 8, so the two frames
were not back to back, and every speed pulse came with ``res_ready``
high. A lost or repeated result was caught only by the
in-order comparison with ``results.hex``.

Now frame 9 follows frame 8 at once and fills the other buffer while the
engine works on frame 8. The run holds ``res_ready`` low from 64 beats
before the end of frame 8 until frame 9 is in, keeps it low at the speed
pulses of frames 8 and 9, and captures blocks 0 and 1 at one sample in
1,000 cycles, so the integrator is still inside the block at each pulse.
Results are compared by channel and angle index, and every channel must
hold exactly one result of an angle index once its channel 7 has come.

==============================  ===========================  ===========================
                                before (commit 82da8c9)      after
==============================  ===========================  ===========================
frames 8 and 9                  9 waits for the engine       back to back
speeds with res_ready low       0 of 3                       2 of 3 (both stalled frames)
lost or repeated result         in-order comparison only     count by channel and angle
cycles, seed 2                  402,720                      415,848
==============================  ===========================  ===========================

Commands
--------

From the project root, the default seed (2) as ``signoff`` runs it::

   signoff run signoff/order_tracker.toml --only bench -j 2 --out build/signoff-bench

and three more seeds with the binary of that build, from its ``.cmd`` file
with the seed changed::

   build/signoff-bench/bench/obj/bench +verilator+seed+1 +test=stalls +seed=N +reg_ratio=3 +period_ns=8.138

Results
-------

Every run ended ``BENCH PASS`` with 5,120 beats, 835 samples, 3 speeds and
832 results checked against the ramp case. From the seed 2 log::

   res_ready low for 1365 cycles across the arrival of frame 9: 570 beats taken, a result waiting in 1117 cycles
   speed 1 (frame 8) at cycle 350770: res_ready low, no result waiting, 680 of the 704 samples of blocks 0 to 0 sent
   speed 2 (frame 9) at cycle 383814: res_ready low, no result waiting, 713 of the 768 samples of blocks 0 to 1 sent

====  ==================  ================  ==================  ====================  ==========
seed  low across frame 9  beats taken then  result waiting      res_ready at speeds   last cycle
====  ==================  ================  ==================  ====================  ==========
2     1,365 cycles        570               1,117 cycles        low, low              415,848
5     1,391 cycles        576               1,189 cycles        low, low              415,890
11    1,473 cycles        575               1,470 cycles        low, low              416,178
23    1,281 cycles        569               1,118 cycles        low, low              415,905
====  ==================  ================  ==================  ====================  ==========

The count check was seen to fail once: ``skid_drops_result`` drops a result
that finds one beat in the skid buffer, and only the ``stalls`` run fails::

   bench rejects skid_drops_result: BENCH FAIL cycle 317280: after angle index 2 channel 3 has 2 results and channel 7 has 3, so a result was lost

What was not reached
--------------------

At neither pulse was a result waiting in the skid buffer, with any seed.
The engine and traceback are frozen while a result waits with
``res_ready`` low, so a pulse can only meet the stall as it rises, and no
seed put a result into the buffer within a cycle or two of a pulse. That
case rests on the qualification of the speed event by the inverted stall
and the assertions in the engine and traceback.

On the routed netlist the run is sign-off's gate simulation
(``gatesim``), ``+test=stalls +seed=2`` with four register start values
(seed1, seed2, seed3, ones). It passed in the baseline run
(``baseline_signoff.rst``, netlist of 82da8c9, the bench of that commit)
and in closure run 6 (8ad2cc2, the bench with the back-to-back frames and
the per-channel count). The further seeds ran on the RTL only.
