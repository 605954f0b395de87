source flow/common.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_BASE_DB)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/wire_shapes.tcl

# The database keeps a bus bit's brackets escaped in instance names.
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name in the base"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

# TAPS IN THE BASE
# Every input of the change is a register output of the register bridge or
# the register file, or a net found from one, so no synthesized net name is
# relied on.
for {set bit 0} {$bit < 8} {incr bit} {
  set tap(a$bit) [pin_net [find_inst "u_bridge.bridge_address\[$bit\]\$_DFF_P_"] Q]
}
set tap(write) [pin_net [find_inst "u_bridge.bridge_write\$_DFF_P_"] Q]
set tap(wdata5) [pin_net [find_inst "u_bridge.bridge_write_data\[5\]\$_DFF_P_"] Q]

# The access is the enable of the clock gate of the read data register,
# found by following core_read_data[0]'s clock back through the tree.
set net [pin_net [find_inst "u_regs/core_read_data\[0\]\$_SDFF_PN0_"] CLK]
set gate ""
for {set level 0} {$level < 20 && $gate eq ""} {incr level} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} {
    error "eco1: the read data clock [$net getName] has no driver"
  }
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    set gate $driver
  } elseif {[regexp {^sg13g2_buf_} $master]} {
    set net [pin_net $driver A]
  } else {
    error "eco1: $master [$driver getName] on the read data clock"
  }
}
if {$gate eq ""} {
  error "eco1: no clock gate found ahead of core_read_data"
}
set tap(access) [pin_net $gate GATE]
puts "eco1: access taken from [$gate getName]/GATE, net [$tap(access) getName]"

foreach bit {5 8 9} {
  set read_flop($bit) [find_inst "u_regs/core_read_data\[$bit\]\$_SDFF_PN0_"]
  set tap(read$bit) [pin_net $read_flop($bit) D]
}

# GATE-LEVEL CHANGE
# ADDRESS_REFUSED is set by a write access to an address that is not one
# of the six writable registers, and cleared by a write of 1 to STATUS bit
# 5. The two terms exclude each other, so the flag's next state can be
# ~clear & (set | flag). Bits 8 and 9 of the read data swap places at
# register index 0, where only ID reads a value, which moves the ID's
# revision from 0x01 to 0x02. name, spare kind, inputs by pin
set gates {
  upper_clear_a      nor2  {A a7 B a6}
  upper_clear_b      nor2  {A a5 B a1}
  upper_set          nand2 {A upper_clear_a B upper_clear_b}
  listed             nor2  {A upper_set B a0}
  index_43_clear     nor2  {A a4 B a3}
  index_43_any       inv   {A index_43_clear}
  index_zero         nor2  {A index_43_any B a2}
  index_43_not_both  nand2 {A a4 B a3}
  index_writable     mux2  {A0 index_43_any A1 index_43_not_both S a2}
  write_access_n     nand2 {A access B write}
  flag_set           a21oi {A1 listed A2 index_writable B1 write_access_n}
  index_six          nor2  {A index_43_not_both B a2}
  status_select_n    nand2 {A listed B index_six}
  status_select      inv   {A status_select_n}
  clear_term_n       nand2 {A status_select B wdata5}
  flag_clear         nor2  {A write_access_n B clear_term_n}
  flag_hold_n        nor2  {A flag_set B flag}
  flag_next          nor2  {A flag_clear B flag_hold_n}
  read5_n            a21oi {A1 status_select A2 flag B1 read5}
  read5_new          inv   {A read5_n}
  read8_new          mux2  {A0 read8 A1 read9 S index_zero}
  read9_new          mux2  {A0 read9 A1 read8 S index_zero}
}

# register pin, gate that drives it
set sinks [list $read_flop(5) D read5_new $read_flop(8) D read8_new $read_flop(9) D read9_new]
set output_pin {inv Y nand2 Y nor2 Y a21oi Y o21ai Y mux2 X xor2 X delay X}

# FREE SPARES
set kinds {sg13g2_inv_2 inv sg13g2_nand2_2 nand2 sg13g2_nor2_2 nor2 sg13g2_a21oi_1 a21oi sg13g2_o21ai_1 o21ai
  sg13g2_mux2_1 mux2 sg13g2_xor2_1 xor2 sg13g2_dlygate4sd3_1 delay sg13g2_antennanp diode sg13g2_sdfrbpq_1 flop}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tie_net {net} {
  return [regexp {^spare_[0-9]+_(low_[0-9]+|high)$} [$net getName]]
}

