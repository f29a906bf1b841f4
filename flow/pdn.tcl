source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow(threads)
set out $flow(build)/floorplan

read_db $out/1_floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance, which stops the grid checks.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# Straps that meet M8 are centred between two reserved tracks of M7 (M5
# straps) or of M6 (M8 straps), and every via stack through M6 and M7 has
# one row of two cuts, so its landing pads stay clear of the reserved
# tracks by the LEF's spacing. The reserved tracks are the first of every
# four of the kit's track grid. A strap offset is to its centre line, VSS
# first.
proc reserved_gap_centre {layer_name near} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set first [lindex $tracks 0]
  set period [expr {([lindex $tracks 1] - $first) * $::overlay(reserved_every)}]
  set target [expr {round($near * $::dbu)}]
  set k [expr {int(($target - $first) / $period)}]
  return [expr {double($first + $k * $period + $period / 2) / $::dbu}]
}
set reserved_period [expr {0.064 * $overlay(reserved_every)}]
foreach {value name} [list $pdn(strap_pitch) strap $pdn(mesh_pitch) mesh $pdn(macro_strap_pitch) macro] {
  if {abs($value / $reserved_period - round($value / $reserved_period)) > 1e-6} {
    error "$name pitch $value is not a multiple of the reserved track period"
  }
}
set strap_x [reserved_gap_centre M7 1.0]
set mesh_y [reserved_gap_centre M6 2.5]
set pair_spacing [expr {3 * $reserved_period}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $route(supply_pin_layer)
foreach layer $pdn(rail_layers) {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid core -layer $pdn(strap_layer) -width $pdn(strap_width) -pitch $pdn(strap_pitch) \
  -offset $strap_x -spacing [expr {$pair_spacing - $pdn(strap_width)}]
lassign $pdn(mesh_layers) mesh_low mesh_high
add_pdn_stripe -grid core -layer $mesh_low -width $pdn(mesh_width) -pitch $pdn(mesh_pitch) \
  -offset $mesh_y -spacing [expr {$pair_spacing - $pdn(mesh_width)}]
set top_spacing [expr {$pdn(top_pitch) / 2 - $pdn(top_width)}]
add_pdn_stripe -grid core -layer $mesh_high -width $pdn(top_width) -pitch $pdn(top_pitch) \
  -offset [expr {$strap_x + 2.0}] -spacing $top_spacing -extend_to_boundary

# The cut pitch keeps V5 to V7 cuts 48 nm apart, since the deck wants 45
# between V6 cuts and the router's rules allow less.
set stack [list -max_rows $pdn(stack_rows) -max_columns $pdn(stack_columns) -cut_pitch $pdn(stack_cut_pitch)]
add_pdn_connect -grid core -layers [list {*}$pdn(rail_layers)]
add_pdn_connect -grid core -layers [list [lindex $pdn(rail_layers) end] $pdn(strap_layer)]
add_pdn_connect -grid core -layers [list $pdn(strap_layer) $mesh_low] {*}$stack
add_pdn_connect -grid core -layers [list $mesh_low $mesh_high] -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins are horizontal M4 stripes. M5 straps over each
# macro join them to the M8 mesh. Each macro gets a grid of its own, so that
# its straps sit between reserved M7 tracks wherever the macro lies.
set macro_halo [lrepeat 4 $floorplan(halo_other)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set x [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set offset [expr {[reserved_gap_centre M7 [expr {$x + 0.4}]] - $x}]
  if {$offset < 0.3} {
    set offset [expr {$offset + $reserved_period}]
  }
  regsub -all {[][\\.^$*+?(){}|]} $name {\\&} pattern
  define_pdn_grid -name macro_$name -voltage_domains CORE -macro -instances [list ^$pattern\$] -halo $macro_halo
  add_pdn_stripe -grid macro_$name -layer $pdn(strap_layer) -width $pdn(macro_strap_width) \
    -pitch $pdn(macro_strap_pitch) -offset $offset -spacing [expr {$reserved_period - $pdn(macro_strap_width)}]
  add_pdn_connect -grid macro_$name -layers [list M4 $pdn(strap_layer)]
  add_pdn_connect -grid macro_$name -layers [list $pdn(strap_layer) $mesh_low] {*}$stack
}

pdngen

# The rails and M8 straps end on the die edge, where the grid also makes
# pins of them. The block's supply pins stay on the top layer only.
set pruned 0
set top_layer [$tech findLayer $route(supply_pin_layer)]
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $top_layer} {
          lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr pruned
        }
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $bpin $top_layer {*}$box
      }
      $bpin setPlacementStatus FIRM
    }
  }
}
puts "supply pins off $route(supply_pin_layer) removed: $pruned"

