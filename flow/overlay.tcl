source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow(threads)
set out $flow(build)/floorplan

read_db $out/2_pdn.odb
foreach lib $kit(libs,SS) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set report [open $out/overlay.rpt w]

# The overlay only adds to the kit's rules: padding on top of the placer's
# legality, obstructions on top of the routing rules. Nothing in the PDK is
# changed or relaxed.

# RULE 1 CLOCK LAYERS
# Clock nets above the leaf level are routed on these layers, which the
# clock tree and routing stages set as the clock layers. The tree is built
# without non-default rules. Nothing is built here.
puts $report "rule 1: clock nets above the leaf level on $overlay(clock_layers)"

# RULE 2 PADDING
# Padded masters are found in the loaded Liberty (sequential cells and clock
# gates) and in the LEF (cells with four or more signal pins). Padding lives
# in the placer, not in the database, so the command is also written to a
# file that the placement stage sources.
set padded {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    dict set padded [get_property $cell name] 1
  }
}
set sequential [dict size $padded]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals >= $overlay(padding_min_signal_pins)} {
      dict set padded [$master getName] 1
    }
  }
}
set padded [lsort [dict keys $padded]]
if {$sequential == 0 || [llength $padded] == $sequential} {
  error "padding query found $sequential sequential masters and [llength $padded] in all"
}
set sites $overlay(padding_sites)
set_placement_padding -masters $padded -left $sites -right $sites
set file [open $out/padding.tcl w]
puts $file "set_placement_padding -left $sites -right $sites -masters {$padded}"
close $file
puts $report "rule 2: $sites site each side of [llength $padded] masters ($sequential sequential or clock gates)"

# RULE 3 RESERVED TRACKS
# Every fourth routing track of each layer, counted from the first track of
# the kit's track grid, is covered by a routing obstruction of the track's
# wire width across the whole die, so the router keeps off it and a wire on
# the next track still meets spacing. The power grid is built before this
# stage and was checked to stay off the same tracks.
set die [$block getDieArea]
foreach name $overlay(reserved_layers) {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $name"
  }
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  if {[$layer getDirection] eq "HORIZONTAL"} {
    foreach y [$grid getGridY] {
      if {[incr index($name)] % $overlay(reserved_every) != 1} {
        continue
      }
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
      incr count
    }
  } else {
    foreach x [$grid getGridX] {
      if {[incr index($name)] % $overlay(reserved_every) != 1} {
        continue
      }
      odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
      incr count
    }
  }
  if {$count == 0} {
    error "no tracks reserved on $name"
  }
  puts $report "rule 3: $count of $index($name) tracks on $name reserved"
}
close $report
puts [read [open $out/overlay.rpt]]

write_db $out/3_overlay.odb
write_def $out/3_overlay.def
