source flow/common.tcl

set ::clock_tree_built 1
read_libraries
read_db $stage_dir/eco.odb
global_connect

# CHECKS
check_placement -verbose
if {![design_is_routed]} {
  error "finish: the design has unrouted nets"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/$net.rpt
}

# SPARE OUTPUTS
# The obstructions over the spare outputs (flow/global_route.tcl) served the
# base's routing only. The block has no other obstruction.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr removed
}
puts "spare outputs: $removed obstructions removed"

report_design_area
write_db $stage_dir/finish.odb

# TIMING WITH EXTRACTED PARASITICS
# Extraction drops the router's patches, so it comes after the database is written.
extract_corners $report_dir/finish $::env(CORNERS)
read_extracted_constraints $report_dir/finish $::env(CORNERS)
report_stage_timing finish
