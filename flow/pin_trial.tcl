source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] pins.tcl]
set_thread_count $flow(threads)

if {![info exists floorplan(pin_table)]} {
  error "product $flow(product) keeps a footprint and has no pin table"
}
foreach name {PIN_TRIAL_GROUP PIN_TRIAL_STYLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set trial_group $::env(PIN_TRIAL_GROUP)
set style $::env(PIN_TRIAL_STYLE)
set out $flow(build)/pin_trial/$trial_group/$style
file mkdir $out
file delete $out/pin_trial.rpt

# READ
# A scratch session from the placed DEF: the router takes nets made special
# in place only when it starts from DEF.
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
set placed_def $flow(build)/place/wou_place.def
if {![file readable $placed_def]} {
  error "placed design missing: $placed_def"
}
read_def $placed_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# PINS
# Every group is placed again, the trial group in the trial's style.
if {![file readable $floorplan(pin_table)]} {
  error "pin table missing: $floorplan(pin_table)"
}
source $floorplan(pin_table)
if {![dict exists $pins(styles) $style]} {
  error "no pin style $style in $floorplan(pin_table)"
}
set trial_row -1
set row 0
foreach {group side pattern style_name span alignment} $pins(groups) {
  if {$group eq $trial_group} {
    set trial_pattern $pattern
    set trial_row $row
    break
  }
  incr row
}
if {$trial_row < 0} {
  error "no pin group $trial_group in $floorplan(pin_table)"
}
lset pins(groups) [expr {6 * $trial_row + 3}] $style
set pin_summary [place_pin_groups $pins(groups)]
check_pins
set trial_line [lsearch -inline -glob $pin_summary "$trial_group *"]

# HELD NETS
# Every other net becomes special, so that the router leaves it alone. The
# placed design has no signal wires yet, so there are none to keep. A port
# whose net reaches no cell has nothing to route and is counted apart.
set trial_pins {}
set unloaded {}
foreach bterm [$block getBTerms] {
  if {[regexp -- $trial_pattern [$bterm getName]]} {
    if {[$bterm getNet] eq "NULL"} {
      error "port [$bterm getName] has no net"
    }
    if {[llength [[$bterm getNet] getITerms]] == 0} {
      lappend unloaded [$bterm getName]
    }
    dict set trial_pins [[$bterm getNet] getName] $bterm
  }
}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trial_pins [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    error "net [$net getName] is already routed"
  }
  $net setSpecial
  incr held
}
puts "held nets: $held, trial nets: [dict size $trial_pins]"

# ROUTE
set_routing_layers -signal $route(min_signal_layer)-$route(max_signal_layer)
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $route(min_signal_layer) \
  -top_routing_layer $route(max_signal_layer) -verbose 1
set violations [detailed_route_num_drvs]
write_def $out/pin_trial.def

# ACCESS AND LENGTH
# A pin counts as reached when a wire, patch or via of its net overlaps the
# pin's shape on the pin's layer.
set unrouted {}
set unreached {}
set length 0
set vias 0
set layer_length {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
dict for {net_name bterm} $trial_pins {
  if {[$bterm getName] in $unloaded} {
    continue
  }
  set wire [[$block findNet $net_name] getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$bterm getName]
    continue
  }
  set length [expr {$length + [$wire getLength]}]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_layer [$pin getTechLayer]
  set reached 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set overlaps [expr {[$shape xMin] < [$pin xMax] && [$shape xMax] > [$pin xMin] \
      && [$shape yMin] < [$pin yMax] && [$shape yMax] > [$pin yMin]}]
    if {[$shape isVia]} {
      incr vias
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {$overlaps && $pin_layer in [list [$via getBottomLayer] [$via getTopLayer]]} {
        set reached 1
      }
    } else {
      set layer_name [[$shape getTechLayer] getName]
      dict incr layer_length $layer_name [expr {max([$shape getDX], [$shape getDY])}]
      if {$overlaps && [$shape getTechLayer] eq $pin_layer} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    lappend unreached [$bterm getName]
  }
}

# REPORT
set nets [expr {[dict size $trial_pins] - [llength $unloaded]}]
set report [open $out/pin_trial.rpt w]
puts $report "group: $trial_group"
puts $report "style: $style"
puts $report "pins: $trial_line"
puts $report "held nets: $held"
puts $report "ports without a load: [llength $unloaded] $unloaded"
puts $report "nets routed: [expr {$nets - [llength $unrouted]}] of $nets"
puts $report "router violations: $violations"
puts $report "pins without access: [llength $unreached] [lrange $unreached 0 9]"
puts $report "nets without wires: [llength $unrouted] [lrange $unrouted 0 9]"
puts $report [format "wire length: %.1f um, %.2f um a net" [expr {double($length) / $dbu}] \
  [expr {double($length) / $dbu / max(1, $nets - [llength $unrouted])}]]
puts $report [format "vias: %d, %.2f a net" $vias [expr {double($vias) / max(1, $nets - [llength $unrouted])}]]
puts $report "wire length by layer:"
foreach layer_name [lsort [dict keys $layer_length]] {
  puts $report [format "  %-3s %8.1f um" $layer_name [expr {double([dict get $layer_length $layer_name]) / $dbu}]]
}
close $report
puts [read [open $out/pin_trial.rpt]]
if {$violations > 0 || [llength $unreached] > 0 || [llength $unrouted] > 0} {
  error "style $style: $violations violations, [llength $unreached] pins without access, [llength $unrouted] nets without wires"
}
