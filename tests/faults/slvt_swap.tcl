source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]

set final $flow(build)/final
read_db $final/wou.odb
set db [ord::get_db]
set block [ord::get_db_block]

# RVT TO SLVT
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {![regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  $inst setDoNotTouch 0
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    error "[$inst getName]: no swap to $twin_name"
  }
  incr swapped
}
if {$swapped == 0} {
  error "no RVT cell found"
}
puts "fault: $swapped RVT cells swapped to SLVT"

write_db $final/wou.odb
write_def $final/wou.def
