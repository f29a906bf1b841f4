source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

foreach name {CHECK_LEF CHECK_DEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL input missing: $name"
    exit 1
  }
}
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# TECHNOLOGY
# Width, direction and the spacing by width of each reserved layer. With
# several run-length columns the largest spacing of a row is taken.
set file [open $kit(tech_lef)]
set layer ""
set in_table 0
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^LAYER (\S+)$} $line -> layer]} {
    set in_table 0
    continue
  }
  if {$layer ni $overlay(reserved_layers)} {
    continue
  }
  if {[regexp {^DIRECTION (\S+) ;} $line -> value]} {
    set direction($layer) $value
  } elseif {[regexp {^WIDTH ([0-9.]+) ;$} $line -> value]} {
    set wire_width($layer) $value
  } elseif {[regexp {^SPACING ([0-9.]+) ;$} $line -> value]} {
    lappend spacing($layer) [list 0 $value]
  } elseif {[string match "SPACINGTABLE*" $line]} {
    set in_table 1
  } elseif {$in_table && [regexp {^WIDTH ([0-9.]+) ([0-9. ]+?)( ;)?$} $line -> value row end]} {
    lappend spacing($layer) [list $value [tcl::mathfunc::max {*}$row]]
    if {$end ne ""} {
      set in_table 0
    }
  } elseif {[regexp {^END } $line]} {
    set in_table 0
  }
}
close $file
foreach layer $overlay(reserved_layers) {
  if {![info exists direction($layer)] || ![info exists wire_width($layer)] || ![info exists spacing($layer)]} {
    puts "FAIL no width, direction or spacing for $layer in $kit(tech_lef)"
    exit 1
  }
}

# Spacing that a shape of this width needs
proc spacing_for {layer width} {
  set result 0
  foreach rule $::spacing($layer) {
    lassign $rule threshold value
    if {$width >= $threshold - 1e-6} {
      set result [expr {max($result, $value)}]
    }
  }
  return $result
}

# RESERVED TRACKS OF THE LAYOUT
# Every fourth track of the layer's grid from the first, as the overlay
# picks them, checked against the overlay's blockages in the same DEF.
set grid {}
set blockages {}
set file [open $::env(CHECK_DEF)]
set units 0
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;} $line -> axis start count step layer]} {
    for {set index 0} {$index < $count} {incr index} {
      dict set grid $layer $axis [expr {$start + $index * $step}] 1
    }
    continue
  }
  if {[regexp {^\s+- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    if {$layer in $overlay(reserved_layers)} {
      dict lappend blockages $layer [expr {$direction($layer) eq "HORIZONTAL" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    }
    continue
  }
  if {[string match "END BLOCKAGES*" $line] || [string match "SPECIALNETS*" $line]} {
    break
  }
}
close $file
if {$units == 0} {
  puts "FAIL no units in $::env(CHECK_DEF)"
  exit 1
}
foreach layer $overlay(reserved_layers) {
  set axis [expr {$direction($layer) eq "HORIZONTAL" ? "Y" : "X"}]
  if {![dict exists $grid $layer $axis]} {
    puts "FAIL no $axis tracks on $layer in $::env(CHECK_DEF)"
    exit 1
  }
  set tracks [lsort -integer [dict keys [dict get $grid $layer $axis]]]
  set centres {}
  set index 0
  foreach track $tracks {
    if {[incr index] % $overlay(reserved_every) == 1} {
      lappend centres [expr {double($track) / $units}]
    }
  }
  set reserved($layer) $centres
  set built [expr {[dict exists $blockages $layer] ? [lsort -real [lmap value [dict get $blockages $layer] {expr {double($value) / $units}}]] : {}}]
  if {$built ne $centres} {
    fail "$layer: the layout's [llength $built] reserved-track blockages are not every $overlay(reserved_every)th of its [llength $tracks] tracks"
  }
}

# ABSTRACT
set file [open $::env(CHECK_LEF)]
set size ""
set pin ""
set layer ""
set rule_width ""
set in_obstructions 0
set shapes {}
set pins {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s+SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> die_width die_height]} {
    set size [list $die_width $die_height]
  } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
    set layer ""
  } elseif {[regexp {^  OBS} $line]} {
    set in_obstructions 1
    set pin ""
  } elseif {[regexp {^\s+LAYER (\S+)(.*);} $line -> layer options]} {
    set rule_width ""
    regexp {DESIGNRULEWIDTH ([0-9.]+)} $options -> rule_width
    if {[regexp {SPACING} $options]} {
      fail "explicit obstruction spacing on $layer is not read by this check"
    }
  } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {$in_obstructions} {
      lappend shapes [list $layer $rule_width $x0 $y0 $x1 $y1 "obstruction"]
    } elseif {$pin ne ""} {
      lappend shapes [list $layer "" $x0 $y0 $x1 $y1 "pin $pin"]
      dict lappend pins $pin [list $layer $x0 $y0 $x1 $y1]
    }
  } elseif {[regexp {^\s+(POLYGON|VIA)} $line]} {
    fail "unread $1 in the abstract: [string trim $line]"
  } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $file
