source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set_thread_count $flow(threads)

foreach name {VIEW_DB VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(VIEW_DB)]} {
  error "input missing: $::env(VIEW_DB)"
}
set out $::env(VIEW_OUT)
set scratch $out/abstract
file mkdir $scratch

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# NETLISTS
write_verilog $out/wou.v
write_verilog -include_pwr_gnd $out/wou_power.v

# SITE
set site [[lindex [$block getRows] 0] getSite]
set site_columns [expr {double($width) / [$site getWidth]}]
set site_rows [expr {double($height) / [$site getHeight]}]
if {$site_columns != round($site_columns) || $site_rows != round($site_rows)} {
  error "outline $width x $height is no whole number of [$site getName] sites"
}
puts "outline [expr {double($width) / $units}] x [expr {double($height) / $units}] um,\
  [expr {round($site_columns)}] x [expr {round($site_rows)}] sites of [$site getName]"

# RESERVED TRACKS
# The overlay's blockages on the reserved tracks are routing rules of the
# block, not metal, so they are taken out of this session before the
# abstract is written. Each reserved track then leaves a corridor of its
# wire width plus spacing each side, which is where the block's own wires on
# the neighbouring tracks begin.
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set name [[$box getTechLayer] getName]
  if {$name ni $overlay(reserved_layers)} {
    continue
  }
  if {([$box xMin] <= 0 && [$box xMax] >= $width) || ([$box yMin] <= 0 && [$box yMax] >= $height)} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
set reserved [dict create]
foreach name $overlay(reserved_layers) {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set index 0
  set centres {}
  foreach track $tracks {
    if {[incr index] % $overlay(reserved_every) == 1} {
      lappend centres $track
    }
  }
  dict set reserved $name [lsort -integer $centres]
  puts "$name: [llength $centres] of [llength $tracks] tracks reserved"
}
set reserved_count [llength [concat {*}[dict values $reserved]]]
if {$removed != $reserved_count} {
  error "removed $removed reserved-track blockages, against $reserved_count reserved tracks"
}

write_abstract_lef $scratch/bloated.lef
write_abstract_lef -bloat_factor 0 $scratch/detailed.lef

# LAYOUT SHAPES NEAR RESERVED TRACKS
# A shape of the layout closer to a reserved track than the spacing that
# its width asks for stays in the abstract as it is, so the track check
# sees it. Everything else on these layers is covered between the corridors.
set intruders [dict create]
set file [open $scratch/detailed.lef]
set layer ""
set in_obstructions 0
while {[gets $file line] >= 0} {
  if {[string match "  OBS*" $line]} {
    set in_obstructions 1
    continue
  }
  if {!$in_obstructions} {
    continue
  }
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    continue
  }
  if {![dict exists $reserved $layer] || ![regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
    continue
  }
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
  lassign $box x0 y0 x1 y1
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    lassign [list $y0 $y1 [expr {$x1 - $x0}]] low high run
  } else {
    lassign [list $x0 $x1 [expr {$y1 - $y0}]] low high run
  }
  set shape_width [expr {min($x1 - $x0, $y1 - $y0)}]
  set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing $shape_width $run]}]
  set centres [dict get $reserved $layer]
  set index [lsearch -integer -sorted -bisect $centres [expr {$high + $reach - 1}]]
  if {$index >= 0 && [lindex $centres $index] + $reach > $low} {
    dict lappend intruders $layer $box
  }
}
close $file
foreach name $overlay(reserved_layers) {
  set count [expr {[dict exists $intruders $name] ? [llength [dict get $intruders $name]] : 0}]
  puts "$name: $count layout shapes closer to a reserved track than their spacing"
}

# OBSTRUCTIONS BETWEEN CORRIDORS
# The corridor obstructions stand for wires of the layer's own width, and
# say so, so that a router keeps only the minimum spacing to them.
proc lef_rect {box units} {
  return "     RECT  [join [lmap value $box {format %g [expr {double($value) / $units}]}]] ;"
}
set blocked [dict create]
foreach name $overlay(reserved_layers) {
  set tech_layer [$tech findLayer $name]
  set half [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set span [expr {$horizontal ? $height : $width}]
  set lines [list "    LAYER $name DESIGNRULEWIDTH [expr {double([$tech_layer getWidth]) / $units}] ;"]
  set start 0
  foreach centre [concat [dict get $reserved $name] [list [expr {$span + $half}]]] {
    set corridor_low [expr {$centre - $half}]
    if {$corridor_low > $start} {
      if {$horizontal} {
        lappend lines [lef_rect [list 0 $start $width [expr {min($corridor_low, $span)}]] $units]
      } else {
        lappend lines [lef_rect [list $start 0 [expr {min($corridor_low, $span)}] $height] $units]
      }
    }
    set start [expr {max($start, $centre + $half)}]
  }
  if {[dict exists $intruders $name]} {
    lappend lines "    LAYER $name ;"
    foreach box [dict get $intruders $name] {
      lappend lines [lef_rect $box $units]
    }
  }
  dict set blocked $name $lines
}

# FINAL ABSTRACT
# The bloated abstract with the site, pins clipped to the outline, the
# corridor obstructions on the reserved layers, and no M9 obstruction over a
# supply pin.
set supply_rects {}
set file [open $scratch/bloated.lef]
set text [split [read $file] "\n"]
close $file
set pin ""
set layer ""
foreach line $text {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
  if {$pin in {VDD VSS} && [regexp {RECT\s+(.*) ;} $line -> coordinates]} {
    lappend supply_rects [join $coordinates]
  }
}

set lef [open $out/wou.lef w]
set pin ""
set layer ""
set in_obstructions 0
set clipped {}
foreach line $text {
  if {[string match "#*" $line]} {
    continue
  }
  if {[regexp {^  SIZE } $line]} {
    puts $lef "  ORIGIN 0 0 ;"
    puts $lef $line
    puts $lef "  SITE [$site getName] ;"
    continue
  }
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    puts $lef $line
    continue
  }
  if {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
  if {[string match "  OBS*" $line]} {
    set in_obstructions 1
    puts $lef $line
    continue
  }
  if {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {[dict exists $blocked $layer]} {
      puts $lef [join [dict get $blocked $layer] "\n"]
      dict unset blocked $layer
    } elseif {![dict exists $reserved $layer]} {
      puts $lef $line
    }
    continue
  }
  if {[regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
    if {$in_obstructions && [dict exists $reserved $layer]} {
      continue
    }
    if {$in_obstructions && $layer eq "M9" && "$x0 $y0 $x1 $y1" in $supply_rects} {
      continue
    }
    if {$pin ne "" && $pin ni {VDD VSS}} {
      set box [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, double($width) / $units)}] [expr {min($y1, double($height) / $units)}]]
      if {$box ne [list $x0 $y0 $x1 $y1]} {
        lappend clipped $pin
        set line "${indent}RECT  [join [lmap value $box {format %g $value}]] ;"
      }
    }
  }
  puts $lef $line
}
close $lef
if {[dict size $blocked] > 0} {
  error "the abstract has no obstruction section for [dict keys $blocked]"
}
if {[llength $clipped] > 0} {
  puts "pin shapes clipped to the outline: $clipped"
}
puts "wrote $out/wou.lef"
