# The tree builder's balancing buffers (instances named *delaybuf_*) of a
# database: each chain from the cell that drives its first buffer, its
# length, and the clock gates, buffers and flops that its buffers feed. A database without
# such buffers, or a chain that forks, stops the script with an error.
read_db $::env(DELAY_DB)
set block [ord::get_db_block]

proc is_delay {inst} {
  string match *delaybuf_* [$inst getName]
}

proc driver_of {inst} {
  set net [[$inst findITerm A] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  error "delay_buffers: [$inst getName] has no driver"
}

proc short {master} {
  switch -glob $master {
    sg13g2_slgcp_* { return gate }
    sg13g2_sdf* { return flop }
    default { return [regsub {^sg13g2_} $master {}] }
  }
}

set masters {}
set total 0
foreach inst [$block getInsts] {
  if {[is_delay $inst]} {
    incr total
    dict incr masters [[$inst getMaster] getName]
  }
}
if {!$total} {
  error "delay_buffers: no *delaybuf_* instance in $::env(DELAY_DB)"
}
puts "balancing buffers: $total ([join [lmap {master count} $masters { format "%d %s" $count $master }] {, }])"

set rows {}
set counted 0
foreach inst [$block getInsts] {
  if {![is_delay $inst]} continue
  set driver [driver_of $inst]
  if {[llength $driver] == 1 && [is_delay $driver]} continue
  # Follow the chain to its last buffer.
  # Follow the chain to its last buffer, and keep what each buffer of it
  # drives besides the next one.
  set length 1
  set current $inst
  set loads {}
  while 1 {
    set next {}
    foreach term [[[$current findITerm X] getNet] getITerms] {
      if {![$term isInputSignal]} continue
      if {[is_delay [$term getInst]]} {
        lappend next [$term getInst]
      } else {
        lappend loads [$term getInst]
      }
    }
    if {[llength $next] > 1} {
      error "delay_buffers: [$current getName] drives [llength $next] balancing buffers"
    }
    if {![llength $next]} break
    set current [lindex $next 0]
    incr length
  }
  incr counted $length
  set kinds {}
  set gates {}
  foreach load $loads {
    dict incr kinds [short [[$load getMaster] getName]]
    if {[string match sg13g2_slgcp_* [[$load getMaster] getName]]} {
      lappend gates [string map {\\ {}} [regsub {\.u_cell$} [$load getName] {}]]
    }
  }
  set from [expr {[llength $driver] == 1 ? [$driver getName] : [lindex $driver 1]}]
  lappend rows [list $length $from [join [lmap {kind count} $kinds { format "%d %s" $count $kind }] {, }] $gates]
}
if {$counted != $total} {
  error "delay_buffers: chains hold $counted of $total balancing buffers"
}
puts [format "%-6s  %-22s  %-28s  %s" length "driven from" "feeds" "clock gates fed (first three)"]
foreach row [lsort -integer -decreasing -index 0 [lsort -index 1 $rows]] {
  lassign $row length from feeds gates
  set shown [join [lrange $gates 0 2] " "]
  if {[llength $gates] > 3} {
    append shown " and [expr {[llength $gates] - 3}] more"
  }
  puts [format "%-6d  %-22s  %-28s  %s" $length $from $feeds $shown]
}
puts "chains: [llength $rows], buffers: $counted"
