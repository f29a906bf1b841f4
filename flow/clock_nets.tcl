# Clock nets by level, shared by the clock tree stage and the rule check.
# Liberty must be loaded. A leaf net drives at least one sink: a flop, latch,
# clock gate or macro clock pin, or any other cell that does not pass the
# clock on. A clock gate is a sink of the tree above it and the root of the
# tree behind it, as the tree builder and the router take it. A net whose
# loads are all buffers or inverters of a tree lies above the leaf level.
# The walk goes on through clock gates, or with gates 0 stops at them, which
# gives the ungated part of a tree.
proc clock_nets {block ports {gates 1}} {
  set result {}
  set seen {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port missing or unconnected"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set sinks 0
    set cells 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {[[$inst getMaster] isBlock] || $cell eq ""} {
        incr sinks
        continue
      }
      set gate [get_property $cell is_clock_gate]
      if {$gate || (![get_property $cell is_buffer] && ![get_property $cell is_inverter])} {
        incr sinks
      } else {
        incr cells
      }
      if {$gate && !$gates || !$gate && [get_property $cell is_buffer] == 0 && [get_property $cell is_inverter] == 0} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    set kind [expr {$sinks == 0 && $cells > 0 ? "trunk" : "leaf"}]
    lappend result [list $net $kind]
  }
  return $result
}
