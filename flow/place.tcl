source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] bands.tcl]
set_thread_count $flow(threads)
set input $flow(build)/floorplan
set out $flow(build)/place
file mkdir $out

# READ
read_db $input/4_scan.odb
foreach lib $kit(libs,SS) {
  read_liberty $lib
}
set block [ord::get_db_block]

# CONSTRAINTS
# An object query in the SDC that matches nothing stops the run, so that a
# constraint never silently drops out.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [sdc_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {![file readable $flow(sdc)]} {
  error "constraints missing: $flow(sdc)"
}
set ::clock_tree_built 0
read_sdc $flow(sdc)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename sdc_$command $command
}

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $out/check_setup.rpt
set file [open $out/check_setup.rpt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  puts $findings
  error "timing setup is incomplete, see $out/check_setup.rpt"
}

source $kit(rc)
set_dont_use $kit(dont_use)

# LAYERS AND PADDING
set_routing_layers -signal $route(min_signal_layer)-$route(max_signal_layer) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(min_signal_layer)-$route(max_signal_layer) $route(layer_adjustment)
source $input/padding.tcl

# GLOBAL PLACEMENT
# The placer pads every cell by one site, a little more than the rule asks,
# so that legalization with the per-master padding moves cells little.
set options [list -density $place(density) -pad_left $overlay(padding_sites) -pad_right $overlay(padding_sites)]
if {$place(timing_driven)} {
  lappend options -timing_driven -keep_resize_below_overflow 0
}
if {$place(routability_driven)} {
  lappend options -routability_driven
}
global_placement {*}$options

# REVISION TIES
# Each metal revision bit's pair goes beside the cell that reads it, so
# that its net and the other tie's stay on the lowest layers, where a
# metal-only change of the bit moves one connection. The pair is abutted
# (low tie to the west) in the row nearest the load and fixed before any
# repair. It slides along the row, alternately east and west by whole
# sites, until it overlaps no fixed cell.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set report [open $out/revision.rpt w]
for {set bit 0} {$bit < $floorplan(revision_bits)} {incr bit} {
  set wrapper $floorplan(revision_wrapper)$bit
  set low [$block findInst $wrapper.u_tie_low]
  set high [$block findInst $wrapper.u_tie_high]
  if {$low eq "NULL" || $high eq "NULL"} {
    error "revision bit $bit: tie pair of $wrapper missing"
  }
  set read_net [[$low findITerm L] getNet]
  if {[llength [$read_net getITerms]] < 2} {
    set read_net [[$high findITerm H] getNet]
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$read_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
  }
  if {$loads == 0} {
    error "revision bit $bit: neither tie has a load"
  }
  set load_x [expr {$sum_x / $loads}]
  set load_y [expr {$sum_y / $loads}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box xMin] > $load_x || [$box xMax] < $load_x} {
      continue
    }
    set distance [expr {abs([$box yMin] + [$box dy] / 2 - $load_y)}]
    if {$row eq "" || $distance < $best} {
      set row $candidate
      set best $distance
    }
  }
  if {$row eq ""} {
    error "revision bit $bit: no row under its load"
  }
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set y [$row_box yMin]
  set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
  set height [[$low getMaster] getHeight]
  set start [expr {$origin_x + (($load_x - $width / 2 - $origin_x) / $site_width) * $site_width}]
  set x ""
  for {set step 0} {$step < 400 && $x eq ""} {incr step} {
    set candidate_x [expr {$start + (($step + 1) / 2) * ($step % 2 ? 1 : -1) * $site_width}]
    if {$candidate_x < [$row_box xMin] || $candidate_x + $width > [$row_box xMax]} {
      continue
    }
    set clear 1
    foreach box $fixed_boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 < $candidate_x + $width && $x1 > $candidate_x && $y0 < $y + $height && $y1 > $y} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set x $candidate_x
    }
  }
  if {$x eq ""} {
    error "revision bit $bit: no free place near its load"
  }
  foreach inst [list $low $high] place_x [list $x [expr {$x + [[$low getMaster] getWidth]}]] {
    $inst setOrient [$row getOrient]
    $inst setLocation $place_x $y
    $inst setPlacementStatus FIRM
  }
  lappend fixed_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  puts $report [format "bit %d  %-34s at %8.3f %8.3f um, %d loads at %8.3f %8.3f um" $bit [$read_net getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] \
    $loads [expr {double($load_x) / [$block getDbUnitsPerMicron]}] [expr {double($load_y) / [$block getDbUnitsPerMicron]}]]
}
close $report
puts [read [open $out/revision.rpt]]

