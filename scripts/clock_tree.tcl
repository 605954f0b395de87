source flow/common.tcl

# CORNER
# One corner a session, so that every arrival below is that corner's. The
# limits on insertion delay and skew hold at the slow corner, and each
# corner has its own arrival window.
set corner slow
if {[info exists ::env(CLOCK_TREE_CORNER)]} {
  set corner $::env(CLOCK_TREE_CORNER)
}
set windows {slow {2.1 2.7} fast {0.9 1.3}}
if {![dict exists $windows $corner]} {
  error "clock_tree: no arrival window for corner '$corner'"
}
set ::env(CORNERS) $corner
read_libraries
if {![file exists $::env(CLOCK_TREE_DB)]} {
  error "clock_tree: $::env(CLOCK_TREE_DB) does not exist"
}
read_db $::env(CLOCK_TREE_DB)
set block [ord::get_db_block]

# FUNCTIONAL MODE, PROPAGATED CLOCKS
# The SDC counts its port budgets from the built tree only when
# clock_tree_built is set before it is read.
set ::clock_tree_built 1
set ::env(MODE) func
read_constraints
set_propagated_clock [all_clocks]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {![file exists $rules]} {
    error "clock_tree: extraction rules $rules do not exist"
  }
  # The rules are nominal, so the corner's wire capacitance is scaled as
  # sign-off scales it.
  set prefix [file rootname $::env(CLOCK_TREE_REPORT)]
  extract_corners $prefix [list $corner]
  read_spef ${prefix}_$corner.spef
  set parasitics [format "extracted (%d routed nets), wire capacitance x%.2f" $routed \
    [dict get $::wire_cap_scale $corner]]
} else {
  # read_constraints has sourced the platform's setRC.tcl.
  estimate_parasitics -placement
  set parasitics "estimated from placement (no routing)"
}

# SINKS
# The arrival is the mean of the early and the late arrival of the rising
# edge, so the SDC's symmetric 5% derates drop out.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

array set sinks {}
set unclocked {}
set inverted {}
set srams 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $::env(SRAM)} {
    if {[get_property $pin lib_pin_name] ne "A_CLK"} continue
    incr srams
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set time [arrival $pin]
  if {[llength $clocks] != 1 || $time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[get_property $pin arrival_max_fall] < [get_property $pin arrival_max_rise]} {
    lappend inverted [get_full_name $pin]
  }
  lappend sinks($clocks) [list $time [get_full_name $pin]]
}

