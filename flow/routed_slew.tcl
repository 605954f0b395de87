# Slew limits on routed wires, for the ECO stage (flow/eco.tcl).
# parse_slew_violators reads the pins of 'report_check_types -max_slew
# -violators' and fails on a VIOLATED line that it cannot read or on a
# count that differs from OpenSTA's own.
proc parse_slew_violators {report count} {
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed slew line: $line"
    }
  }
  if {[llength $pins] != $count} {
    error "eco: [llength $pins] slew violations parsed, $count counted"
  }
  return $pins
}
proc routed_slew_violators {} {
  tee -variable report -quiet {report_check_types -max_slew -violators}
  return [parse_slew_violators $report [sta::max_slew_violation_count]]
}
proc next_drive {master} {
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells ${base}_*] {
    set name [get_name $cell]
    if {[regexp "^${base}_(\[0-9\]+)\$" $name -> other] && $other > $size
        && ![get_property $cell dont_use] && ($best eq "" || $other < $best_size)} {
      set best $name
      set best_size $other
    }
  }
  return $best
}
