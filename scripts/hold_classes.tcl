# Hold buffers of a database by the class of the path they lengthen.
set cell_classes_only 1
source scripts/cell_counts.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# The source of a net, through buffers: an input port or a cell.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port"
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    if {![is_buffer $driver]} {
      return [$driver getName]
    }
    set net [input_net $driver]
  }
  return "none"
}

# The endpoints of a net, through buffers and up to six levels of logic:
# SRAM pins, output ports, clock-gate enables, scan and data pins of flops.
proc sinks_of {net {depth 0}} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks port
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend sinks sram
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
      lappend sinks [expr {[[$term getMTerm] getName] eq "SCD" ? "scan" : "flop"}]
    } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
      lappend sinks gate
    } elseif {$depth < 6} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[sinks_of $next [expr {[is_buffer $inst] ? $depth : $depth + 1}]]
      }
    } else {
      lappend sinks logic
    }
  }
  return [lsort -unique $sinks]
}

# CLASSES
# Hold cells are those that cell_counts.tcl classes as hold buffers, and the
# spare delay cells that a change has taken.
set total 0
set idle_spares 0
set used_spares 0
set clock_delays {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend outputs [[$term getNet] getSigType]
    }
  }
  set type [expr {[[$inst getMaster] isBlock] ? "BLOCK" : [[$inst getMaster] getType]}]
  set category [lindex [cell_class [$inst getName] $master $type $outputs] 0]
  set net [output_net $inst]
  if {$category eq "clock_tree"} {
    if {[string match sg13g2_dlygate* $master]} {
      lappend clock_delays "[$inst getName] ($master)"
    }
    continue
  }
  if {$category eq "spares"} {
    if {![string match sg13g2_dlygate* $master]} continue
    if {$net eq "NULL"} {
      incr idle_spares
      continue
    }
    incr used_spares
  } elseif {$category ne "hold_buffers"} {
    continue
  } elseif {$net eq "NULL"} {
    error "hold_classes: hold cell [$inst getName] drives no net"
  }
  set upstream [input_net $inst]
  if {$upstream ne "NULL"} {
    foreach term [$upstream getITerms] {
      if {[$term isOutputSignal] && [string match sg13g2_dlygate* [[[$term getInst] getMaster] getName]]} {
        set upstream NULL
      }
    }
  }
  incr total
  set source [source_of [input_net $inst]]
  set from [expr {$source eq "port" ? "input port" : "register"}]
  set sinks [sinks_of [output_net $inst]]
  set to logic
  foreach kind {sram port gate scan flop} {
    if {$kind in $sinks} {
      set to $kind
      break
    }
  }
  incr class([list $from $to])
}
puts [format "%-16s %-24s %6s" from to buffers]
foreach key [lsort [array names class]] {
  puts [format "%-16s %-24s %6d" [lindex $key 0] [lindex $key 1] $class($key)]
}
puts [format "%-41s %6d" total $total]
puts "spare delay cells in use, counted: $used_spares"
puts "spare delay cells not in use, not counted: $idle_spares"
puts "clock tree delay cells, not counted: [llength $clock_delays] [join $clock_delays {, }]"
