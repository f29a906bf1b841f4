if {[llength $argv] != 1} {
  puts stderr "usage: lef_blocked.tcl ABSTRACT"
  exit 2
}
set path [lindex $argv 0]
set channel [open $path]
set text [read $channel]
close $channel

# WHOLE OUTLINE BLOCKED ON M6
if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text match width height]} {
  puts stderr "lef_blocked.tcl: no SIZE in $path"
  exit 1
}
if {![regexp -indices {\n  OBS\n} $text obs]} {
  puts stderr "lef_blocked.tcl: no OBS section in $path"
  exit 1
}
set insert [lindex $obs 1]
set text [string replace $text $insert $insert "\n    LAYER M6 ;\n      RECT 0 0 $width $height ;\n"]
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "M6 blocked over the whole outline in $path"
