source scripts/scan_chains.tcl
source scripts/spare_cells.tcl

set failures 0

proc pass {message} {
  puts "PASS $message"
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc load {path} {
  if {![file exists $path]} {
    error "check_floorplan: $path does not exist"
  }
  if {[file extension $path] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
  return [ord::get_db_block]
}

proc cell_areas {block} {
  set logic 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match sg13g2_tie* [$master getName]]} {
      set logic [expr {$logic + $area}]
    }
  }
  return [list $logic $macros]
}

# UTILIZATION AT FLOORPLAN
# Tie cells are left out, as the floorplan stage does when it sizes the core.
# The placed design is the session's database, the floorplan a second one.
set block [load $::env(PLACED_DB)]
set dbu [$block getDbUnitsPerMicron]
set floorplan $block
if {$::env(FLOORPLAN_DB) ne $::env(PLACED_DB)} {
  if {![file exists $::env(FLOORPLAN_DB)]} {
    error "check_floorplan: $::env(FLOORPLAN_DB) does not exist"
  }
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
  set floorplan [[$floorplan_db getChip] getBlock]
}
set core [$floorplan getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
lassign [cell_areas $floorplan] logic_area macro_area
set utilization [expr {$core_area > 0 ? 100.0 * ($logic_area + $macro_area) / $core_area : 0}]
expect {abs($utilization - $::env(CORE_UTILIZATION)) <= 1.5} \
  [format "utilization at floorplan %.1f%% (target %s%%)" $utilization $::env(CORE_UTILIZATION)]
set floorplan_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]
set centre [expr {($core_llx + $core_urx) / 2.0}]

# OUTLINE
set aspect [expr {[$core dy] > 0 ? double([$core dx]) / [$core dy] : 0}]
expect {abs($aspect - $::env(CORE_ASPECT)) <= 0.05} [format "core aspect %.3f (target %s)" $aspect $::env(CORE_ASPECT)]
expect {$floorplan_core eq [list $core_llx $core_lly $core_urx $core_ury]} "core outline unchanged since the floorplan"
set die [$block getDieArea]
expect {[$die xMin] == 0 && [$die yMin] == 0 && abs([microns [$die xMax]] - $::env(DIE_WIDTH)) < 0.001 \
  && abs([microns [$die yMax]] - $::env(DIE_HEIGHT)) < 0.001} \
  [format "die %.2f x %.2f um at the origin (fixed %s x %s)" [microns [$die dx]] [microns [$die dy]] $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
set margin_x [expr {ceil($::env(CORE_MARGIN) / 0.48) * 0.48}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / 3.78) * 3.78}]
expect {abs([microns $core_llx] - $margin_x) < 0.001 && abs([microns $core_lly] - $margin_y) < 0.001 \
  && abs([microns [$die xMax]] - [microns $core_urx] - $margin_x) < 0.001 && abs([microns [$die yMax]] - [microns $core_ury] - $margin_y) < 0.001} \
  [format "core %.2f %.2f %.2f %.2f um inside a margin of %.2f, %.2f um" [microns $core_llx] [microns $core_lly] \
    [microns $core_urx] [microns $core_ury] $margin_x $margin_y]

# MACROS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    lappend srams $inst
    if {[regexp {^(u_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> role]} {
      set by_role($role) $inst
    }
  }
}
expect {[llength $srams] == 6} "[llength $srams] SRAMs"

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set spacing [expr {round($::env(MACRO_SPACING) * $dbu)}]
set north {u_frame0 u_frame1 u_sums}
set south {u_cost0 u_cost1 u_backptr}
foreach role [concat $north $south] {
  if {![info exists by_role($role)]} {
    fail "SRAM $role is missing"
    continue
  }
  set inst $by_role($role)
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$role in $north} {
    expect {$orient eq "R0"} "orientation $role $orient (R0, pins facing south)"
    expect {[$box yMax] == $core_ury} "$role flush with the north core edge"
  } else {
    expect {$orient eq "MX"} "orientation $role $orient (MX, pins facing north)"
    expect {[$box yMin] == $core_lly} "$role flush with the south core edge"
  }
  expect {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$role on the manufacturing grid"
  expect {[$box xMin] >= $core_llx && [$box xMax] <= $core_urx && [$box yMin] >= $core_lly && [$box yMax] <= $core_ury} \
    "$role inside the core"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$role fixed ([$inst getPlacementStatus])"
}

