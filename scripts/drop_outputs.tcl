if {[llength $argv] < 3} {
    puts stderr "usage: drop_outputs.tcl INPUT OUTPUT PORT..."
    exit 2
}
set ports [lassign $argv input output]

set channel [open $input]
set text [read $channel]
close $channel

# PORT LIST
if {![regexp -indices {\ymodule\s+[A-Za-z_][A-Za-z0-9_$]*\s*\(([^)]*)\)\s*;} $text -> list_range]} {
    puts stderr "drop_outputs.tcl: no module header with a port list in $input"
    exit 1
}
lassign $list_range first last
set names [lmap name [split [string range $text $first $last] ","] {string trim $name}]

foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        puts stderr "drop_outputs.tcl: $port is not a port of $input"
        exit 1
    }
    set names [lreplace $names $index $index]
}
set head [string range $text 0 [expr {$first - 1}]]
set body [string range $text [expr {$last + 1}] end]

# DECLARATIONS
# Each output becomes an inner wire, so the logic that drives it stays.
foreach port $ports {
    set declaration "\n(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)"
    if {[regsub $declaration $body "\n\\1wire\\2" body] != 1} {
        puts stderr "drop_outputs.tcl: no single output declaration of $port in $input"
        exit 1
    }
}

set channel [open $output w]
puts -nonewline $channel "$head[join $names {, }]$body"
close $channel
