source [file join [file dirname [info script]] config.tcl]

# A netlist of synthesis or of a layout stage, given by the caller
if {![info exists ::env(CLASS_NETLIST)]} {
  error "CLASS_NETLIST is not set"
}
set netlist $::env(CLASS_NETLIST)
if {![file readable $netlist]} {
  error "netlist missing: $netlist"
}

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib $kit(libs,SS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $flow(top)
set block [ord::get_db_block]

# UNITS
# Registers and clock gates carry their unit in their name. Other cells
# are counted with the unit of the first register, clock gate, register file
# or output port that their output reaches.
set units {
  u_ingress u_write_buffer u_header_queue u_issue_tables g_port*.u_egress
  u_completion.u_tag_table* u_completion.u_merger u_completion.u_ack_count
  u_completion.u_release u_completion.u_flag_store u_regs
}
proc unit_of {name} {
  foreach unit $::units {
    if {[string match $unit.* $name]} {
      return $unit
    }
  }
  return other
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# CLASSES
# Flop-output inverters read a register's QN, which every flip-flop of the
# kit that has a scan twin offers alone. An enable multiplexer drives a
# register's D and reads that register's own output, directly or through
# its inverter.
set classes {
  "flip-flops" "flop-output inverters" "enable multiplexers" "clock gates"
  "adders and parity" "buffers, other inverters" "tie cells" "other logic" "spare cells"
}
array set class {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set class($inst) "spare cells"
  } elseif {[is_register $inst]} {
    set class($inst) "flip-flops"
  } elseif {[string match ICG* $master]} {
    set class($inst) "clock gates"
  } elseif {[string match TIE* $master]} {
    set class($inst) "tie cells"
  } elseif {[regexp {^(FA|HA|MAJ|XOR|XNOR)} $master]} {
    set class($inst) "adders and parity"
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    set class($inst) "buffers, other inverters"
  } else {
    set class($inst) "other logic"
  }
}

array set owner {}
array set hold_group {}
foreach inst [$block getInsts] {
  if {![info exists class($inst)] || $class($inst) ne "flip-flops"} {
    continue
  }
  set unit [unit_of [$inst getName]]
  set owner($inst) $unit
  set own_outputs {}
  set qn [[$inst findITerm QN] getNet]
  if {$qn ne "NULL"} {
    lappend own_outputs $qn
    foreach iterm [$qn getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match INV* [[$load getMaster] getName]]} {
        set class($load) "flop-output inverters"
        set owner($load) $unit
        lappend own_outputs [output_net $load]
      }
    }
  }
  set d [[$inst findITerm D] getNet]
  if {$d eq "NULL"} {
    continue
  }
  foreach iterm [$d getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    if {![info exists class($driver)] || $class($driver) in {"flip-flops" "flop-output inverters"}} {
      continue
    }
    foreach net [input_nets $driver] {
      if {$net in $own_outputs} {
        set class($driver) "enable multiplexers"
        set owner($driver) $unit
        set group [regsub {\[[0-9]+\]$} [regsub {\$_.*$} [string map {\\ ""} [$inst getName]] ""] ""]
        set group [regsub -all {\[[0-9]+\]} $group {[*]}]
        incr hold_group($group)
        break
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[info exists class($inst)] && $class($inst) eq "clock gates"} {
    set owner($inst) [unit_of [$inst getName]]
  }
}

# Other cells by their first reader: a breadth-first walk back from every
# register, clock gate, register file and output port
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set unit [unit_of [$inst getName]]
  } elseif {[info exists owner($inst)] && $class($inst) in {"flip-flops" "clock gates"}} {
    set unit $owner($inst)
  } else {
    continue
  }
  foreach net [input_nets $inst] {
    lappend queue [list $net $unit]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend queue [list [$bterm getNet] ports]
  }
}
array set walked {}
set head 0
while {$head < [llength $queue]} {
  lassign [lindex $queue $head] net unit
  incr head
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    if {![info exists class($driver)] || [info exists walked($driver)]} {
      continue
    }
    set walked($driver) 1
    if {![info exists owner($driver)]} {
      set owner($driver) $unit
    }
    foreach input [input_nets $driver] {
      lappend queue [list $input $owner($driver)]
    }
  }
}

# REPORT
# One row a unit: its cells by class, and its flip-flops again with the
# unit's share of all of them.
set rows [concat $units ports other total]
foreach row $rows {
  foreach name $classes {
    set count($row,$name) 0
  }
}
foreach inst [array names class] {
  set unit [expr {[info exists owner($inst)] ? $owner($inst) : "other"}]
  incr count($unit,$class($inst))
  incr count(total,$class($inst))
}
set short {flops inverters enable_mux gates adders buffers ties logic spares}
puts [format "%-28s %s %8s" unit [join [lmap name $short {format %11s $name}] ""] cells]
foreach row $rows {
  set sum 0
  foreach name $classes {
    incr sum $count($row,$name)
  }
  if {$sum == 0 && $row ne "total"} {
    continue
  }
  puts [format "%-28s %s %8d" $row [join [lmap name $classes {format %11d $count($row,$name)}] ""] $sum]
}

# Enable multiplexers by register, the same bit of every entry or port
# counted together, from 16 up
puts ""
puts [format "%-48s %8s" register enable_mux]
foreach {group number} [lsort -stride 2 -index 1 -integer -decreasing [array get hold_group]] {
  if {$number >= 16} {
    puts [format "%-48s %8d" $group $number]
  }
}
