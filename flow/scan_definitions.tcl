source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow(threads)
set out $flow(build)/final

read_db $out/wou.odb
foreach lib $kit(libs,SS) {
  read_liberty $lib
}
set block [ord::get_db_block]

proc lib_cell {inst} {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}
proc is_kind {inst property} {
  set cell [lib_cell $inst]
  return [expr {$cell ne "" && [get_property $cell $property]}]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

# Instance names as the netlist writes them, without the database's escapes
proc netlist_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# The clock port behind a clock pin and the number of inversions on the
# way, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_cache
  set key [$net getId]
  if {[info exists clock_cache($key)]} {
    return $clock_cache($key)
  }
  if {[llength [$net getBTerms]] > 0} {
    set result [list [[lindex [$net getBTerms] 0] getName] 0]
  } else {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$iterm getInst]
    if {[is_kind $inst is_clock_gate]} {
      set result [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[is_kind $inst is_buffer]} {
      set result [clock_source [[input_iterm $inst] getNet]]
    } elseif {[is_kind $inst is_inverter]} {
      lassign [clock_source [[input_iterm $inst] getNet]] port inversions
      set result [list $port [expr {$inversions + 1}]]
    } else {
      error "clock net [$net getName] is driven by [$inst getName]"
    }
  }
  set clock_cache($key) $result
  return $result
}

# The kit's scan flops capture on the rising edge (SDFH) or the falling
# edge (SDFL), and its lockup latch is open while its clock is low.
proc clock_of {inst} {
  lassign [clock_source [[$inst findITerm CLK] getNet]] port inversions
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set edge [expr {$inversions % 2 ? "falling" : "rising"}]
  } elseif {[string match SDFL* $master]} {
    set edge [expr {$inversions % 2 ? "rising" : "falling"}]
  } elseif {[string match DLL* $master]} {
    set edge [expr {$inversions % 2 ? "open while $port is high" : "open while $port is low"}]
  } else {
    error "no clock edge known for $master ([$inst getName])"
  }
  return [list $port $edge]
}

# Spare flops are no chain elements, and a chain that reaches one fails.
proc is_scan_flop {inst} {
  global spares
  return [expr {[$inst findITerm SE] ne "NULL" && [$inst findITerm SI] ne "NULL"
    && ![string match $spares(prefix)* [$inst getName]]}]
}

