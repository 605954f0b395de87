# Share of flip-flops whose clock comes through a clock gate; fails below the target.
read_db $::env(GATING_DB)
set target 85.0

set gated 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match *slgcp* [$master getName]] || [$master isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  incr flops
  foreach driver [[$clock_pin getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match *slgcp* [[[$driver getInst] getMaster] getName]]} {
      incr gated
      break
    }
  }
}
if {$flops == 0} {
  puts "FAIL no flip-flops found"
  exit 1
}
set share [expr {100.0 * $gated / $flops}]
puts [format "flops %d, behind a clock gate %d (%.1f%%, target %.0f%%)" $flops $gated $share $target]
if {$share < $target} {
  puts "FAIL clock gating below target"
  exit 1
}
puts "PASS clock gating"
exit 0