if {$size eq "" || [dict size $pins] == 0} {
  puts "FAIL no SIZE or no pins in $::env(CHECK_LEF)"
  exit 1
}
lassign $size die_width die_height
puts "abstract $::env(CHECK_LEF): $die_width x $die_height um, [dict size $pins] pins"

# OPEN RESERVED TRACKS
# A reserved track is open when no shape of its layer comes closer to a
# wire of the layer's width on it than the spacing that the shape's width
# (or its stated rule width) asks for, anywhere over the outline. The
# layout's own supply shapes get no exception, because a wire of the chip
# on the track must keep the same spacing to them.
foreach layer $overlay(reserved_layers) {
  set horizontal [expr {$direction($layer) eq "HORIZONTAL"}]
  set span [expr {$horizontal ? $die_width : $die_height}]
  set across [expr {$horizontal ? $die_height : $die_width}]
  set centres $reserved($layer)
  set half [expr {$wire_width($layer) / 2.0}]
  set blocked [dict create]
  foreach shape $shapes {
    lassign $shape name rule_width x0 y0 x1 y1 kind
    if {$name ne $layer} {
      continue
    }
    if {$horizontal} {
      lassign [list $y0 $y1 $x0 $x1] low high along_low along_high
    } else {
      lassign [list $x0 $x1 $y0 $y1] low high along_low along_high
    }
    if {$along_high <= 0 || $along_low >= $span} {
      continue
    }
    set width [expr {$rule_width ne "" ? $rule_width : min($x1 - $x0, $y1 - $y0)}]
    set reach [expr {$half + [spacing_for $layer [expr {max($width, $wire_width($layer))}]] - 1e-6}]
    set index [lsearch -real -sorted -bisect $centres [expr {$high + $reach}]]
    while {$index >= 0 && [lindex $centres $index] - $reach < $high && [lindex $centres $index] + $reach > $low} {
      if {![dict exists $blocked [lindex $centres $index]]} {
        dict set blocked [lindex $centres $index] "$kind $x0 $y0 $x1 $y1"
      }
      incr index -1
    }
  }
  set inside 0
  foreach centre $centres {
    if {$centre - $half >= 0 && $centre + $half <= $across} {
      incr inside
    }
  }
  set open [expr {$inside - [dict size $blocked]}]
  puts "$layer: $open of $inside reserved tracks open over the outline"
  if {$inside == 0 || $open != $inside} {
    set shown 0
    dict for {centre reason} $blocked {
      if {[incr shown] > 10} {
        puts "  ... and [expr {[dict size $blocked] - 10}] more"
        break
      }
      puts "  track at [format %.3f $centre] um blocked by $reason"
    }
    fail "$layer: [dict size $blocked] of $inside reserved tracks blocked"
  }
}

# PINS
# Edge, layer and fabric port order of each pin, as the product's checks
# give them
source [file join $flow(root) flow pin_rules.tcl]
set die_box [list 0 0 $die_width $die_height]
set tolerance 1e-6
set extents {}
dict for {pin list} $pins {
  foreach shape $list {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 < -$tolerance || $y0 < -$tolerance || $x1 > $die_width + $tolerance || $y1 > $die_height + $tolerance} {
      fail "pin $pin reaches outside the outline: $x0 $y0 $x1 $y1"
    }
    if {$pin in {VDD VSS}} {
      if {$layer ne $route(supply_pin_layer)} {
        fail "pin $pin on $layer, not $route(supply_pin_layer)"
      }
      continue
    }
    set box [list $x0 $y0 $x1 $y1]
    foreach fault [list [pin_side_fault $pin $box $die_box 1.0] [pin_layer_fault $pin $layer]] {
      if {$fault ne ""} {
        fail "pin $fault: $x0 $y0 $x1 $y1"
      }
    }
    if {$layer in $overlay(reserved_layers)} {
      fail "pin $pin on the reserved layer $layer"
    }
    set port [fabric_port $pin]
    if {$port >= 0} {
      dict lappend extents $port [fabric_extent $box]
    }
  }
}
foreach result [fabric_port_results $extents] {
  lassign $result name ok detail
  if {!$ok} {
    fail "$name: $detail"
  }
}
puts "pins: [dict size $pins] checked against their edge and layer"

if {$failures > 0} {
  puts "FAIL check-lef: $failures failures"
  exit 1
}
puts "check-lef: pass"
