source flow/common.tcl

read_stage global_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 0 [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 [get_name [get_property [lindex [get_lib_cells sg13g2_tiehi] 0] library]]/sg13g2_tiehi/L_HI

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/$net.rpt
}

# TIMING
estimate_parasitics -placement
report_stage_timing detail_place
report_design_area
save_image -width 800 $report_dir/placement.png

write_db $stage_dir/detail_place.odb
