source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] wires.tcl]
set_thread_count $flow(threads)

# The final database is the default input; CHECK_DB names another one.
set database $flow(build)/final/wou.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set report_file [file rootname $database]_rules.rpt
if {![file readable $database]} {
  error "database missing: $database"
}

# READ
read_db $database
foreach lib $kit(libs,SS) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "$database has no routed net"
}

set report [open $report_file w]
puts $report "database $database"

# RULE 1 CLOCK LAYERS
# A clock net lies above the leaf level when it drives only buffers and
# inverters of a tree (see clock_nets.tcl). Such nets may use only the clock
# layers, apart from pin access (see wires.tcl).
lassign [clock_layer_faults $block $scan(clock_ports) $overlay(clock_layers) $rules(pin_access)] \
  trunk_nets access_length faults
if {$trunk_nets == 0} {
  error "no clock net above the leaf level found"
}
set rule1 [llength $faults]
puts $report "rule 1: $rule1 shapes of $trunk_nets clock nets above the leaf level off [join $overlay(clock_layers) {, }] away from pins"
puts $report [format "  pin access below the clock layers: %.1f um of shapes" [expr {double($access_length) / $dbu}]]
foreach fault [lrange $faults 0 9] {
  lassign $fault net shape
  lassign $shape layer x0 y0 x1 y1
  puts $report [format "  %s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] $layer \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# RULE 2 PADDING
# Padded masters are found by the same query as the overlay's. A padded
# cell breaks the rule when another cell, fillers aside, stands less than
# one site from it in its row.
set padded {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    dict set padded [get_property $cell name] 1
  }
}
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
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {$overlay(padding_sites) * $site_width}]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName]]
}
set rule2 0
set padded_cells 0
set examples {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 is_padded name
    if {!$is_padded} {
      continue
    }
    incr padded_cells
    set close {}
    if {$index > 0 && $x0 - [lindex $cells [expr {$index - 1}] 1] < $gap} {
      lappend close [lindex $cells [expr {$index - 1}] 3]
    }
    if {$index < $count - 1 && [lindex $cells [expr {$index + 1}] 0] - $x1 < $gap} {
      lappend close [lindex $cells [expr {$index + 1}] 3]
    }
    if {[llength $close] > 0} {
      incr rule2
      if {[llength $examples] < 10} {
        lappend examples "$name beside [join $close {, }]"
      }
    }
  }
}
if {$padded_cells == 0} {
  error "no padded cell found"
}
puts $report "rule 2: $rule2 of $padded_cells padded cells without a free site each side"
foreach line $examples {
  puts $report "  $line"
}

# RULE 3 RESERVED TRACKS
# Every fourth track of each reserved layer, counted from the first track of
# its grid, as in the overlay. A shape breaks the rule when it overlaps the
# width of a reserved track's wire.
foreach name $overlay(reserved_layers) {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal($name) ? [$grid getGridY] : [$grid getGridX]}]
  set reserved($name) {}
  set index 0
  foreach track $tracks {
    if {$index % $overlay(reserved_every) == 0} {
      lappend reserved($name) $track
    }
    incr index
  }
  set half($name) [expr {[$layer getWidth] / 2}]
}
proc on_reserved {shape} {
  global reserved horizontal half
  lassign $shape layer x0 y0 x1 y1
  if {![info exists reserved($layer)]} {
    return 0
  }
  set low [expr {$horizontal($layer) ? $y0 : $x0}]
  set high [expr {$horizontal($layer) ? $y1 : $x1}]
  set tracks $reserved($layer)
  set index [lsearch -sorted -integer -bisect $tracks [expr {$high + $half($layer) - 1}]]
  if {$index < 0} {
    return 0
  }
  return [expr {[lindex $tracks $index] > $low - $half($layer)}]
}
set rule3 0
set examples {}
proc note_rule3 {what shape} {
  global rule3 examples dbu
  incr rule3
  if {[llength $examples] < 10} {
    lassign $shape layer x0 y0 x1 y1
    lappend examples [format "%s %s (%.3f %.3f) (%.3f %.3f)" $what $layer \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
        foreach box $boxes {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[on_reserved $shape]} {
            note_rule3 "[$net getName] (supply)" $shape
          }
        }
      }
    }
  }
  foreach shape [wire_shapes $net] {
    if {[on_reserved $shape]} {
      note_rule3 [$net getName] $shape
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[on_reserved $shape]} {
        note_rule3 "pin [$bterm getName]" $shape
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # A macro pin on a reserved layer is judged by the box of the whole pin.
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni $overlay(reserved_layers)} {
          continue
        }
        set pin [$iterm getBBox]
        set shape [list [[$box getTechLayer] getName] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        if {[on_reserved $shape]} {
          note_rule3 "pin [$inst getName]/[[$iterm getMTerm] getName]" $shape
        }
      }
    }
  }
}
puts $report "rule 3: $rule3 wire, via and pin shapes on reserved tracks of [join $overlay(reserved_layers) {, }]"
foreach line $examples {
  puts $report "  $line"
}
close $report
puts [read [open $report_file]]

if {$rule1 + $rule2 + $rule3 > 0} {
  error "manufacturability rules broken: rule 1 $rule1, rule 2 $rule2, rule 3 $rule3"
}
puts "manufacturability rules: all three counts are zero"
