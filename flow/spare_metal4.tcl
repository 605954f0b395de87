source flow/spare_routes.tcl

# SPARE NETS, METAL4 CLOSED
# Rerouting with the router's top layer at Metal3 still left a spare net or
# two with a short jog on Metal4, the same jog in every pass. Here each pass
# first puts a Metal4 obstruction over the net's shapes above Metal3, so the
# router has to find another way, and the obstructions are taken out again
# once the passes end. Another net's wire under an obstruction is rerouted
# by the same pass.
proc metal4_boxes {block net} {
  set tech [$block getTech]
  set metal3 [[$tech findLayer Metal3] getNumber]
  set margin [expr {[$tech getDbUnitsPerMicron] / 2}]
  set boxes {}
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind name
    if {$kind eq "via"} {
      lassign $shape kind name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        set via [$block findVia $name]
      }
      if {[[$via getTopLayer] getNumber] <= $metal3} continue
      set box [$via getBBox]
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    } else {
      lassign $shape kind name x1 y1 x2 y2
      if {[[$tech findLayer $name] getNumber] <= $metal3} continue
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  return [lmap box $boxes {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
  }]
}

proc reroute_spare_nets_closed {block route_args} {
  set nets [spare_nets $block]
  lower_spare_guides $block $nets
  set metal4 [[$block getTech] findLayer Metal4]
  set obstructions {}
  for {set round 1} {1} {incr round} {
    set above [spare_nets_above $block $nets]
    puts "spare routes, Metal4 closed: [llength $above] of [llength $nets] spare nets above Metal3[expr {[llength $above] ? \
      ", first [[lindex $above 0] getName]" : ""}]"
    if {![llength $above] || $round > 3} break
    foreach net $above {
      foreach box [metal4_boxes $block $net] {
        lappend obstructions [odb::dbObstruction_create $block $metal4 {*}$box]
      }
      odb::dbWire_destroy [$net getWire]
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-Metal3
    detailed_route {*}$route_args
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "spare routes: [llength $obstructions] Metal4 obstructions taken out"
  return [llength $above]
}
