# The model and print steps run in sta, which lacks the OpenROAD command
# that flow/common.tcl uses to silence a database message.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
source flow/common.tcl

set step $::env(INTERFACE_STEP)
set table_file $report_dir/interfaces.tsv
if {[info exists ::env(INTERFACE_TABLE)]} {
  set table_file $::env(INTERFACE_TABLE)
}
set interfaces {{input ports} {output ports} {SRAM inputs} {SRAM outputs} reg-to-reg}
set sides {max setup min hold}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need_file {file} {
  if {![file readable $file]} {
    fail "$file does not exist"
  }
}

proc emit {args} {
  puts $::table [join $args \t]
}

# Endpoint and startpoint names decide the interface, so the flow's paths
# and sign-off's listing are sorted by the same rule.
proc interface_of {endpoint startpoint} {
  if {[dict exists $::ports $endpoint]} {
    return "output ports"
  }
  if {[dict exists $::ports $startpoint]} {
    return "input ports"
  }
  foreach sram $::srams {
    if {[string match $sram/* $endpoint]} {
      return "SRAM inputs"
    }
  }
  foreach sram $::srams {
    if {[string match $sram/* $startpoint]} {
      return "SRAM outputs"
    }
  }
  return reg-to-reg
}

proc keep_worst {name key slack} {
  upvar #0 $name worst
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
}

# Recovery and removal (the resets) are left out.
set timed_roles {setup hold {output setup} {output hold} {latch setup}}

# DESIGN SESSION
# The flow's own timing, sign-off's listing and each port's budget.
if {$step eq "design"} {
  set database $::env(INTERFACE_DB)
  need_file $database
  set listings {}
  if {[info exists ::env(INTERFACE_SIGNOFF)] && $::env(INTERFACE_SIGNOFF) ne ""} {
    foreach corner $::env(CORNERS) {
      set found [glob -nocomplain $::env(INTERFACE_SIGNOFF)/timing/func/${corner}_*/sta.tsv]
      if {[llength $found] != 1} {
        fail "sign-off: expected one func/${corner}_* listing under $::env(INTERFACE_SIGNOFF)/timing, found [llength $found]"
      }
      dict set listings $corner [lindex $found 0]
    }
  }
  set ::clock_tree_built 1
  read_libraries
  read_db $database
  extract_corners $report_dir/interfaces $::env(CORNERS)
  read_extracted_constraints $report_dir/interfaces $::env(CORNERS)

  set ::ports {}
  set all_ports {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    dict set all_ports [get_full_name $port] $direction
    if {$direction in {input output}} {
      dict set ::ports [get_full_name $port] $direction
    }
  }
  set ::srams [lmap inst [sram_instances] { $inst getName }]
  if {![llength $::srams]} {
    fail "no $::env(SRAM) instance in $database"
  }

  set ::table [open $table_file w]
  foreach clock [all_clocks] {
    emit clock [get_full_name $clock] [get_property $clock period]
  }
  dict for {port direction} $all_ports {
    emit port $port $direction
  }

  # The model session takes the loads and the uncertainty as the SDC set them.
  write_sdc -no_timestamp $report_dir/interfaces.sdc
  set sdc [open $report_dir/interfaces.sdc]
  foreach line [split [read $sdc] \n] {
    if {[string match "set_load *" $line]} {
      emit sdc $line
    }
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
      set uncertainty($clock,$check) $value
      emit sdc $line
    }
  }
  close $sdc

  # FLOW
  foreach corner $::env(CORNERS) {
    foreach {side check} $sides {
      set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end check_role] ni $timed_roles} continue
        set interface [interface_of [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
        keep_worst flow_worst [list $corner $check $interface] [get_property $end slack]
      }
    }
  }
  foreach key [array names flow_worst] {
    emit slack flow {*}$key $flow_worst($key)
  }

  # Budgets at the ports, each from the clock's edge at its port. An
  # output's required time is kept without the uncertainty, which the model
  # session adds again.
  foreach corner $::env(CORNERS) {
    dict for {port direction} $::ports {
      if {[sta::is_clock_src [sta::get_port_pin [get_ports $port]]]} continue
      set budget {}
      foreach side {max min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from [get_ports $port] -path_delay $side -scenes $corner]
        } else {
          set ends [find_timing_paths -to [get_ports $port] -path_delay $side -scenes $corner]
        }
        set end [lindex $ends 0]
        if {$end eq "" || [$end check_role] ni $timed_roles} {
          set budget {}
          break
        }
        if {$direction eq "input"} {
          set clock [get_full_name [get_property $end startpoint_clock]]
          lappend budget [get_property [lindex [get_property $end points] 0] arrival]
        } else {
          set clock [get_full_name [get_property $end endpoint_clock]]
          set required [sta::time_sta_ui [$end data_required_time]]
          if {$side eq "max"} {
            lappend budget [expr {$required + $uncertainty($clock,setup)}]
          } else {
            lappend budget [expr {$required - $uncertainty($clock,hold)}]
          }
        }
      }
      if {[llength $budget] == 2} {
        emit $direction $corner $port $clock {*}$budget
      }
    }
  }

  # SIGN-OFF
  # Its listing holds the worst path to each endpoint, as the flow's does.
  if {[dict size $listings]} {
    dict for {corner listing} $listings {
      set file [open $listing]
      set count 0
      while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
          fail "sign-off: cannot read '$line' in $listing"
        }
        lassign $fields - side role - slack endpoint startpoint
        if {$role ni $timed_roles} continue
        keep_worst signoff_worst [list $corner [dict get $sides $side] [interface_of $endpoint $startpoint]] $slack
        incr count
      }
      close $file
      if {!$count} {
        fail "sign-off: no timed endpoint in $listing"
      }
    }
    foreach key [array names signoff_worst] {
      emit slack signoff {*}$key $signoff_worst($key)
    }
  }
  close $::table
  exit 0
}

