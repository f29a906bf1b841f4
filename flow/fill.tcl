source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow(threads)
set input $flow(build)/eco
set out $flow(build)/final
file mkdir $out

# READ
read_db $input/wou_eco.odb
set block [ord::get_db_block]

proc count_masters {pattern} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set taps [count_masters $kit(tap)]

# FILL
# Plain fillers only: decap cells added after routing can break spacing to
# the wires.
filler_placement $route(filler_masters)
global_connect
check_placement -verbose -report_file_name $out/check_placement.rpt

# Every row must be covered end to end by cells, taps and fillers.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {wide([$box dx]) * [$box dy]}]
}
set cell_area 0
set fillers 0
set logic 0
set logic_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {wide([$box dx]) * [$box dy]}]
  if {[$master isBlock]} {
    incr macro_area $area
    continue
  }
  incr cell_area $area
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
  } elseif {[$master getName] eq $kit(tap)} {
    incr tap_area $area
  } else {
    incr logic
    incr logic_area $area
  }
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set report [open $out/fill.rpt w]
puts $report [format "cells %d (taps and fillers apart), cell area %.1f um2" $logic [expr {double($logic_area) / $dbu / $dbu}]]
puts $report [format "utilization %.3f (cells, taps and macros over the die)" \
  [expr {double($logic_area + $tap_area + $macro_area) / (wide([$die dx]) * [$die dy])}]]
puts $report "fillers: $fillers"
puts $report "taps: $taps before fill, [count_masters $kit(tap)] after"
puts $report [format "rows covered: %.4f" [expr {double($cell_area) / $row_area}]]
close $report
puts [read [open $out/fill.rpt]]
if {$cell_area != $row_area} {
  error "rows are not filled: cells cover $cell_area of $row_area"
}
if {[count_masters $kit(tap)] != $taps} {
  error "tap count changed in fill"
}

# CHECKPOINT
write_db $out/wou.odb
write_def $out/wou.def
write_verilog $out/wou.v
