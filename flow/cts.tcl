source flow/common.tcl

read_stage stitch

# Kept out of repair and the tree as in the platform's own flow settings.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CLOCK TREES
# The kit limits every net to a fanout of 8, clock nets too, so leaf
# clusters hold at most 8 sinks and the trunk from the south edge is
# buffered every 250 um.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} -repair_clock_nets
report_cts -out_file $report_dir/cts.rpt

# CLOCK FANOUT
# Where a subtree's branches are too short to buffer, the tree builder
# leaves its root driving every leaf buffer, up to 32. The kit allows a
# fanout of 8, so such a root drives new buffers instead, each of which
# drives up to eight leaves that lie together. The root then has a light
# load, which makes up for most of the added level.
set block [ord::get_db_block]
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

# ROOT DELAY
# Our port registers and those of the FFT and the capture buffer must see
# clk within the agreed window of 2.1 to 2.7 ns at the slow corner. Buffers
# beside the clk pin delay the whole tree until the mean arrival, by
# placement estimate, is a little under the window's centre. Global routing
# has read the tree about 0.05 ns faster than that estimate.
set port_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[[$block getCoreArea] yMin]}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set_propagated_clock [all_clocks]
set target 2.38
for {set count 0} {$count < 10} {incr count} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  puts [format "root delay: %d buffers, mean clk arrival %.3f ns at the slow corner" $count $mean]
  if {$mean >= $target} break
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

# LEGALIZATION
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $report_dir/clock_skew.rpt
report_stage_timing cts

write_db $stage_dir/cts.odb
