if {![file exists $::env(ECO1_FAULT_DB)]} {
  error "eco1_faults: $::env(ECO1_FAULT_DB) does not exist"
}
read_db $::env(ECO1_FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares of a master within 250 um of the register file's flop
# centroid, nearest first, as flow/eco1.tcl measures them.
set regs_x 0
set regs_y 0
set regs_count 0
foreach inst [$block getInsts] {
  if {[string match u_regs/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [centre $inst] x y
    incr regs_x $x
    incr regs_y $y
    incr regs_count
  }
}
set regs_x [expr {$regs_x / $regs_count}]
set regs_y [expr {$regs_y / $regs_count}]
proc near_free {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_[0-9]+_} [$inst getName]] || [[$inst getMaster] getName] ne $master_name} continue
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set output $term
      }
    }
    if {$output eq "" || [$output getNet] ne "NULL"} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $::regs_x) + abs($y - $::regs_y)}]
    if {$distance <= 250 * $::dbu} {
      lappend found [list $distance $inst $output]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lrange $entry 1 2}]
}

switch $::env(ECO1_FAULT) {
  covered {
    # A Metal2 wire of a net of its own runs over the output pin of the free
    # nand2 nearest the register file.
    lassign [lindex [near_free sg13g2_nand2_2] 0] inst output
    if {$inst eq ""} {
      error "eco1_faults: no free nand2 within reach"
    }
    set box [$output getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set net [odb::dbNet_create $block eco1_fault_cover]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer Metal2] ROUTED
    $encoder addPoint $x [expr {[$box yMin] - 2 * $dbu}]
    $encoder addPoint $x [expr {[$box yMax] + 2 * $dbu}]
    $encoder end
    puts "eco1_faults: Metal2 of eco1_fault_cover over [$inst getName]/[[$output getMTerm] getName]"
  }
  reach {
    # Every free nor2 within reach drives a net of its own, so ECO 1's nine
    # nor2 gates find none.
    set count 0
    foreach entry [near_free sg13g2_nor2_2] {
      lassign $entry inst output
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $output connect [odb::dbNet_create $block eco1_fault_used_$count]
      $inst setDoNotTouch $held
      incr count
    }
    puts "eco1_faults: $count free nor2 within reach now drive a net"
  }
  default {
    error "eco1_faults: unknown fault $::env(ECO1_FAULT)"
  }
}
write_db $::env(ECO1_FAULT_OUT)