# REPAIR AND LEGALIZE
# Every input port gets a buffer of its own, also where a port register
# sits right behind the pin, so that no input pin meets logic directly and
# the short path into the register has some delay for hold. Most outputs
# are driven by the inverter behind their register's inverted output, which
# buffers the pin already. The valid and ready outputs come from their
# reset gates, and the W data and strobes straight from their registers'
# inverted outputs, so these get a buffer.
estimate_parasitics -placement
buffer_ports -inputs
set output_buffer [lindex [get_lib_cells */$place(output_buffer)] 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && ![regexp {^(BUF|INV|TIE)} [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell $output_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_name output -net_name output_net
    }
  }
}

# PORT NETS READ INSIDE
# An output's net may also feed logic inside the block (a valid or ready
# that the block reads back). The load outside then slows that logic, and
# the timing model, which states every input check at the outputs' load
# limit, disagreed with flat timing by 7.3 ps on s_axi_awvalid (run r13).
# The inside loads move to the input of the port's buffer, and a port
# driven by any other cell gets a buffer of its own first.
set numbers [lmap inst [$block getInsts] {
  expr {[regexp {^output([0-9]+)$} [$inst getName] -> number] ? $number : 0}
}]
set next_number [expr {[tcl::mathfunc::max 0 {*}$numbers] + 1}]
set moved 0
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0 || $driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {![regexp {^output[0-9]+$} [$buffer getName]]} {
    # The driver and the inside loads move to a net of their own, so the
    # port keeps the net that carries its name.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $place(output_buffer)] output$next_number]
    set inside [odb::dbNet_create $block output_net_inside$next_number]
    incr next_number
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [concat [list $driver] $loads] {
      $iterm disconnect
      $iterm connect $inside
    }
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $net
    incr added
    continue
  }
  set inside [[$buffer findITerm A] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $inside
    incr moved
  }
}
global_connect
puts "output ports read inside: $moved loads moved ahead of their port buffer, $added port buffers added"
repair_design
detailed_placement

# TIE CELLS
# The electrical repair gives each constant pin a tie cell of its own. The
# register files' constant pins (write masks of full-row writes and unused
# data bits) sit side by side on one edge, so neighbouring pins of one
# macro and one value share a tie cell. Shared nets are kept whole by later
# repairs, since a tie cell has no load limit.
set dbu [$block getDbUnitsPerMicron]
set tied {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} {
    continue
  }
  set value [expr {[string match TIEHI* $master] ? "H" : "L"}]
  set net [[$inst findITerm $value] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set load [lindex $loads 0]
  set macro [$load getInst]
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  lassign [$load getAvgXY] found x y
  dict lappend tied "[$macro getName] $value" [list $y $load $inst]
}
set shared 0
set removed 0
dict for {key pins} $tied {
  set value [lindex $key end]
  set group {}
  foreach pin [concat [lsort -integer -index 0 $pins] {{}}] {
    if {[llength $group] > 0 && ($pin eq "" || [llength $group] == $place(tie_pins)
        || [lindex $pin 0] - [lindex $group 0 0] > $place(tie_span) * $dbu)} {
      set keeper [lindex $group [expr {[llength $group] / 2}] 2]
      set net [[$keeper findITerm $value] getNet]
      foreach member $group {
        lassign $member position load tie
        if {$tie eq $keeper} {
          continue
        }
        set old_net [[$tie findITerm $value] getNet]
        $load disconnect
        $load connect $net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr removed
      }
      set_dont_touch [get_nets [$net getName]]
      incr shared
      set group {}
    }
    if {$pin ne ""} {
      lappend group $pin
    }
  }
}
puts "tie cells at register files: $shared shared, $removed removed"
detailed_placement
repair_timing -setup -skip_remap
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/check_placement.rpt

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $out/worst_paths.rpt
report_worst_slack -max -digits 1 > $out/timing.rpt
report_tns -digits 1 >> $out/timing.rpt
report_design_area >> $out/timing.rpt

set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}
set report [open $out/place.rpt w]
puts $report [format "cells %d, cell area %.1f um2" $cells $cell_area]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}
puts $report [format "utilization %.3f (cells and macros over the die)" [expr {($cell_area + $macro_area) / $die_area}]]
puts $report "free-area cell density by band:"
dict for {band figures} [band_density $block] {
  lassign $figures used free density
  puts $report [format "  %-22s %8.1f um2 of %8.1f um2  %.3f" $band $used $free $density]
}
close $report
puts [read [open $out/place.rpt]]
puts [read [open $out/timing.rpt]]

# CHECKPOINT
write_db $out/wou_place.odb
write_def $out/wou_place.def
write_verilog $out/wou_place.v
