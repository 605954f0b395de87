# Runs the ECO 1 reader of OpenSTA's slew checks on one net
# (flow/eco_slew.tcl) on a saved report: SLEW_REPORT names the file,
# SLEW_PINS the pins of the net. Used by make eco1-slew-parse and
# eco1-slew-parse-rejects.
source flow/eco_slew.tcl
set file [open $::env(SLEW_REPORT)]
set report [read $file]
close $file
foreach row [parse_net_slew $report [regexp -all -inline {\S+} $::env(SLEW_PINS)]] {
  puts "slew check: $row"
}
