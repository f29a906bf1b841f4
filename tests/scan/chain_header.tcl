if {[llength $argv] != 3} {
  puts stderr "usage: chain_header.tcl CHAINS.stil OUT.svh CHAINS"
  exit 2
}
lassign $argv stil_file header_file expected_chains
if {![file readable $stil_file]} {
  puts stderr "chain_header.tcl: chain definitions missing: $stil_file"
  exit 1
}
proc fail {message} {
  puts stderr "chain_header.tcl: $message"
  exit 1
}

# READ
# Comments and annotations are dropped, and only ScanStructures is read.
set channel [open $stil_file]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text
regsub -all {Ann\s*?\{\*.*?\*\}} $text {} text
if {![regexp {^\s*STIL\s+1\.0\M} $text]} {
  fail "$stil_file is not a STIL file"
}
set start [string first "ScanStructures" $text]
if {$start < 0} {
  fail "no ScanStructures block in $stil_file"
}
set open [string first "\{" $text $start]
set depth 0
for {set index $open} {$index < [string length $text]} {incr index} {
  switch -- [string index $text $index] {
    "\{" {incr depth}
    "\}" {
      if {[incr depth -1] == 0} {
        break
      }
    }
  }
}
if {$depth != 0} {
  fail "ScanStructures block of $stil_file is not closed"
}
set structures [string range $text [expr {$open + 1}] [expr {$index - 1}]]
set found 0
foreach {all name body} [regexp -all -inline {ScanChain\s+"([^"]+)"\s*\{([^\}]*)\}} $structures] {
  incr found
  set statements {}
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    regexp {^(\w+)\s*(.*)$} $statement -> keyword value
    dict set statements $keyword $value
  }
  foreach keyword {ScanLength ScanIn ScanOut ScanInversion ScanCells} {
    if {![dict exists $statements $keyword]} {
      fail "chain $name has no $keyword"
    }
  }
  if {![regexp {^"scan_in\[(\d+)\]"$} [dict get $statements ScanIn] -> chain]} {
    fail "chain $name: ScanIn [dict get $statements ScanIn] is not a scan_in pin"
  }
  if {[dict get $statements ScanOut] ne "\"scan_out\[$chain\]\""} {
    fail "chain $name: ScanOut [dict get $statements ScanOut] is not scan_out\[$chain\]"
  }
  if {[info exists chain_length($chain)]} {
    fail "scan_in\[$chain\] starts two chains"
  }

  # A '!' inverts the data between the element before it and the next
  # cell, or scan_out after the last cell.
  set cells {}
  set inverted 0
  set tokens [regexp -all -inline {!|"[^"]*"|\S+} [dict get $statements ScanCells]]
  foreach token $tokens {
    if {$token eq "!"} {
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^"([^"]+)"$} $token -> cell]} {
      lappend cells [list $cell $inverted]
    } else {
      fail "chain $name: ScanCells entry $token not understood"
    }
  }
  set length [dict get $statements ScanLength]
  if {![string is integer -strict $length] || $length != [llength $cells]} {
    fail "chain $name: ScanLength $length, [llength $cells] cells listed"
  }
  if {[dict get $statements ScanInversion] ne $inverted} {
    fail "chain $name: ScanInversion [dict get $statements ScanInversion], the cells give $inverted"
  }
  set chain_length($chain) $length
  set chain_inverted($chain) $inverted
  set chain_cells($chain) $cells
  set chain_clocks($chain) [string map {\" {}} [dict get $statements ScanMasterClock]]
}

# CHECK
set chains [array size chain_length]
if {$chains != $expected_chains || $found != $chains} {
  fail "$found chains defined on $chains scan_in pins, expected $expected_chains"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![info exists chain_length($chain)]} {
    fail "chain on scan_in\[$chain\] missing"
  }
}

# WRITE
# check_cells compares the state of every cell, read at its QN pin, with the
# bit that the definitions place there after the given number of edges.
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
puts $out ""
puts $out "function automatic void check_cells(int edges);"
for {set chain 0} {$chain < $chains} {incr chain} {
  set position 0
  foreach cell $chain_cells($chain) {
    lassign $cell name inverted
    incr position
    puts $out "  check_cell($chain, $position, \"$name\", 1'b$inverted, dut.\\$name .QN, edges);"
  }
}
puts $out "endfunction"
close $out
for {set chain 0} {$chain < $chains} {incr chain} {
  puts [format "chain %2d  length %5d  scan_out inverted %d  clocks %s" \
    $chain $chain_length($chain) $chain_inverted($chain) [join $chain_clocks($chain) ,]]
}
