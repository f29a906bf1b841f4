# Print the files that a list of design.json names, with its patterns expanded.
# Usage: tclsh scripts/design_files.tcl design.json KEY [SUBKEY]
# Paths are relative to the folder of design.json. A pattern that matches no
# file is an error.

package require json

if {[llength $argv] < 2} {
    puts stderr "usage: design_files.tcl design.json KEY \[SUBKEY\]"
    exit 2
}
set path [lindex $argv 0]
set keys [lrange $argv 1 end]

set channel [open $path]
set design [json::json2dict [read $channel]]
close $channel

if {![dict exists $design {*}$keys]} {
    puts stderr "design_files.tcl: $path has no entry [join $keys .]"
    exit 1
}
cd [file dirname $path]
set files {}
foreach pattern [dict get $design {*}$keys] {
    set found [lsort [glob -nocomplain -types f $pattern]]
    if {![llength $found]} {
        puts stderr "design_files.tcl: $pattern matches no file"
        exit 1
    }
    lappend files {*}$found
}
puts [join $files " "]