# CHAINS FROM THE NETLIST
# Each chain is traced back from scan_out to scan_in. Each element keeps
# the inversions between it and the element before it: a QN output and
# every inverter count one.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
# Repair may resize the lockup latches, so any drive and threshold voltage
# of their master counts.
set lockup_family [regsub {x[0-9].*$} $scan(lockup_master) {x*}]
set on_chain {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set bterm [$block findBTerm $out_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "$out_port missing or unconnected"
  }
  set net [$bterm getNet]
  set elements {}
  set inversions 0
  set gates 0
  set steps 0
  while {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] $in_port] < 0} {
    if {[incr steps] > 4 * $scan_flops} {
      error "chain $chain does not reach $in_port"
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      error "chain $chain: net [$net getName] has no driver"
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "QN"} {
        incr inversions
      }
      set elements [linsert $elements 0 [list cell $inst $inversions]]
      set inversions 0
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match $lockup_family $master]} {
      set elements [linsert $elements 0 [list lockup $inst $inversions]]
      set inversions 0
      set net [[$inst findITerm D] getNet]
    } elseif {$master eq $scan(out_gate)} {
      if {[incr gates] > 1 || [llength $elements] > 0} {
        error "chain $chain passes [$inst getName] inside the chain"
      }
      set enable [[$inst findITerm B] getNet]
      while {[llength [$enable getBTerms]] == 0 && [driver $enable] ne "NULL" && [is_kind [[driver $enable] getInst] is_buffer]} {
        set enable [[input_iterm [[driver $enable] getInst]] getNet]
      }
      if {[lsearch -exact [lmap port [$enable getBTerms] {$port getName}] $scan(test_mode)] < 0} {
        error "chain $chain: [$inst getName] is not gated by $scan(test_mode)"
      }
      set gate $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[is_kind $inst is_buffer]} {
      set net [[input_iterm $inst] getNet]
    } elseif {[is_kind $inst is_inverter]} {
      incr inversions
      set net [[input_iterm $inst] getNet]
    } else {
      error "chain $chain passes [$inst getName] ($master)"
    }
  }
  if {$gates != 1} {
    error "chain $chain reaches $out_port without the $scan(test_mode) gate"
  }

  # The inversions counted at an element lie after it in shift order, so
  # they move one element down, and the last count goes to scan_out.
  set cells {}
  set before $inversions
  set clocks {}
  set lockups {}
  set parity 0
  foreach element $elements {
    lassign $element kind inst after
    lassign [clock_of $inst] port edge
    if {$kind eq "cell"} {
      if {[dict exists $on_chain [$inst getId]]} {
        error "[$inst getName] is on two chains"
      }
      dict set on_chain [$inst getId] $chain
      lappend cells [list [netlist_name $inst] [expr {$before % 2}] $port $edge]
      set parity [expr {($parity + $before) % 2}]
      if {$port ni $clocks} {
        lappend clocks $port
      }
    } else {
      lappend cells [list [netlist_name $inst] lockup $port $edge]
      lappend lockups [netlist_name $inst]
      set after [expr {$after + $before}]
    }
    set before $after
  }
  set last [lindex [lsearch -all -inline -not -index 1 $cells lockup] end]
  if {[string match $scan(not_last) [lindex $last 0]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
  if {[llength $clocks] > 1 && [llength $lockups] != [llength $clocks] - 1} {
    error "chain $chain changes clock without a lockup latch"
  }
  set chain_cells($chain) $cells
  set chain_clocks($chain) $clocks
  set chain_end($chain) [expr {$before % 2}]
  set chain_inversion($chain) [expr {($parity + $before) % 2}]
  set chain_length($chain) [llength [lsearch -all -not -index 1 $cells lockup]]
}
if {[dict size $on_chain] != $scan_flops} {
  error "[dict size $on_chain] of $scan_flops scan flops are on a chain"
}

# STIL
foreach port {clk reg_clk rst_n reg_rst_n scan_en test_mode} {
  if {[$block findBTerm $port] eq "NULL"} {
    error "port $port missing"
  }
}
set stil [open $out/wou_scan.stil w]
puts $stil "STIL 1.0 { Design 2005; }"
puts $stil ""
puts $stil "Header {"
puts $stil "  Title \"wou scan chains\";"
puts $stil "  Ann {* traced from the final layout database; cell names are the instance names of its flat netlist *}"
puts $stil "  Ann {* a '!' before a cell marks an inversion between the element before it and the cell; a '!' after the last cell, one between that cell and ScanOut *}"
puts $stil "}"
puts $stil ""
puts $stil "Signals {"
foreach port {clk reg_clk rst_n reg_rst_n scan_en test_mode} {
  puts $stil "  \"$port\" In;"
}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  puts $stil "  \"scan_in\[$chain\]\" In { ScanIn; }"
}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  puts $stil "  \"scan_out\[$chain\]\" Out { ScanOut; }"
}
puts $stil "}"
puts $stil ""
set ins {}
set outs {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  lappend ins "\"scan_in\[$chain\]\""
  lappend outs "\"scan_out\[$chain\]\""
}
puts $stil "SignalGroups {"
puts $stil "  \"scan_inputs\" = '[join $ins +]';"
puts $stil "  \"scan_outputs\" = '[join $outs +]';"
puts $stil "  \"test_clocks\" = '\"clk\"+\"reg_clk\"';"
puts $stil "  \"resets\" = '\"rst_n\"+\"reg_rst_n\"';"
puts $stil "}"
puts $stil ""

