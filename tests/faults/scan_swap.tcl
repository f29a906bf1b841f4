if {[llength $argv] != 1} {
  puts stderr "usage: scan_swap.tcl NETLIST"
  exit 2
}
set path [lindex $argv 0]
set channel [open $path]
set text [read $channel]
close $channel

# FIRST AND MIDDLE SCAN FLOP
set matches [regexp -all -indices -inline {\.SI\(([^()]+)\)} $text]
set count [expr {[llength $matches] / 2}]
if {$count < 2} {
  puts stderr "scan_swap.tcl: fewer than two scan inputs in $path"
  exit 1
}
set first [lindex $matches 1]
set second [lindex $matches [expr {2 * ($count / 2) + 1}]]
set first_net [string range $text {*}$first]
set second_net [string range $text {*}$second]
if {$first_net eq $second_net} {
  puts stderr "scan_swap.tcl: both scan inputs are on $first_net"
  exit 1
}

# SWAP IN PLACE
# The later one is replaced first, so that the earlier indices still hold.
set text [string replace $text {*}$second $first_net]
set text [string replace $text {*}$first $second_net]
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "fault: scan inputs on $first_net and $second_net swapped, of $count scan flops"
