First synthesis and the lane count
==================================

We synthesized the complete RTL once at the planned 32 lanes (ORFS, ABC area
script, hierarchical, slow corner Liberty) to choose ``LANES``. The counts
below are Yosys's ``stat`` of ``1_2_yosys.v``, ABC buffers included.

===========================  =======  ============
unit                         cells    ABC buffers
===========================  =======  ============
32 x ``harmonic_lane``       30,232   944
``farrow_interpolator``      15,149   650
``ridge_tracker``            6,273    423
``sample_ring``              5,916    412
``harmonic_engine`` (rest)   2,568    175
``angle_integrator``         1,581    36
``ridge_traceback``          1,292    103
other units and top          1,167    45
total                        64,178   2,788
===========================  =======  ============

A lane costs about 945 cells. Placement removes the ABC buffers and adds a
tie cell for the reset pin of every flop that the RTL leaves without reset
(about 5,000) and repair buffers (about 4,000), so we estimated 70,000
placed cells at 32 lanes and 56,000 at 16. The first placement at 16 lanes
gave 55,663.

No lane count within 16 to 48 comes near 33,000, so ``LANES`` is 16, the
nearest. Frame latency then has a bound of 32 x 1,024 + 1,100 = 33,868
cycles, still inside the 38,400-cycle frame period.

The interpolator was the largest unit apart from the lanes. It was rebuilt
around one multiplier shared by the three Horner steps (one result every
three cycles, 25 instants a sample), which took it from 14,962 to 4,672
cells. At 16 lanes the design now synthesizes to 35,699 cells without ABC
buffers (six SRAMs included) and places as 44,693 cells, 4,959 of them tie
cells. The remaining gap to 33,000 is open.
