# Placed cells of a database by class, for the planned-size figures.

set classes {logic ties spares scan_lockup clock_tree clock_gates clock_dummy_loads hold_buffers repair_buffers \
  antenna_diodes fill srams}

# CLASS OF A CELL
# From the signal types of the nets that the cell drives. A cell that drives
# a clock net belongs to the tree whatever its master, so a delay cell that
# sets the tree's arrival is never taken for a hold cell.
proc cell_class {name master type outputs} {
  if {"CLOCK" in $outputs} {
    if {[string match *lgcp* $master]} {
      return clock_gates
    }
    return clock_tree
  }
  if {[regexp {^spare_[0-9]+_} $name]} {
    return spares
  }
  if {[string match BLOCK* $type]} {
    return srams
  }
  if {$type eq "CORE_SPACER"} {
    return fill
  }
  if {$type eq "CORE_ANTENNACELL"} {
    return antenna_diodes
  }
  if {[string match clkload* $name]} {
    return clock_dummy_loads
  }
  if {[string match sg13g2_dlygate* $master]} {
    return hold_buffers
  }
  if {[string match sg13g2_buf_* $master]} {
    return repair_buffers
  }
  if {[string match sg13g2_tie* $master]} {
    return ties
  }
  if {[string match sg13g2_dllrq* $master]} {
    return scan_lockup
  }
  return logic
}

# Other scripts source this file for the classes alone.
if {[info exists cell_classes_only]} return

source scripts/spare_cells.tcl
read_db $::env(COUNT_DB)
set block [ord::get_db_block]

# CLASSES
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set spare_cells 0
set spare_ties 0
set spares_used 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend outputs [[$term getNet] getSigType]
    }
  }
  set type [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
  set class [cell_class [$inst getName] [$master getName] $type $outputs]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]

  if {[regexp {^(spare_[0-9]+)_(.+)$} [$inst getName] -> prefix role]} {
    if {[string match tie* $role]} {
      incr spare_ties
    } else {
      incr spare_cells
      if {[llength [spare_use $inst $prefix $role]]} {
        incr spares_used
      }
    }
  }
}

# REPORT
set placed 0
foreach class $classes {
  puts [format "%-20s %8d %12.1f um2" $class $count($class) $area($class)]
  if {$class ni {fill srams antenna_diodes}} {
    incr placed $count($class)
  }
}
puts [format "%-20s %8d" "placed cells" $placed]
puts "spares: $spare_cells spare cells and $spare_ties tie cells, $spares_used spare cells used"
if {$placed == 0} {
  error "cell_counts: no placed cells in $::env(COUNT_DB)"
}
