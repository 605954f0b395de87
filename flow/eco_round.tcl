source flow/common.tcl
source flow/slew_check.tcl
source flow/slew_fix.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set plan_file $report_dir/slew_plan_$round.txt

# CHECK
# Extraction drops the router's patches, so a round takes two sessions:
# this one times the extraction and writes the plan without writing the
# database, and the next one applies the plan and routes. A round mends
# data slews over the aim, a timing miss, and a clock figure that misses
# its target until the clock trim finds no swap that mends it.
set last_round $::env(ECO_LAST_ROUND)
set settled_file $report_dir/clock_settled.txt
if {$::env(ECO_STEP) eq "check"} {
  set spef $stage_dir/eco_round$round
  extract_corners $spef $::env(CORNERS)
  read_extracted_constraints $spef $::env(CORNERS)
  set report_dir $report_dir/round$round
  file mkdir $report_dir
  report_stage_timing eco_round$round

  set plan {}
  foreach delay {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    if {$worst < 0} {
      puts [format "eco round %d: worst %s slack %.3f ns" $round [dict get {max setup min hold} $delay] $worst]
      lappend plan [list timing $delay $worst]
    }
  }

  set rows [data_slews]
  print_data_slews "eco round $round" $rows

  # Every pin over its full limit is over the aim as well.
  set names [lmap row $rows {lindex $row 0}]
  foreach name [routed_slew_violators] {
    if {$name ni $names && ![is_clock_pin $name]} {
      error "eco round $round: $name over its limit but not over the aim"
    }
  }
  lappend plan {*}[plan_slew_fix [over_aim $rows]]

  # CLOCK
  source flow/clock_trim.tcl
  set ::block $block
  set measure [clock_measure [port_register_pins] "round $round"]
  set misses [clock_misses $measure]
  if {[llength $misses]} {
    if {[file exists $settled_file]} {
      puts "eco round $round: clock misses [join $misses {, }], left as the last trim found no swap"
    } elseif {$round == $last_round} {
      puts "eco round $round: clock misses [join $misses {, }], left after the last round"
    } else {
      lappend plan [list clock {*}$misses]
    }
  }

  set out [open $plan_file w]
  foreach action $plan {
    puts $out $action
  }
  close $out
  if {![llength $plan]} {
    puts "eco round $round: nothing to mend"
  } else {
    puts "eco round $round: plan of [llength $plan] in $plan_file"
  }
  exit
}

# FIX
read_extracted_constraints $stage_dir/eco_round$round $::env(CORNERS)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set file [open $plan_file]
set plan [split [string trim [read $file]] \n]
close $file
if {![llength $plan]} {
  error "eco round $round: empty plan in $plan_file"
}
set slew_plan {}
set clock_plan 0
foreach action $plan {
  switch [lindex $action 0] {
    timing {}
    clock { set clock_plan 1 }
    default { lappend slew_plan $action }
  }
}

# CLOCK TRIM
# Measured on the scaled extraction of this round, as in the ECO stage.
if {$clock_plan} {
  source flow/clock_trim.tcl
  set ::block $block
  set port_pins [port_register_pins]
  protect_clock_paths $port_pins
  clock_round_trim $port_pins "eco round $round"
  set swapped 0
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr swapped
    }
  }
  puts "eco round $round: clock trim changed $swapped cells"
  if {!$swapped} {
    set out [open $settled_file w]
    puts $out "round $round"
    close $out
  }
}

# A new buffer's or a swapped clock cell's hold shows only on the next
# extraction, so every round repairs hold, with a small margin to keep the
# count of hold cells down. Setup is repaired only where the check missed it.
remove_fillers
global_route -start_incremental
apply_slew_fix $slew_plan
repair_timing -hold -hold_margin 0.01 -setup_margin 0.2
if {[lsearch -index 1 [lsearch -all -inline -index 0 $plan timing] max] >= 0} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
}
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
puts "eco round $round: [dict size $touched] nets rerouted"
global_route -end_incremental
source flow/spare_routes.tcl
lower_spare_guides $block [spare_nets $block]
set route_args [list -output_drc $report_dir/drc_round$round.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
for {set pass 0} {$pass < 3 && [check_antennas -report_file $report_dir/antennas_round${round}_$pass.rpt]} {incr pass} {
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
  error "eco round $round: the design has unrouted nets"
}

write_db $::env(ECO_OUT_DB)