# Order along each row: the first at the west corner, each next one a spacing
# further, except u_backptr, which is flush with the east corner.
foreach row [list $north [lrange $south 0 1]] {
  set expected $core_llx
  foreach role $row {
    if {![info exists by_role($role)]} continue
    set x [[$by_role($role) getBBox] xMin]
    expect {abs($x - $expected) <= $dbu / 2} \
      [format "%s at x %.2f um (expected %.2f)" $role [microns $x] [microns $expected]]
    set expected [expr {[[$by_role($role) getBBox] xMax] + $spacing}]
  }
}
if {[info exists by_role(u_backptr)] && [info exists by_role(u_cost1)]} {
  expect {$core_urx - [[$by_role(u_backptr) getBBox] xMax] < $dbu} "u_backptr flush with the east core edge"
  expect {[[$by_role(u_backptr) getBBox] xMin] > $centre && abs([[$by_role(u_cost1) getBBox] xMax] - $centre) < 20 * $dbu} \
    "south pin gap starting within 20 um of the centre of the south edge"
}

foreach inst $srams {
  foreach other $srams {
    if {[string compare [$other getName] [$inst getName]] <= 0} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    expect {!([$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax])} \
      "[$inst getName] clear of [$other getName]"
  }
}

# KEEP-OUTS
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft]} {
    lappend soft $corners
  } else {
    lappend hard $corners
  }
}

proc covered {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
      return 1
    }
  }
  return 0
}

foreach inst $srams {
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] - $halo, $core_llx)}]
  set y1 [expr {max([$box yMin] - $halo, $core_lly)}]
  set x2 [expr {min([$box xMax] + $halo, $core_urx)}]
  set y2 [expr {min([$box yMax] + $halo, $core_ury)}]
  expect {[covered $hard $x1 $y1 $x2 $y2]} "hard keep-out of $::env(MACRO_HALO) um around [$inst getName]"
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] eq "NONE"} continue
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x2 && [$cbox xMax] > $x1 && [$cbox yMin] < $y2 && [$cbox yMax] > $y1} {
      incr intruders
    }
  }
  expect {$intruders == 0} "no cell inside the keep-out of [$inst getName] ($intruders found)"
}

foreach {west east} {u_frame0 u_frame1 u_frame1 u_sums u_cost0 u_cost1} {
  if {![info exists by_role($west)] || ![info exists by_role($east)]} continue
  set left [$by_role($west) getBBox]
  set right [$by_role($east) getBBox]
  set x1 [expr {[$left xMax] + $halo}]
  set x2 [expr {[$right xMin] - $halo}]
  set y1 [expr {max([$left yMin], [$right yMin])}]
  set y2 [expr {min([$left yMax], [$right yMax])}]
  expect {$x2 <= $x1 || [covered $soft $x1 $y1 $x2 $y2]} "soft blockage in the channel $west to $east"
}

# PIN SIDES
set die [$block getDieArea]
set edge_limits {}
if {[info exists by_role(u_cost0)] && [info exists by_role(u_frame0)] && [info exists by_role(u_sums)] \
    && [info exists by_role(u_cost1)] && [info exists by_role(u_backptr)]} {
  set south_top [[$by_role(u_cost0) getBBox] yMax]
  set north_bottom [[$by_role(u_frame0) getBBox] yMin]
  set sums_east [[$by_role(u_sums) getBBox] xMax]
  set cost1_east [[$by_role(u_cost1) getBBox] xMax]
  set backptr_west [[$by_role(u_backptr) getBBox] xMin]
  set backptr_east [[$by_role(u_backptr) getBBox] xMax]
} else {
  fail "pin sides not checked: SRAMs missing"
  set south_top [set north_bottom [set sums_east [set cost1_east [set backptr_west [set backptr_east 0]]]]]
}

# {pattern edge low high}: the span along the edge that the pins must lie in.
set rules [list \
  spec_* west $south_top $north_bottom \
  cap_* north $sums_east [$die xMax] \
  res_* east [expr {[$die yMax] / 2}] [$die yMax] \
  speed_* south $cost1_east $backptr_west \
  clk south [expr {$centre - 30 * $dbu}] [expr {$centre + 30 * $dbu}] \
  rst_n south $cost1_east $backptr_west \
  reg_* south $cost1_east $backptr_west \
  test_mode south $cost1_east $backptr_west \
  scan_* south $cost1_east $backptr_west]

