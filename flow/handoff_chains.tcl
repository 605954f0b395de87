# A DEF is read too, for the bad cases under tests/cases/views.
if {[file extension $::env(HANDOFF_DB)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_def $::env(HANDOFF_DB)
} else {
  read_db $::env(HANDOFF_DB)
}
set block [ord::get_db_block]
set chain_count 8

# The output pin or the input port that drives a net, as {kind object}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Names as the netlist writes them, without the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

# CLOCK PORT OF A PIN
# Traced back through the tree's buffers, inverters and clock gates.
proc clock_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return [list [$driver getName] [expr {$inverted % 2}]]
    }
    if {$kind eq ""} {
      return [list "undriven [plain [$net getName]]" 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      incr inverted
      set net [pin_net $inst A]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [pin_net $inst CLK]
    } else {
      return [list "logic [plain [$inst getName]]" 0]
    }
    if {$net eq "NULL"} {
      return [list "open [plain [$inst getName]]" 0]
    }
  }
  return [list "too deep" 0]
}

# TRACE
# Each chain is read from scan_out back to scan_in: Q to SCD on a scan flop,
# Q to D on the lockup latch, X to A on a buffer or delay cell.
set failures 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "handoff_chains: scan_out\[$chain\] is not connected"
  }
  set net [$port getNet]
  set elements {}
  set buffers 0
  while 1 {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} {
      error "handoff_chains: chain $chain, net [$net getName] has no driver"
    }
    if {$kind eq "port"} {
      if {[$driver getName] ne "scan_in\[$chain\]"} {
        error "handoff_chains: chain $chain starts at [$driver getName]"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[llength $elements] > 20000} {
      error "handoff_chains: chain $chain loops at [$inst getName]"
    }
    if {[string match sg13g2_sdf* $master] && $pin eq "Q"} {
      set elements [linsert $elements 0 [list $inst flop [pin_net $inst CLK]]]
      set net [pin_net $inst SCD]
    } elseif {[string match sg13g2_dllrq* $master] && $pin eq "Q"} {
      set elements [linsert $elements 0 [list $inst latch [pin_net $inst GATE_N]]]
      set net [pin_net $inst D]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      incr buffers
      set net [pin_net $inst A]
    } else {
      error "handoff_chains: chain $chain passes through [$inst getName] ($master pin $pin)"
    }
    if {$net eq "NULL"} {
      error "handoff_chains: chain $chain, [$inst getName] has an unconnected input"
    }
  }
  lappend chains [list $elements $buffers]
}

# AGAINST THE STITCH STAGE'S ORDER
set order_file [open $::env(HANDOFF_CHAIN_ORDER)]
set recorded {}
while {[gets $order_file line] >= 0} {
  if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
    error "handoff_chains: $::env(HANDOFF_CHAIN_ORDER): cannot parse '$line'"
  }
  dict lappend recorded $chain [plain $name]
}
close $order_file
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set traced [lmap element [lindex $chains $chain 0] {plain [[lindex $element 0] getName]}]
  set stitched [expr {[dict exists $recorded $chain] ? [dict get $recorded $chain] : {}}]
  if {$traced ne $stitched} {
    set index 0
    while {[lindex $traced $index] eq [lindex $stitched $index]} {
      incr index
    }
    puts "FAIL chain $chain differs from the stitch order at element [expr {$index + 1}]:\
      [lindex $traced $index] in the database, [lindex $stitched $index] in $::env(HANDOFF_CHAIN_ORDER)"
    incr failures
  }
}

# DESCRIPTION
set chain_lines {}
set summary_lines {}
set latch_lines {}
set element_lines {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] elements buffers
  set flops {}
  foreach element $elements {
    if {[lindex $element 1] eq "flop"} {
      lappend flops [plain [[lindex $element 0] getName]]
    }
  }
  incr total [llength $flops]
  lappend chain_lines "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $flops]"
  lappend summary_lines "chain $chain length [llength $flops] first [lindex $flops 0] last [lindex $flops end]"
  set position 0
  foreach element $elements {
    lassign $element inst kind clock_net
    set name [plain [$inst getName]]
    lassign [clock_port $clock_net] clock inverted
    if {![regexp {^(clk|reg_clk)$} $clock]} {
      puts "FAIL chain $chain: the clock of $name traces to $clock"
      incr failures
    }
    if {$kind eq "flop"} {
      incr position
      if {$inverted} {
        puts "FAIL chain $chain: $name takes an inverted $clock"
        incr failures
      }
      lappend element_lines "$chain $position $name $clock"
    } else {
      set phase [expr {$inverted ? "high" : "low"}]
      lappend latch_lines "lockup $chain $name [[$inst getMaster] getName] open while $clock is $phase\
        after [lindex $flops [expr {$position - 1}]] before [lindex $flops $position]"
    }
  }
  puts "chain $chain: [llength $flops] flops, [expr {[llength $elements] - [llength $flops]}] lockup latches, $buffers buffers"
}
if {$failures} {
  error "handoff_chains: $failures failures, see above"
}

set out [open $::env(HANDOFF_CHAINS) w]
puts $out "# order_tracker scan chains, traced from the routed database"
puts $out "# shift with test_mode = 1 and scan_en = 1; clk and reg_clk take the same waveform"
puts $out "# length counts flops; the lockup latch adds no shift cycle"
puts $out "#"
puts $out "# chain <chain> <scan input> <scan output> length <flops>"
puts $out [join $chain_lines "\n"]
puts $out "#"
puts $out "# lockup <chain> <instance> <cell> <transparent phase> after <flop> before <flop>"
foreach line $latch_lines {
  puts $out $line
}
puts $out "#"
puts $out "# <chain> <position from scan input> <instance> <clock port>"
puts $out [join $element_lines "\n"]
close $out

set summary [open $::env(HANDOFF_CHAIN_SUMMARY) w]
puts $summary "# chain length first last, traced from $::env(HANDOFF_DB)"
puts $summary [join $summary_lines "\n"]
close $summary
puts "chains: $total flops, [llength $latch_lines] lockup latches, written to $::env(HANDOFF_CHAINS)"
