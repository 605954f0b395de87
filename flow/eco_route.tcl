source flow/wire_shapes.tcl

set eco_block [ord::get_db_block]
set eco_report_dir [expr {[info exists report_dir] ? $report_dir : "."}]

# NETS TO ROUTE
# Taken from the Tcl list eco_nets when the caller set it, else from
# ECO_NETS, whose names are split at white space so that escaped bus bits
# keep their backslashes. The caller may also set eco_branches, a dict of
# nets that keep their wire and the pins they gained.
if {![info exists eco_branches]} {
  set eco_branches {}
}
if {![info exists eco_nets]} {
  set eco_nets [regexp -all -inline {\S+} [expr {[info exists ::env(ECO_NETS)] ? $::env(ECO_NETS) : ""}]]
}
if {![llength $eco_nets] && ![dict size $eco_branches]} {
  error "eco_route: no nets given in eco_nets, ECO_NETS or eco_branches"
}
set eco_listed {}
foreach name $eco_nets {
  set net [$eco_block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco_route: $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco_route: $name still has its old wire"
  }
  dict set eco_listed $name $net
}
puts "eco_route: [dict size $eco_listed] nets to route"

# BRANCHES
# The router leaves a net that has a wire as it is and does not join a new
# pin to it. So the pins that a net gained go for the session onto a net of
# their own, together with the net's own pin nearest them, and the net
# itself is held with the others. The branch's wire is added to the net's
# wire afterwards, and the two meet on that pin. The pin must have a Metal1
# side of 1.2 um or more, room for the branch's via beside the one of the
# kept wire; a net without such a pin is routed in full. The caller may
# name the pin in eco_anchors, a dict of nets and pins.
proc move_term {term net} {
  set inst [$term getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$term getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $old_held
  }
  $term connect $net
  $inst setDoNotTouch $held
}

set branches {}
set eco_whole {}
set branch_pin [expr {round(1.2 * [$eco_block getDbUnitsPerMicron])}]
dict for {name terms} $eco_branches {
  set net [$eco_block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco_route: branch net $name has no wire to keep"
  }
  if {[dict exists $eco_listed $name]} {
    error "eco_route: $name is listed both to route and to keep its wire"
  }
  foreach term $terms {
    if {[$term getNet] ne $net} {
      error "eco_route: [[$term getInst] getName]/[[$term getMTerm] getName] is not on $name"
    }
  }
  lassign [branch_anchor $net $terms $branch_pin] anchor anchor_distance
  if {[info exists eco_anchors] && [dict exists $eco_anchors $name]} {
    set anchor [dict get $eco_anchors $name]
    lassign [$anchor getAvgXY] found anchor_x anchor_y
    set sum_x 0
    set sum_y 0
    foreach term $terms {
      lassign [$term getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set anchor_distance [expr {abs($sum_x / [llength $terms] - $anchor_x) + abs($sum_y / [llength $terms] - $anchor_y)}]
  }
  if {$anchor eq ""} {
    puts "eco_route: $name has no pin with room for a branch, routed in full"
    odb::dbWire_destroy [$net getWire]
    dict set eco_listed $name $net
    lappend eco_whole $name
    continue
  }
  set branch [odb::dbNet_create $eco_block eco_branch_[llength $branches]]
  set moved [concat $terms [list $anchor]]
  foreach term $moved {
    move_term $term $branch
  }
  dict set eco_listed [$branch getName] $branch
  lappend branches [list $net $branch $moved]
  puts [format "eco_route: %s keeps its wire, branch from %s/%s, %.1f um from its %d new pins" $name \
    [[$anchor getInst] getName] [[$anchor getMTerm] getName] [expr {$anchor_distance / 1000.0}] [llength $terms]]
}

# HELD NETS
# The router's incremental passes move the wires of untouched neighbours
# and clock trunks, whatever their wire type or dont_touch. So every other
# net is made special for the session, with its wire copied into special
# boxes of its own: the router treats those shapes as fixed and routes only
# the listed nets. When it writes its result, the router destroys every
# routed wire that is not FIXED, special nets' wires included, so each held
# wire is detached from its net until the boxes go again.
#
# The router reads a special box as a centre line and a width, and rounds
# half an odd width down. A box is therefore laid along a side whose
# length is even, and a patch that is odd both ways is held as two boxes
# one unit narrower that cover it between them.
proc hold_box {swire layer x1 y1 x2 y2} {
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  if {$height % 2 == 0 && ($width >= $height || $width % 2)} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE 1 ;# horizontal
  } elseif {$width % 2 == 0} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE 2 ;# vertical
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 STRIPE 2
    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 STRIPE 2
  }
}

