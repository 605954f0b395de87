# The buffer tree below an input port, level by level: the buffers of each
# level by master, and the sinks of each level, spare cells apart. A
# diagnostic for comparing two stages or two layouts; it judges nothing.
#
# FANOUT_DB    the database
# FANOUT_PORT  the input port
# FANOUT_REPORT the report

if {![file exists $::env(FANOUT_DB)]} {
  error "fanout_tree: $::env(FANOUT_DB) does not exist"
}
read_db $::env(FANOUT_DB)
set block [ord::get_db_block]
set port [$block findBTerm $::env(FANOUT_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "fanout_tree: no port $::env(FANOUT_PORT) with a net"
}

# Level 0 is the port's own net; a buffer's output net is one level down.
array set buffers {}
array set spares {}
array set others {}
set level 0
set nets [list [$port getNet]]
set widest 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set pins [llength [$net getITerms]]
    if {$pins > $widest} {
      set widest $pins
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        incr buffers($level,$master)
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } elseif {[string match spare_* [$inst getName]]} {
        incr spares($level)
      } else {
        incr others($level)
      }
    }
  }
  set nets $next
  incr level
}

set report [open $::env(FANOUT_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "fanout tree of $::env(FANOUT_PORT) in $::env(FANOUT_DB)"
say "levels [expr {$level - 1}], widest net [expr {$widest - 1}] loads"
say [format "%5s %-40s %7s %7s" level buffers "spares" "others"]
for {set i 0} {$i < $level} {incr i} {
  set names {}
  foreach key [lsort -dictionary [array names buffers $i,*]] {
    lappend names "[lindex [split $key ,] 1] $buffers($key)"
  }
  set spare [expr {[info exists spares($i)] ? $spares($i) : 0}]
  set other [expr {[info exists others($i)] ? $others($i) : 0}]
  say [format "%5d %-40s %7d %7d" $i [join $names ", "] $spare $other]
}
set loads [lmap term [[$port getNet] getITerms] {[$term getInst] getName}]
say "port net loads: [llength $loads], first [lrange [lsort -dictionary $loads] 0 3]"
close $report
