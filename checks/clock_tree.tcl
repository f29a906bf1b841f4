source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set_thread_count $flow(threads)

foreach name {CHECK_DEF CHECK_SDC CHECK_MODE CHECK_CORNER CHECK_SPEF CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SDC) $::env(CHECK_SPEF)] {
  if {![file readable $file]} {
    error "input missing: $file"
  }
}
if {![info exists kit(libs,$corner)]} {
  error "no Liberty for corner $corner"
}

# READ
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib $kit(libs,$corner) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# In shift scan_en holds every clock gate's test enable at 1, and the timer
# then passes no rising edge through the gate. The case is lifted so that
# the registers behind the gates are measured too.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# SINKS OF EACH CLOCK PORT
# Sinks are found in the database from the port through buffers, inverters
# and clock gates, so both trees are told apart in shift too, where one
# clock drives both ports.
proc lib_cell {inst} {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}
proc is_kind {inst property} {
  set cell [lib_cell $inst]
  return [expr {$cell ne "" && [get_property $cell $property]}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

foreach port $scan(clock_ports) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port missing or unconnected"
  }
  set sinks($port) {}
  set macro_sinks($port) {}
  set gates($port) 0
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_sinks($port) [pin_name $iterm]
      } elseif {[is_kind $inst is_clock_gate]} {
        incr gates($port)
        lappend queue [output_net $inst]
      } elseif {[is_kind $inst is_buffer] || [is_kind $inst is_inverter]} {
        lappend queue [output_net $inst]
      } elseif {[is_kind $inst is_sequential]} {
        lappend sinks($port) [pin_name $iterm]
      } else {
        error "clock $port reaches [$inst getName] ([[$inst getMaster] getName]), which is no tree cell or register"
      }
    }
  }
  if {[llength $sinks($port)] == 0} {
    error "clock $port reaches no register"
  }
}

# PORT REGISTERS
# Registers that capture from or launch to the host, fabric and register
# ports, resets and test pins aside, by interface.
set interfaces {
  host {s_axi_*}
  port0 {m0_axi_*}
  port1 {m1_axi_*}
  port2 {m2_axi_*}
  port3 {m3_axi_*}
  register {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
}
set port_cells {}
dict for {interface patterns} $interfaces {
  set port_inputs [get_ports -quiet $patterns -filter "direction==input"]
  set port_outputs [get_ports -quiet $patterns -filter "direction==output"]
  if {[llength $port_inputs] == 0 || [llength $port_outputs] == 0} {
    error "no input or output found for the $interface interface ($patterns)"
  }
  foreach cell [concat \
      [get_fanout -from $port_inputs -endpoints_only -only_cells] \
      [get_fanin -to $port_outputs -startpoints_only -only_cells]] {
    dict lappend port_cells [string map {\\ {}} [get_full_name $cell]] $interface
  }
}

# LATENCY AT EACH SINK
# Skew is the spread of each sink's arrival midway between its early and
# late value, as the sign-off command takes it. Comparing the early derate
# of one sink with the late derate of another would add about 10% of the
# insertion delay that timing analysis already covers as variation.
# Insertion delay is the latest late arrival.
proc arrivals {pins} {
  set middle {}
  set latest_late {0 none}
  foreach name $pins {
    set pin [get_pins $name]
    set latest [get_property $pin arrival_max_rise]
    set earliest [get_property $pin arrival_min_rise]
    if {$latest eq "" || $earliest eq "" || abs($latest) > 1e9 || abs($earliest) > 1e9} {
      error "no clock arrival at $name"
    }
    lappend middle [list [expr {($latest + $earliest) / 2.0}] $name]
    if {$latest > [lindex $latest_late 0]} {
      set latest_late [list $latest $name]
    }
  }
  set middle [lsort -real -index 0 $middle]
  return [list [lindex $middle 0] [lindex $middle end] $latest_late]
}

set report [open $::env(CHECK_REPORT) w]
puts $report "# parasitics $::env(CHECK_SPEF)"
puts $report "# mode corner clock group sinks earliest_mid_ps latest_mid_ps skew_ps insertion_ps earliest_pin latest_pin"
# Targets hold at the slow corner, and the fast corner is reported only.
set judged [expr {$corner eq "SS"}]
set misses {}
proc measure {port group pins} {
  global report mode corner judged misses cts
  if {[llength $pins] == 0} {
    error "$port: no sink in group $group"
  }
  lassign [arrivals $pins] earliest latest insertion
  lassign $earliest early_time early_pin
  lassign $latest late_time late_pin
  lassign $insertion insertion_time insertion_pin
  set skew [expr {$late_time - $early_time}]
  puts $report [format "%s %s %s %s %d %.1f %.1f %.1f %.1f %s %s" $mode $corner $port $group [llength $pins] \
    $early_time $late_time $skew $insertion_time $early_pin $late_pin]
  puts [format "%-6s %-3s %-8s %-15s %6d sinks  mid arrival %6.1f to %6.1f ps  skew %5.1f ps  insertion %6.1f ps" \
    $mode $corner $port $group [llength $pins] $early_time $late_time $skew $insertion_time]
  if {$judged && $skew > $cts(skew_target)} {
    lappend misses [format "%s %s: skew %.1f ps over %s ps" $port $group $skew $cts(skew_target)]
  }
  if {$judged && $insertion_time > $cts(insertion_target)} {
    lappend misses [format "%s %s: insertion delay %.1f ps over %s ps" $port $group $insertion_time $cts(insertion_target)]
  }
}

foreach port $scan(clock_ports) {
  measure $port all [concat $sinks($port) $macro_sinks($port)]
  measure $port registers $sinks($port)
  set port_sinks {}
  set interface_sinks {}
  foreach pin $sinks($port) {
    set cell [string map {\\ {}} [file dirname $pin]]
    if {[dict exists $port_cells $cell]} {
      lappend port_sinks $pin
      foreach interface [lsort -unique [dict get $port_cells $cell]] {
        dict lappend interface_sinks $interface $pin
      }
    }
  }
  measure $port port_registers $port_sinks
  dict for {interface pins} $interface_sinks {
    measure $port ports_$interface $pins
  }
  if {[llength $macro_sinks($port)] > 0} {
    measure $port macros $macro_sinks($port)
  }
  puts "$port: $gates($port) clock gates, [llength $sinks($port)] registers, [llength $port_sinks] at ports, [llength $macro_sinks($port)] macro pins"
}
close $report

foreach miss $misses {
  puts "FAIL $mode $corner $miss"
}
if {[llength $misses] > 0} {
  error "clock tree targets missed in $mode at $corner"
}
puts "clock tree $mode $corner: [expr {$judged ? {within the targets} : {reported only}}]"