# Rows read back from the design session.
need_file $table_file
set file [open $table_file]
set rows [split [string trim [read $file]] \n]
close $file

# MODEL SESSION
# The Liberty model of one corner, in a top of its own, with the budgets
# that the design session found at each port. The clocks are propagated and
# reach the block's pins at 0. With an ideal clock the timer would take the
# model's clock tree delay off every check, as if the clock were given at
# the registers inside.
if {$step eq "model"} {
  set corner $::env(INTERFACE_CORNER)
  set model $::env(INTERFACE_MODEL)
  need_file $model
  define_corners $corner
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_liberty $model
  if {![llength [get_lib_cells -quiet */$::env(DESIGN_NAME)]]} {
    fail "$model has no cell $::env(DESIGN_NAME)"
  }

  set design_ports {}
  foreach row $rows {
    lassign [split $row \t] kind name direction
    if {$kind eq "port"} {
      dict set design_ports $name $direction
    }
  }

  # One bus or bit a line, as the model declares them. The model lists the
  # supply pins as inputs.
  set buses {}
  dict for {name direction} $design_ports {
    if {$direction ni {input output}} {
      set direction input
    }
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set bus_direction $base $direction
    } else {
      dict set buses $name {}
      dict set bus_direction $name $direction
    }
  }
  set wrapper $report_dir/interfaces_$corner.v
  set out [open $wrapper w]
  puts $out "module interface_top ([join [dict keys $buses] {, }]);"
  dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $out "  [dict get $bus_direction $base] ${range}$base;"
  }
  puts $out "  $::env(DESIGN_NAME) u_block ([join [lmap base [dict keys $buses] { format .%s(%s) $base $base }] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design interface_top

  # Every port of the design must be on the model, and no other.
  set model_ports {}
  foreach pin [get_pins u_block/*] {
    dict set model_ports [regsub {^u_block/} [get_full_name $pin] ""] 1
  }
  set missing [lmap name [dict keys $design_ports] { if {[dict exists $model_ports $name]} continue; set name }]
  set extra [lmap name [dict keys $model_ports] { if {[dict exists $design_ports $name]} continue; set name }]
  if {[llength $missing] || [llength $extra]} {
    fail "$model: [llength $missing] ports of the design missing ([lrange $missing 0 4]), [llength $extra] not in the design ([lrange $extra 0 4])"
  }

  foreach row $rows {
    lassign [split $row \t] kind name period
    if {$kind eq "clock"} {
      create_clock -name $name -period $period [get_ports $name]
    }
  }
  set_propagated_clock [all_clocks]

  # The SDC bounds the crossings between the clocks by set_max_delay, which
  # a model cannot carry, so they are left untimed here.
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] { list -group $clock }]]
  foreach row $rows {
    lassign [split $row \t] kind line
    if {$kind eq "sdc"} {
      eval $line
    }
  }

  set budgets 0
  foreach row $rows {
    lassign [split $row \t] kind row_corner name clock late early
    if {$row_corner ne $corner} continue
    if {$kind eq "input"} {
      set_input_delay -clock $clock -max $late [get_ports $name]
      set_input_delay -clock $clock -min $early [get_ports $name]
      incr budgets
    } elseif {$kind eq "output"} {
      set period [get_property [get_clocks $clock] period]
      set_output_delay -clock $clock -max [expr {$period - $late}] [get_ports $name]
      set_output_delay -clock $clock -min [expr {-$early}] [get_ports $name]
      incr budgets
    }
  }
  if {!$budgets} {
    fail "no port budget for the $corner corner in $table_file"
  }

  # An input's check ends on the block's pin, an output's on the top's port.
  set ::table [open $report_dir/interfaces_model_$corner.tsv w]
  foreach {side check} $sides {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $end endpoint]]
      set interface [expr {[string match u_block/* $endpoint] ? "input ports" : "output ports"}]
      keep_worst model_worst [list $corner $check $interface] [get_property $end slack]
    }
  }
  foreach key [array names model_worst] {
    emit slack model {*}$key $model_worst($key)
  }
  close $::table
  exit 0
}

# TABLE
if {$step eq "print"} {
  foreach corner $::env(CORNERS) {
    set model_file $report_dir/interfaces_model_$corner.tsv
    if {[file readable $model_file]} {
      set file [open $model_file]
      lappend rows {*}[split [string trim [read $file]] \n]
      close $file
    }
  }
  foreach row $rows {
    lassign [split $row \t] kind source corner check interface slack
    if {$kind eq "slack"} {
      set value($source,$corner,$check,$interface) $slack
    }
  }
  puts [format "%-14s %-6s %-6s %9s %9s %9s" interface corner check flow sign-off model]
  foreach interface $interfaces {
    foreach corner $::env(CORNERS) {
      foreach check {setup hold} {
        set line [format "%-14s %-6s %-6s" $interface $corner $check]
        foreach source {flow signoff model} {
          set key $source,$corner,$check,$interface
          if {[info exists value($key)]} {
            append line [format " %9.3f" $value($key)]
          } else {
            append line [format " %9s" -]
          }
        }
        puts $line
      }
    }
  }
  foreach interface $interfaces {
    foreach corner $::env(CORNERS) {
      foreach check {setup hold} {
        if {![info exists value(flow,$corner,$check,$interface)]} {
          fail "no $check path of $interface at the $corner corner in the flow's timing"
        }
      }
    }
  }
  exit 0
}

fail "unknown INTERFACE_STEP '$step'"
