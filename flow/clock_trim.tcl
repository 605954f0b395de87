# Both corners are loaded, so every late arrival here is the slow corner's.

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc is_clock_buffer {master} {
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# NETS OF A CLOCK DOMAIN
# Nets reached from a root net through buffers alone, each with its
# driver's place, output arrival and load count. The clk domain stops at the
# gates, and a gate's domain is its gated net and the buffers below it. Nets
# of the root delay, the SRAM branches and the planned balance are no taps,
# because a load added behind a delay cell slows it far more than the trim's
# estimate allows.
proc clock_taps {root} {
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver ne "" && ![string match clk_sram_* [[$driver getInst] getName]] \
          && ![string match *_balance_* [[$driver getInst] getName]] \
          && ![string match clk_root_delay_* [[$driver getInst] getName]]} {
        lassign [$driver getAvgXY] found x y
        set loads [expr {[llength [$net getITerms]] - 1}]
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        dict set taps $net [list $x $y [late_arrival $pin] $loads]
      }
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [is_clock_buffer [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $taps
}

# The tap whose arrival, with about 0.1 ns per 500 um of new wire, comes
# nearest the wanted time, within reach and the fanout of 8.
proc nearest_tap {taps x y wanted skip {reach 300}} {
  set best ""
  dict for {net tap} $taps {
    lassign $tap tap_x tap_y time loads
    if {$net eq $skip || $loads >= 8} continue
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
    if {$distance > $reach} continue
    set error [expr {abs($time + $distance * 0.0002 - $wanted)}]
    set cost [expr {$error + $distance * 0.0003}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $error $distance $time]
    }
  }
  return $best
}

proc add_load {net change} {
  set tap [dict get $::taps $net]
  dict set ::taps $net [lreplace $tap 3 3 [expr {[lindex $tap 3] + $change}]]
}

# Clock pins of the registers and SRAMs below a net.
proc sinks_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[is_clock_buffer $master]} {
          set output [[$inst findITerm X] getNet]
        } elseif {[string match *slgcp* $master]} {
          set output [[$inst findITerm GCLK] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
          continue
        } else {
          lappend pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
          continue
        }
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc clock_gates {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[string match *slgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Median, earliest and latest late arrival over the flops of clk.
proc flop_spread {label} {
  set times {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(SRAM)} {
      lappend times [late_arrival $pin]
    }
  }
  set times [lsort -real $times]
  set median [lindex $times [expr {[llength $times] / 2}]]
  puts [format "clock skew %s: flops %.3f to %.3f ns, median %.3f ns, late slow arrival" $label \
    [lindex $times 0] [lindex $times end] $median]
  return [list $median [lindex $times 0] [lindex $times end]]
}

# Buffers left without loads once their loads have moved.
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![is_clock_buffer [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return $removed
}

# A chain of buf_4 from a tap to one clock pin. A net must not share an
# instance's name: SPEF readers take NAME:N as that instance's pin.
proc hang {term net x y name {count 1}} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $::block $master ${name}_$index]
    set buffer_net [odb::dbNet_create $::block ${name}_net_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $buffer_net
  }
  $term connect $net
}

# GATE TRIM
# A gate whose flops are clocked more than the tolerance off the median
# moves to the tap of clk that brings them nearest it, through a buf_4 of
# its own where that comes nearer. Returns the number of gates moved.
set ::tap_delay 0.13 ;# a lightly loaded buf_4 at the slow corner
proc trim_gates {label median tolerance} {
  set clock_net [[$::block findBTerm clk] getNet]
  set ::taps [clock_taps $clock_net]
  set moved 0
  set buffered 0
  foreach gate [clock_gates] {
    set term [$gate findITerm CLK]
    set net [$term getNet]
    if {![dict exists $::taps $net]} continue
    set pins [sinks_below [[$gate findITerm GCLK] getNet]]
    if {![llength $pins]} continue
    set offset [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins] - $median}]
    if {abs($offset) < $tolerance} continue
    lassign [$term getAvgXY] found x y
    set wanted [expr {[late_arrival [get_pins [$gate getName]/CLK]] - $offset}]
    set direct [nearest_tap $::taps $x $y $wanted $net]
    set through [nearest_tap $::taps $x $y [expr {$wanted - $::tap_delay}] $net]
    if {$direct ne "" && ($through eq "" || [lindex $direct 2] <= [lindex $through 2])} {
      set choice $direct
    } else {
      set choice $through
    }
    if {$choice eq "" || [lindex $choice 2] > abs($offset) - 0.02} continue
    $term disconnect
    if {$choice eq $direct} {
      $term connect [lindex $choice 1]
      incr moved
    } else {
      hang $term [lindex $choice 1] $x [expr {$y + 10 * $::dbu}] "clk_trim_${label}_[incr ::trim_count]"
      incr buffered
    }
    add_load [lindex $choice 1] 1
    add_load $net -1
  }
  puts "skew trim $label: $moved gates moved to other taps, $buffered through a buffer of their own"
  return [expr {$moved + $buffered}]
}

