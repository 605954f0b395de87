# Cases of the root delay swap rule (flow/clock_trim.tcl, root_swap_verdict),
# each a measure taken after the swap.
source flow/clock_trim.tcl

set cases {
  "both corners well inside"        {2.244 2.540} {1.000 1.110} 1
  "port register at 2.225, shifted" {2.145 2.540} {1.010 1.110} 0
  "slow corner on its floor"        {2.200 2.520} {0.990 1.100} 1
  "fast corner under its floor"     {2.260 2.520} {0.960 1.100} 0
}
set failed 0
foreach {name slow fast expected} $cases {
  lassign [root_swap_verdict [dict create port_slow $slow port_fast $fast]] keep reason
  set verdict [expr {$keep == $expected ? "PASS" : "FAIL"}]
  if {$keep != $expected} {
    incr failed
  }
  puts "$verdict $name: [expr {$keep ? "kept" : "undone"}], $reason"
}
if {$failed} {
  error "root swap rule: $failed of [expr {[llength $cases] / 4}] cases wrong"
}
