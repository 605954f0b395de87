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
# estimate allows. The aimed leaves of the port registers are no taps
# either, so that no trim moves them.
proc clock_taps {root} {
  set taps {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver ne "" && ![string match clk_sram_* [[$driver getInst] getName]] \
          && ![string match *_balance_* [[$driver getInst] getName]] \
          && ![string match clk_root_delay_* [[$driver getInst] getName]] \
          && ![string match clk_port_* [[$driver getInst] getName]]} {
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

# Placement estimates read later than the extraction. On release 1.3's base
# the tree stage's estimate less the nominal extraction was 0.193 ns at the
# slow corner and 0.145 ns at the fast one over every sink (0.056 and 0.045
# ns standard deviation). The corners' own wires move the slow latest sink
# about 0.045 ns later (2.550 against 2.591 ns on that base, 2.623 against
# 2.673 ns on release 1.2's), and the fast one by the same share of its
# shorter arrival, about 0.018 ns earlier. The tree stage sets these biases,
# and the ECO, which reads the extraction, leaves them at zero.
set ::clock_bias {slow 0.0 fast 0.0}

proc slow_arrival {pin} {
  expr {[get_property $pin arrival_max_rise] / 1.05 + [dict get $::clock_bias slow]}
}

proc fast_arrival {pin} {
  expr {[get_property $pin arrival_min_rise] / 0.95 + [dict get $::clock_bias fast]}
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
proc clock_measure {port_pins label {quiet 0}} {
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
  if {$quiet} {
    return $measure
  }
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
# {cell sinks}. The root delay chain and the SRAM branches are left out,
# and so are the aimed leaves and every subtree that holds one of their
# registers, since those are held to their own aims.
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
        if {[string match clk_port_* [$inst getName]]} continue
        set sinks [sinks_below $output]
        if {[aimed_below $sinks]} {
          lappend next $output
          continue
        }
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

# CLOCK TARGETS
# Each figure as its shortfall against the target, so that a positive value
# is a miss: the latest sink, the skew over flops and SRAM clock pins, and
# the port registers' margins inside both edges of each corner's window.
set ::port_windows {slow {2.1 2.7} fast {0.9 1.3}}
set ::port_margins {slow 0.1 fast 0.065}

proc clock_shortfalls {measure} {
  foreach key {earliest latest port_slow port_fast} {
    if {![dict exists $measure $key]} {
      error "clock targets: the measure has no $key"
    }
  }
  set shortfalls [dict create \
    latest [expr {[dict get $measure latest] - $::clock_latest_target}] \
    skew [expr {[dict get $measure latest] - [dict get $measure earliest] - $::clock_skew_target}]]
  foreach corner {slow fast} {
    lassign [dict get $::port_windows $corner] early late
    set margin [dict get $::port_margins $corner]
    lassign [dict get $measure port_$corner] first last
    dict set shortfalls port_${corner}_early [expr {$early + $margin - $first}]
    dict set shortfalls port_${corner}_late [expr {$last - ($late - $margin)}]
  }
  return $shortfalls
}

# The figures that miss their targets, each with its shortfall in ns.
proc clock_misses {measure} {
  set misses {}
  dict for {figure shortfall} [clock_shortfalls $measure] {
    if {$shortfall > 1e-4} {
      lappend misses [format "%s %.3f" $figure $shortfall]
    }
  }
  return $misses
}

# The specification's limits as shortfalls in the same figures: latest sink
# and skew at the slow corner, and the port registers inside each corner's
# window with no margin.
set ::clock_limits {latest 2.7 skew 0.6}

proc clock_limit_shortfalls {measure} {
  set shortfalls [dict create \
    latest [expr {[dict get $measure latest] - [dict get $::clock_limits latest]}] \
    skew [expr {[dict get $measure latest] - [dict get $measure earliest] - [dict get $::clock_limits skew]}]]
  foreach corner {slow fast} {
    lassign [dict get $::port_windows $corner] early late
    lassign [dict get $measure port_$corner] first last
    dict set shortfalls port_${corner}_early [expr {$early - $first}]
    dict set shortfalls port_${corner}_late [expr {$last - $late}]
  }
  return $shortfalls
}

# A swap is kept when, measured after it, every figure meets its target, or
# a figure that already missed misses by no more than before. A limit comes
# first: a swap that misses a limit, or misses it by more than before, is
# taken back, and one that brings a missed limit nearer is kept whatever it
# costs a target. The 2 ps on a target allow for the timer's rounding on a change far from the figure.
proc clock_swap_allowed {before after} {
  set old_limits [clock_limit_shortfalls $before]
  set mends_limit 0
  dict for {figure shortfall} [clock_limit_shortfalls $after] {
    set old [dict get $old_limits $figure]
    if {$shortfall > 0 && ($old <= 0 || $shortfall > $old + 1e-4)} {
      return 0
    }
    if {$old > 0 && $shortfall < $old - 1e-4} {
      set mends_limit 1
    }
  }
  if {$mends_limit} {
    return 1
  }
  set old [clock_shortfalls $before]
  dict for {figure shortfall} [clock_shortfalls $after] {
    if {$shortfall > 1e-4 && $shortfall > [dict get $old $figure] + 0.002} {
      return 0
    }
  }
  return 1
}

# AIMED LEAVES
# The clock domain of a pin: the clk net or the gated net of its gate.
proc clock_domain {term} {
  set net [$term getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_buffer [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Groups {term x y} of at most eight pins within 80 um, split across the
# longer side.
proc pin_clusters {pins} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= 8 && $width + $height <= 80 * $::dbu} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [pin_clusters [lrange $sorted 0 [expr {$middle - 1}]]] [pin_clusters [lrange $sorted $middle end]]]
}

proc remove_leaf_chain {name} {
  foreach inst [$::block getInsts] {
    if {[string match ${name}_* [$inst getName]] && [is_clock_buffer [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      foreach term [$output getITerms] {
        if {[$term isInputSignal]} {
          $term disconnect
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

# A leaf of buf_4 of its own for a group of registers of one domain, hung
# from the tap of that domain and through the number of buffers that bring
# it nearest the wanted late arrival, or from a given {tap count}. Returns
# the tap and count.
proc aim_leaf {name terms wanted {choice ""}} {
  set root [clock_domain [lindex $terms 0]]
  remove_leaf_chain $name
  foreach term $terms {
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
  }
  set ::taps [clock_taps $root]
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $terms]}]
  set y [expr {$sum_y / [llength $terms]}]
  if {$choice eq ""} {
    set best ""
    for {set count 1} {$count <= 3} {incr count} {
      set found [nearest_tap $::taps $x $y [expr {$wanted - $count * $::tap_delay}] "" 300]
      if {$found ne "" && ($best eq "" || [lindex $found 2] < [lindex $best 2])} {
        set best [list {*}$found $count]
      }
    }
    if {$best eq ""} {
      error "clock trim: no tap within reach of $name"
    }
    set choice [list [lindex $best 1] [lindex $best 5]]
  }
  lassign $choice tap count
  set first [lindex $terms 0]
  hang $first $tap $x $y $name $count
  foreach term [lrange $terms 1 end] {
    $term connect [$first getNet]
  }
  add_load $tap 1
  return $choice
}

# Groups {name terms wanted}, aimed, then hung again twice with the wanted
# time corrected by the error that the estimate reads at their registers.
# A group ends on the hanging that came nearest.
proc aim_leaves {groups label} {
  set choices {}
  set best {}
  foreach group $groups {
    lassign $group name terms wanted
    dict set choices $name [aim_leaf $name $terms $wanted]
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set corrected 0
    set worst 0
    foreach group $groups {
      lassign $group name terms wanted
      set error [leaf_error $name $wanted]
      if {![dict exists $best $name] || abs($error) < abs([lindex [dict get $best $name] 1])} {
        dict set best $name [list [dict get $choices $name] $error]
      }
      set worst [expr {max($worst, abs($error))}]
      if {$pass < 3 && abs($error) > 0.04} {
        dict set choices $name [aim_leaf $name $terms [expr {$wanted - $error}]]
        incr corrected
      }
    }
    puts [format "aimed leaves %s, pass %d: %d groups, worst error %.3f ns, %d hung again" $label $pass \
      [llength $groups] $worst $corrected]
  }
  set restored 0
  foreach group $groups {
    lassign $group name terms wanted
    lassign [dict get $best $name] choice error
    if {$choice ne [dict get $choices $name]} {
      aim_leaf $name $terms $wanted $choice
      incr restored
    }
  }
  puts "aimed leaves $label: $restored groups hung again as in their nearest pass"
  remove_idle_buffers
  estimate_parasitics -placement

  # A leaf still off its aim has its last cell stepped towards it, every
  # leaf at once, since a swap leaves the estimate of its nets stale until
  # the next estimate of the whole block. A step that does not bring the
  # leaf nearer is taken back.
  set open {}
  foreach group $groups {
    lassign $group name terms wanted
    dict set open $name [list $wanted [leaf_error $name $wanted]]
  }
  for {set step 0} {$step < 4 && [dict size $open]} {incr step} {
    set tried {}
    dict for {name entry} $open {
      lassign $entry wanted error
      set cell [lindex [leaf_cells $name] end]
      set master [[$cell getMaster] getName]
      set other [lindex [clock_cell_steps $master [expr {$error < 0 ? 1 : -1}]] 0]
      if {abs($error) <= 0.03 || $other eq ""} {
        dict unset open $name
        continue
      }
      replace_cell [$cell getName] $other
      dict set tried $name [list $cell $master]
    }
    estimate_parasitics -placement
    dict for {name swap} $tried {
      lassign $swap cell master
      lassign [dict get $open $name] wanted error
      set now [leaf_error $name $wanted]
      if {abs($now) < abs($error) - 0.005 && [clock_slew_ok $cell]} {
        dict set open $name [list $wanted $now]
      } else {
        replace_cell [$cell getName] $master
        dict unset open $name
      }
    }
  }
  estimate_parasitics -placement
  set worst 0
  foreach group $groups {
    lassign $group name terms wanted
    set error [leaf_error $name $wanted]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) > 0.04} {
      puts [format "aimed leaf %s: %d registers of %s, %+.3f ns off %.3f ns" $name [llength $terms] \
        [[clock_domain [lindex $terms 0]] getName] $error $wanted]
    }
  }
  puts [format "aimed leaves %s tuned: worst error %.3f ns" $label $worst]
}

proc leaf_error {name wanted} {
  set pins [sinks_below [[[lindex [leaf_cells $name] end] findITerm X] getNet]]
  expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins] - $wanted}
}

# The cells of an aimed leaf's chain, first to last.
proc leaf_cells {name} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[regexp "^${name}_(\\d+)\$" [$inst getName]] && [is_clock_buffer [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return [lsort -command {apply {{a b} {
    regexp {_(\d+)$} [$a getName] -> first
    regexp {_(\d+)$} [$b getName] -> second
    expr {$first - $second}
  }}} $cells]
}

# Swaps the cell of a leaf's chain that brings its registers' mean arrival
# nearest the wanted time, while that gains more than 0.01 ns. Returns the
# error left.
proc tune_leaf {name wanted arrival} {
  set cells [leaf_cells $name]
  if {![llength $cells]} {
    error "clock trim: no cells of the leaf $name"
  }
  set pins [sinks_below [[[lindex $cells end] findITerm X] getNet]]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {$arrival $pin}]] / [llength $pins]}]
  set offset [expr {$mean - $wanted}]
  for {set step 0} {$step < 3 && abs($offset) > 0.03} {incr step} {
    set best ""
    foreach cell $cells {
      set master [[$cell getMaster] getName]
      foreach other [clock_cell_steps $master [expr {$offset < 0 ? 1 : -1}]] {
        replace_cell [$cell getName] $other
        set trial [expr {[tcl::mathop::+ {*}[lmap pin $pins {$arrival $pin}]] / [llength $pins] - $wanted}]
        if {[clock_slew_ok $cell] && abs($trial) < abs($offset) - 0.01 && ($best eq "" || abs($trial) < abs([lindex $best 2]))} {
          set best [list $cell $other $trial]
        }
      }
      replace_cell [$cell getName] $master
    }
    if {$best eq ""} break
    lassign $best cell other offset
    replace_cell [$cell getName] $other
  }
  return $offset
}

# A gate whose port leaves all come out late, or all early, even on the
# nearest tap of its own domain moves to the tap of clk that brings its
# least-off leaf to the aim, as the gate trim does. Returns the gates moved.
proc aim_port_gates {groups} {
  set errors {}
  foreach group $groups {
    lassign $group name terms wanted
    set driver [driver_of [clock_domain [lindex $terms 0]]]
    if {$driver eq "" || ![string match *slgcp* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend errors [[$driver getInst] getName] [leaf_error $name $wanted]
  }
  set clock_net [[$::block findBTerm clk] getNet]
  set moved 0
  dict for {name offsets} $errors {
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    if {$low > 0.04} {
      set offset $low
    } elseif {$high < -0.04} {
      set offset $high
    } else {
      continue
    }
    set gate [$::block findInst $name]
    set term [$gate findITerm CLK]
    set net [$term getNet]
    set ::taps [clock_taps $clock_net]
    if {![dict exists $::taps $net]} continue
    lassign [$term getAvgXY] found x y
    set wanted [expr {[late_arrival [get_pins $name/CLK]] - $offset}]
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
    } else {
      hang $term [lindex $choice 1] $x [expr {$y + 10 * $::dbu}] "clk_gate_port_[incr ::trim_count]"
    }
    puts [format "port gate %s: port leaves %+.3f to %+.3f ns off, moved to a tap at %.3f ns" $name $low $high \
      [lindex $choice 4]]
    incr moved
  }
  return $moved
}

# Port registers by domain in groups near their edges, each group aimed at
# the slow window's centre.
proc port_leaf_groups {port_pins aim} {
  set domains {}
  foreach pin $port_pins {
    set term [sta::sta_to_db_pin $pin]
    lassign [$term getAvgXY] found x y
    dict lappend domains [[clock_domain $term] getName] [list $term $x $y]
  }
  set wanted [expr {($aim - [dict get $::clock_bias slow]) * 1.05}]
  set groups {}
  set index 0
  dict for {domain pins} $domains {
    foreach cluster [pin_clusters $pins] {
      lappend groups [list clk_port_[incr index] [lmap pin $cluster {lindex $pin 0}] $wanted]
    }
  }
  return $groups
}

# PROTECTED CELLS
# The clock cells on a port register's path take no power swap.
proc protect_clock_paths {pins} {
  foreach pin $pins {
    foreach cell [clock_path_cells $pin] {
      dict set ::clock_protected [$cell getName] 1
    }
  }
}
set ::clock_protected {}

proc clock_protected {cell} {
  dict exists $::clock_protected [$cell getName]
}

# Whether a list of sink pins holds an aimed register.
set ::aimed_pins {}
proc aimed_below {pins} {
  foreach pin $pins {
    if {[dict exists $::aimed_pins [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

proc set_aimed_pins {} {
  set ::aimed_pins {}
  foreach inst [$::block getInsts] {
    if {![string match clk_port_* [$inst getName]]} continue
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      if {[$term isInputSignal] && ![is_clock_buffer [[[$term getInst] getMaster] getName]]} {
        dict set ::aimed_pins [[$term getInst] getName]/[[$term getMTerm] getName] 1
      }
    }
  }
}

# CLOCK ECO ROUND
# A swap is taken only while the swapped cell's loads see at most 0.2 ns of
# slew at the slow corner, the clock tree stage's own bound for the 150 ps
# of the typical corner.
proc clock_slew_ok {cell} {
  set net [[$cell findITerm X] getNet]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 0.2} {
      return 0
    }
  }
  return 1
}

# Takes the least-power swap of the candidates when the tree measured after
# it still meets its targets, or misses none by more than before the swap
# and at the round's start (clock_swap_allowed), and otherwise the best.
# Cells on a port register's path take the best. Returns the swap taken.
proc take_clock_swap {candidates tolerance port_pins} {
  set best ""
  foreach candidate $candidates {
    if {$best eq "" || [lindex $candidate 2] < [lindex $best 2]} {
      set best $candidate
    }
  }
  set cheap [least_power_swap $candidates $tolerance]
  if {$best eq ""} {
    return ""
  }
  lassign $best cell other
  if {$cheap ne $best && ![clock_protected [lindex $cheap 0]]} {
    set master [[[lindex $cheap 0] getMaster] getName]
    replace_cell [[lindex $cheap 0] getName] [lindex $cheap 1]
    set after [clock_measure $port_pins "" 1]
    if {[clock_swap_allowed $::clock_now $after] && [clock_swap_allowed $::clock_round_start $after]} {
      set ::clock_now $after
      return $cheap
    }
    replace_cell [[lindex $cheap 0] getName] $master
    incr ::power_swaps_refused
  }
  replace_cell [$cell getName] $other
  set ::clock_now [clock_measure $port_pins "" 1]
  return $best
}

# Subtrees: a subtree of clk whose sinks all come more than 0.08 ns off the
# median to one side has its root cell, or a cell of the chain that feeds
# only it, swapped for the kit cell that brings its sinks' mean nearest the
# median.
proc clock_balance_subtrees {port_pins} {
  set clk_net [[$::block findBTerm clk] getNet]
  set moved 0
  foreach pass {1 2} {
    set median [dict get $::clock_now median]
    foreach root [outlying_subtrees $clk_net $median 0.08] {
      lassign $root inst sinks
      set offset [expr {[mean_slow_arrival $sinks] - $median}]
      set candidates {}
      foreach cell [concat [list $inst] [private_chain $inst]] {
        set master [[$cell getMaster] getName]
        foreach other [clock_cell_steps $master [expr {$offset < 0 ? 1 : -1}]] {
          replace_cell [$cell getName] $other
          set trial [expr {[mean_slow_arrival $sinks] - $median}]
          if {abs($trial) < abs($offset) - 0.02 && [clock_slew_ok $cell]} {
            lappend candidates [list $cell $other [expr {abs($trial)}] $trial]
          }
        }
        replace_cell [$cell getName] $master
      }
      set taken [take_clock_swap $candidates 0.02 $port_pins]
      if {$taken eq ""} continue
      lassign $taken cell other score trial
      puts [format "clock eco: %d sinks below %s %+.3f ns off the median, %s made %s, now %+.3f ns" [llength $sinks] \
        [$inst getName] $offset [$cell getName] $other $trial]
      incr moved
    }
    set ::clock_now [clock_measure $port_pins "subtrees balanced, pass $pass"]
  }
  return $moved
}

# Late end: on the clock path of the latest flop, the cell whose subtree is
# late as a whole and gains most from a faster kit cell is swapped, while
# each swap brings that flop 0.01 ns earlier and the latest of all earlier.
proc clock_trim_late_end {port_pins} {
  set tried {}
  for {set round 0} {$round < 12} {incr round} {
    set median [dict get $::clock_now median]
    set latest [dict get $::clock_now latest]
    set pin [latest_flop_pin [dict get $::clock_now sinks]]
    set candidates {}
    foreach cell [clock_path_cells $pin] {
      if {$cell in $tried} continue
      set sinks [sinks_below [[$cell findITerm [expr {[string match *slgcp* [[$cell getMaster] getName]] ? "GCLK" : "X"}]] getNet]]
      if {[tcl::mathfunc::min {*}[lmap sink $sinks {slow_arrival $sink}]] < $median} continue
      set master [[$cell getMaster] getName]
      foreach other [clock_cell_steps $master -1] {
        replace_cell [$cell getName] $other
        set trial [tcl::mathfunc::max {*}[lmap sink $sinks {slow_arrival $sink}]]
        if {[clock_slew_ok $cell] && $trial <= [slow_arrival $pin] - 0.01} {
          lappend candidates [list $cell $other $trial]
        }
      }
      replace_cell [$cell getName] $master
    }
    set masters {}
    foreach candidate $candidates {
      dict set masters [lindex $candidate 0] [[[lindex $candidate 0] getMaster] getName]
    }
    set before $::clock_now
    set taken [take_clock_swap $candidates 0.005 $port_pins]
    if {$taken eq ""} break
    lassign $taken cell other trial
    if {[dict get $::clock_now latest] > $latest - 0.005} {
      replace_cell [$cell getName] [dict get $masters $cell]
      set ::clock_now $before
      puts "clock eco: [$cell getName] kept as [dict get $masters $cell], the latest flop moved to another branch"
      lappend tried $cell
      continue
    }
    set ::clock_now [clock_measure $port_pins "late end, $other for [$cell getName]"]
  }
}

# Port leaves: a leaf whose registers' mean is more than 0.03 ns off the
# window's centre at the slow corner has a cell of its chain swapped. These
# swaps are for timing alone, and each is taken back where the tree
# measured after it misses a target by more than before, since a leaf's
# mean can come nearer the centre while one of its registers leaves the
# window's margin.
proc clock_aim_port_leaves {aim port_pins} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(clk_port_[0-9]+)_[0-9]+$} [$inst getName] -> leaf] && [is_clock_buffer [[$inst getMaster] getName]]} {
      dict set leaves $leaf 1
    }
  }
  set swapped 0
  foreach leaf [dict keys $leaves] {
    set cells [leaf_cells $leaf]
    set masters [lmap cell $cells {[$cell getMaster] getName}]
    set pins [sinks_below [[[lindex $cells end] findITerm X] getNet]]
    set offset [expr {[mean_slow_arrival $pins] - $aim}]
    set error [tune_leaf $leaf $aim slow_arrival]
    if {$masters eq [lmap cell $cells {[$cell getMaster] getName}]} continue
    set after [clock_measure $port_pins "" 1]
    if {![clock_swap_allowed $::clock_now $after]} {
      foreach cell $cells master $masters {
        replace_cell [$cell getName] $master
      }
      puts [format "clock eco: port leaf %s %+.3f ns off %.2f ns, swap taken back" $leaf $offset $aim]
      continue
    }
    set ::clock_now $after
    puts [format "clock eco: port leaf %s %+.3f ns off %.2f ns, now %+.3f ns" $leaf $offset $aim $error]
    incr swapped
  }
  return $swapped
}

