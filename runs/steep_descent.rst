Backpointers of 8: the steep_descent run
=========================================

A traceback that reads three bits of each backpointer instead of four
(``word_capture[4 * nibble_select +: 3]`` in ``rtl/ridge_traceback.sv``)
passed every bench run of b739ae8. Of the backpointers 0 to 8
(``doc/specification.rst``, Ridge recursion), only 8 (d = +4, the path
four candidates higher one frame back) has bit 3 set. Three bits read it
as 0 (d = -4) and change nothing else.

The reference model's traceback over every case of
``model/make_cases.py``, with the shifts of each traced path and the speeds
that change when each backpointer is read as its low three bits (the
generator's ``traced_shifts`` and ``traceback_low_bits``, run by hand on
e4b56b4):

==================  =====================  ===============
case                shifts d on the paths  speeds changed
==================  =====================  ===============
ramp                -4 to 0                0
base_change         0                      0
malformed           -3, -1, 0              0
band_edges          0                      0
top_candidates      0                      0
descent             0 to 3                 0
steep_descent       0, 3, 4                1 of 1
==================  =====================  ===============

No earlier case falls by four candidates a frame, so no output could
show the fault. The steep_descent case (e4b56b4) sends eight frames of a
shaft falling from 1,500 by 4 a frame with the reset configuration, which
gives one speed (1,494 in 1/64 bin) and the 376 results of its block. The
generator stops with an error unless d = +4 lies on a traced path and the
three-bit traceback gives another speed (1,472). The bench run
``+test=steep_descent +reg_ratio=3`` checks the case bit-exact.

Runs
----

``scripts/bench_faults.sh`` with the patch
``tests/cases/bench_faults/backpointer_three_bits.patch``, the one-line
fault, at ``JOBS=3``::

   bench rejects backpointer_three_bits: BENCH FAIL cycle 262792: speed 0 is 02e00000, expected 02eb0000

In that copy the other nine runs printed no ``BENCH FAIL``. On the
unchanged RTL, at e4b56b4:

* ``make test TEST_JOBS=3``: lock, design, bench (14 of 14 items), coverage
  (100% lines and branches) and mutants passed; mutants 28 of 30 and 19 of
  20 in control logic, the same three survivors as before
  (``tb/README.rst``, Mutant survivors); ``rtl_simulation_s`` 27.4 s for
  the ten runs.
* ``signoff run signoff/order_tracker.toml --only bench -j 3``: passed,
  ``rtl_simulation_s`` 30.1 s.
* ``make test-eco1 TEST_JOBS=3``: the ECO 1 copy with eleven runs passed
  the same checks, mutants 28 of 30 and 19 of 20, ``rtl_simulation_s``
  26.6 s.

Sign-off
--------

``make signoff THREADS=8`` ran on a clean clone with an empty HOME
(``build_rel6``) in 4 h 23 min. The clone started at b739ae8 and was
moved to e4b56b4 and then cedda23 during the clock-tree stage. The commits
between change the bench, the cases, the ECO's testbench and design
patches and the records; the stage keys hash the RTL, flow and
constraints, which they leave unchanged, so every layout stage ran on the
same inputs, and both sign-off levels ran on cedda23 with the ten and
eleven bench runs. Every own script passed at both levels (21 and 32),
and::

   PASS  bench        14 of 14 items passed, 34 s
   PASS  gatesim      20 of 20 items passed, 570 s
   PASS  drc          3 of 3 items passed, 4009 s
   SIGNOFF PASS order_tracker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  bench        15 of 15 items passed, 117 s
   PASS  gatesim      22 of 22 items passed, 452 s
   PASS  drc          3 of 3 items passed, 3866 s
   SIGNOFF PASS order_tracker_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` was not applicable because the clone had no lock beside it. The
figures that it wrote to ``runs/signoff.csv`` are those of the clean make
of 743bef6 (``power_swaps.rst``, Clean make), line for line: setup
+0.020 ns, hold +0.003 ns, 22.977 mW and 9.332 mW, 44,675 placed cells.
The machine of that run was replaced, so its databases could not be
compared byte for byte with these. ``signoff run --release`` was not run.
