source flow/wire_shapes.tcl

# SPARE NETS
# The spare groups' tie nets and every net whose pins are all on spare
# cells and their ties, such as a scan link from one spare flop to the
# next. Their wires stay on Metal1 to Metal3, so that an ECO that rewires
# the spares leaves Via3 and the masks above it as they are.
proc spare_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    set terms [$net getITerms]
    if {![llength $terms]} continue
    set spare [regexp {^spare_[0-9]+_(low_[0-9]+|high)$} [$net getName]]
    if {!$spare} {
      set spare 1
      foreach term $terms {
        if {![regexp {^spare_[0-9]+_} [[$term getInst] getName]]} {
          set spare 0
          break
        }
      }
    }
    if {$spare} {
      lappend nets $net
    }
  }
  return $nets
}

# GUIDES
# The global router has no layer range of its own for a net, so the guides
# that it lays on Metal4 and Metal5 are moved two layers down, onto Metal2
# and Metal3, which run in the same directions. Guides that met on adjacent
# layers still do. The detailed router keeps to the guides unless a
# violation drives it off them, which the rerouting below takes back.
proc lower_spare_guides {block nets} {
  set tech [$block getTech]
  set lowered 0
  foreach net $nets {
    set guides {}
    set moved 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      if {[$layer getRoutingLevel] > 3} {
        set layer [lower_layer $tech $layer]
        set moved 1
      }
      if {$via_layer ne "NULL" && [$via_layer getRoutingLevel] > 3} {
        set via_layer [lower_layer $tech $via_layer]
      }
      lappend guides [list $layer $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {!$moved} continue
    $net clearGuides
    foreach saved [lreverse $guides] {
      lassign $saved layer via_layer x1 y1 x2 y2 congested jumper term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    incr lowered
  }
  return $lowered
}

proc lower_layer {tech layer} {
  set level [$layer getRoutingLevel]
  set target [$tech findRoutingLayer [expr {$level - 2 * (($level - 2) / 2)}]]
  if {[$target getDirection] ne [$layer getDirection]} {
    error "spare_routes: [$layer getName] and [$target getName] run in different directions"
  }
  return $target
}

# WIRES ABOVE METAL3
proc spare_nets_above {block nets} {
  set tech [$block getTech]
  set above {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach name [shape_layers $block [wire_shapes $wire]] {
      if {[[$tech findLayer $name] getNumber] > [[$tech findLayer Metal3] getNumber]} {
        lappend above $net
        break
      }
    }
  }
  return $above
}

# A spare net that the router took above Metal3 loses its wire and is
# routed again on its lowered guides, up to three rounds, with the stage's
# own layer range. The detailed router reads its layer range once, when it
# first reads the design in a session, so a narrower range set between
# passes does not hold the spare nets low. It does change the access points
# of the Metal4 port pins, which then took a Via3 down to a Metal3 pad that
# broke the minimum area rule and shorted to a neighbour along the die's
# edge, so the range is left as it is. A pass that leaves as many nets
# above Metal3 as before ends the rounds.
proc reroute_spare_nets {block route_args} {
  set nets [spare_nets $block]
  lower_spare_guides $block $nets
  set last -1
  for {set round 1} {1} {incr round} {
    set above [spare_nets_above $block $nets]
    puts "spare routes: [llength $above] of [llength $nets] spare nets above Metal3[expr {[llength $above] ? \
      ", first [[lindex $above 0] getName]" : ""}]"
    if {![llength $above] || $round > 3 || [llength $above] == $last} break
    set last [llength $above]
    foreach net $above {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route {*}$route_args
  }
  return [llength $above]
}
