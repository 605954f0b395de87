source flow/common.tcl

read_stage stitch

# Kept out of repair and the tree as in the platform's own flow settings.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source flow/clock_trim.tcl

set block [ord::get_db_block]
set ::block $block
set dbu [$block getDefUnits]
set ::dbu $dbu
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

# SRAM CLOCK PINS
# The tree builder would balance the SRAMs against the flops with chains of
# buffers. They leave clk here and get a branch of their own once the tree
# is built.
foreach inst [sram_instances] {
  [$inst findITerm A_CLK] disconnect
}

# CLOCK TREES
# Leaves drive eight flops or a gate's few flops, so a buf_4 holds their
# slew well inside the limit. The tree builder puts its root buffer at the
# head of every gated subtree and through the H-tree below it, so the root
# is a buf_8 like the branches.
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

# LEAVES
# A leaf drives at most eight flop clock pins over a cluster of 60 um, well
# inside a buf_4. The tree builder makes the leaves of gated subtrees as
# large as their root, and those leaves took more than half the clock's
# power.
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_buf_8 sg13g2_buf_16}} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set leaf 1
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ([is_clock_buffer [[[$term getInst] getMaster] getName]] || \
        [string match *slgcp* [[[$term getInst] getMaster] getName]])} {
      set leaf 0
    }
  }
  if {$leaf} {
    replace_cell [$inst getName] sg13g2_buf_4
    incr resized
  }
}
puts "leaves: $resized clock buffers driving only sinks made sg13g2_buf_4"

# BRANCHES
# The builder makes every branch and subtree root a buf_8. On release
# 1.3's first base about 360 of them drew 3.1 of the clock's 10.14 mW at
# sign-off, half of it their own internal power. Where a buf_4 holds the
# slew at its loads within 0.15 ns at the slow corner and delays them by at
# most 0.03 ns, the branch becomes a buf_4: its smaller input also speeds
# the branch above it, so the builder's balance mostly holds. A bound of
# 0.06 ns took 300 of 357 in place of 210 but widened the spread after the
# trim from 0.55 to 0.61 ns on the estimate (runs/clock_power.rst).
proc load_pins {inst} {
  set pins {}
  foreach term [[[$inst findITerm X] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
  }
  return $pins
}

proc downsize_clock_buffers {cells label tolerance} {
  set made 0
  set kept 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set pins [load_pins $inst]
    set before [tcl::mathfunc::max {*}[lmap pin $pins {late_arrival $pin}]]
    replace_cell [$inst getName] sg13g2_buf_4
    set slew 0
    foreach pin $pins {
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set after [tcl::mathfunc::max {*}[lmap pin $pins {late_arrival $pin}]]
    if {$slew > 0.15 || $after > $before + $tolerance} {
      replace_cell [$inst getName] $master
      incr kept
    } else {
      incr made
    }
  }
  puts "branches $label: $made of [llength $cells] clock buffers made sg13g2_buf_4, $kept kept"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16} || [string match *delaybuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend branches $inst
  }
}
downsize_clock_buffers $branches "of the tree" 0.03
flop_spread "branches downsized"

# BALANCE
# The builder balances branches with chains of buf_8 (delaybuf_*), most of
# them there for their delay alone. A chain keeps its last buffer, which
# drives the branch, and one buffer for every 150 um of its span, which
# drive its wire. The delay of the others is made up by kit delay cells
# ahead of the last buffer, fitted on the estimate to within 0.05 ns.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set chains {}
foreach inst [$block getInsts] {
  if {![string match *delaybuf_* [$inst getName]]} continue
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "" && [string match *delaybuf_* [[$driver getInst] getName]]} continue
  set chain [list $inst]
  while {1} {
    set output [[[lindex $chain end] findITerm X] getNet]
    set loads [lmap term [$output getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}
    }]
    if {[llength $loads] != 1 || ![string match *delaybuf_* [[[lindex $loads 0] getInst] getName]]} break
    lappend chain [[lindex $loads 0] getInst]
  }
  if {[llength $chain] > 1} {
    lappend chains $chain
  }
}