# SINK TRIM
# Inside one domain, a register clocked more than the tolerance off the
# median moves to the net of that domain that brings it nearest. The tree
# builder sometimes hangs a register on a branch one level up.
proc trim_sinks {label median tolerance} {
  set moved 0
  set roots [list [[$::block findBTerm clk] getNet]]
  foreach gate [clock_gates] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend roots $net
    }
  }
  foreach root $roots {
    set ::taps [clock_taps $root]
    set sinks {}
    dict for {net tap} $::taps {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[is_clock_buffer $master] || [string match *slgcp* $master] || [string match sg13g2_inv_* $master] \
            || $master eq $::env(SRAM)} continue
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        lappend sinks [list $term $net [late_arrival $pin]]
      }
    }
    if {![llength $sinks]} continue

    # Gated domains are held to their own median, since the gate trim
    # moves them as a whole.
    set centre $median
    if {$root ne [lindex $roots 0]} {
      set times [lsort -real [lmap sink $sinks {lindex $sink 2}]]
      set centre [lindex $times [expr {[llength $times] / 2}]]
    }
    foreach sink $sinks {
      lassign $sink term net time
      set offset [expr {$time - $centre}]
      if {abs($offset) < $tolerance} continue
      lassign [$term getAvgXY] found x y
      set wanted [expr {[lindex [dict get $::taps $net] 2] - $offset}]
      set choice [nearest_tap $::taps $x $y $wanted $net 150]
      if {$choice eq "" || [lindex $choice 2] > abs($offset) - 0.02} continue
      $term disconnect
      $term connect [lindex $choice 1]
      add_load [lindex $choice 1] 1
      add_load $net -1
      incr moved
    }
  }
  puts "sink trim $label: $moved registers moved to other nets of their domain"
  return $moved
}

# SRAM CLOCKS
# Each SRAM is clocked ahead of the flops that launch into it, since its
# inputs need about 0.85 ns of hold and its read launches the worst setup
# paths, but no earlier than the skew budget allows. Its branch of buf_4
# is built again on every call.
proc hang_srams {label median latest lead budget} {
  set clock_net [[$::block findBTerm clk] getNet]
  set ::taps [clock_taps $clock_net]
  foreach inst [sram_instances] {
    set term [$inst findITerm A_CLK]
    set role [sram_role $inst]
    set net [$term getNet]
    if {$net ne "NULL"} {
      $term disconnect
    }
    foreach buffer [$::block getInsts] {
      if {[string match clk_sram_${role}_* [$buffer getName]]} {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
    }
    set ::taps [clock_taps $clock_net]
    set wanted [expr {max($median - $lead, $latest - $budget)}]
    lassign [$term getAvgXY] found x y
    set best ""
    for {set count 1} {$count <= 3} {incr count} {
      set choice [nearest_tap $::taps $x $y [expr {$wanted - $count * $::tap_delay}] "" 400]
      if {$choice ne "" && ($best eq "" || [lindex $choice 2] < [lindex $best 2])} {
        set best [list {*}$choice $count]
      }
    }
    if {$best eq ""} {
      error "clock trim: no tap of clk within reach of $role"
    }
    set tap_net [lindex $best 1]
    set count [lindex $best 5]
    lassign [[driver_of $tap_net] getAvgXY] found tap_x tap_y
    hang $term $tap_net [expr {($tap_x + $x) / 2}] [expr {($tap_y + $y) / 2}] clk_sram_${role}_$label $count
    add_load $tap_net 1
    puts [format "sram clock %s: %s wanted at %.3f ns, tap at %.3f ns %.0f um away, %d buf_4" $label $role \
      $wanted [lindex $best 4] [lindex $best 3] $count]
  }
  remove_idle_buffers
}

# ROOT DELAY
# Delay cells beside the clk pin move the whole tree into the arrival
# window. Their delay varies between the corners as the tree's buffers and
# wires together do (2.14 against about 2.17 from slow to fast), which
# buffers alone (1.83) do not. The chain is built again on every call from
# the largest cell that still fits the shortfall.
proc root_chain {} {
  set chain {}
  set net [[$::block findBTerm clk] getNet]
  while {1} {
    set next ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [string match clk_root_delay_* [[$term getInst] getName]]} {
        set next [$term getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm X] getNet]
  }
  return $chain
}