# CLOCK NETWORK
proc lib_cell_is {name property} {
  if {![info exists ::cell_property($name,$property)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::cell_property($name,$property) [expr {$cell ne "" && [get_property $cell $property]}]
  }
  return $::cell_property($name,$property)
}

# {buffers gates levels}: buffers and inverters, clock gates, and the most
# of either between the port and a sink.
proc clock_network {port} {
  set buffers 0
  set gates 0
  set levels 0
  set term [$::block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return [list 0 0 0]
  }
  set nets [list [$term getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[lib_cell_is $master is_buffer] || [lib_cell_is $master is_inverter]} {
          incr buffers
        } elseif {[string match *slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr gates
        } else {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {[llength $next]} {
      incr levels
    }
    set nets $next
  }
  return [list $buffers $gates $levels]
}

# REPORT
set report [open $::env(CLOCK_TREE_REPORT) w]
set failures 0

proc say {line} {
  puts $line
  puts $::report $line
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    say "PASS $message"
  } else {
    say "FAIL $message"
    incr ::failures
  }
}

say "clock tree check of $::env(CLOCK_TREE_DB)"
say "$corner corner, func mode, propagated clocks, parasitics $parasitics"
say "arrival of the rising clock edge at each sink's clock pin from the clock port, mean of early and late"
say ""
say [format "%-8s %6s %6s %8s %6s %7s %7s %7s %7s %7s" clock sinks SRAMs buffers gates levels "max ns" "min ns" "mean ns" "skew ns"]
set figures {}
foreach clock {clk reg_clk} {
  lassign [clock_network $clock] buffers gates levels
  if {![info exists sinks($clock)]} {
    say [format "%-8s %6d %6s %8d %6d %7d" $clock 0 - $buffers $gates $levels]
    dict set figures $clock [list 0 $buffers]
    continue
  }
  set ranked [lsort -real -index 0 $sinks($clock)]
  lassign [lindex $ranked 0] earliest earliest_pin
  lassign [lindex $ranked end] latest latest_pin
  set total 0.0
  set clock_srams 0
  foreach sink $ranked {
    set total [expr {$total + [lindex $sink 0]}]
    if {[string match */A_CLK [lindex $sink 1]]} {
      incr clock_srams
    }
  }
  set mean [expr {$total / [llength $ranked]}]
  say [format "%-8s %6d %6d %8d %6d %7d %7.3f %7.3f %7.3f %7.3f" $clock [llength $ranked] $clock_srams $buffers $gates $levels \
    $latest $earliest $mean [expr {$latest - $earliest}]]
  dict set figures $clock [list [llength $ranked] $buffers $latest $earliest $mean $latest_pin $earliest_pin]
}
# Every sink's arrival, for comparing two layouts of one tree.
if {[info exists ::env(CLOCK_TREE_ARRIVALS)] && $::env(CLOCK_TREE_ARRIVALS) ne ""} {
  set out [open $::env(CLOCK_TREE_ARRIVALS) w]
  foreach clock {clk reg_clk} {
    if {![info exists sinks($clock)]} continue
    foreach sink [lsort -index 1 $sinks($clock)] {
      puts $out [format "%s %s %.4f" $clock [lindex $sink 1] [lindex $sink 0]]
    }
  }
  close $out
}
say ""
foreach clock {clk reg_clk} {
  lassign [dict get $figures $clock] count buffers latest earliest mean latest_pin earliest_pin
  if {$count} {
    say [format "%s latest sink %s (%.3f ns), earliest %s (%.3f ns)" $clock $latest_pin $latest $earliest_pin $earliest]
  }
}

# PORT REGISTERS
# Registers that launch to or capture from the neighbours' clk ports, found
# from the timed paths. Clock gates on those paths are listed but not held
# to the window, because they are no sinks of the tree and the SDC leaves
# them out of the mean arrival too.
lassign [dict get $windows $corner] window_early window_late
set inputs {}
set outputs {}
foreach port [get_ports {spec_* cap_* res_* speed_*}] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set port_pins {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint_clock_pin]
  if {$pin ne ""} {
    dict set port_pins [get_full_name $pin] $pin
  }
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000 \
    -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]]} continue
  foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] {
    dict set port_pins [get_full_name $pin] $pin
  }
}
set port_registers 0
set port_times {}
set gate_times {}
set outside {}
dict for {name pin} $port_pins {
  set time [arrival $pin]
  if {[string match *slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    if {$time ne ""} {
      lappend gate_times $time
    }
    continue
  }
  incr port_registers
  if {$time eq ""} {
    lappend outside [list -1 "$name (no clock)"]
    continue
  }
  lappend port_times $time
  if {$time < $window_early || $time > $window_late} {
    lappend outside [list $time [format "%s (%.3f ns)" $name $time]]
  }
}
set outside [lsort -real -index 0 $outside]
say ""
say "clk ports traced: [llength $inputs] inputs, [llength $outputs] outputs"
if {[llength $port_times]} {
  say [format "clk port registers %d, arrival %.3f to %.3f ns" [llength $port_times] \
    [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times]]
}
if {[llength $gate_times]} {
  say [format "clock gates on port paths %d, arrival %.3f to %.3f ns (not held to the window)" [llength $gate_times] \
    [tcl::mathfunc::min {*}$gate_times] [tcl::mathfunc::max {*}$gate_times]]
}
foreach line [lrange $outside 0 9] {
  say "  outside the window: [lindex $line 1]"
}
if {[llength $outside] > 10} {
  say "  and [expr {[llength $outside] - 10}] more outside the window"
}

# LIMITS
set insertion_limit 2.7
set skew_limit 0.6
say ""
lassign [dict get $figures clk] count buffers latest earliest
expect {$buffers > 0} "clock tree on clk: $buffers buffers and inverters"
expect {$count > 0 && $srams == [llength [sram_instances]]} \
  "clk sinks: $count, $srams of [llength [sram_instances]] SRAM clock pins"
expect {![llength $unclocked]} \
  "every sink on exactly one clock ([llength $unclocked] not[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}])"
expect {![llength $inverted]} \
  "every sink clocked on the rising edge ([llength $inverted] inverted[expr {[llength $inverted] ? ", first [lindex $inverted 0]" : ""}])"
if {$count && $corner eq "slow"} {
  expect {$latest <= $insertion_limit} [format "insertion delay clk %.3f ns (at most %.1f ns)" $latest $insertion_limit]
  expect {$latest - $earliest <= $skew_limit} [format "skew clk %.3f ns (at most %.1f ns)" [expr {$latest - $earliest}] $skew_limit]
} elseif {$count} {
  say [format "insertion delay clk %.3f ns, skew %.3f ns (limits hold at the slow corner)" $latest [expr {$latest - $earliest}]]
}
expect {[llength $port_times] > 0 && ![llength $outside]} \
  [format "clk port registers within the arrival window %.1f to %.1f ns: %d of %d outside" $window_early $window_late \
    [llength $outside] $port_registers]

if {$failures} {
  say "clock_tree: $failures failures"
  close $report
  exit 1
}
say "clock_tree: all passed"
close $report
exit 0
