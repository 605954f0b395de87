source scripts/spare_cells.tcl

if {![file exists $::env(SPARES_DB)]} {
  error "spare_list: $::env(SPARES_DB) does not exist"
}
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[catch {spare_plan $block} plan]} {
  error "spare_list: $plan in $::env(SPARES_DB)"
}
set groups [spare_groups $block]
foreach prefix [dict keys $groups] {
  if {![dict exists $plan $prefix]} {
    error "spare_list: $prefix is not in the spare plan"
  }
}

# One line a cell, by group and role as the spare stage adds them. Ties are
# listed with their group and are never free for use.
set lines [list [format "%-8s %-8s %-20s %-22s %10s %10s %-6s %s" group kind instance master x_um y_um orient state]]
set used 0
set cells 0
set kinds {}
foreach prefix [lsort -dictionary [dict keys $plan]] {
  set kind [lindex [dict get $plan $prefix] 0]
  dict incr kinds $kind
  if {![dict exists $groups $prefix]} {
    error "spare_list: $prefix ($kind) is missing"
  }
  set members [dict get $groups $prefix]
  set roles [dict keys [spare_members $kind]]
  foreach role [dict keys $members] {
    if {$role ni $roles} {
      error "spare_list: [[dict get $members $role] getName] is no member of a $kind group"
    }
  }
  foreach role $roles {
    if {![dict exists $members $role]} {
      error "spare_list: ${prefix}_$role is missing"
    }
    set inst [dict get $members $role]
    if {[string match tie* $role]} {
      set state tie
    } elseif {[llength [spare_use $inst $prefix $role]]} {
      set state used
      incr used
      incr cells
    } else {
      set state free
      incr cells
    }
    lassign [$inst getLocation] x y
    lappend lines [format "%-8s %-8s %-20s %-22s %10.2f %10.2f %-6s %s" $prefix $kind [$inst getName] \
      [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $state]
  }
}

set out [open $::env(SPARES_LIST).new w]
puts $out [join $lines \n]
close $out
file rename -force $::env(SPARES_LIST).new $::env(SPARES_LIST)
puts "spare_list: [dict size $plan] groups ([join [lmap {kind count} $kinds {list $count $kind}] {, }]),\
  $cells spare cells ($used used) and [expr {[llength $lines] - 1 - $cells}] tie cells written to $::env(SPARES_LIST)"
