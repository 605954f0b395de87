set corner $::env(PORT_TIMING_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PORT_TIMING_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(PORT_TIMING_SPEF)

# CONSTRAINTS
# The hand-off SDC is read command by command. Port delays, derates and
# clock uncertainty are left out, as write_timing_model sets them aside.
set handle [open $::env(PORT_TIMING_SDC)]
set text [read $handle]
close $handle
set command ""
set port_clock {}
set kept 0
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set words [string trim $command]
  set command ""
  if {$words eq "" || [string index $words 0] eq "#"} {
    continue
  }
  regexp {^\S+} $words name
  if {$name in {set_input_delay set_output_delay}} {
    set ports [regexp -all -inline {\[get_ports \{[^\}]+\}\]} $words]
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $words -> clock] || ![llength $ports]} {
      error "port_timing: cannot read '$words'"
    }
    foreach item $ports {
      regexp {\{([^\}]+)\}} $item -> names
      foreach port $names {
        dict set port_clock $port $clock
      }
    }
    continue
  }
  if {$name in {set_timing_derate set_clock_uncertainty}} {
    continue
  }
  uplevel #0 $words
  incr kept
}
puts "port_timing: $kept commands kept from $::env(PORT_TIMING_SDC), [dict size $port_clock] ports with a clock"

# Inputs arrive at time 0 without the SDC's clocks, as in write_timing_model,
# so no exception between the block's clocks applies to them. Each clock
# gets a twin that launches the inputs and is captured by that clock alone,
# so every check starts from an edge at time 0. Outputs keep their clock
# from the SDC.
set clock_ports {}
set clocks [all_clocks]
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
  create_clock -name arrival_[get_name $clock] -period [get_property $clock period]
}
foreach clock $clocks {
  foreach other $clocks {
    if {$other ne $clock} {
      set_false_path -from [get_clocks arrival_[get_name $clock]] -to $other
    }
  }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input" && $name ni $clock_ports} {
    foreach clock $clocks {
      set_input_delay 0 -clock arrival_[get_name $clock] -add_delay $port
    }
    lappend inputs $name
  } elseif {$direction eq "output"} {
    if {![dict exists $port_clock $name]} {
      error "port_timing: output $name has no output delay in the SDC"
    }
    set_output_delay 0 -clock [dict get $port_clock $name] $port
    lappend outputs $name
  }
}

# FIGURES
# The terms of a timing model, from the clock port's edge at time 0. Setup
# is the data arrival less the capture clock's latency plus the register's
# setup time, hold the latency less the arrival plus the hold time, each the
# largest over the port's endpoints. Clock-to-output is kept for each edge.
proc input_figure {port delay} {
  set worst ""
  set clocks {}
  foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    lappend clocks [get_name $clock]
    set arrival [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set check [$end margin]
    set margin [expr {$delay eq "max" ? $arrival - $latency + $check : $latency - $arrival + $check}]
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return [list [expr {$worst eq "" ? "-" : [format %.4f [sta::time_sta_ui $worst]]}] [lsort -unique $clocks]]
}

proc output_figure {port delay edge} {
  set found ""
  set clocks {}
  foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 4 -endpoint_path_count 4] {
    set clock [get_property $end startpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    lappend clocks [get_name $clock]
    set time [$end data_arrival_time]
    if {$found eq "" || ($delay eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  return [list [expr {$found eq "" ? "-" : [format %.4f [sta::time_sta_ui $found]]}] [lsort -unique $clocks]]
}

proc clock_list {clocks} {
  return [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "-"}]
}

set out [open $::env(PORT_TIMING_OUT) w]
puts $out "# port direction clocks setup hold rise_max rise_min fall_max fall_min, ns, flat at $corner"
puts $out "# netlist $::env(PORT_TIMING_NETLIST)"
puts $out "# parasitics $::env(PORT_TIMING_SPEF)"
puts $out "# constraints $::env(PORT_TIMING_SDC)"
foreach name [lsort $inputs] {
  set port [get_ports $name]
  lassign [input_figure $port max] setup setup_clocks
  lassign [input_figure $port min] hold hold_clocks
  puts $out "$name input [clock_list [concat $setup_clocks $hold_clocks]] $setup $hold - - - -"
}
foreach name [lsort $outputs] {
  set port [get_ports $name]
  set figures {}
  set launch {}
  foreach edge {rise fall} {
    foreach delay {max min} {
      lassign [output_figure $port $delay $edge] time launched
      lappend figures $time
      lappend launch {*}$launched
    }
  }
  puts $out "$name output [clock_list $launch] - - [join $figures { }]"
}

# CLOCK INSERTION
# The earliest and latest arrival of each edge at the clock's registers.
foreach clock $clocks {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 4
  set text [sta::redirect_string_end]
  set edge ""
  set latency {}
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> } $line -> found]} {
      set edge $found
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late] && $edge ne ""} {
      dict set latency $edge [list $late $early]
    }
  }
  if {![dict exists $latency rise] || ![dict exists $latency fall]} {
    error "port_timing: cannot read the latency of [get_name $clock]"
  }
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  puts $out "$port clock [get_name $clock] - - [dict get $latency rise] [dict get $latency fall]"
}
close $out
puts "port_timing: [llength $inputs] inputs, [llength $outputs] outputs and [llength $clocks] clocks written to $::env(PORT_TIMING_OUT)"
