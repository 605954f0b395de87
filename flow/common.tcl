set stage_dir $::env(STAGE_DIR)

# The spare cells are dont_touch and joined to the supplies when they are
# added, so every later global_connect would warn once for each of them.
suppress_message ODB 383

set report_dir $::env(REPORT_DIR)
file mkdir $stage_dir $report_dir

# LIBRARIES
proc read_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

proc read_stage {name {spef_prefix ""}} {
  read_libraries
  read_db $::stage_dir/$name.odb
  if {$spef_prefix eq ""} {
    read_constraints
  } else {
    read_extracted_constraints $spef_prefix $::env(CORNERS)
  }
}

# CONSTRAINTS
# A pattern that matches nothing is only a warning in OpenSTA, so every
# message while reading the SDC fails the stage.
proc read_constraints {} {
  tee -variable messages -quiet [list read_sdc $::env(SDC_FILE)]
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) } $messages]} {
    error "constraints: $::env(SDC_FILE) gave warnings, see above"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc check_constraints {} {
  tee -variable messages -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks]
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "constraints: check_setup found unconstrained or unclocked logic, see above"
  }
}

# PARASITICS
# Sign-off scales the nominal extraction's wire capacitance by corner.
set ::wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# One nominal extraction, written as PREFIX_CORNER.spef for each corner.
# adjust_rc scales the extracted values, not the last adjusted ones.
proc extract_corners {spef_prefix corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach corner $corners {
    set scale [dict get $::wire_cap_scale $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef ${spef_prefix}_$corner.spef
  }
}

# extract_parasitics fills only the database: the timer sees no wire at all
# until the SPEF is read, one file for each corner. The SDC's port budgets
# count from the registers' clock arrival, so the parasitics come first. They
# are read again after the SDC, because the timer keeps the reduced nets that
# it built before the SDC's loads.
proc read_extracted_constraints {spef_prefix corners} {
  foreach corner $corners {
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
  read_constraints
  foreach corner $corners {
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
}

# MACROS
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM)} {
      lappend found $inst
    }
  }
  return $found
}

# The wrapper instance name before the macro, whatever the hierarchy separator.
proc sram_role {inst} {
  if {![regexp {^(u_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> role]} {
    error "macros: unexpected SRAM instance [$inst getName]"
  }
  return $role
}

# REPORTS
proc report_stage_timing {stage} {
  set file $::report_dir/timing.rpt
  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set clocks [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]
  set summary [format "%s: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns (%s corners, %s clocks)" \
    $stage [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [sta::time_sta_ui $hold] $::env(CORNERS) $clocks]
  puts $summary
  set out [open $file w]
  puts $out $summary
  close $out
  foreach group {clk reg_clk asynchronous {path delay}} {
    report_checks -path_delay max -path_group [list $group] -group_path_count 20 -format end >> $file
  }
  report_checks -path_delay max -path_group clk -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
  foreach group {clk reg_clk} {
    report_checks -path_delay min -path_group [list $group] -group_path_count 10 -format end >> $file
  }
  report_units_by_slack $::report_dir/units.rpt
}

# Worst setup slack by the unit that starts and the unit that ends each
# path, over the worst 2000 endpoints of clk.
proc report_units_by_slack {file} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count 2000 -endpoint_path_count 1] {
    set from [unit_of [get_full_name [get_property $path startpoint]]]
    set to [unit_of [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    set key "$from -> $to"
    if {![dict exists $worst $key]} {
      dict set worst $key [list $slack 1 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    } else {
      lassign [dict get $worst $key] least count start end
      dict set worst $key [list $least [incr count] $start $end]
    }
  }
  set out [open $file w]
  puts $out [format "%-45s %9s %9s  %s" "start unit -> end unit" "worst ns" "endpoints" "worst path"]
  foreach key [lsort -command [list compare_worst $worst] [dict keys $worst]] {
    lassign [dict get $worst $key] least count start end
    puts $out [format "%-45s %9.3f %9d  %s -> %s" $key $least $count $start $end]
  }
  close $out
}

proc compare_worst {worst a b} {
  return [expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}]
}

proc unit_of {name} {
  if {[llength [get_ports -quiet $name]]} {
    return "port $name"
  }
  set name [regsub {/[^/]+$} $name ""]
  if {[regexp {^([^/.]+)[/.]} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

# ANTENNA REPAIR
# The router's repair cannot join a diode to a dont_touch net (ODB-0373
# stops the session), and the planned trees' nets are held that way. They
# are released for the repair alone, so that a tree net takes its diode in
# the place that its leaves keep free, and held again before any repair
# could buffer them. Spare nets stay held.
proc repair_antennas_on_held_nets {args} {
  set released {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && ![string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
      lappend released $net
    }
  }
  set failed [catch {repair_antennas {*}$args} message]
  foreach net $released {
    $net setDoNotTouch 1
  }
  if {$failed} {
    error $message
  }
  return [llength $released]
}
