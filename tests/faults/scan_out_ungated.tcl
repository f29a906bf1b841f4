if {[llength $argv] != 1} {
  puts stderr "usage: scan_out_ungated.tcl NETLIST"
  exit 2
}
set path [lindex $argv 0]
set channel [open $path]
set text [read $channel]
close $channel

# FIRST SCAN_OUT GATE
# Its test_mode input is tied high, so scan_out[0] follows the last flop of
# chain 0, which no reset clears.
set pattern {(scan_out_gate_0 \([^;]*?\.B\()test_mode(\))}
if {![regexp $pattern $text]} {
  puts stderr "scan_out_ungated.tcl: no test_mode input on scan_out_gate_0 in $path"
  exit 1
}
regsub $pattern $text {\11'b1\2} text
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "scan_out_gate_0 in $path now passes chain 0 in every mode"