# From the output of the chain's driver, or from the port, to the tail's output.
proc chain_delay {driver tail} {
  set start [expr {$driver eq "" ? 0.0 : [late_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]}]
  expr {[late_arrival [get_pins [$tail getName]/X]] - $start}
}

# Delay cells ahead of the tail, from the list of masters.
proc build_delay_cells {source tail masters} {
  foreach term [[[$tail findITerm A] getNet] getITerms] {
    set inst [$term getInst]
    if {$inst ne $tail && [string match "[$tail getName]_balance_*" [$inst getName]]} {
      error "cts: delay cells of [$tail getName] left behind"
    }
  }
  [$tail findITerm A] disconnect
  lassign [$tail getLocation] x y
  set net $source
  set index 0
  foreach master $masters {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "[$tail getName]_balance_$index"]
    set cell_net [odb::dbNet_create $::block "[$tail getName]_balance_net_$index"]
    $cell_net setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $cell_net
    $cell setLocation [expr {$x - ($index + 1) * 5 * $::dbu}] $y
    $cell setPlacementStatus PLACED
    set net $cell_net
    incr index
  }
  [$tail findITerm A] connect $net
}

proc remove_delay_cells {source tail} {
  set net [[$tail findITerm A] getNet]
  while {$net ne $source} {
    set cell [[driver_of $net] getInst]
    set input [[$cell findITerm A] getNet]
    [$tail findITerm A] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    [$tail findITerm A] connect $input
    set net $input
  }
}

# Steps from the smallest, with their delay ahead of a buf_8 on this
# estimate at the slow corner.
set delay_steps {sg13g2_buf_2 0.12 sg13g2_dlygate4sd1_1 0.26 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd3_1 0.70}
set step_names [dict keys $delay_steps]
set replaced 0
set fits {}
set chain_cells {}
foreach chain $chains {
  set head [lindex $chain 0]
  set tail [lindex $chain end]
  set driver [driver_of [[$head findITerm A] getNet]]
  set wanted [chain_delay $driver $tail]
  lassign [$head getLocation] head_x head_y
  lassign [$tail getLocation] tail_x tail_y
  set span [expr {(abs($head_x - $tail_x) + abs($head_y - $tail_y)) / double($dbu)}]
  set keep [expr {int($span / 150)}]
  set inner [lrange $chain 0 end-1]
  set kept {}
  for {set index 1} {$index <= $keep && $index <= [llength $inner]} {incr index} {
    lappend kept [lindex $inner [expr {$index * [llength $inner] / ($keep + 1)}]]
  }
  set source [[$head findITerm A] getNet]
  foreach inst $inner {
    if {$inst in $kept} {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $source
      set source [[$inst findITerm X] getNet]
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr replaced
  }
  lappend chain_cells {*}$kept $tail
  lappend fits [dict create tail $tail driver $driver source $source wanted $wanted span $span \
    length [llength $chain] kept [llength $kept] masters {} done 0]
}

# The buffers that a chain keeps drive its wire and its branch; the delay
# cells fitted below make up what a buf_4 in their place takes longer.
estimate_parasitics -placement
downsize_clock_buffers $chain_cells "of the balancing chains" 1.0

# Fitting, all chains in each round: the largest step that stays under
# the shortfall is added, and the last cell is taken one step down while
# the chain is too long.
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set changed 0
  set index 0
  foreach fit $fits {
    dict with fit {
      set short [expr {$wanted - [chain_delay $driver $tail]}]
      if {!$done && abs($short) > 0.05} {
        set step ""
        if {$short > 0} {
          dict for {master delay} $delay_steps {
            if {$delay <= $short + 0.05} {
              set step $master
            }
          }
          if {$step ne ""} {
            lappend masters $step
          }
        } elseif {[llength $masters]} {
          set position [lsearch $step_names [lindex $masters end]]
          set masters [expr {$position ? [lreplace $masters end end [lindex $step_names [expr {$position - 1}]]] : [lrange $masters 0 end-1]}]
          set step down
        }
        if {$step eq ""} {
          set done 1
        } else {
          remove_delay_cells $source $tail
          build_delay_cells $source $tail $masters
          incr changed
        }
      } else {
        set done 1
      }
    }
    lset fits $index $fit
    incr index
  }
  if {!$changed} break
}
estimate_parasitics -placement
set added 0
set worst_error 0
foreach fit $fits {
  dict with fit {
    set error [expr {[chain_delay $driver $tail] - $wanted}]
    set worst_error [expr {max($worst_error, abs($error))}]
    incr added [llength $masters]
    puts [format "balance %s: %d buf_8, %.0f um, %.3f ns; now %d buffers and %s, %+.3f ns" [$tail getName] $length $span \
      $wanted [expr {$kept + 1}] [expr {[llength $masters] ? [join $masters ,] : "no delay cell"}] $error]
  }
}
puts [format "balance: %d chains, %d balancing buf_8 replaced by %d delay cells, worst error %.3f ns" \
  [llength $chains] $replaced $added $worst_error]

