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
# Patterns count from the project's root, as in the sign-off.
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