proc set_root_delay {label target bias} {
  set port_net [[$::block findBTerm clk] getNet]
  set chain [root_chain]
  if {[llength $chain]} {
    set tree_net [[[lindex $chain end] findITerm X] getNet]
    foreach term [$tree_net getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $port_net
      }
    }
    foreach inst $chain {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$output ne $tree_net} {
        odb::dbNet_destroy $output
      }
    }
    odb::dbNet_destroy $tree_net
  }
  set pin_box [[lindex [[$::block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [[$::block getCoreArea] yMin]
  set cells {sg13g2_dlygate4sd3_1 0.58 sg13g2_dlygate4sd2_1 0.29 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.11}
  set count 0
  while {1} {
    estimate_parasitics -placement
    set mean [expr {[mean_clock_arrival clk slow] + $bias}]
    set short [expr {$target - $mean}]
    set master ""
    foreach {name delay} $cells {
      if {$delay <= $short + 0.05} {
        set master $name
        break
      }
    }
    puts [format "root delay %s: %d cells, mean clk arrival %.3f ns expected at the slow corner" $label $count $mean]
    if {$master eq "" || $count >= 8} break
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] clk_root_delay_$count]
    set net [odb::dbNet_create $::block clk_root_net_$count]
    $net setSigType CLOCK
    foreach term [$port_net getITerms] {
      $term disconnect
      $term connect $net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {$pin_x + $count * 6 * $::dbu}] $pin_y
    $inst setPlacementStatus PLACED
    incr count
  }
  return $count
}

# The clock input of every sink, gate and clock buffer with its net, so
# that a pass of trims can be taken back.
proc clock_connections {} {
  set connections {}
  foreach inst [$::block getInsts] {
    set term [$inst findITerm CLK]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend connections $term [$term getNet]
    }
    if {[is_clock_buffer [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      set term [$inst findITerm A]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [$term getNet] ne "NULL"} {
        lappend connections $term [$term getNet]
      }
    }
  }
  return $connections
}

proc restore_clock_connections {connections label} {
  foreach {term net} $connections {
    if {[$term getNet] ne $net} {
      $term disconnect
      $term connect $net
    }
  }
  foreach inst [$::block getInsts] {
    if {[string match clk_trim_${label}_* [$inst getName]]} {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

# CLOCK MEASURE
# Targets at the slow corner, and the early edges of the port registers'
# windows less the margins that the swap of the root delay must keep.
set ::clock_latest_target 2.55
set ::clock_skew_target 0.45
set ::port_floor {slow 2.2 fast 0.965}

proc slow_arrival {pin} {
  expr {[get_property $pin arrival_max_rise] / 1.05}
}

proc fast_arrival {pin} {
  expr {[get_property $pin arrival_min_rise] / 0.95}
}

# Clock pins of the registers that launch to or capture from the
# neighbours' clk ports, found from the timed paths as the clock-tree script
# finds them. Clock gates on those paths have no window.
proc port_register_pins {} {
  set inputs {}
  set outputs {}
  foreach port [get_ports {spec_* cap_* res_* speed_*}] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin ne ""} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000 \
      -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]]} continue
    foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  set registers {}
  dict for {name pin} $pins {
    if {![string match *slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    error "clock measure: no port register found"
  }
  return $registers
}

# Sinks of clk (flops and SRAM clock pins) and the port registers' arrivals
# at both corners.
proc clock_measure {port_pins label} {
  set sinks {}
  set times {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::env(SRAM) && [get_property $pin lib_pin_name] ne "A_CLK"} continue
    lappend sinks $pin
    lappend times [list [slow_arrival $pin] [get_full_name $pin]]
  }
  set times [lsort -real -index 0 $times]
  set slow [lsort -real [lmap pin $port_pins {slow_arrival $pin}]]
  set fast [lsort -real [lmap pin $port_pins {fast_arrival $pin}]]
  set measure [dict create sinks $sinks earliest [lindex $times 0 0] latest [lindex $times end 0] \
    median [lindex $times [expr {[llength $times] / 2}] 0] \
    port_slow [list [lindex $slow 0] [lindex $slow end]] port_fast [list [lindex $fast 0] [lindex $fast end]]]
  puts [format "clock measure %s: sinks %.3f to %.3f ns (%s to %s), skew %.3f ns; port registers %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
    $label [lindex $times 0 0] [lindex $times end 0] [lindex $times 0 1] [lindex $times end 1] \
    [expr {[lindex $times end 0] - [lindex $times 0 0]}] {*}[dict get $measure port_slow] {*}[dict get $measure port_fast]]
  return $measure
}

# {keep reason} for a measure taken after the swap.
proc root_swap_verdict {measure} {
  set slow [lindex [dict get $measure port_slow] 0]
  set fast [lindex [dict get $measure port_fast] 0]
  set floor_slow [dict get $::port_floor slow]
  set floor_fast [dict get $::port_floor fast]
  if {$slow < $floor_slow} {
    return [list 0 [format "earliest port register %.3f ns slow, under %.3f ns" $slow $floor_slow]]
  }
  if {$fast < $floor_fast} {
    return [list 0 [format "earliest port register %.3f ns fast, under %.3f ns" $fast $floor_fast]]
  }
  return [list 1 [format "earliest port register %.3f ns slow and %.3f ns fast" $slow $fast]]
}

proc mean_slow_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {slow_arrival $pin}]] / [llength $pins]}
}

