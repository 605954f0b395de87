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

# SPARE NETS ABOVE METAL3
# The detailed router reads its layer range once a session, so the spare
# nets that the routing stages left above Metal3 are routed again here,
# alone, up to Metal3, with every other wire held (flow/eco_route.tcl).
set block [ord::get_db_block]
source flow/spare_routes.tcl
set eco_nets {}
foreach net [spare_nets_above $block [spare_nets $block]] {
  odb::dbWire_destroy [$net getWire]
  lappend eco_nets [$net getName]
}
puts "spare routes: [llength $eco_nets] spare nets above Metal3 before finishing: $eco_nets"
if {[llength $eco_nets]} {
  set eco_top_layer Metal3
  source flow/eco_route.tcl
  set above [spare_nets_above $block [spare_nets $block]]
  if {[llength $above]} {
    error "finish: spare nets still above Metal3: [lmap net $above {$net getName}]"
  }
  if {![design_is_routed]} {
    error "finish: the design has unrouted nets after the spare nets' routing"
  }
}

# SPARE OUTPUTS
# The obstructions over the spare outputs (flow/global_route.tcl) served the
# base's routing only. The block has no other obstruction.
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
