source flow/common.tcl

# NETLIST
read_libraries
read_physical_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints
check_constraints

# TIES AND ABC BUFFERS
# Ties are split first so that no buffer removal leaves one tie driving many outputs.
set block [ord::get_db_block]
set synthesized_cells [llength [$block getInsts]]
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $lib/$cell/$port
}

if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# CORE SIZE
# The core is sized from the synthesized logic without ABC buffers. Tie
# cells are left out too, since the flow adds one for each flop without a
# reset, like the repair buffers that come later.
set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
set macro_area 0.0
set tie_area 0.0
set logic_cells 0
set tie_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    set tie_area [expr {$tie_area + $area}]
    incr tie_cells
  } else {
    set logic_area [expr {$logic_area + $area}]
    incr logic_cells
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_target [expr {($logic_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_target / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]

# The south row needs three SRAMs, a spacing and the gap for the south pins.
# A narrower core keeps its area and gets wider and lower, which moves the
# aspect away from its target, and the floorplan check reports that.
set sram_master [[lindex [sram_instances] 0] getMaster]
set south_width [expr {3 * [$sram_master getWidth] / double($dbu) + $::env(MACRO_SPACING) + $::env(CENTRE_GAP)}]
set widened ""
if {$core_width < $south_width} {
  set widened [format "widened from %.2f um for the south row and its %s um pin gap" $core_width $::env(CENTRE_GAP)]
  set core_width [expr {ceil($south_width / $site_width) * $site_width}]
  set core_height [expr {round($core_target / $core_width / $row_height) * $row_height}]
}

# The margin holds the supply ring. It is rounded up to the site width and
# the row height, so that the rows and the tracks meet the cells' pin grid.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

# The outline itself is the one fixed at RTL freeze (DIE_WIDTH, DIE_HEIGHT);
# the derivation above is reported beside it, and a netlist that no longer
# gives that outline is reported as a difference, not followed.
set derived_core [format "%.2f x %.2f" $core_width $core_height]
set core_width [expr {round(($::env(DIE_WIDTH) - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($::env(DIE_HEIGHT) - 2 * $margin_y) / $row_height) * $row_height}]
set fixed_core [format "%.2f x %.2f" $core_width $core_height]
if {abs($core_width + 2 * $margin_x - $::env(DIE_WIDTH)) > 0.001 || abs($core_height + 2 * $margin_y - $::env(DIE_HEIGHT)) > 0.001} {
  error "floorplan: die $::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um is not a whole number of sites and rows inside the margin"
}

set derivation [list \
  [format "cells after synthesis        %8d" $synthesized_cells] \
  [format "logic cells without buffers  %8d" $logic_cells] \
  [format "logic area                   %12.1f um2" $logic_area] \
  [format "tie cells (not counted)      %8d, %.1f um2" $tie_cells $tie_area] \
  [format "SRAM area                    %12.1f um2" $macro_area] \
  [format "target core area at %.0f%%     %12.1f um2" [expr {$utilization * 100}] $core_target] \
  [format "derived core (width x height) %s um %s" $derived_core $widened] \
  [format "core (width x height)        %8.2f x %.2f um, aspect %.3f, fixed at RTL freeze%s" $core_width $core_height \
    [expr {$core_width / $core_height}] [expr {$derived_core eq $fixed_core ? "" : " (differs from the derived core)"}]] \
  [format "die (width x height)         %8.2f x %.2f um, %.0f um2" [expr {$core_width + 2 * $margin_x}] \
    [expr {$core_height + 2 * $margin_y}] [expr {($core_width + 2 * $margin_x) * ($core_height + 2 * $margin_y)}]] \
  [format "core utilization             %8.1f %% (%.1f %% with ties)" \
    [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100.0 * ($logic_area + $macro_area + $tie_area) / ($core_width * $core_height)}]] \
  [format "margin (x, y)                %8.2f, %.2f um" $margin_x $margin_y]]
set out [open $report_dir/core_size.rpt w]
foreach line $derivation {
  puts $line
  puts $out $line
}
close $out

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# TRACKS
# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 use the site width and the pin pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]

set srams [sram_instances]
if {[llength $srams] != 6} {
  error "macros: found [llength $srams] $::env(SRAM) instances, expected 6"
}
foreach inst $srams {
  set by_role([sram_role $inst]) $inst
}
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set spacing [expr {round($::env(MACRO_SPACING) * $dbu)}]
set site_dbu [$site getWidth]

# x positions are rounded up to the site grid, which lies on the
# manufacturing grid, so that no spacing comes out below its setting.
proc snap_x {x} {
  return [expr {int(ceil(double($x) / $::site_dbu)) * $::site_dbu}]
}

# North row, pins facing south.
set north_y [expr {$core_ury - $sram_height}]
set x $core_llx
foreach role {u_frame0 u_frame1 u_sums} {
  set x [snap_x $x]
  lappend placement $role [list $x $north_y R0]
  set x [expr {$x + $sram_width + $spacing}]
}

# South row, mirrored so that the pins face north. u_backptr is flush with
# the east corner, so the gap between it and u_cost1 starts near the centre
# of the edge and holds the clock and every south pin.
set cost1_x [snap_x [expr {$core_llx + $sram_width + $spacing}]]
set backptr_x [expr {int(floor(double($core_urx - $sram_width) / $site_dbu)) * $site_dbu}]
lappend placement u_cost0 [list [snap_x $core_llx] $core_lly MX]
lappend placement u_cost1 [list $cost1_x $core_lly MX]
lappend placement u_backptr [list $backptr_x $core_lly MX]

foreach {role spot} $placement {
  if {![info exists by_role($role)]} {
    error "macros: no SRAM for $role"
  }
  lassign $spot x y orient
  set inst $by_role($role)
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-10s %-32s %s at (%.2f %.2f) to (%.2f %.2f)" $role [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# MACRO LEGALITY
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < $core_llx || [$box yMin] < $core_lly || [$box xMax] > $core_urx || [$box yMax] > $core_ury} {
    error "macros: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macros: [$inst getName] is off the manufacturing grid"
  }
  foreach other $srams {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}

# KEEP-OUTS
# A hard blockage keeps cells a halo away from each SRAM. The channels
# between the SRAMs of a row lead nowhere, so they get soft blockages that
# keep the placer out but leave room for repair buffers.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, $core_llx)}] [expr {max([$box yMin] - $halo, $core_lly)}] \
    [expr {min([$box xMax] + $halo, $core_urx)}] [expr {min([$box yMax] + $halo, $core_ury)}]
}

foreach {west east} {u_frame0 u_frame1 u_frame1 u_sums u_cost0 u_cost1} {
  set left [$by_role($west) getBBox]
  set right [$by_role($east) getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$left xMax] + $halo}] [expr {max([$left yMin], [$right yMin])}] \
    [expr {[$right xMin] - $halo}] [expr {min([$left yMax], [$right yMax])}]]
  $blockage setSoft
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    set matched [lsort -dictionary $matched]
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set halo_um [microns $halo]
set south_top [microns [[$by_role(u_cost0) getBBox] yMax]]
set north_bottom [microns [[$by_role(u_frame0) getBBox] yMin]]
set sums_east [microns [[$by_role(u_sums) getBBox] xMax]]
set cost1_east [microns [[$by_role(u_cost1) getBBox] xMax]]
set backptr_west [microns [[$by_role(u_backptr) getBBox] xMin]]
set backptr_east [microns [[$by_role(u_backptr) getBBox] xMax]]
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set centre [expr {$die_width / 2}]

