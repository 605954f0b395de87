source flow/common.tcl

read_stage tapcell

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps carry the block's supply pins, where the chip's
# TopMetal2 straps will land. Nothing is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4: VDD! over the periphery (the
# 38.8 um next to the signal pins), VDDARRAY! over the array and VSS!
# throughout. Metal5 straps at a 15 um pitch cross each region at least twice.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECKS
set block [ord::get_db_block]
foreach inst [sram_instances] {
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$term getNet]
    set expected [expr {$pin eq "VSS!" ? "VSS" : "VDD"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      error "supply: [$inst getName]/$pin is not on $expected"
    }
  }
}
# Cells are not placed yet, so only the grid and the SRAMs are checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/$net.rpt
}

write_db $stage_dir/pdn.odb
