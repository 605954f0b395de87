source flow/common.tcl

read_stage floorplan

# SCAN FLOPS
# Run before the power grid, since scan_replace crashes on a database that has one.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

set block [ord::get_db_block]
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan
  } elseif {[string match sg13g2_df* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
puts "scan flops: $scan, plain flops left: [llength $plain]"
if {[llength $plain]} {
  error "scan: [llength $plain] flops were not replaced, first [lindex $plain 0]"
}

# SCAN ENABLE AND SCAN INPUTS
# Chains are stitched after placement. Until then every scan input takes
# the flop's own output, which keeps it a timed endpoint with no extra cell.
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $enable
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_loop"]
    $output connect $net
  }
  [$inst findITerm SCD] connect $net
}

check_constraints
write_db $stage_dir/scan.odb
