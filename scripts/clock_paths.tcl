source flow/common.tcl

# Where a tree's late sinks hang: every sink of clk at one corner, grouped
# by its branch (the clock gate it hangs under, or the ungated register
# tree clk_regs, or the clk trunk itself), with the clock path of the
# latest sink cell by cell. A diagnostic for comparing two layouts of one
# tree, not a check: it passes or fails nothing.
#
# CLOCK_PATHS_DB     the database
# CLOCK_PATHS_SPEF   its parasitics for the corner (the hand-off SPEF)
# CLOCK_PATHS_CORNER slow or fast
# CLOCK_PATHS_REPORT the report; CLOCK_PATHS_SINKS, if set, every sink

set corner $::env(CLOCK_PATHS_CORNER)
set ::env(CORNERS) $corner
read_libraries
foreach name {CLOCK_PATHS_DB CLOCK_PATHS_SPEF} {
  if {![file exists $::env($name)]} {
    error "clock_paths: $name $::env($name) does not exist"
  }
}
read_db $::env(CLOCK_PATHS_DB)
set ::clock_tree_built 1
set ::env(MODE) func
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_PATHS_SPEF)

# The mean of the early and late rising arrival, as in clock_tree.tcl.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The drivers from a sink's clock pin up to the port: a list of
# {cell master arrival x y loads net}, nearest first.
proc clock_path {pin} {
  set path {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set loads [expr {[llength [get_pins -of_objects $net]] - 1}]
    lappend path [list [get_full_name $cell] [get_property $cell ref_name] [arrival $driver] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] $loads [get_full_name $net]]
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        set pin $input
      }
    }
    if {$pin eq ""} break
  }
  return $path
}

proc branch_of {path} {
  foreach step $path {
    if {[string match *slgcp* [lindex $step 1]]} {
      return "gate [lindex $step 0]"
    }
    if {[lindex $step 6] eq "clk_regs"} {
      return "tree clk_regs"
    }
  }
  return "trunk clk"
}

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] ne "A_CLK"} continue
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} continue
  set time [arrival $pin]
  if {$time eq ""} continue
  set path [clock_path $pin]
  lappend sinks [list $time [get_full_name $pin] [branch_of $path] [lindex $path 0 0] $path]
}
set sinks [lsort -real -index 0 $sinks]
if {![llength $sinks]} {
  error "clock_paths: no sink of clk has an arrival"
}

set report [open $::env(CLOCK_PATHS_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "clock paths of clk in $::env(CLOCK_PATHS_DB)"
say "$corner corner, parasitics $::env(CLOCK_PATHS_SPEF), mean of early and late rising arrival in ns"
say [format "sinks %d, %.3f to %.3f" [llength $sinks] [lindex $sinks 0 0] [lindex $sinks end 0]]

# BRANCHES, latest first
array set times {}
foreach sink $sinks {
  lappend times([lindex $sink 2]) [lindex $sink 0]
}
set rows {}
foreach branch [array names times] {
  set values [lsort -real $times($branch)]
  lappend rows [list [lindex $values end] [lindex $values 0] [llength $values] $branch]
}
say ""
say "branches, by latest sink (the 12 latest)"
say [format "%-60s %6s %7s %7s" branch sinks min max]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 11] {
  lassign $row latest earliest count branch
  say [format "%-60s %6d %7.3f %7.3f" $branch $count $earliest $latest]
}
say ""
say "branches, by earliest sink (the 12 earliest)"
say [format "%-60s %6s %7s %7s" branch sinks min max]
foreach row [lrange [lsort -real -increasing -index 1 $rows] 0 11] {
  lassign $row latest earliest count branch
  say [format "%-60s %6d %7.3f %7.3f" $branch $count $earliest $latest]
}
if {[info exists times(tree\ clk_regs)]} {
  set values [lsort -real $times(tree\ clk_regs)]
  set spares 0
  foreach sink $sinks {
    if {[lindex $sink 2] eq "tree clk_regs" && [string match spare_* [lindex $sink 1]]} {
      incr spares
    }
  }
  say [format "%-60s %6d %7.3f %7.3f  (%d spare flops)" "tree clk_regs" [llength $values] \
    [lindex $values 0] [lindex $values end] $spares]
}

# LATEST SINKS AND THE PATH OF THE LATEST
say ""
say "latest sinks"
foreach sink [lrange $sinks end-9 end] {
  say [format "%7.3f  %-60s %s" [lindex $sink 0] [lindex $sink 1] [lindex $sink 3]]
}
say ""
say "clock path of [lindex $sinks end 1], sink first"
say [format "%-48s %-22s %7s %9s %9s %5s" driver master arrival "x um" "y um" loads]
foreach step [lindex $sinks end 4] {
  lassign $step cell master time x y loads
  say [format "%-48s %-22s %7.3f %9.2f %9.2f %5d" $cell $master $time $x $y $loads]
}
say ""
say "clock path of [lindex $sinks 0 1], sink first"
say [format "%-48s %-22s %7s %9s %9s %5s" driver master arrival "x um" "y um" loads]
foreach step [lindex $sinks 0 4] {
  lassign $step cell master time x y loads
  say [format "%-48s %-22s %7.3f %9.2f %9.2f %5d" $cell $master $time $x $y $loads]
}
close $report

if {[info exists ::env(CLOCK_PATHS_SINKS)] && $::env(CLOCK_PATHS_SINKS) ne ""} {
  set out [open $::env(CLOCK_PATHS_SINKS) w]
  foreach sink [lsort -index 1 $sinks] {
    puts $out [format "%s %.4f %s %s" [lindex $sink 1] [lindex $sink 0] [string map {" " :} [lindex $sink 2]] [lindex $sink 3]]
  }
  close $out
}