# A spare is free while every input sits on its group's ties and its
# output drives nothing; a spare flop while its D is tied.
proc is_free {inst kind} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    set pin [[$term getMTerm] getName]
    if {$kind eq "flop"} {
      if {$pin eq "D" && ($net eq "NULL" || ![is_tie_net $net])} {
        return 0
      }
    } elseif {[$term isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net ne "NULL" && ![is_tie_net $net]} {
      return 0
    }
  }
  return 1
}

foreach {master kind} $kinds {
  set free($kind) {}
}
set spare_total 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} continue
  incr spare_total
  set kind [dict get $kinds $master]
  if {[is_free $inst $kind]} {
    lappend free($kind) $inst
  }
}
if {$spare_total == 0} {
  error "eco1: the base has no spare cells"
}
puts "eco1: $spare_total spare cells in the base"

# COVERED OUTPUTS
# The base is routed with Metal2 obstructions over the spare outputs, so no
# other net's Metal2 may lie over one. A spare covered all the same could
# not be reached without a short, and a base with such spares is refused
# rather than worked round. Wires of the spares' own ties don't count,
# since a used spare's ties are routed again.
set bin [expr {20 * $dbu}]
array set pin_boxes {}
foreach {master kind} $kinds {
  if {$kind in {flop diode}} continue
  foreach inst $free($kind) {
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      foreach geometry [$term getGeometries] {
        lassign $geometry layer rect
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        lappend pin_boxes([expr {[$rect xMin] / $bin}],[expr {[$rect yMin] / $bin}]) [list $inst $box]
      }
    }
  }
}

proc near_pins {x1 y1 x2 y2} {
  set found {}
  for {set column [expr {$x1 / $::bin - 1}]} {$column <= $x2 / $::bin} {incr column} {
    for {set row [expr {$y1 / $::bin - 1}]} {$row <= $y2 / $::bin} {incr row} {
      if {[info exists ::pin_boxes($column,$row)]} {
        lappend found {*}$::pin_boxes($column,$row)
      }
    }
  }
  return $found
}

# Metal2 of a wire: segments, the Metal2 boxes of its vias and its patches.
proc metal2_rects {block wire} {
  set tech [[$block getDataBase] getTech]
  set rects {}
  foreach shape [wire_shapes $wire] {
    lassign $shape kind name
    if {$kind eq "via"} {
      lassign $shape kind name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        set via [$block findVia $name]
      }
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "Metal2"} {
          lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {$name eq "Metal2"} {
      lappend rects [lrange $shape 2 5]
    }
  }
  return $rects
}

# Nets are screened on their path shapes, and a net that comes near a free
# spare's output is read in full.
set covered {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [is_tie_net $net]} continue
  set near 0
  $paths begin $wire
  while {!$near && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[llength [near_pins [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]} {
        set near 1
        break
      }
    }
  }
  if {!$near} continue
  foreach rect [metal2_rects $block $wire] {
    lassign $rect x1 y1 x2 y2
    foreach entry [near_pins $x1 $y1 $x2 $y2] {
      lassign $entry inst box
      lassign $box px1 py1 px2 py2
      if {$x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
        dict set covered [$inst getName] [$net getName]
      }
    }
  }
}
if {[dict size $covered]} {
  set first [lindex [dict keys $covered] 0]
  error "eco1: [dict size $covered] free spares have another net's Metal2 over their output pin, first $first under [dict get $covered $first]"
}
puts "eco1: no free spare has another net's Metal2 over its output pin"

# REACH
# Every cell of the change stands within 250 um of the centroid of the
# register file's flops, measured along x and y between cell centres, to
# keep the new wires short.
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
set reach [expr {250 * $dbu}]

proc from_regs {inst} {
  lassign [centre $inst] x y
  return [expr {abs($x - $::regs_x) + abs($y - $::regs_y)}]
}

set counts {}
foreach {master kind} $kinds {
  set free($kind) [lmap inst $free($kind) {expr {[from_regs $inst] <= $reach ? $inst : [continue]}}]
  lappend counts "[llength $free($kind)] $kind"
}
puts [format "eco1: register file centroid at %.2f, %.2f um; free spares within %.0f um: %s" \
  [expr {$regs_x / double($dbu)}] [expr {$regs_y / double($dbu)}] [expr {$reach / double($dbu)}] [join $counts {, }]]