proc hold_net {net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set swire [odb::dbSWire_create $net ROUTED]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign $shape kind name x1 y1 x2 y2
        hold_box $swire [$tech findLayer $name] $x1 $y1 $x2 $y2
      }
    }
    $wire detach
  }
  $net setSpecial
  return [list $swire $wire]
}

# The router checks the old guides of every net against the routing layers
# and stops at one above them (DRT-0155), special nets included. The held
# nets' guides are therefore kept aside and laid again in their own order.
# A new guide goes to the head of its net's list, so they are laid from the
# last one.
proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return $guides
}

proc restore_guides {net guides} {
  foreach saved [lreverse $guides] {
    lassign $saved layer via_layer x1 y1 x2 y2 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

set eco_start [clock seconds]
set held {}
foreach net [$eco_block getNets] {
  if {[$net isSpecial] || [dict exists $eco_listed [$net getName]]} continue
  lappend held $net [hold_net $net] [guide_list $net]
}
puts "eco_route: [expr {[llength $held] / 3}] nets held as special wiring in [expr {[clock seconds] - $eco_start}] s"

# ROUTING
# The listed nets are routed on Metal2 and Metal3 first, so that the masks
# above stay as they were. A top layer is raised only when the router
# leaves a violation or a pin unjoined; the wires of the failed attempt go
# first. A caller that sets eco_top_layer fixes the top layer instead: the
# router gets that layer alone as its top, and a failure stops the session.
#
# The router runs on the access points stored in the database
# (-no_pin_access). With most nets special it would compute them again for
# every cell and then stop while writing them (DRT-0300).
proc route_listed {listed top report_dir} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top
  global_route -verbose
  set drc_file $report_dir/eco_route_drc_$top.rpt
  detailed_route -output_drc $drc_file -no_pin_access -verbose 1
  if {![file exists $drc_file]} {
    error "eco_route: the router wrote no $drc_file"
  }
  set file [open $drc_file]
  set report [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type:} $report]
  set ::eco_violations [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
    $report]
  if {[llength $::eco_violations] / 8 != $violations} {
    error "eco_route: $violations violations in $drc_file, [expr {[llength $::eco_violations] / 8}] read"
  }
  set blockers {}
  set ::eco_sources {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
      if {![dict exists $listed $name] && $name ni $blockers} {
        lappend blockers $name
      }
      lappend ::eco_sources $name
    }
  }
  if {[llength $blockers]} {
    puts "eco_route: violations against held nets: [join $blockers {, }]"
  }
  set ::eco_blockers $blockers
  set open 0
  dict for {name net} $listed {
    set apart [unjoined_pins $net]
    if {[llength $apart]} {
      puts "eco_route: $name leaves [join $apart {, }] unjoined"
      incr open
    }
  }
  puts "eco_route: top layer $top, $violations violations, $open nets with unjoined pins"
  set ::eco_open $open
  return [expr {$violations + $open}]
}

# A port pin above Metal3 sets the first top layer: below it the router
# aborts while it builds that net's guides.
if {[info exists eco_top_layer]} {
  set eco_tops [list $eco_top_layer]
  set eco_top_level [[[[$eco_block getDataBase] getTech] findLayer $eco_top_layer] getRoutingLevel]
} else {
  set eco_tops {Metal3 Metal4 Metal5}
}
dict for {name net} $eco_listed {
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[info exists eco_top_layer] && [[$box getTechLayer] getRoutingLevel] > $eco_top_level} {
          error "eco_route: port [$term getName] of $name is on $layer, above the fixed top layer $eco_top_layer"
        }
        set at [lsearch -exact $eco_tops $layer]
        if {$at > 0} {
          puts "eco_route: port [$term getName] of $name is on [lindex $eco_tops $at]"
          set eco_tops [lrange $eco_tops $at end]
        }
      }
    }
  }
}
puts "eco_route: top layers to try: $eco_tops"

