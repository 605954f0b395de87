# Runs the ECO's reader of OpenSTA's slew report (flow/routed_slew.tcl) on a
# saved report: SLEW_REPORT names the file, SLEW_COUNT the count that OpenSTA
# would give. Used by make eco-slew-parse and eco-slew-parse-rejects.
source flow/routed_slew.tcl
set file [open $::env(SLEW_REPORT)]
set report [read $file]
close $file
puts "slew violators: [parse_slew_violators $report $::env(SLEW_COUNT)]"