# SRAM clocks: no SRAM leads the latest sink by more than the skew target.
proc clock_sram_lead {} {
  foreach inst [sram_instances] {
    set role [sram_role $inst]
    set time [slow_arrival [get_pins [$inst getName]/A_CLK]]
    set short [expr {[dict get $::clock_now latest] - $::clock_skew_target - $time}]
    puts [format "clock eco: %s clocked at %.3f ns, %.3f ns ahead of the latest sink" $role $time \
      [expr {[dict get $::clock_now latest] - $time}]]
    if {$short <= 0} continue
    set branch [lsort -dictionary [lmap buffer [$::block getInsts] {
      expr {[string match clk_sram_${role}_* [$buffer getName]] ? [$buffer getName] : [continue]}
    }]]
    foreach name [lreverse $branch] {
      if {$short <= 0} break
      if {[[[$::block findInst $name] getMaster] getName] eq "sg13g2_dlygate4sd1_1"} continue
      replace_cell $name sg13g2_dlygate4sd1_1
      set short [expr {$short - 0.1}]
      puts "clock eco: $name made sg13g2_dlygate4sd1_1"
    }
  }
}

# One round of the clock trim on the parasitics that the session has read:
# subtrees, late end, port leaves and SRAM clocks, then the measure. The
# round repeats while a figure misses its target and a round still changes
# the tree.
proc clock_round_trim {port_pins label {rounds 3}} {
  set_aimed_pins
  set ::power_swaps_refused 0
  set ::clock_now [clock_measure $port_pins "$label before"]
  set ::clock_round_start $::clock_now
  for {set round 1} {$round <= $rounds} {incr round} {
    set misses [clock_misses $::clock_now]
    if {![llength $misses]} break
    puts "clock $label round $round: misses [join $misses {, }]"
    set changed [clock_balance_subtrees $port_pins]
    set before [dict get $::clock_now latest]
    clock_trim_late_end $port_pins
    incr changed [clock_aim_port_leaves [dict get $::port_aim slow] $port_pins]
    clock_sram_lead
    set ::clock_now [clock_measure $port_pins "$label round $round"]
    if {!$changed && [dict get $::clock_now latest] >= $before} break
  }
  set misses [clock_misses $::clock_now]
  puts "clock $label: $::power_swaps_refused least-power swaps refused, misses [expr {[llength $misses] ? [join $misses {, }] : "none"}]"
  return $::clock_now
}
set ::port_aim {slow 2.4 fast 1.03}