# PLACES OF THE TAPS
# A tap's place is its driver's output pin, a sink's its input pin.
proc net_driver_place {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lassign [$term getAvgXY] found x y
      return [list $x $y]
    }
  }
  error "eco1: net [$net getName] has no driver"
}
foreach role [array names tap] {
  set place($role) [net_driver_place $tap($role)]
}
foreach {flop pin gate} $sinks {
  lassign [[$flop findITerm $pin] getAvgXY] found x y
  lappend sink_places($gate) [list $x $y]
}

# THE FLOP
# The flag's flop is the free spare flop nearest the status register.
set status_x 0
set status_y 0
for {set bit 0} {$bit < 5} {incr bit} {
  lassign [centre [find_inst "u_regs/status\[$bit\]\$_DFF_PN0_"]] x y
  incr status_x $x
  incr status_y $y
}
set status_x [expr {$status_x / 5}]
set status_y [expr {$status_y / 5}]
set best ""
foreach inst $free(flop) {
  lassign [centre $inst] x y
  set distance [expr {abs($x - $status_x) + abs($y - $status_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "eco1: no free spare flop within reach of the register file"
}
set flag_flop $best
set tap(flag) [pin_net $flag_flop Q]
puts [format "eco1: flag flop %s, %.1f um from the status register" [$flag_flop getName] [expr {$best_distance / double($dbu)}]]

# THE FLAG'S RESET
# A spare flop whose RESET_B is already on a leaf of the core reset tree
# keeps it, and the reset then adds no load to any net. One whose RESET_B is
# tied joins the nearest of the register file's reset nets that can take
# one more load within the kit's fanout of 8. The tree is traced back
# through its buffers, and its root must be driven from u_core_reset within
# a few gates (the scan bypass of the synchronizer stands between them).
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc core_reset_root {net} {
  for {set level 0} {$level < 30} {incr level} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} break
    set net [pin_net $inst A]
  }
  set root $net
  set front [list $inst]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach inst $front {
      if {[regexp {^u_core_reset[./]} [$inst getName]]} {
        return $root
      }
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set driver [net_driver [$term getNet]]
        if {$driver ne ""} {
          lappend next [$driver getInst]
        }
      }
    }
    set front $next
  }
  return ""
}