# ROOT DRIVER
# The clk pin is far from the tree's root, so a buf_16 beside the pin
# drives that wire, and the root delay cells go in front of it.
set port_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_root_driver]
set root_net [odb::dbNet_create $block clk_root_tree]
$root_net setSigType CLOCK
foreach term [$port_net getITerms] {
  $term disconnect
  $term connect $root_net
}
[$root_driver findITerm A] connect $port_net
[$root_driver findITerm X] connect $root_net
$root_driver setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$block getCoreArea] yMin]
$root_driver setPlacementStatus PLACED

# SKEW TRIM
# Placement estimates misjudged the routed tree by 0.051 ns (one standard
# deviation) from one sink to the next in run 6, so the trim stops at
# 0.06 ns for gates and 0.1 ns for single registers. A gate trim or a sink
# trim that widens the spread is taken back, and the trim ends there: a gate
# or register moved onto a tap slows that tap's other loads, which the
# estimate of the move leaves out. Each is judged on its own, since a gate
# trim that narrows the spread was lost with the sink trim after it.
set_propagated_clock [all_clocks]
set ::trim_count 0
estimate_parasitics -placement
lassign [flop_spread "before trim"] median earliest latest
for {set pass 1} {$pass <= 3} {incr pass} {
  set connections [clock_connections]
  set spread [expr {$latest - $earliest}]
  trim_gates cts$pass $median 0.06
  estimate_parasitics -placement
  lassign [flop_spread "after gate trim $pass"] median earliest latest
  if {$latest - $earliest > $spread + 0.01} {
    restore_clock_connections $connections cts$pass
    estimate_parasitics -placement
    lassign [flop_spread "gate trim $pass taken back"] median earliest latest
    break
  }
  set connections [clock_connections]
  set spread [expr {$latest - $earliest}]
  trim_sinks cts$pass $median 0.1
  estimate_parasitics -placement
  lassign [flop_spread "after trim $pass"] median earliest latest
  if {$latest - $earliest > $spread + 0.01} {
    restore_clock_connections $connections cts${pass}_sinks
    estimate_parasitics -placement
    lassign [flop_spread "sink trim $pass taken back"] median earliest latest
    break
  }
  puts "skew trim cts$pass: [remove_idle_buffers] idle buffers removed"
}
remove_idle_buffers

# SRAM CLOCKS
estimate_parasitics -placement
hang_srams cts $median $latest 0.25 0.45

# ROOT DELAY
# Routed and extracted, the designed tree read 0.108 ns earlier on average
# than its placement estimate (run 6). The window's centre is 2.4 ns.
set_root_delay cts 2.4 -0.108

# CLOCK SLEW
# Sign-off holds clock pins to 150 ps at the typical corner, which is about
# 0.23 ns at the slow one. A clock buffer whose loads see more than 0.2 ns
# at the slow corner is sized up one step.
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
flop_spread "legalized"
report_clock_skew > $report_dir/clock_skew.rpt
report_stage_timing cts

write_db $stage_dir/cts.odb