# The clock enters at the centre of the south edge, where its trunk starts,
# or just east of u_cost1's halo where that SRAM reaches past the centre.
set clock_x [expr {max($centre, $cost1_east + $halo_um + 2.0)}]
place_pin -pin_name clk -layer $::env(IO_VER_LAYER) \
  -location [list [expr {round($clock_x / 0.48) * 0.48}] 0] -pin_size {0.2 0.6} -force_to_die_boundary

set south_gap bottom:[expr {$cost1_east + $halo_um}]-[expr {$backptr_west - $halo_um}]
set_io_pin_constraint -group -order -pin_names [port_names {spec_valid spec_last spec_ready spec_data[*]}] \
  -region left:[expr {$south_top + $halo_um}]-[expr {$north_bottom - $halo_um}]
set_io_pin_constraint -group -order -pin_names [port_names {cap_valid cap_channel[*] cap_data[*]}] \
  -region top:[expr {$sums_east + $halo_um}]-[expr {$die_width - $halo_um}]
set_io_pin_constraint -group -order -pin_names [port_names {res_valid res_ready res_channel[*] res_data[*]}] \
  -region right:[expr {$die_height / 2}]-[expr {$die_height - $halo_um}]
set_io_pin_constraint -pin_names [port_names {rst_n}] -region $south_gap
set_io_pin_constraint -group -order -pin_names [port_names {speed_valid speed_data[*]}] -region $south_gap
set_io_pin_constraint -group -order -pin_names [port_names {reg_clk reg_rst_n reg_req reg_write reg_ack reg_addr[*] reg_wdata[*] reg_rdata[*]}] \
  -region $south_gap
set_io_pin_constraint -group -order -pin_names [port_names {test_mode scan_en scan_in[*] scan_out[*]}] -region $south_gap
place_pins -hor_layers $::env(IO_HOR_LAYER) -ver_layers $::env(IO_VER_LAYER) -min_distance 0.96

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$term getName] was not placed"
  }
}

write_db $stage_dir/floorplan.odb