proc side_of {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set min_layer [[[ord::get_db] getTech] findLayer $::env(MIN_ROUTING_LAYER)]
set max_layer [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
set signal_terms 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  incr signal_terms
  set name [$term getName]
  set pins [$term getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$shape getTechLayer]
  if {[$layer getRoutingLevel] < [$min_layer getRoutingLevel] || [$layer getRoutingLevel] > [$max_layer getRoutingLevel]} {
    fail "pin $name on [$layer getName], outside $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  }
  set box [$term getBBox]
  set side [side_of $box $die]
  set matched 0
  foreach {pattern edge low high} $rules {
    if {![string match $pattern $name]} continue
    set matched 1
    set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {$side ne $edge || $along < $low || $along > $high} {
      fail [format "pin side %s on %s at %.2f um (expected %s, %.2f to %.2f um)" \
        $name $side [microns $along] $edge [microns $low] [microns $high]]
    }
    break
  }
  if {!$matched} {
    fail "pin side $name has no rule"
  }
}
expect {$signal_terms > 0} "$signal_terms signal pins checked for side and layer"

# SPARE GROUPS
# The plan in the database is held to the lattices, keep-outs and control
# registers derived again from this database, and group N must stand at
# its planned point.
if {[info exists ::env(SKIP_SPARES)] && $::env(SKIP_SPARES) ne ""} {
  puts "SKIP spare groups: $::env(SKIP_SPARES)"
} elseif {[catch {spare_plan $block} plan]} {
  fail "spare plan: $plan in $::env(PLACED_DB)"
  puts "spare groups not checked without a plan"
} else {
  set control_count [dict size [plan_of_kind $plan control]]
  puts "spare plan: [dict size $plan] groups, $control_count control and [expr {[dict size $plan] - $control_count}] datapath"
  foreach item [spare_plan_review $block $plan] {
    lassign $item status message details
    switch $status {
      pass { pass $message }
      fail { fail $message }
      note { puts $message }
    }
    foreach line [lrange $details 0 9] {
      puts "  [join $line {: }]"
    }
  }

  set groups [spare_groups $block]
  set placed 0
  foreach prefix [dict keys $plan] {
    if {[dict exists $groups $prefix]} {
      incr placed
    }
  }
  expect {$placed == [dict size $plan]} "spare groups placed: $placed of [dict size $plan]"
  set largest 0.0
  set largest_cell ""
  dict for {prefix point} $plan {
    lassign $point kind point_x point_y
    if {![dict exists $groups $prefix]} {
      fail [format "spare group %s missing at %.3f, %.3f um" $prefix [microns $point_x] [microns $point_y]]
      continue
    }
    set worst 0.0
    dict for {role inst} [dict get $groups $prefix] {
      lassign [inst_centre $inst] x y
      set distance [microns [expr {hypot($x - $point_x, $y - $point_y)}]]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $largest} {
        set largest $distance
        set largest_cell [$inst getName]
      }
    }
    if {$worst > $spare_reach_limit} {
      fail [format "spare group %s: a cell %.1f um from its point at %.3f, %.3f um" \
        $prefix $worst [microns $point_x] [microns $point_y]]
    }
  }
  foreach prefix [lsort -dictionary [dict keys $groups]] {
    if {![dict exists $plan $prefix]} {
      fail "spare group $prefix is not in the plan"
    }
  }
  expect {$largest <= $spare_reach_limit} \
    [format "spare cells within %.0f um of their points, largest %.1f um (%s)" $spare_reach_limit $largest $largest_cell]
}

# ROUTING LAYERS
expect {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"} \
  "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (Metal2 to Metal5)"

# Metal1 below the lowest routing layer is allowed, because the detailed
# router reaches the cell pins on it.
set routed 0
set unrouted 0
set by_layer {}
set above 0
set first_above ""
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    continue
  }
  incr routed
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    dict incr by_layer [$layer getName]
    if {[$layer getRoutingLevel] > [$max_layer getRoutingLevel]} {
      incr above
      if {$first_above eq ""} {
        set first_above "[$net getName] on [$layer getName]"
      }
    }
  }
}
if {$routed == 0} {
  puts "SKIP signal wire layers: no signal net is routed"
} else {
  set counts {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[dict exists $by_layer [$layer getName]]} {
      lappend counts "[$layer getName] [dict get $by_layer [$layer getName]]"
    }
  }
  puts "signal wire shapes by layer: [join $counts {, }]"
  expect {$above == 0} \
    "no signal wire above $::env(MAX_ROUTING_LAYER) on $routed routed nets ($above shapes[expr {$above ? ", first $first_above" : ""}])"
  if {$unrouted} {
    puts "note: $unrouted signal nets with two or more pins carry no wire"
  }
}

