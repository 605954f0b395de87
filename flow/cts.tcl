source flow/common.tcl

read_stage stitch

# Kept out of repair and the tree as in the platform's own flow settings.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source flow/clock_trim.tcl
set ::clock_bias {slow -0.148 fast -0.163}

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
  lappend fits [dict create tail $tail driver $driver source $source wanted $wanted span $span \
    length [llength $chain] kept [llength $kept] masters {} done 0]
}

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
# An SRAM leads the latest flop by at most 0.4 ns, which leaves 0.05 ns of
# the skew target to the routed spread.
estimate_parasitics -placement
hang_srams cts $median $latest 0.25 0.40

# ROOT DELAY
# The root delay puts the latest flop near 2.45 ns on the biased estimate,
# inside the target of 2.55 ns with room for the routed spread, so that
# the port registers' aim of 2.4 ns lies inside the tree.
estimate_parasitics -placement
lassign [flop_spread "before the root delay"] median earliest latest
set_root_delay cts [expr {[mean_clock_arrival clk slow] + 2.45 - ($latest / 1.05 + [dict get $::clock_bias slow])}] 0.0

proc load_pins {inst} {
  set pins {}
  foreach term [[[$inst findITerm X] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
  }
  return $pins
}

# PORT LEAVES
# The port registers hang in groups of up to eight on leaves of their own,
# each aimed at the centre of the slow window, which the tree's fast to
# slow ratio of about 0.43 puts near the centre of the fast one too. The
# clock ECO holds them there and no trim moves them. Where no tap of a
# gated domain is early or late enough, the gate itself moves first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_pins [port_register_pins]
set port_groups [port_leaf_groups $port_pins [dict get $::port_aim slow]]
aim_leaves $port_groups port
if {[aim_port_gates $port_groups]} {
  aim_leaves $port_groups port
}
estimate_parasitics -placement
clock_measure $port_pins "port leaves"

# POWER SWAPS
# A buf_4 switches half the internal energy of a buf_8. The builder's
# branches and the buffers that the balancing chains keep become buf_4
# where the slew at their loads stays within 0.15 ns at the slow corner and
# the tree measured after the swap, at both corners and with the biases
# above, still meets its targets or misses none by more than before it and
# before the first swap (clock_swap_allowed). The cells above the port
# registers keep their size.
protect_clock_paths $port_pins
set ::clock_now [clock_measure $port_pins "before power swaps"]
set baseline $::clock_now
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_buf_8 sg13g2_buf_16} || [string match clk_* [$inst getName]] || [clock_protected $inst]} continue
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend candidates [list $inst $master]
  }
}

# Swaps are judged in batches, because a swap leaves its nets' estimate
# stale until the whole block is estimated again (2.3 s). A batch that
# fails is split in halves down to single swaps, within a bound on the
# number of trials (about 3 s each).
proc swap_batch {batch port_pins baseline} {
  foreach swap $batch {
    replace_cell [[lindex $swap 0] getName] sg13g2_buf_4
  }
  estimate_parasitics -placement
  set slew 0
  foreach swap $batch {
    foreach pin [load_pins [lindex $swap 0]] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  set after [clock_measure $port_pins "" 1]
  incr ::swap_trials
  if {$slew <= 0.15 && [clock_swap_allowed $::clock_now $after] && [clock_swap_allowed $baseline $after]} {
    set ::clock_now $after
    lappend ::swaps_taken $batch
    puts [format "power swaps: %d taken, sinks %.3f to %.3f ns" [llength $batch] [dict get $after earliest] [dict get $after latest]]
    return [llength $batch]
  }
  foreach swap $batch {
    replace_cell [[lindex $swap 0] getName] [lindex $swap 1]
  }
  if {[llength $batch] == 1 || $::swap_trials >= 120} {
    return 0
  }
  set middle [expr {[llength $batch] / 2}]
  set made [swap_batch [lrange $batch 0 [expr {$middle - 1}]] $port_pins $baseline]
  incr made [swap_batch [lrange $batch $middle end] $port_pins $baseline]
  return $made
}
set ::swap_trials 0
set ::swaps_taken {}
set made 0
for {set index 0} {$index < [llength $candidates]} {incr index 24} {
  incr made [swap_batch [lrange $candidates $index [expr {$index + 23}]] $port_pins $baseline]
}
puts "power swaps: $made of [llength $candidates] clock buffers made sg13g2_buf_4 in $::swap_trials trials"

# On the first base of this tree the swaps taken, each judged on a fresh
# estimate, left the latest sink 0.1 ns later than any trial had read. So
# the whole is measured again, and the last batches are taken back while
# it misses a target by more than before the swaps.
estimate_parasitics -placement
set ::clock_now [clock_measure $port_pins "" 1]
while {![clock_swap_allowed $baseline $::clock_now] && [llength $::swaps_taken]} {
  set batch [lindex $::swaps_taken end]
  set ::swaps_taken [lrange $::swaps_taken 0 end-1]
  foreach swap $batch {
    replace_cell [[lindex $swap 0] getName] [lindex $swap 1]
  }
  incr made -[llength $batch]
  estimate_parasitics -placement
  set ::clock_now [clock_measure $port_pins "" 1]
  puts [format "power swaps: %d taken back, sinks %.3f to %.3f ns" [llength $batch] [dict get $::clock_now earliest] \
    [dict get $::clock_now latest]]
}
puts "power swaps: $made clock buffers kept as sg13g2_buf_4"
set ::clock_now [clock_measure $port_pins "after power swaps"]
puts "clock targets at the tree stage: misses [expr {[llength [clock_misses $::clock_now]] ? [join [clock_misses $::clock_now] {, }] : "none"}]"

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
clock_measure $port_pins "legalized"
report_clock_skew > $report_dir/clock_skew.rpt
report_stage_timing cts

write_db $stage_dir/cts.odb
