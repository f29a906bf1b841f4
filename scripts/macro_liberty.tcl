# Usage: tclsh scripts/macro_liberty.tcl KIT.lib OUT.lib
#
# The register files' Liberty carries placeholder internal power on every
# pin. The specification gives each macro's power as one figure, which
# sign-off adds per instance, so the copy for power drops the internal power
# groups and keeps timing, pins and leakage unchanged.

lassign $argv source target
if {$source eq "" || $target eq ""} {
    error "usage: macro_liberty.tcl KIT.lib OUT.lib"
}

set file [open $source r]
set text [read $file]
close $file

set kept ""
set removed 0
set position 0
while {[regexp -indices -start $position {internal_power\s*\(\s*\)\s*\{} $text match]} {
    lassign $match first open_end
    append kept [string range $text $position [expr {$first - 1}]]
    set depth 1
    set index [expr {$open_end + 1}]
    while {$depth > 0} {
        if {$index >= [string length $text]} {
            error "unbalanced braces after offset $first in $source"
        }
        set character [string index $text $index]
        if {$character eq "\{"} {
            incr depth
        } elseif {$character eq "\}"} {
            incr depth -1
        }
        incr index
    }
    set position $index
    incr removed
}
append kept [string range $text $position end]

if {$removed == 0} {
    error "no internal power group found in $source"
}
if {[regexp {internal_power} $kept]} {
    error "internal power left in the copy of $source"
}

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $kept
close $file
puts "$target: $removed internal power groups removed"