# Cells above a cell, up to the first net that feeds more than it.
proc private_chain {inst} {
  set chain {}
  set net [[$inst findITerm [expr {[string match *slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![is_clock_buffer [[$cell getMaster] getName]] || [string match clk_root_* [$cell getName]]} break
    lappend chain $cell
    set net [[$cell findITerm A] getNet]
  }
  return $chain
}

# Clock cells slower (1) or faster (-1) than a master, nearest first.
proc clock_cell_steps {master direction} {
  set ladder {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set index [lsearch $ladder $master]
  if {$index < 0} {
    return {}
  }
  if {$direction > 0} {
    return [lrange $ladder [expr {$index + 1}] end]
  }
  return [lreverse [lrange $ladder 0 [expr {$index - 1}]]]
}

# The largest subtrees of clk below a clock buffer or gate whose sinks all
# lie more than the margin off the median to one side, each as
# {cell sinks}. The root delay chain and the SRAM branches are left out.
proc outlying_subtrees {root_net median margin} {
  set found {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[is_clock_buffer $master]} {
          set output [[$inst findITerm X] getNet]
        } elseif {[string match *slgcp* $master] && [[$term getMTerm] getName] eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
        } else {
          continue
        }
        if {$output eq "NULL"} continue
        if {[string match clk_root_* [$inst getName]] || [string match clk_sram_* [$inst getName]]} {
          lappend next $output
          continue
        }
        set sinks [sinks_below $output]
        set times [lmap pin $sinks {slow_arrival $pin}]
        if {[llength $times] && ([tcl::mathfunc::min {*}$times] > $median + $margin \
            || [tcl::mathfunc::max {*}$times] < $median - $margin)} {
          lappend found [list $inst $sinks]
        } else {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $found
}

proc latest_flop_pin {sinks} {
  set latest ""
  foreach pin $sinks {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM)} continue
    if {$latest eq "" || [slow_arrival $pin] > [slow_arrival $latest]} {
      set latest $pin
    }
  }
  return $latest
}

# Clock buffers, delay cells and gates on a sink's clock path, sink first,
# without the root delay and the root driver.
proc clock_path_cells {pin} {
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match clk_root_* [$cell getName]]} break
    if {[is_clock_buffer $master]} {
      lappend cells $cell
      set net [[$cell findITerm A] getNet]
    } elseif {[string match *slgcp* $master]} {
      lappend cells $cell
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $cells
}

# Clock cells by the power they draw on the same load, least first: the
# kit's delay cells and buf_2, then buf_4, buf_8 and buf_16. The clock ECO's
# swaps take a larger cell only where it gains more than a tolerance over
# a smaller one; in release 1.3's first base, 28 swaps to buf_16 gained
# 0.04 to 0.06 ns each over buf_4 and added about 0.4 mW of the clock's
# 10.14 mW.
proc clock_cell_rank {master} {
  switch -- $master {
    sg13g2_buf_16 { return 3 }
    sg13g2_buf_8 { return 2 }
    sg13g2_buf_4 { return 1 }
    default { return 0 }
  }
}

# Of the candidates {cell master score}, where a lower score is better, the
# one of least rank among those within the tolerance of the best score.
proc least_power_swap {candidates tolerance} {
  if {![llength $candidates]} {
    return ""
  }
  set best [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 2}]]
  set chosen ""
  foreach candidate $candidates {
    lassign $candidate cell master score
    if {$score > $best + $tolerance} continue
    if {$chosen eq "" || [clock_cell_rank $master] < [clock_cell_rank [lindex $chosen 1]] || \
        ([clock_cell_rank $master] == [clock_cell_rank [lindex $chosen 1]] && $score < [lindex $chosen 2])} {
      set chosen $candidate
    }
  }
  return $chosen
}
