source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]

set scan_dir $flow(build)/scan
read_db $scan_dir/wou_scan.odb
set block [ord::get_db_block]

# NORTHERN CLUSTERS REMOVED
# The spare cells of the ten northmost clusters are taken out, which leaves
# the north end of the block without a cluster in reach.
set removed 0
foreach net [$block getNets] {
  if {[regexp "^$spares(prefix)c00\[0-9\]_" [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[regexp "^$spares(prefix)c00\[0-9\]_" [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no spare cells of the northern clusters found"
}
puts "fault: $removed spare cells of clusters c000 to c009 removed"

write_db $scan_dir/wou_scan.odb
write_def $scan_dir/wou_scan.def
