source flow/common.tcl

read_libraries
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# ACCESS POINTS
# The base's access points were found while Metal2 obstructions covered
# the spare outputs (flow/global_route.tcl), and the router finds none for
# a pin without a net, so a spare's output has none and the ECO's router
# cannot reach it. They are found again here, with each unconnected spare
# output on a net of its own for the while. This takes a session of its
# own: the router keeps what it read for the rest of a session, and nets
# held as special afterwards then clash with it.
set outputs {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_} [$inst getName]]} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] ne "NULL"} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $term connect [odb::dbNet_create $block eco_access_[llength $outputs]]
    $inst setDoNotTouch $held
    lappend outputs $term
  }
}

set start [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
puts "eco access: access points found again in [expr {[clock seconds] - $start}] s, [llength $outputs] spare outputs on nets of their own"

foreach term $outputs {
  set inst [$term getInst]
  set net [$term getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $term disconnect
  $inst setDoNotTouch $held
  odb::dbNet_destroy $net
}
write_db $::env(ECO_ACCESS_DB)
