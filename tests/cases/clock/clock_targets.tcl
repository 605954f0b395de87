# Cases of the clock targets (flow/clock_trim.tcl, clock_misses and
# clock_swap_allowed): measures {earliest latest port_slow port_fast}, the
# figures that miss, and whether a swap from the first measure to the
# second may stay. A swap that brings a missed limit nearer stays whatever
# it costs a target. The last case has no port figures and must stop.
source flow/clock_trim.tcl

proc measure {earliest latest slow fast} {
  dict create earliest $earliest latest $latest port_slow $slow port_fast $fast
}

set miss_cases {
  "every target met"              {2.100 2.540 {2.350 2.450} {1.000 1.080}} {}
  "latest sink 2.560"             {2.120 2.560 {2.350 2.450} {1.000 1.080}} {latest}
  "skew 0.470"                    {2.070 2.540 {2.350 2.450} {1.000 1.080}} {skew}
  "port register 2.174 slow"      {2.100 2.540 {2.174 2.450} {1.000 1.080}} {port_slow_early}
  "port register 0.960 fast"      {2.100 2.540 {2.350 2.450} {0.960 1.080}} {port_fast_early}
  "port register 1.250 fast"      {2.100 2.540 {2.350 2.450} {1.000 1.250}} {port_fast_late}
  "port register 2.620 slow"      {2.180 2.620 {2.350 2.620} {1.000 1.080}} {latest port_slow_late}
}
set swap_cases {
  "met before and after"          {2.100 2.540 {2.350 2.450} {1.000 1.080}} {2.100 2.545 {2.350 2.450} {1.000 1.080}} 1
  "skew met, then 0.455"          {2.100 2.540 {2.350 2.450} {1.000 1.080}} {2.100 2.555 {2.350 2.450} {1.000 1.080}} 0
  "skew 0.500, then 0.501"        {2.050 2.550 {2.350 2.450} {1.000 1.080}} {2.050 2.551 {2.350 2.450} {1.000 1.080}} 1
  "skew 0.500, then 0.510"        {2.050 2.550 {2.350 2.450} {1.000 1.080}} {2.050 2.560 {2.350 2.450} {1.000 1.080}} 0
  "fast port met, then 0.960"     {2.100 2.540 {2.350 2.450} {1.000 1.080}} {2.100 2.540 {2.350 2.450} {0.960 1.080}} 0
  "fast port 0.8996, then 0.960"  {2.030 2.560 {2.350 2.450} {0.8996 1.080}} {2.030 2.600 {2.350 2.450} {0.960 1.080}} 1
  "fast port 0.8996, then 0.8999" {2.030 2.560 {2.350 2.450} {0.8996 1.080}} {2.030 2.560 {2.350 2.450} {0.8999 1.080}} 1
  "fast port 0.960, then 0.8999"  {2.100 2.540 {2.350 2.450} {0.960 1.080}} {2.050 2.540 {2.350 2.450} {0.8999 1.080}} 0
  "fast port 0.8996, slow 2.7008" {2.030 2.560 {2.350 2.450} {0.8996 1.080}} {2.030 2.560 {2.350 2.7008} {0.960 1.080}} 0
  "skew 0.6005, then 0.6010"      {2.000 2.6005 {2.350 2.450} {1.000 1.080}} {2.000 2.6010 {2.350 2.450} {1.000 1.080}} 0
  "skew 0.6005, then 0.5990"      {2.000 2.6005 {2.350 2.450} {1.000 1.080}} {2.000 2.5990 {2.350 2.450} {0.970 1.080}} 1
}
set failed 0
set count 0
foreach {name figures expected} $miss_cases {
  set misses [lmap miss [clock_misses [measure {*}$figures]] {lindex $miss 0}]
  incr count
  if {$misses ne $expected} {
    incr failed
  }
  puts "[expr {$misses eq $expected ? "PASS" : "FAIL"}] $name: misses {$misses}, expected {$expected}"
}
foreach {name before after expected} $swap_cases {
  set allowed [clock_swap_allowed [measure {*}$before] [measure {*}$after]]
  incr count
  if {$allowed != $expected} {
    incr failed
  }
  puts "[expr {$allowed == $expected ? "PASS" : "FAIL"}] $name: [expr {$allowed ? "kept" : "taken back"}]"
}
incr count
if {[catch {clock_misses [dict create earliest 2.1 latest 2.5]} message]} {
  puts "PASS measure without port figures: stopped ($message)"
} else {
  incr failed
  puts "FAIL measure without port figures: no error"
}
if {$failed} {
  error "clock targets: $failed of $count cases wrong"
}
