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
# CLOCK
# The extraction is the first figure close enough to judge the tree, and
# the clock is judged here as scripts/clock_tree.tcl measures it: each
# corner on its own scaled extraction, the mean of the early and late
# arrival. Both corners are loaded, so the late arrival is the slow corner's
# and the early one the fast corner's, each taken back by the SDC's 5%
# derate. A swap of equal width needs no legalization, and only the cell's
# own nets are routed again.
source flow/clock_trim.tcl
set ::block $block
set port_pins [port_register_pins]
protect_clock_paths $port_pins

# The trim repeats on this extraction while a figure misses its target.
# The swaps change the routed wires of their cells' nets, so the rounds
# after the rerouting (flow/eco_round.tcl) measure again.
set measure [clock_round_trim $port_pins eco]

# Root delay: each step down the kit's cells moves every sink about 0.08 ns
# earlier at the slow corner and 0.04 ns at the fast one. Only the port
# registers have an arrival window, so a step is tried while the latest sink
# is over the target, and kept while none of them lands within 0.1 ns of the
# window's early edge at the slow corner or 0.065 ns at the fast one.
set root_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
while {[dict get $measure latest] > $::clock_latest_target} {
  set chain [root_chain]
  if {![llength $chain]} break
  set inst [lindex $chain end]
  set larger [[$inst getMaster] getName]
  set index [lsearch $root_steps $larger]
  if {$index < 0 || $index == [llength $root_steps] - 1} break
  set smaller [lindex $root_steps [expr {$index + 1}]]
  replace_cell [$inst getName] $smaller
  set swapped [clock_measure $port_pins "root delay [$inst getName] made $smaller"]
  lassign [root_swap_verdict $swapped] keep reason
  puts "clock eco: root delay swap to $smaller [expr {$keep ? "kept" : "undone"}], $reason"
  if {!$keep} {
    replace_cell [$inst getName] $larger
    break
  }
  set measure $swapped
}
set measure [clock_measure $port_pins "after"]
puts "clock eco: misses after the trim [expr {[llength [clock_misses $measure]] ? [join [clock_misses $measure] {, }] : "none"}]"

# SLEW ON ROUTED WIRES
# An sg13g2_or2_1 driving u_backptr A_MEN over 0.08 pF of routed wire gave
# 0.67 ns against the SRAM's 0.595 ns, and repair_design, which runs next
# on its own estimate, left it. Every data net over the aim on the
# extraction is mended here first (flow/slew_fix.tcl), and the rounds after
# this stage check the next extraction (flow/eco_round.tcl). A new buffer
# comes after the router's incremental start, so that its nets get routes.
source flow/slew_check.tcl
source flow/slew_fix.tcl
set slews [data_slews]
print_data_slews "eco" $slews
set slew_plan [plan_slew_fix [over_aim $slews]]

remove_fillers
global_route -start_incremental
apply_slew_fix $slew_plan
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
# Hold cells on the spec_* input paths of u_writer, with their new wires
# routed, left spec_ready about 0.2 ns worse than this stage had estimated
# (-0.150 ns at sign-off), so hold repair keeps 0.2 ns of setup.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.2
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
source flow/spare_routes.tcl
lower_spare_guides $block [spare_nets $block]
set route_args [list -output_drc $report_dir/drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas -report_file $report_dir/antennas_$round.rpt]} {incr round} {
  repair_antennas_on_held_nets
  check_placement -verbose
  detailed_route {*}$route_args
}
reroute_spare_nets $block $route_args
check_antennas -report_file $report_dir/antennas.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

write_db $stage_dir/eco_round0.odb
