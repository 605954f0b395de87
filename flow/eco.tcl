source flow/common.tcl

set ::clock_tree_built 1
read_stage extract $stage_dir/extract
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# EXTRACTED TIMING
# Routed wires differ from the estimates that the earlier repairs saw.
# Nets that the repairs create or change fall back to wire-load estimates
# (EST-0027); estimating placement parasitics as well stops repair_design
# with EST-0104.
report_stage_timing eco_before

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
check_placement -verbose

# REROUTING
# The router mends only nets without wires, so every net on a new, moved or
# resized cell loses its wires first.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
set route_args [list -output_drc $report_dir/drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas -report_file $report_dir/antennas_$round.rpt]} {incr round} {
  repair_antennas
  check_placement -verbose
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/antennas.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

write_db $stage_dir/eco.odb
