source flow/common.tcl

read_stage stitch

# Kept out of repair and the tree as in the platform's own flow settings.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match *slgcp* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}

# CLOCK GATES
# The placer pulls each gate towards its enable logic, and the gated net has
# too many pins to hold it, so gates sat up to 450 um from their flops. The
# tree builder moves gates too, but each gate moved to the centroid of the
# pins it drives beforehand gave 0.12 ns less skew on this design.
proc gate_spread {label} {
  set spans {}
  set offsets {}
  set worst_span {0 -}
  set worst_offset {0 -}
  foreach gate $::clock_gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
    set offset [expr {(abs($gate_x - [tcl::mathop::+ {*}$xs] / double([llength $xs])) + \
      abs($gate_y - [tcl::mathop::+ {*}$ys] / double([llength $ys]))) / $::dbu}]
    lappend spans $span
    lappend offsets $offset
    if {$span > [lindex $worst_span 0]} { set worst_span [list $span [$gate getName] [llength $xs]] }
    if {$offset > [lindex $worst_offset 0]} { set worst_offset [list $offset [$gate getName]] }
  }
  set count [llength $spans]
  set spans [lsort -real $spans]
  set offsets [lsort -real $offsets]
  puts [format "clock gates %s: %d gated nets, half-perimeter median %.0f um, worst %.0f um (%s, %d pins);\
    gate to its pins' centroid median %.0f um, worst %.0f um (%s)" $label $count \
    [lindex $spans [expr {$count / 2}]] {*}$worst_span [lindex $offsets [expr {$count / 2}]] {*}$worst_offset]
}

gate_spread "as placed"
foreach gate $clock_gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set master [$gate getMaster]
  $gate setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
}
detailed_placement
gate_spread "at their flops"

# CLOCK TREES
# Leaves drive eight flops or a gate's few flops, so a buf_4 holds their
# slew well inside the limit. The tree builder puts its root buffer at the
# head of every gated subtree and through the H-tree below it, so the root
# is a buf_8 like the branches. buf_16 is left to the root delay.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4 -repair_clock_nets
report_cts -out_file $report_dir/cts.rpt

# CLOCK FANOUT
# Where a subtree's branches are too short to buffer, the tree builder
# leaves its root driving every leaf buffer, up to 32. The kit allows a
# fanout of 8, so such a root drives new buffers instead, each of which
# drives up to eight leaves that lie together. The root then has a light
# load, which makes up for most of the added level.
proc halves {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [halves [lrange $sorted 0 [expr {$middle - 1}]]] [halves [lrange $sorted $middle end]]]
}
set crowded {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 9} {
    lappend crowded $inst
  }
}
foreach inst $crowded {
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getInst] eq $inst} continue
    lassign [$term getAvgXY] found x y
    lappend loads [list $term $x $y]
  }
  set groups [halves $loads]
  if {[llength $groups] > 8} {
    error "cts: [$inst getName] drives [llength $loads] loads, more than two levels of 8"
  }
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_group_$index"]
    set group_net [odb::dbNet_create $block "[$net getName]_group_$index"]
    $group_net setSigType CLOCK
    [$buffer findITerm X] connect $group_net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      [lindex $load 0] connect $group_net
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
}
puts "clock fanout: [llength $crowded] buffers driving more than 8 split into groups"

# CLOCK TAPS
# Both corners are loaded, so the late arrival here is the slow corner's.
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

