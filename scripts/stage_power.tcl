# Power of a stage database at the typical corner, on placement estimates
# (or on a SPEF), with the workload activity of a finished sign-off run.
# An estimate for judging the tree before routing, not sign-off's figure:
# on release 1.3's first base it read 10.44 mW of clock on the finished
# database's placement estimates, where sign-off read 10.14 on the
# extraction. The clock share counts what sign-off's instance list puts in
# its clock group: clock buffers, delay cells, dummy loads and gates.
#
# Environment: POWER_DB (the database), POWER_ACTIVITY and POWER_PORTS
# (activity.tcl and ports.sdc of a sign-off run's power folder), POWER_LIBS
# (the typical Liberty files), POWER_OUT (the instance table to write),
# POWER_SPEF (optional).
foreach name {POWER_DB POWER_ACTIVITY POWER_PORTS POWER_LIBS POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "stage_power: $name is not set"
  }
}
foreach file [list $::env(POWER_DB) $::env(POWER_ACTIVITY) $::env(POWER_PORTS) {*}$::env(POWER_LIBS)] {
  if {![file readable $file]} {
    error "stage_power: $file can't be read"
  }
}
namespace eval ::so {}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /
  set parasitics "the SPEF"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
source $::env(POWER_ACTIVITY)

set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set clock 0.0
set counts {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  if {[llength $power] != 4} {
    error "stage_power: no power for $name"
  }
  puts $table [join [list $name $cell {*}$power] \t]
  set total [expr {$total + [lindex $power 3]}]
  if {[regexp {^(clkbuf|clk_trim|clk_sram|clk_root|clkload)} $name] || [string match *delaybuf* $name] \
      || [string match *lgcp* $cell]} {
    set clock [expr {$clock + [lindex $power 3]}]
    dict incr counts $cell
  }
}
close $table
if {$total <= 0.0 || $clock <= 0.0} {
  error "stage_power: no power found ($total W, clock $clock W)"
}
puts [format "stage power: %s on %s: block %.3f mW, clock %.3f mW (%s)" [file tail $::env(POWER_DB)] $parasitics \
  [expr {$total * 1e3}] [expr {$clock * 1e3}] [join [lmap {cell count} $counts {expr {"$count $cell"}}] ", "]]
