if {[llength $argv] != 1} {
  puts stderr "usage: def_moved_cell.tcl DEF"
  exit 2
}
set path [lindex $argv 0]
set channel [open $path]
set text [read $channel]
close $channel

# FIRST PLACED CELL ONE SITE EAST
# deliberate test bug: the layout is no longer the released one
if {![regexp -indices {\+ PLACED \( (\d+) (\d+) \)} $text match x_range]} {
  puts stderr "def_moved_cell.tcl: no placed cell in $path"
  exit 1
}
lassign $x_range first last
set x [string range $text $first $last]
set text [string replace $text $first $last [expr {$x + 54}]]
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "moved one cell from x $x to [expr {$x + 54}] in $path"