# PINS
# The block sits in the chip's floorplan since release 1.2.1, so every
# signal pin of a product with a footprint keeps the layer and shape that
# release gave it. They are read from that release's footprint DEF, after
# the grid, like the supply pins. Another product places its pins from a
# table of its own, clear of the grid that was just built.
source [file join [file dirname [info script]] pins.tcl]
if {[info exists floorplan(pin_footprint)]} {
  set footprint $floorplan(pin_footprint)
  set footprint_pins [footprint_pins $footprint]

  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $footprint_pins $name]} {
      error "port $name has no pin in $footprint"
    }
    lassign [dict get $footprint_pins $name] layer x0 y0 x1 y1
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus [expr {$name eq "clk" ? "FIRM" : "PLACED"}]
    dict unset footprint_pins $name
    incr placed
  }
  if {[dict size $footprint_pins] > 0} {
    error "pins in $footprint without a port: [dict keys $footprint_pins]"
  }
  puts "signal pins from the footprint: $placed"
} elseif {[info exists floorplan(pin_table)]} {
  if {![file readable $floorplan(pin_table)]} {
    error "pin table missing: $floorplan(pin_table)"
  }
  source $floorplan(pin_table)
  set pin_summary [place_pin_groups $pins(groups)]
  check_pins
  set report [open $out/pins.rpt w]
  puts $report "signal pins from $floorplan(pin_table):"
  foreach line $pin_summary {
    puts $report "  $line"
  }
  close $report
  puts [read [open $out/pins.rpt]]
} else {
  error "product $flow(product) sets neither floorplan(pin_footprint) nor floorplan(pin_table)"
}

# RESERVED TRACKS
# Where a macro's edge clips a strap crossing, the via stack moves off the
# centre of the strap and can come closer to a reserved track than a chip
# net on it may pass. Such stacks are taken out, and the grid is checked
# afterwards without them.
proc reserved_clashes {layer_names} {
  set clashes {}
  foreach name $layer_names {
    set layer [$::tech findLayer $name]
    set grid [$::block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set first [lindex $tracks 0]
    set period [expr {([lindex $tracks 1] - $first) * $::overlay(reserved_every)}]
    set half [expr {[$layer getWidth] / 2 + round($::pdn(reserved_clearance) * $::dbu)}]
    foreach net_name {VDD VSS} {
      foreach swire [[$::block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
          foreach box $boxes {
            if {[$box getTechLayer] ne $layer} {
              continue
            }
            set low [expr {$horizontal ? [$box yMin] : [$box xMin]}]
            set high [expr {$horizontal ? [$box yMax] : [$box xMax]}]
            set k [expr {int(ceil(double($low - $half - $first) / $period))}]
            if {$first + $k * $period - $half < $high} {
              lappend clashes $sbox
            }
          }
        }
      }
    }
  }
  return $clashes
}

set stacks {}
set removed 0
foreach sbox [reserved_clashes $overlay(reserved_layers)] {
  if {[$sbox isVia]} {
    dict set stacks [$sbox getViaXY] 1
    continue
  }
  # Stacks also leave small landing shapes of their own on M6 and M7.
  if {[$sbox getDX] > 2 * $dbu || [$sbox getDY] > 2 * $dbu} {
    error "grid strap on a reserved track: [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin]"
  }
  dict set stacks [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] 1
  odb::dbSBox_destroy $sbox
  incr removed
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {[dict exists $stacks [$sbox getViaXY]]} {
          set layers [lmap box [$sbox getViaBoxes] {[$box getTechLayer] getName}]
          if {[lsearch -regexp $layers {^M[567]$}] >= 0 && [lsearch -regexp $layers {^M[6-8]$}] >= 0} {
            odb::dbSBox_destroy $sbox
            incr removed
          }
        }
      } elseif {[[$sbox getTechLayer] getName] in $overlay(reserved_layers)} {
        set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
        if {[dict exists $stacks $centre]} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
}
set left [llength [reserved_clashes $overlay(reserved_layers)]]

# CHECKS
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $out/pdn_$net.rpt]} {
    error "supply net $net is not connected"
  }
}
set report [open $out/pdn.rpt w]
puts $report "via stacks on reserved tracks: [dict size $stacks] ($removed shapes removed)"
puts $report "grid shapes left on reserved tracks: $left"
close $report
puts [read [open $out/pdn.rpt]]
if {$left > 0} {
  error "$left grid shapes lie on reserved tracks"
}

write_db $out/2_pdn.odb
write_def $out/2_pdn.def
