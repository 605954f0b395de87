# Cases of the clock ECO's choice among swaps (flow/clock_trim.tcl,
# least_power_swap): candidates {cell master score}, a lower score better,
# and the one of least power within the tolerance of the best is taken.
source flow/clock_trim.tcl

set cases {
  "buf_16 gains 0.01 over buf_8"       {{a sg13g2_buf_8 0.050} {a sg13g2_buf_16 0.040}} 0.02 {a sg13g2_buf_8 0.050}
  "buf_16 gains 0.05 over buf_8"       {{a sg13g2_buf_8 0.090} {a sg13g2_buf_16 0.040}} 0.02 {a sg13g2_buf_16 0.040}
  "delay cell and buf_2, same rank"    {{b sg13g2_buf_2 0.010} {b sg13g2_dlygate4sd1_1 0.025}} 0.02 {b sg13g2_buf_2 0.010}
  "same rank, the better score"        {{c sg13g2_buf_8 0.030} {d sg13g2_buf_8 0.020}} 0.02 {d sg13g2_buf_8 0.020}
  "no candidate"                       {} 0.02 {}
  "late end, 0.004 apart"              {{e sg13g2_buf_16 2.500} {f sg13g2_buf_8 2.504}} 0.005 {f sg13g2_buf_8 2.504}
  "late end, 0.006 apart"              {{e sg13g2_buf_16 2.500} {f sg13g2_buf_8 2.506}} 0.005 {e sg13g2_buf_16 2.500}
}
set failed 0
foreach {name candidates tolerance expected} $cases {
  set chosen [least_power_swap $candidates $tolerance]
  set verdict [expr {$chosen eq $expected ? "PASS" : "FAIL"}]
  if {$chosen ne $expected} {
    incr failed
  }
  puts "$verdict $name: chose {$chosen}, expected {$expected}"
}
if {$failed} {
  error "least power swap: $failed of [expr {[llength $cases] / 4}] cases wrong"
}
