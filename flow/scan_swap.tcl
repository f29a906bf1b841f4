source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow(threads)
set out $flow(build)/floorplan

read_db $out/3_revision.odb
foreach lib $kit(libs,SS) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "port scan_en missing"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# SCAN TWINS
# A flop DFF<edge>QNx<n> becomes SDF<edge>x<n> of the same threshold
# voltage. The kit's SDFH and SDFL have only QN, so only the QN flops have a
# twin of the same polarity. The twin's SE is tied to scan_en and its SI to
# its own QN, which keeps the function while scan_en is low. Chains are
# stitched by location after global placement.
proc scan_twin {master} {
  if {![regexp {^DFF([HL])QN(x\d+)_(.*)$} [$master getName] -> edge drive suffix]} {
    return NULL
  }
  set twin [$::db findMaster SDF${edge}${drive}_$suffix]
  if {$twin eq "NULL"} {
    return NULL
  }
  foreach pin {CLK D QN SE SI} {
    if {[$twin findMTerm $pin] eq "NULL"} {
      error "[$twin getName] has no pin $pin"
    }
  }
  return $twin
}

set swapped {}
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq "" || ![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    continue
  }
  if {[$master findMTerm SE] ne "NULL"} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq "NULL"} {
    dict lappend left [$master getName] [$inst getName]
    continue
  }
  lappend swapped [list $inst $twin]
}

foreach pair $swapped {
  lassign $pair inst twin
  set name [$inst getName]
  set from [[$inst getMaster] getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan_loop]
  }
  dict set nets SE $enable_net
  dict set nets SI [dict get $nets QN]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  dict incr count "$from -> [$twin getName]"
}

# Supply pins of the new cells
global_connect

# REPORT
set report [open $out/scan_swap.rpt w]
puts $report "flops swapped to scan flops: [llength $swapped]"
if {[llength $swapped] > 0} {
  dict for {swap number} $count {
    puts $report "  $swap: $number"
  }
}
set unswapped 0
dict for {master insts} $left {
  incr unswapped [llength $insts]
  puts $report "left unswapped, no scan flop of the same output polarity or reset: $master: [llength $insts] (first [lindex $insts 0])"
}
puts $report "flops left unswapped: $unswapped"
close $report
puts [read [open $out/scan_swap.rpt]]
if {[llength $swapped] == 0} {
  error "no flop was swapped"
}

write_db $out/4_scan.odb
write_def $out/4_scan.def
