source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] patch_config.tcl]
set_thread_count $flow(threads)
set out $::env(PATCH_DIR)
set final $::env(PATCH_FINAL_DIR)
file mkdir $final

# READ
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $out/spliced.def
set block [ord::get_db_block]

# Every instance keeps its place, and every net but the supplies has one
# driver or one input port.
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "[llength $open_nets] nets have no wires, first [lrange $open_nets 0 4]"
}
check_placement -verbose -report_file_name $final/check_placement.rpt

# CHECKPOINT
write_db $final/wou.odb
write_def $final/wou.def
write_verilog $final/wou.v
