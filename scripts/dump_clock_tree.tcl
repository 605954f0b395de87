read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_LIST) w]

proc microns {args} {
  return [lmap value $args {format %.2f [expr {$value / $::dbu}]}]
}

proc centre {box} {
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One decoder serves every net, since deleting a decoder corrupts the heap
# and aborts openroad. A via keeps the point and only changes the layer.
set decoder [odb::dbWireDecoder]
proc put_wires {net} {
  $::decoder begin [$net getWire]
  set previous {}
  while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$::decoder getPoint] 0 1]
      if {[llength $previous] && $point ne $previous} {
        puts $::out "wire [[$::decoder getLayer] getName] [microns {*}$previous {*}$point]"
      }
      set previous $point
    }
  }
}

# DIE AND SRAMS
set die [$block getDieArea]
puts $out "die [microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
}

# CLOCK NETWORK
# CTS dummy loads are buffers with no output net, so they end the walk like
# any other sink.
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set driver {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [centre [$bterm getBBox]]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [centre [$iterm getBBox]]
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output NULL
    if {[string match *slgcp* $master] && $pin eq "CLK"} {
      set kind gate
      set output [$inst findITerm GCLK]
    } elseif {[string match sg13g2_buf_* $master]} {
      set kind buffer
      set output [$inst findITerm X]
    } elseif {[string match sg13g2_dlygate* $master]} {
      set kind delay
      set output [$inst findITerm X]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      puts $out "cell $kind $master [centre [$inst getBBox]]"
      lappend queue [$output getNet]
    } elseif {$pin eq "CLK" && ![[$inst getMaster] isBlock]} {
      puts $out "sink [centre [$iterm getBBox]]"
    }
    lappend loads [centre [$iterm getBBox]]
  }
  if {[$net getWire] ne "NULL"} {
    put_wires $net
  } elseif {[llength $driver]} {
    foreach load $loads {
      puts $out "flight $driver $load"
    }
  }
}
close $out
exit
