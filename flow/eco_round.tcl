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
set power_file $report_dir/clock_power.txt

# The clock gate nearest above a clock buffer, its name without the
# database's escapes, or "" where the buffer is on an ungated clock.
proc clock_gate_above {inst} {
  while 1 {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      return [string map {\\ ""} [$inst getName]]
    }
    if {![is_clock_buffer $master]} {
      return ""
    }
  }
}

# Branches that the workload keeps clocking: the ungated clocks and the
# engine lanes' gates. Every other gate is nearly always closed in the workload,
# so a swap below it saves nothing, but it still moves the mean clock
# arrival that the port budgets follow (runs/power_swaps.rst).
set ::clock_power_branches {^$|^u_engine/gen_group\[[0-9]+\]\.gen_lane\[[0-9]+\]\.u_lane/}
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

  # CLOCK POWER
  # Once nothing else is left to mend, and in one round only, clock buffers
  # of the branches above go from buf_8 to buf_4, one at a time on this
  # extraction. A swap is kept while its loads' slew stays within 0.2 ns,
  # the tree keeps 20 ps inside the specification's latest-sink and skew
  # limits and misses no port target by more than before, setup loses
  # nothing below 0.02 ns and hold stays met. On attempt G's ECO database
  # these bounds kept 128 of 145 swaps, and stage power read 0.62 mW less
  # clock power (runs/power_swaps.rst). The port budgets follow the
  # register nearest the mean arrival, which these swaps move, so the fix
  # round reads the constraints after the swaps and repairs setup there.
  if {![llength $plan] && ![file exists $power_file] && $round < $last_round} {
    set port_pins [port_register_pins]
    protect_clock_paths $port_pins
    set start_ports [clock_shortfalls $measure]
    set floor_setup [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], 0.02)}]
    set floor_hold [expr {min([sta::time_sta_ui [sta::worst_slack_cmd min]], 0.0)}]
    set trials 0
    array set branches {ungated 0 gated 0}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_buf_8" || [clock_protected $inst]} continue
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set gate [clock_gate_above $inst]
      if {![regexp $::clock_power_branches $gate]} continue
      incr branches([expr {$gate eq "" ? "ungated" : "gated"}])
      incr trials
      replace_cell [$inst getName] sg13g2_buf_4
      set after [clock_measure $port_pins "" 1]
      set keep [expr {[clock_slew_ok $inst]
        && [dict get $after latest] <= [dict get $::clock_limits latest] - 0.02
        && [dict get $after latest] - [dict get $after earliest] <= [dict get $::clock_limits skew] - 0.02}]
      if {$keep} {
        dict for {figure shortfall} [clock_shortfalls $after] {
          if {[string match port_* $figure] && $shortfall > max([dict get $start_ports $figure], 0) + 1e-4} {
            set keep 0
          }
        }
      }
      if {$keep && ([sta::time_sta_ui [sta::worst_slack_cmd max]] < $floor_setup
          || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $floor_hold)} {
        set keep 0
      }
      if {$keep} {
        lappend plan [list power [$inst getName] sg13g2_buf_4]
      } else {
        replace_cell [$inst getName] sg13g2_buf_8
      }
    }
    set out [open $power_file w]
    puts $out "round $round"
    close $out
    set measure [clock_measure $port_pins "round $round after power swaps"]
    puts [format "eco round %d: %d of %d clock buffers (%d ungated, %d in the lanes) made sg13g2_buf_4, setup %.3f ns, hold %.3f ns on the budgets before them" \
      $round [llength $plan] $trials $branches(ungated) $branches(gated) \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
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
set power_swaps 0
foreach action $plan {
  switch [lindex $action 0] {
    timing {}
    clock { set clock_plan 1 }
    power {
      replace_cell [lindex $action 1] [lindex $action 2]
      incr power_swaps
    }
    default { lappend slew_plan $action }
  }
}

# Power swaps come before the constraints, so that the port budgets follow
# the register nearest the mean arrival after them, as at sign-off.
read_extracted_constraints $stage_dir/eco_round$round $::env(CORNERS)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$power_swaps} {
  puts [format "eco round %d: %d clock buffers made sg13g2_buf_4 for power, setup %.3f ns, hold %.3f ns on the budgets after them" \
    $round $power_swaps [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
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
# count of hold cells down. Setup is repaired where the check missed it, and
# after power swaps where it fell under 0.02 ns on the budgets that follow
# them. Buffer removal is left out: on one database of power swaps it
# stopped OpenROAD with a segmentation fault (UnbufferMove).
remove_fillers
global_route -start_incremental
apply_slew_fix $slew_plan
repair_timing -hold -hold_margin 0.01 -setup_margin 0.2
if {[lsearch -index 1 [lsearch -all -inline -index 0 $plan timing] max] >= 0} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
} elseif {$power_swaps && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.02} {
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal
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