# SUPPLY PINS
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} {
    fail "supply pin $net is missing"
    continue
  }
  set layers {}
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  expect {$layers eq "TopMetal1"} "supply pins of $net on [join $layers {, }] (TopMetal1)"
  set top_metal2 0
  set supply [$block findNet $net]
  if {$supply ne "NULL"} {
    foreach wire [$supply getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
          incr top_metal2
        }
      }
    }
  }
  expect {$top_metal2 == 0} "no $net wire on TopMetal2 ($top_metal2 found)"
}

# SCAN
set scan_in [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*\]}]]
set scan_out [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_out\[*\]}]]
expect {$scan_in == 8 && $scan_out == 8} "scan ports: $scan_in in, $scan_out out (8 chains)"
foreach port {scan_en test_mode} {
  expect {[$block findBTerm $port] ne "NULL"} "port $port"
}
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
expect {$plain == 0} "every flop is a scan flop ($scan scan, $plain plain)"

# SCAN CHAINS
# Synchronizer wrappers by instance name in the RTL. Synthesis flattens them,
# so their first stage keeps the wrapper's name in front of first_stage.
proc synchronizers {} {
  set names {}
  foreach file [glob -nocomplain rtl/*.sv] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline -line {^\s*(?:sync_bit|reset_sync)\s+(u_\w+)\s*\(} $text] {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

if {![info exists ::env(CHECK_CHAINS)] || $::env(CHECK_CHAINS) ne "1"} {
  puts "SKIP scan chains: CHECK_CHAINS is not 1, chains are checked once they are stitched"
} else {
  set first_stages {}
  set wrappers [synchronizers]
  expect {[llength $wrappers] > 0} "synchronizer wrappers in the RTL: [join $wrappers {, }]"
  foreach wrapper $wrappers {
    set found {}
    foreach inst [$block getInsts] {
      if {[is_scan_flop [$inst getMaster]] && [regexp "(^|\[./\])$wrapper\[./\]first_stage" [$inst getName]]} {
        lappend found [$inst getName]
      }
    }
    expect {[llength $found] == 1} "first stage of $wrapper: [expr {[llength $found] ? [join $found {, }] : {not found}}]"
    lappend first_stages {*}$found
  }

  set lengths {}
  array unset chain_of
  for {set i 0} {$i < 8} {incr i} {
    set trace [trace_scan_chain $block $i]
    set flops [dict get $trace flops]
    set latches [dict get $trace latches]
    set buffers [dict get $trace buffers]
    if {[dict get $trace start] ne ""} {
      foreach flop $flops {
        lappend chain_of($flop) $i
      }
    }
    if {[dict get $trace problem] ne ""} {
      fail "scan chain $i: [dict get $trace problem]"
      continue
    }
    set ok 1
    if {![llength $flops]} {
      fail "scan chain $i: no scan flop between scan_in\[$i\] and scan_out\[$i\]"
      continue
    }
    if {$latches > 1} {
      fail "scan chain $i: $latches lockup latches (at most 1)"
      set ok 0
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    if {$first in $first_stages} {
      fail "scan chain $i: first flop $first is a synchronizer first stage"
      set ok 0
    }
    if {$last in $first_stages} {
      fail "scan chain $i: last flop $last is a synchronizer first stage"
      set ok 0
    }
    if {$ok} {
      pass "scan chain $i: [llength $flops] flops, $latches lockup latches, $buffers buffers, scan_in\[$i\] to scan_out\[$i\]"
    }
    lappend lengths [llength $flops]
  }

  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    expect {$longest - $shortest <= 1} "scan chain lengths $shortest to $longest flops over [llength $lengths] traced chains (within 1)"
  }

  set unchained {}
  set shared {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} continue
    set name [$inst getName]
    if {![info exists chain_of($name)]} {
      lappend unchained $name
    } elseif {[llength $chain_of($name)] > 1} {
      lappend shared "$name (chains [join $chain_of($name) {, }])"
    }
  }
  expect {![llength $unchained]} \
    "scan flops on no chain: [llength $unchained][expr {[llength $unchained] ? ", first [lindex $unchained 0]" : ""}]"
  expect {![llength $shared]} \
    "scan flops on more than one chain: [llength $shared][expr {[llength $shared] ? ", first [lindex $shared 0]" : ""}]"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