set flag_reset [[$flag_flop findITerm RESET_B] getNet]
if {$flag_reset eq "NULL"} {
  error "eco1: [$flag_flop getName]/RESET_B is not connected"
}
set reset_kept 0
if {![is_tie_net $flag_reset]} {
  set root [core_reset_root $flag_reset]
  if {$root eq ""} {
    error "eco1: [$flag_flop getName]/RESET_B is on [$flag_reset getName], neither a spare tie nor a leaf of the core reset tree"
  }
  set reset_kept 1
  set tap(reset) $flag_reset
  puts "eco1: reset kept on [$flag_reset getName], a leaf of the core reset tree from [$root getName]"
} else {
  set best ""
  lassign [centre $flag_flop] flag_x flag_y
  foreach inst [$block getInsts] {
    if {![string match u_regs/* [$inst getName]]} continue
    set term [$inst findITerm RESET_B]
    if {$term eq "NULL" || [set net [$term getNet]] eq "NULL" || [regexp {tie} [$net getName]]} continue
    set loads 0
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } else {
        incr loads
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] || $loads >= 8} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no reset net of the register file can take another load"
  }
  set tap(reset) $best
  puts [format "eco1: reset taken from %s, driver %.1f um from the flag's flop" [$best getName] [expr {$best_distance / double($dbu)}]]
}
set place(flag) [centre $flag_flop]
set place(flag_next) [centre $flag_flop]

# SPARE CHOICE
# Each gate wants the centroid of what it connects to: its taps and sinks,
# and the gates next to it where they stand so far. Gates take the nearest
# free spare of their kind in turn, and a few rounds let the chain settle.
# Short nets keep the antenna ratio and the added delay low; hold is
# checked on the routed result.
proc neighbours {name} {
  set found {}
  foreach {gate kind inputs} $::gates {
    if {$gate eq $name} {
      foreach {pin source} $inputs {
        lappend found $source
      }
    } else {
      foreach {pin source} $inputs {
        if {$source eq $name} {
          lappend found $gate
        }
      }
    }
  }
  return $found
}

foreach {gate kind inputs} $gates {
  set place($gate) [list $status_x $status_y]
}
for {set round 0} {$round < 6} {incr round} {
  set pairs {}
  foreach {gate kind inputs} $gates {
    set points {}
    foreach other [neighbours $gate] {
      lappend points $place($other)
    }
    if {[info exists sink_places($gate)]} {
      lappend points {*}$sink_places($gate)
    }
    if {$gate eq "flag_next"} {
      lappend points $place(flag)
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set want_x [expr {$sum_x / [llength $points]}]
    set want_y [expr {$sum_y / [llength $points]}]
    foreach inst $free($kind) {
      lassign [centre $inst] x y
      lappend pairs [list [expr {abs($x - $want_x) + abs($y - $want_y)}] $gate $inst]
    }
  }
  # Closest pairs first, over all gates at once.
  set taken {}
  set placed {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance gate inst
    if {[dict exists $placed $gate] || [lsearch -exact $taken $inst] >= 0} continue
    dict set placed $gate $inst
    lappend taken $inst
  }
  foreach {gate kind inputs} $gates {
    if {![dict exists $placed $gate]} {
      error "eco1: no free $kind spare within [expr {$reach / $dbu}] um of the register file left for $gate"
    }
    set spare($gate) [dict get $placed $gate]
    set place($gate) [centre $spare($gate)]
  }
}

# RECONNECTION
# A spare's own ties lose its inputs; those nets change as well. dont_touch
# is lifted only while a cell's pins are moved. Each net keeps the pins it
# gained, and whether it lost one.
set changed {}
set gained {}
set lost {}
proc note_changed {net} {
  if {[lsearch -exact $::changed $net] < 0} {
    lappend ::changed $net
  }
}
proc move_pin {inst pin net} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $old_held
    note_changed $old
    dict set ::lost $old 1
  }
  $term connect $net
  $inst setDoNotTouch $held
  note_changed $net
  dict lappend ::gained $net $term
}

set base_nets [lmap role [array names tap] {set tap($role)}]
foreach {gate kind inputs} $gates {
  set tap($gate) [odb::dbNet_create $block eco1_$gate]
}
foreach {gate kind inputs} $gates {
  set inst $spare($gate)
  foreach {pin source} $inputs {
    move_pin $inst $pin $tap($source)
  }
  move_pin $inst [dict get $output_pin $kind] $tap($gate)
}
move_pin $flag_flop D $tap(flag_next)
if {!$reset_kept} {
  move_pin $flag_flop RESET_B $tap(reset)
}
foreach {flop pin gate} $sinks {
  move_pin $flop $pin $tap($gate)
}
note_changed $tap(flag)
if {$reset_kept && [lsearch -exact $changed $tap(reset)] >= 0} {
  error "eco1: the kept reset net [$tap(reset) getName] changed"
}

# SLEW OF THE TAPPED NETS
# A base net's driver was sized for its base loads. The change's pins are
# weighed on placement parasitics against an aim of 90% of each pin's own
# transition limit: a tapped net whose slack to that aim at the slow corner
# is below 0.25 ns takes its new pins through a pair of free spare
# inverters next to its driver. The margin covers the estimate's error
# against the extraction, which reached 0.22 ns on a branch to a kept wire
# (runs/eco1.rst). The repair rounds check the extraction against the same
# aim after routing (flow/eco1_repair.tcl) and name here, in ECO_PAIR_NETS,
# the nets that must take a pair in the next session, new nets of the
# change among them. Sizing is no way out in a metal-only ECO: a base cell
# keeps its master, and each spare kind comes in one drive strength only.
source flow/eco_slew.tcl
set slew_aim 0.9
set slew_margin 0.25
set pair_names [regexp -all -inline {\S+} [expr {[info exists ::env(ECO_PAIR_NETS)] ? $::env(ECO_PAIR_NETS) : ""}]]
proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "eco1: net [$net getName] has no driver"
}

estimate_parasitics -placement
set tapped {}
set named {}
foreach role [lsort [array names tap]] {
  set net $tap($role)
  if {![dict exists $gained $net]} continue
  set listed [expr {[$net getName] in $pair_names}]
  if {$net ni $base_nets && !$listed} continue
  dict set tapped $role [list $net [worst_slew $net] [lindex [net_slew_aim $net slow $slew_aim] 0] $listed]
  if {$listed} {
    lappend named [$net getName]
  }
}
foreach name $pair_names {
  if {$name ni $named} {
    error "eco1: ECO_PAIR_NETS names $name, which is no net of the change with new pins"
  }
}
set paired {}
set used [lmap gate [array names spare] {set spare($gate)}]
dict for {role entry} $tapped {
  lassign $entry net slew slack listed
  if {$slack >= $slew_margin && !$listed} continue
  lassign [[driver_term $net] getAvgXY] found driver_x driver_y
  set pair {}
  foreach step {0 1} {
    set best ""
    foreach inst $free(inv) {
      if {$inst in $used} continue
      lassign [centre $inst] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco1: no free inverter pair within reach for [$net getName]"
    }
    lappend pair $best
    lappend used $best
  }
  set terms [lmap term [dict get $gained $net] {expr {[$term isOutputSignal] ? [continue] : $term}}]
  lassign $pair first second
  set inverted [odb::dbNet_create $block eco1_${role}_inverted]
  set buffered [odb::dbNet_create $block eco1_${role}_buffered]
  set lost_before [dict exists $lost $net]
  dict unset gained $net
  foreach term $terms {
    move_pin [$term getInst] [[$term getMTerm] getName] $buffered
  }
  if {!$lost_before} {
    dict unset lost $net
  }
  move_pin $first A $net
  move_pin $first Y $inverted
  move_pin $second A $inverted
  move_pin $second Y $buffered
  lassign [centre $first] x y
  dict set paired $role [list $net $first $second [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
}
if {[dict size $paired]} {
  estimate_parasitics -placement
}
set out [open $report_dir/tapped_slew.rpt w]
puts $out [format "%-26s %-34s %9s %9s %6s %9s  %s" net driver slew aim_slack named after pair]
dict for {role entry} $tapped {
  lassign $entry net slew slack listed
  set driver [driver_term $net]
  set pair ""
  set after ""
  if {[dict exists $paired $role]} {
    lassign [dict get $paired $role] net first second distance
    set pair [format "%s %s, %.1f um from the driver" [$first getName] [$second getName] $distance]
    set after [format %.3f [worst_slew [[$second findITerm Y] getNet]]]
  }
  puts $out [format "%-26s %-34s %9.3f %9.3f %6s %9s  %s" [$net getName] \
    "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $slew $slack [expr {$listed ? "yes" : "no"}] $after $pair]
}
close $out
puts [exec cat $report_dir/tapped_slew.rpt]
puts [format "eco1: estimated slew at the slow corner, %d of %d nets take an inverter pair (%d named by the repair rounds, the others under %.2f ns of slack to %.0f%% of the limit)" \
  [dict size $paired] [dict size $tapped] [llength $named] $slew_margin [expr {100 * $slew_aim}]]

# SPARES USED
set report [open $report_dir/spares_used.rpt w]
puts $report [format "%-18s %-6s %-20s %9s %9s %9s" gate kind spare x_um y_um from_regs]
set rows [concat $gates [list flag flop {}]]
dict for {role entry} $paired {
  lassign $entry net first second
  lappend rows "${role}_pair_in" inv $first "${role}_pair_out" inv $second
}
set farthest 0
foreach {gate kind inputs} $rows {
  if {$gate eq "flag"} {
    set inst $flag_flop
  } elseif {[info exists spare($gate)]} {
    set inst $spare($gate)
  } else {
    set inst $inputs
  }
  lassign [centre $inst] x y
  set distance [from_regs $inst]
  set farthest [expr {max($farthest, $distance)}]
  puts $report [format "%-18s %-6s %-20s %9.2f %9.2f %9.1f" $gate $kind [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
}
close $report
puts [exec cat $report_dir/spares_used.rpt]
if {$farthest > $reach} {
  error "eco1: a cell of the change stands [expr {$farthest / double($dbu)}] um from the register file"
}
puts [format "eco1: every cell of the change within %.1f um of the register file" [expr {$farthest / double($dbu)}]]

# Every changed net must stay within the kit's fanout limit.
foreach net $changed {
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    error "eco1: [$net getName] drives $loads loads after the change, more than 8"
  }
}

# A tie whose every load has moved keeps its net with no wire. Such a net
# has nothing to route, so it is held with the others.
set emptied {}
set kept {}
set removed {}
foreach net $changed {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    lappend kept $net
    continue
  }
  lappend emptied [$net getName]
  if {[$net getWire] ne "NULL"} {
    lappend removed {*}[wire_shapes [$net getWire]]
    odb::dbWire_destroy [$net getWire]
  }
}
set changed $kept
puts "eco1: ties left without loads: $emptied"
puts "eco1: [llength $changed] nets changed: [lmap net $changed {$net getName}]"

# KEPT WIRES
# A net that only gained pins keeps its base wire and is routed on a branch
# to them (flow/eco_route.tcl). Any other changed net loses its wire and is
# routed in full, and so does a net named in ECO_WHOLE_NETS, whose branch
# the router left with a violation in an earlier session, or one without a
# pin that has room for the branch's via. The last test is the router's
# own, made here so that the masks are known before routing.
#
# A named net whose base wire reaches Via4 or above keeps its wire all the
# same, because routing it in full would change a frozen mask. Its branch
# starts from the next pin with room instead, one further for each time
# ECO_WHOLE_NETS names it.
set whole [regexp -all -inline {\S+} [expr {[info exists ::env(ECO_WHOLE_NETS)] ? $::env(ECO_WHOLE_NETS) : ""}]]
set eco_branches {}
set eco_anchors {}
set eco_nets {}
set base_shapes {}
set branch_side [expr {round(1.2 * $dbu)}]
set via4 [[[ord::get_db] getTech] findLayer Via4]
set upper_masks [lmap layer [[[ord::get_db] getTech] getLayers] {
  expr {[$layer getNumber] >= [$via4 getNumber] ? [$layer getName] : [continue]}
}]

proc ranked_anchors {net terms min_side} {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set want_x [expr {$sum_x / [llength $terms]}]
  set want_y [expr {$sum_y / [llength $terms]}]
  set ranked {}
  foreach term [$net getITerms] {
    if {$term in $terms} continue
    set room 0
    foreach rect [pin_rects $term] {
      lassign $rect layer x1 y1 x2 y2
      if {$layer eq "Metal1" && max($x2 - $x1, $y2 - $y1) >= $min_side} {
        set room 1
      }
    }
    if {!$room} continue
    lassign [$term getAvgXY] found x y
    lappend ranked [list $term [expr {abs($x - $want_x) + abs($y - $want_y)}]]
  }
  return [lmap entry [lsort -integer -index 1 $ranked] {lindex $entry 0}]
}

foreach net $changed {
  set name [$net getName]
  set wire [$net getWire]
  set tries [llength [lsearch -all -exact $whole $name]]
  if {$wire ne "NULL" && ![dict exists $lost $net] && [dict exists $gained $net]} {
    set anchors [ranked_anchors $net [dict get $gained $net] $branch_side]
    set upper [expr {[llength [lmap layer [shape_layers $block [wire_shapes $wire]] {
      expr {$layer in $upper_masks ? $layer : [continue]}
    }]] > 0}]
    if {$tries && $upper && $tries < [llength $anchors]} {
      dict set eco_anchors $name [lindex $anchors $tries]
      puts "eco1: $name reaches Via4 or above and keeps its wire, branch from its pin [expr {$tries + 1}] in order"
    } elseif {$tries && $upper} {
      puts "eco1: $name reaches Via4 or above and has no further pin with room, routed in full"
    }
    if {[llength $anchors] && (!$tries || [dict exists $eco_anchors $name])} {
      dict set eco_branches $name [dict get $gained $net]
      dict set base_shapes $name [wire_shapes $wire]
      continue
    }
  }
  if {$wire ne "NULL"} {
    lappend removed {*}[wire_shapes $wire]
    odb::dbWire_destroy $wire
  }
  lappend eco_nets $name
}
puts "eco1: [dict size $eco_branches] nets keep their wire: [dict keys $eco_branches]"
if {[llength $whole]} {
  puts "eco1: named in ECO_WHOLE_NETS: $whole"
}

# MASKS
# New wires lie on Metal1 to Metal3, the router's fixed top layer, so the
# masks that they touch are known before routing: Metal1 to Metal3 and the
# cuts between them. The check before routing adds those that the removed
# base wires touch, and every other mask from Metal1 up is declared held
# (held_masks.txt). Sign-off's frozen check is given exactly the declared
# masks as its layers (make eco1-masks). The four top masks must be held,
# and the routed wires and the repair rounds may touch no declared mask.
set tech [[ord::get_db] getTech]
set eco_top_layer Metal3
set new_masks {Metal1 Via1 Metal2 Via2 Metal3}
set top_masks {TopVia1 TopMetal1 TopVia2 TopMetal2}
set masks {}
set metal1 [[$tech findLayer Metal1] getNumber]
foreach layer [$tech getLayers] {
  if {[$layer getNumber] >= $metal1 && [$layer getType] in {ROUTING CUT}} {
    lappend masks [$layer getName]
  }
}
proc layer_counts {block shapes} {
  set counts {}
  foreach shape $shapes {
    foreach layer [shape_layers $block [list $shape]] {
      dict incr counts $layer
    }
  }
  return $counts
}
proc report_masks {file title removed added} {
  set held {}
  set out [open $file a]
  puts $out "$title\n[format "%-10s %8s %8s  %s" mask removed added held]"
  foreach mask $::masks {
    set count_removed [expr {[dict exists $removed $mask] ? [dict get $removed $mask] : 0}]
    set count_added [expr {[dict exists $added $mask] ? [dict get $added $mask] : 0}]
    set state [expr {$count_removed || $count_added ? "no" : "yes"}]
    if {$state eq "yes"} {
      lappend held $mask
    }
    puts $out [format "%-10s %8s %8s  %s" $mask $count_removed $count_added $state]
  }
  close $out
  return $held
}
set removed_counts [layer_counts $block $removed]
set expected {}
foreach mask $new_masks {
  dict set expected $mask expected
}
close [open $report_dir/masks.rpt w]
set declared [report_masks $report_dir/masks.rpt "Before routing: base wires removed, new wires expected, masks declared held" \
  $removed_counts $expected]
foreach mask $top_masks {
  if {$mask ni $declared} {
    error "eco1: removed base wires touch $mask, one of the four top masks"
  }
}
set out [open $report_dir/held_masks.txt w]
puts $out [join $declared \n]
close $out
puts "eco1: before routing, removed base wires touch [dict keys $removed_counts]"
puts "eco1: masks declared held: $declared"

# ROUTING
# Only the changed nets are routed; every other wire, the clock nets above
# all, is held as it is in the base.
source flow/eco_route.tcl

if {![design_is_routed]} {
  error "eco1: the design has unrouted nets"
}
check_placement -verbose

foreach name $eco_whole {
  lappend removed {*}[dict get $base_shapes $name]
  dict unset base_shapes $name
}
set removed_counts [layer_counts $block $removed]
set added {}
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    error "eco1: [$net getName] has no wire after routing"
  }
  set shapes [wire_shapes [$net getWire]]
  if {[dict exists $base_shapes [$net getName]]} {
    set before [dict get $base_shapes [$net getName]]
    foreach shape $before {
      if {[lsearch -exact $shapes $shape] < 0} {
        error "eco1: [$net getName] lost a shape of its kept wire: $shape"
      }
    }
    set shapes [lmap shape $shapes {expr {[lsearch -exact $before $shape] < 0 ? $shape : [continue]}}]
  }
  lappend added {*}$shapes
}
set added_counts [layer_counts $block $added]
set held [report_masks $report_dir/masks.rpt "\nRouted: base wires removed, new wires" $removed_counts $added_counts]
puts [exec cat $report_dir/masks.rpt]
puts "eco1: masks held after routing: $held"
foreach mask [dict keys $added_counts] {
  if {$mask ni $new_masks} {
    error "eco1: new wires touch $mask, above $eco_top_layer"
  }
}
foreach mask $declared {
  if {$mask ni $held} {
    error "eco1: the routed change touches $mask, declared held before routing"
  }
}

# The comparison with the base allows exactly these nets to differ.
set out [open $report_dir/changed_nets.txt w]
foreach name [concat [lmap net $changed {$net getName}] $emptied] {
  puts $out $name
}
close $out
write_db $::env(ECO_OUT_DB)

# The repair and check sessions time every path through these pins.
set out [open $report_dir/eco_pins.txt w]
foreach {gate kind inputs} $gates {
  puts $out [$spare($gate) getName]/[dict get $output_pin $kind]
}
dict for {role entry} $paired {
  lassign $entry net first second
  puts $out [$first getName]/Y
  puts $out [$second getName]/Y
}
close $out