# A branch that the router leaves with a violation, most often at the pin
# that it shares with its own net's held wire, is not mended in this
# session: the router keeps its markers between runs and stops on a net
# that changed (DRT-0053). Such nets are written out, to be routed in full
# in a new session (ECO_WHOLE_NETS).
#
# A violation between a kept wire and its own branch, where the branch's
# via lands beside the kept one on the shared pin, is no violation once the
# two are one net: a short merges, and a gap is filled with metal on its
# layer when the branch is joined. A session left with only such
# violations is taken.
proc own_gaps {branches} {
  set owner {}
  foreach entry $branches {
    lassign $entry net branch
    dict set owner [$branch getName] [$net getName]
  }
  set gaps {}
  foreach {- type sources x1 y1 x2 y2 layer} $::eco_violations {
    set names [lsort [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
    if {[llength $names] != 2 || $type ni {"Metal Spacing" Short}} {
      return ""
    }
    lassign $names first second
    if {[dict exists $owner $first] && [dict get $owner $first] eq $second} {
      set net $second
    } elseif {[dict exists $owner $second] && [dict get $owner $second] eq $first} {
      set net $first
    } else {
      return ""
    }
    lappend gaps [list $net $type $layer $x1 $y1 $x2 $y2]
  }
  return $gaps
}

set eco_top ""
set eco_gaps {}
foreach top $eco_tops {
  set eco_start [clock seconds]
  set failures [route_listed $eco_listed $top $eco_report_dir]
  puts "eco_route: routing up to $top took [expr {[clock seconds] - $eco_start}] s"
  if {!$failures} {
    set eco_top $top
    break
  }
  if {!$::eco_open} {
    set eco_gaps [own_gaps $branches]
    if {[llength $eco_gaps]} {
      puts "eco_route: top layer $top, every violation lies between a kept wire and its own branch"
      set eco_top $top
      break
    }
  }
  set conflicts {}
  foreach entry $branches {
    lassign $entry net branch
    if {[$net getName] in $eco_blockers || [$branch getName] in $eco_sources} {
      lappend conflicts [$net getName]
    }
  }
  if {[llength $conflicts]} {
    set out [open $eco_report_dir/branch_conflicts.txt w]
    puts $out [join $conflicts \n]
    close $out
    error "eco_route: the branches of [join $conflicts {, }] are left with violations; route them in full (ECO_WHOLE_NETS, $eco_report_dir/branch_conflicts.txt)"
  }
  dict for {name net} $eco_listed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# RELEASE
foreach {net hold guides} $held {
  lassign $hold swire wire
  odb::dbSWire_destroy $swire
  if {$wire ne "NULL"} {
    $wire attach $net
  }
  $net clearSpecial
  restore_guides $net $guides
}
# BRANCHES JOINED
# The router writes a branch as plain paths, so it is added to the net's
# wire as it stands.
foreach entry $branches {
  lassign $entry net branch moved
  foreach term $moved {
    move_term $term $net
  }
  set wire [$branch getWire]
  if {$wire ne "NULL"} {
    [$net getWire] append $wire
    odb::dbWire_destroy $wire
  }
  dict unset eco_listed [$branch getName]
  odb::dbNet_destroy $branch
  dict set eco_listed [$net getName] $net
}

# GAPS FILLED
set dbu [$eco_block getDbUnitsPerMicron]
set tech [[$eco_block getDataBase] getTech]
foreach gap $eco_gaps {
  lassign $gap name type layer x1 y1 x2 y2
  if {$type ne "Metal Spacing"} continue
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set net [$eco_block findNet $name]
  set patch [odb::dbNet_create $eco_block eco_gap]
  set wire [odb::dbWire_create $patch]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer $layer] ROUTED
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  $encoder addPoint $x $y
  $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  $encoder end
  [$net getWire] append $wire
  odb::dbWire_destroy $wire
  odb::dbNet_destroy $patch
  puts [format "eco_route: %s: gap to its branch filled on %s, (%.3f, %.3f) - (%.3f, %.3f) um" $name $layer \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# A held wire over a pin that had no net before blocks the new connection
# on every layer. Such a net must be listed and lose its wire too, or the
# change must use another spare.
if {$eco_top eq ""} {
  error "eco_route: no clean routing of the listed nets up to [lindex $eco_tops end], see the violations against held nets above"
}
foreach entry $branches {
  set net [lindex $entry 0]
  set apart [unjoined_pins $net]
  if {[llength $apart]} {
    error "eco_route: [$net getName] leaves [join $apart {, }] unjoined after its branch was added"
  }
}

# ANTENNAS
set antenna_nets 0
dict for {name net} $eco_listed {
  incr antenna_nets [check_antennas -net $name]
}
if {$antenna_nets} {
  error "eco_route: $antenna_nets listed nets break the antenna rule"
}
puts "eco_route: [dict size $eco_listed] nets routed up to $eco_top, [llength $branches] of them on a kept wire,\
  [llength $eco_gaps] violations only between a kept wire and its branch, no antenna violation"
if {[llength $eco_whole]} {
  puts "eco_route: routed in full instead of on a branch: [join $eco_whole {, }]"
}
