source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]

set scan_dir $flow(build)/scan
read_db $scan_dir/wou_scan.odb
set block [ord::get_db_block]

# TAG TABLE TURNED
# Port 0's tag table is turned from MY to R0 in its own place, which faces
# its pins east, away from the logic.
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
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus $status
puts "fault: [$macro getName] turned from $old to [$macro getOrient]"

write_db $scan_dir/wou_scan.odb
write_def $scan_dir/wou_scan.def