# Each cell line carries its clock and edge as a comment, since
# ScanStructures has no field for them.
puts $stil "ScanStructures {"
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  puts $stil "  ScanChain \"chain_$chain\" {"
  puts $stil "    ScanLength $chain_length($chain);"
  puts $stil "    ScanIn \"scan_in\[$chain\]\";"
  puts $stil "    ScanOut \"scan_out\[$chain\]\";"
  puts $stil "    ScanInversion $chain_inversion($chain);"
  puts $stil "    ScanEnable \"scan_en\";"
  puts $stil "    ScanMasterClock [join [lmap port $chain_clocks($chain) {string cat \"$port\"}] { }];"
  puts $stil "    ScanCells"
  set position 0
  foreach cell $chain_cells($chain) {
    lassign $cell name inverted port edge
    if {$inverted eq "lockup"} {
      puts $stil "      // lockup latch \"$name\" on $port, $edge"
      continue
    }
    incr position
    puts $stil [format "      %s\"%s\" // %d %s %s" [expr {$inverted ? "! " : ""}] $name $position $port $edge]
  }
  puts $stil "      [expr {$chain_end($chain) ? "! " : ""}];"
  puts $stil "  }"
}
puts $stil "}"
puts $stil ""

# SHIFT TIMING
# One tester clock at 100 MHz drives clk and reg_clk. Inputs change at the
# start of the cycle, the clocks rise at its middle, and scan_out is strobed
# just before they rise.
puts $stil "Timing {"
puts $stil "  WaveformTable \"shift\" {"
puts $stil "    Period '10ns';"
puts $stil "    Waveforms {"
puts $stil "      \"test_clocks\" { 0P { '0ns' D; '5ns' D/U; } }"
puts $stil "      \"resets\" { 01 { '0ns' D/U; } }"
puts $stil "      \"scan_en\" { 01 { '0ns' D/U; } }"
puts $stil "      \"test_mode\" { 01 { '0ns' D/U; } }"
puts $stil "      \"scan_inputs\" { 01 { '0ns' D/U; } }"
puts $stil "      \"scan_outputs\" { LHX { '0ns' X; '4ns' L/H/X; } }"
puts $stil "    }"
puts $stil "  }"
puts $stil "}"
puts $stil ""
puts $stil "Procedures {"
puts $stil "  \"load_unload\" {"
puts $stil "    W \"shift\";"
puts $stil "    V { \"test_clocks\" = 00; \"resets\" = 11; \"scan_en\" = 1; \"test_mode\" = 1; }"
puts $stil "    Shift { V { \"scan_inputs\" = [string repeat # $scan(chains)]; \"scan_outputs\" = [string repeat # $scan(chains)]; \"test_clocks\" = PP; } }"
puts $stil "  }"
puts $stil "}"
puts $stil ""
puts $stil "MacroDefs {"
puts $stil "  \"test_setup\" {"
puts $stil "    W \"shift\";"
puts $stil "    V { \"test_clocks\" = 00; \"resets\" = 11; \"scan_en\" = 1; \"test_mode\" = 1; \"scan_inputs\" = [string repeat 0 $scan(chains)]; }"
puts $stil "  }"
puts $stil "}"
close $stil

# HOLD BUFFERS ON CHAIN LINKS
# A hold buffer counts when its fanout, through other hold buffers, reaches
# the SI pin of a scan flop.
set hold_total 0
set hold_on_links 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && [$master getName] ne $kit(tap)} {
    incr cells
  }
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_total
  set queue [list $inst]
  set reaches 0
  while {[llength $queue] > 0 && !$reaches} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$current getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set next [$load getInst]
        if {[[$load getMTerm] getName] eq "SI" && [is_scan_flop $next]} {
          set reaches 1
        } elseif {[$load getIoType] eq "INPUT" && [string match hold* [$next getName]]} {
          lappend queue $next
        }
      }
    }
  }
  incr hold_on_links $reaches
}

# REPORT
set report [open $out/scan_definitions.rpt w]
puts $report "scan chains traced from $out/wou.odb into $out/wou_scan.stil"
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  puts $report [format "  chain %2d  length %5d  clocks %-12s lockup latches %d  inversion %d" $chain $chain_length($chain) \
    [join $chain_clocks($chain) ,] [llength [lsearch -all -index 1 $chain_cells($chain) lockup]] $chain_inversion($chain)]
}
set lengths [lmap chain [lsort -integer [array names chain_length]] {set chain_length($chain)}]
puts $report "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], scan flops $scan_flops"
puts $report "hold buffers: $hold_total, of which on chain links (reaching an SI pin): $hold_on_links"
puts $report "cells $cells (taps and fillers apart)"
close $report
puts [read [open $out/scan_definitions.rpt]]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chains are not balanced"
}
