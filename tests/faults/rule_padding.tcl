source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]

set final $flow(build)/final
read_db $final/wou.odb
set block [ord::get_db_block]

# FLOP AGAINST ITS NEIGHBOUR
# A scan flop whose right neighbour in its row is a buffer or inverter is
# moved until the two abut, so that only the flop loses its padding.
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set flop NULL
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells] - 1} {incr index} {
    lassign [lindex $cells $index] x0 x1 inst
    lassign [lindex $cells [expr {$index + 1}]] next_x0 next_x1 next
    set name [[$inst getMaster] getName]
    set next_name [[$next getMaster] getName]
    if {[string match SDFH* $name] && [regexp {^(INV|BUF)x} $next_name]} {
      set flop $inst
      break
    }
  }
  if {$flop ne "NULL"} {
    break
  }
}
if {$flop eq "NULL"} {
  error "no scan flop beside a buffer or inverter found"
}
set box [$flop getBBox]
$flop setLocation [expr {$next_x0 - [$box dx]}] [$box yMin]
puts "fault: [$flop getName] moved against [$next getName]"

write_db $final/wou.odb
write_def $final/wou.def
