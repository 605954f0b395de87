source flow/common.tcl

set ::clock_tree_built 1
read_stage post_cts
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SPARE OUTPUTS
# Metal2 above every spare output stays free, so that an ECO can reach the
# pin with a via once other nets are routed round it. An obstruction covers
# each Metal1 shape of the pin and is taken out of the finished database
# (flow/finish.tcl). The spares are fixed first, since a cell that moved
# would leave its obstruction behind.
set block [ord::get_db_block]
set metal2 [[$block getTech] findLayer Metal2]
set obstructions 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_*_flop [$inst getName]] \
      || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] origin_x origin_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    foreach mpin [[$term getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal1"} continue
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        switch $orient {
          R0 {}
          MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
          MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
          R180 {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          default { error "global_route: [$inst getName] has orientation $orient" }
        }
        odb::dbObstruction_create $block $metal2 [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
          [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]
        incr obstructions
      }
    }
  }
}
puts "spare outputs: $obstructions Metal2 obstructions"

# GLOBAL ROUTING
# Metal2 carries most pin access, so it keeps the most spare capacity.
# Detailed routing then converges in far fewer passes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# REPAIR WITH ROUTED PARASITICS
repair_design -slew_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

# ANTENNAS
# A diode counts as a load, so a net that had eight loads breaks the kit's
# fanout limit once it takes one. repair_design splits such nets here, on
# the global routes; left to the ECO stage, it split one with wire-load
# models and put a buf_1 on 900 um of wire in the scan enable tree (-0.90 ns
# at sign-off's corner). A new net has no routes until the incremental
# routing ends, so the first round sizes the new buffer blind and the second
# mends its slew.
repair_antennas_on_held_nets -iterations 5 -ratio_margin 30
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_antennas_$round.rpt
}
repair_antennas_on_held_nets -iterations 5 -ratio_margin 30
tee -variable fanout_report -quiet {report_check_types -max_fanout -violators}
puts "antennas: [regexp -all {VIOLATED} $fanout_report] fanout violations left"
check_placement -verbose
check_antennas -report_file $report_dir/antennas.rpt
global_connect

# SPARE NETS
source flow/spare_routes.tcl
set spare_nets [spare_nets $block]
puts "spare routes: guides of [lower_spare_guides $block $spare_nets] of [llength $spare_nets] spare nets lowered to Metal3"

estimate_parasitics -global_routing
report_stage_timing global_route
report_design_area

write_db $stage_dir/global_route.odb
