source flow/common.tcl

set ::clock_tree_built 1
read_stage global_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FILL
# Fill cells go in before routing so the router sees their rails. Decap
# cells are left out because they break the kit's Metal1 spacing rule.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTING
set route_args [list \
  -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Diodes need room, so the fill is taken out around each round of repair
# and put back before the router mends the nets around the diodes.
for {set round 0} {$round < 3 && [check_antennas -report_file $report_dir/antennas_$round.rpt]} {incr round} {
  remove_fillers
  repair_antennas_on_held_nets
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
}

# SPARE NETS
source flow/spare_routes.tcl
reroute_spare_nets [ord::get_db_block] $route_args
check_antennas -report_file $report_dir/antennas.rpt

if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}

estimate_parasitics -placement
report_stage_timing detail_route

write_db $stage_dir/detail_route.odb
