# Data pins, worst first
set tried {}
foreach row [data_slews] {
  set pin [lindex $row 0]
  if {![llength [get_pins -quiet $pin]]} continue

  # Driver and its weakest size
  set net [get_nets -of_objects [get_pins $pin]]
  set outputs [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $outputs] != 1} continue
  set cell [get_cells -of_objects $outputs]
  set driver [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[dict exists $tried $driver] || ![regexp {^(sg13g2_.*)_[0-9]+$} $master -> family]} continue
  dict set tried $driver 1
  set sizes [lmap lib_cell [get_lib_cells ${family}_*] {
    expr {[regexp "^${family}_(\[0-9\]+)\$" [get_name $lib_cell] -> size] ? $size : [continue]}
  }]
  set weakest ${family}_[tcl::mathfunc::min {*}$sizes]
  if {$weakest eq $master} continue

  # A strong buffer on a short net can stay under the aim even at the
  # weakest size, so each driver is kept only when its pin goes over.
  replace_cell $driver $weakest
  foreach corner $::env(CORNERS) {
    foreach net_row [net_slew_rows [get_full_name $net] $corner] {
      if {[lindex $net_row 0] eq $pin && [slew_ratio $net_row] > $::slew_aim} {
        puts "weak driver case: $driver $master made $weakest, pin $pin"
        return
      }
    }
  }
  replace_cell $driver $master
}
error "weak driver case: no weakened driver takes its pin over the aim"