# Nets of clk above the gates, each with its driver's place and arrival.
proc clock_taps {} {
  set taps {}
  set nets [list [[$::block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver ne ""} {
        lassign [$driver getAvgXY] found x y
        set loads [expr {[llength [$net getITerms]] - 1}]
        dict set taps $net [list $x $y [late_arrival [get_pins [[$driver getInst] getName]/X]] $loads]
      }
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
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
# nearest the wanted time, within reach and the fanout of 8, and not
# before the earliest time given.
proc nearest_tap {taps x y wanted skip {earliest -1} {reach 300}} {
  set best ""
  dict for {net tap} $taps {
    lassign $tap tap_x tap_y time loads
    if {$net eq $skip || $loads >= 8} continue
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
    if {$distance > $reach} continue
    if {$time + $distance * 0.0002 < $earliest} continue
    set error [expr {abs($time + $distance * 0.0002 - $wanted)}]
    set cost [expr {$error + $distance * 0.0003}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $error $distance $time]
    }
  }
  return $best
}

proc flops_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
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

proc flop_spread {label} {
  set times [lsort -real [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {late_arrival $pin}]]
  puts [format "clock skew %s: flops %.3f to %.3f ns, late slow arrival" $label [lindex $times 0] [lindex $times end]]
  return [lindex $times [expr {[llength $times] / 2}]]
}

# Buffers left without loads once their gate has moved.
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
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

# SKEW TRIM
# The tree builder balances each gate's subtree by delay buffers above the
# gate, and on this design it misjudged them by up to 0.3 ns either way.
# A gate whose flops are clocked over 0.06 ns off the median moves to
# the tap of clk that puts them nearest it, through a buf_4 of its own
# where that comes nearer.
set tap_master [[ord::get_db] findMaster sg13g2_buf_4]
set tap_delay 0.13 ;# a lightly loaded buf_4 at the slow corner
proc add_load {net change} {
  dict set ::taps $net [lreplace [dict get $::taps $net] 3 3 [expr {[lindex [dict get $::taps $net] 3] + $change}]]
}

# A chain of buf_4 from a tap to one clock pin. A net must not share an
# instance's name: SPEF readers take NAME:N as that instance's pin.
proc hang {term net x y name {count 1}} {
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $::block $::tap_master ${name}_$index]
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

set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set median [flop_spread "before trim $pass"]
  set taps [clock_taps]
  set moved 0
  set buffered 0
  foreach gate $clock_gates {
    set term [$gate findITerm CLK]
    set net [$term getNet]
    if {![dict exists $taps $net]} continue
    set pins [flops_below [[$gate findITerm GCLK] getNet]]
    if {![llength $pins]} continue
    set offset [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins] - $median}]
    if {abs($offset) < 0.06} continue
    lassign [$term getAvgXY] found x y
    set wanted [expr {[late_arrival [get_pins [$gate getName]/CLK]] - $offset}]
    set direct [nearest_tap $taps $x $y $wanted $net]
    set through [nearest_tap $taps $x $y [expr {$wanted - $tap_delay}] $net]
    if {$direct ne "" && ($through eq "" || [lindex $direct 2] <= [lindex $through 2])} {
      set choice $direct
    } else {
      set choice $through
    }
    if {$choice eq "" || [lindex $choice 2] > abs($offset) - 0.03} continue
    $term disconnect
    if {$choice eq $direct} {
      $term connect [lindex $choice 1]
      incr moved
    } else {
      hang $term [lindex $choice 1] $x [expr {$y + 10 * $dbu}] "clk_trim_${pass}_[incr buffered]"
    }
    add_load [lindex $choice 1] 1
    add_load $net -1
  }
  puts "skew trim $pass: $moved gates moved to other taps, $buffered through a buffer of their own,\
    [remove_idle_buffers] idle buffers removed"
}
estimate_parasitics -placement
flop_spread "after trim"

# ROOT DELAY
# Our port registers and those of the FFT and the capture buffer must see
# clk within the agreed window of 2.1 to 2.7 ns at the slow corner. Buffers
# beside the clk pin delay the whole tree until the mean arrival, by
# placement estimate, is within half a buffer (0.045 ns) of the target.
# Routed and extracted, the tree reads about 0.17 ns earlier than that
# estimate, so the target is 0.15 ns above the window's centre less that.
set port_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[[$block getCoreArea] yMin]}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set target 2.53
for {set count 0} {$count < 10} {incr count} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  puts [format "root delay: %d buffers, mean clk arrival %.3f ns at the slow corner" $count $mean]
  if {$mean >= $target - 0.045} break
  set buffer [odb::dbInst_create $block $buffer_master clk_root_buffer_$count]
  set net [odb::dbNet_create $block clk_root_$count]
  $net setSigType CLOCK
  foreach term [$port_net getITerms] {
    $term disconnect
    $term connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
}

# CLOCK SLEW
# Sign-off holds clock pins to 150 ps at the typical corner, which is about
# 0.23 ns at the slow one. A few leaves of the widest gated subtrees drive
# long wires, so a clock buffer whose loads see more than 0.2 ns at the slow
# corner is sized up one step.
estimate_parasitics -placement
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[set step [lsearch {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} $master]] < 0} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set slew 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  if {$slew > 0.2} {
    replace_cell [$inst getName] [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $step]
    incr upsized
  }
}
puts "clock slew: $upsized clock buffers sized up"

# LEGALIZATION
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $report_dir/clock_skew.rpt
report_stage_timing cts

write_db $stage_dir/cts.odb
