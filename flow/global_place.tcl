source flow/common.tcl

read_stage pdn
check_constraints

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# TIMING
estimate_parasitics -placement
report_stage_timing global_place

write_db $stage_dir/global_place.odb
