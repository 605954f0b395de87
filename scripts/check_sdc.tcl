set sdc $::env(SDC_CHECK_SDC)
set failures 0

proc report {good message} {
  puts "[expr {$good ? "PASS" : "FAIL"}] $message"
  if {!$good} {
    incr ::failures
  }
}

# TEXT
# Only SDC commands and object queries, so that no tool of ours is needed.
set allowed {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_timing_derate
  set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
  set_disable_timing set_clock_gating_check set_ideal_network set_units group_path
}
set queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers current_design list}
set handle [open $sdc]
set text [read $handle]
close $handle
set command ""
set commands 0
set strange {}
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
  incr commands
  regexp {^\S+} $words name
  if {$name ni $allowed} {
    lappend strange $name
  }
  foreach {match query} [regexp -all -inline {(?:^|[\s\[])\[([A-Za-z_]\w*)} $words] {
    if {$query ni $queries} {
      lappend strange "\[$query"
    }
  }
  if {[regexp {(^|\s)\$|::env|\$\{} $words]} {
    lappend strange "variable in '[string range $words 0 60]'"
  }
}
set strange [lsort -unique $strange]
report [expr {$commands > 0 && ![llength $strange]}] \
  "$sdc: $commands commands[expr {[llength $strange] ? ", not SDC: [join [lrange $strange 0 4] {, }]" : ", all SDC"}]"

# READ
set corner $::env(SDC_CHECK_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SDC_CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
if {[info exists ::env(SDC_CHECK_SPEF)]} {
  read_spef $::env(SDC_CHECK_SPEF)
}
# Messages are caught as text; a pattern that matches nothing is only a
# warning in OpenSTA.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    return -code error $error
  }
  return $messages
}

if {[catch {captured [list read_sdc $sdc]} messages]} {
  report 0 "read_sdc stopped: $messages"
} else {
  set found [regexp -all -line -inline {^(?:Warning|Error).*$} $messages]
  report [expr {![llength $found]}] "read_sdc: [llength $found] warnings[expr {[llength $found] ? ", first: [lindex $found 0]" : ""}]"
}

# CONSTRAINED
if {[catch {captured {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}} messages]} {
  report 0 "check_setup stopped: $messages"
} else {
  set lines [regexp -all -line -inline {\S.*$} $messages]
  report [expr {![llength $lines]}] "check_setup: [expr {[llength $lines] ? "[llength $lines] lines, first: [lindex $lines 0]" : "nothing unconstrained or unclocked"}]"
  puts [format "worst setup slack %.3f ns, hold slack %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

puts "SDC [expr {$failures ? "FAIL ($failures)" : "PASS"}] $sdc"
flush stdout
if {$failures} {
  exit 1
}
