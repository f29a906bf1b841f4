if {[llength $argv] != 3} {
  puts stderr "usage: chain_header.tcl CHAIN_FILE OUT.svh CHAINS"
  exit 2
}
lassign $argv chain_file header_file expected_chains
if {![file readable $chain_file]} {
  puts stderr "chain_header.tcl: chain definitions missing: $chain_file"
  exit 1
}

# READ
set channel [open $chain_file]
set number 0
set chain ""
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) scan_in scan_in\[(\d+)\] scan_out scan_out\[(\d+)\] length (\d+) clocks (\S+) scan_out_inverted ([01])$} \
      $line -> chain in_bit out_bit length clocks inverted]} {
    if {$in_bit != $chain || $out_bit != $chain} {
      puts stderr "chain_header.tcl: line $number: chain $chain is not on scan_in\[$chain\] and scan_out\[$chain\]"
      exit 1
    }
    if {[info exists chain_length($chain)]} {
      puts stderr "chain_header.tcl: line $number: chain $chain defined twice"
      exit 1
    }
    set chain_length($chain) $length
    set chain_inverted($chain) $inverted
    set chain_clocks($chain) $clocks
    set flops($chain) 0
  } elseif {[regexp {^flop (\d+) (\S+) ([01]) (\S+)$} $line -> position clock inverted instance]} {
    if {$chain eq ""} {
      puts stderr "chain_header.tcl: line $number: flop outside a chain"
      exit 1
    }
    incr flops($chain)
    if {$position != $flops($chain)} {
      puts stderr "chain_header.tcl: line $number: flop position $position, expected $flops($chain)"
      exit 1
    }
  } elseif {[regexp {^lockup \S+ \S+$} $line]} {
    incr lockups($chain)
  } elseif {$line eq "end"} {
    set chain ""
  } else {
    puts stderr "chain_header.tcl: line $number not understood: $line"
    exit 1
  }
}
close $channel

# CHECK
set chains [array size chain_length]
if {$chains != $expected_chains} {
  puts stderr "chain_header.tcl: $chains chains defined, expected $expected_chains"
  exit 1
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![info exists chain_length($chain)]} {
    puts stderr "chain_header.tcl: chain $chain missing"
    exit 1
  }
  if {$flops($chain) != $chain_length($chain)} {
    puts stderr "chain_header.tcl: chain $chain lists $flops($chain) flops, length $chain_length($chain)"
    exit 1
  }
}

# WRITE
set lengths {}
set inversions {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths $chain_length($chain)
  lappend inversions "1'b$chain_inverted($chain)"
}
set out [open $header_file w]
puts $out "localparam int CHAINS = $chains;"
puts $out "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
puts $out "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];"
close $out
for {set chain 0} {$chain < $chains} {incr chain} {
  set lockup_count [expr {[info exists lockups($chain)] ? $lockups($chain) : 0}]
  puts [format "chain %2d  length %5d  scan_out inverted %d  clocks %s  lockup latches %d" \
    $chain $chain_length($chain) $chain_inverted($chain) $chain_clocks($chain) $lockup_count]
}
