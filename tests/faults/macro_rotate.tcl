source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]

set scan_dir $flow(build)/scan
read_db $scan_dir/wou_scan.odb
set block [ord::get_db_block]

# TAG TABLE TURNED
# Port 0's tag table is turned to R0 in its own place, which in wou faces
# its pins west, away from the port's logic. The square's tag tables may
# be R0 already, so TURN_TO can name another orientation.
set orient R0
if {[info exists ::env(TURN_TO)]} {
  set orient $::env(TURN_TO)
}
set macro NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_completion[./\\]u_tag_table\\?\[0\\?\]} [$inst getName]]} {
    set macro $inst
  }
}
if {$macro eq "NULL"} {
  error "tag table 0 not found"
}
set old [$macro getOrient]
if {$old eq $orient} {
  error "[$macro getName] is $orient already"
}
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient $orient
$macro setLocation $x $y
$macro setPlacementStatus $status
puts "fault: [$macro getName] turned from $old to [$macro getOrient]"

write_db $scan_dir/wou_scan.odb
write_def $scan_dir/wou_scan.def
