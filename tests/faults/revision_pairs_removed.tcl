source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]

set scan_dir $flow(build)/scan
read_db $scan_dir/wou_scan.odb
set block [ord::get_db_block]

# PAIRS REMOVED
# What a netlist that kept only the read tie of each bit would give: the
# unread tie and its net go, and the read tie loses its fixed place.
set removed 0
for {set bit 0} {$bit < $floorplan(revision_bits)} {incr bit} {
  foreach value {low high} pin {L H} {
    set inst [$block findInst $floorplan(revision_wrapper)$bit.u_tie_$value]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {[llength [$net getITerms]] > 1} {
      $inst setPlacementStatus PLACED
      continue
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
if {$removed == 0} {
  error "no unread revision tie found"
}
puts "fault: $removed unread revision ties removed"

write_db $scan_dir/wou_scan.odb
write_def $scan_dir/wou_scan.def
