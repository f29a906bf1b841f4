source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] slack.tcl]
set_thread_count $flow(threads)
set input $flow(build)/scan
set out $flow(build)/cts
file mkdir $out

# READ
# Setup is repaired at SS and hold at SS and FF, in one session.
define_corners {*}$cts(corners)
foreach corner $cts(corners) {
  foreach lib $kit(libs,$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $input/wou_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 0
source [file join [file dirname [info script]] constraints.tcl]
source $kit(rc)
set_dont_use $kit(dont_use)
source $flow(build)/floorplan/padding.tcl

# CLOCK LAYERS
# Nets above the leaf level route on the overlay's clock layers, and the
# tree is built with their resistance and capacitance.
set_routing_layers -signal $route(min_signal_layer)-$route(max_signal_layer) -clock $route(clock_layers)
set_wire_rc -clock -layers $overlay(clock_layers)

# MACRO CLOCK PINS
# The register files come off the clock before the tree is built and join
# the register tree after it. Clocked on a branch of their own they arrive
# far from their flops and need many hold buffers.
set macro_pins {}
set clock_ids {}
foreach pair [clock_nets $block $scan(clock_ports)] {
  dict set clock_ids [[lindex $pair 0] getId] 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_ids [$net getId]]} {
      lappend macro_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the clock: [llength $macro_pins]"

# TRUNK
source [file join [file dirname [info script]] clock_trunk.tcl]

# TREE
# The builder works below the taps and the clock gates only, and keeps the
# trunk above them as it stands.
clock_tree_synthesis -clk_nets $tree_nets -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) -balance_levels -apply_ndr none

# BRANCH BALANCE
lassign [balance_branches $block $branch_roots] swaps earliest latest reference
set trunk_report [format "clk trunk: %d taps, %d gates, %d cells swapped, branch medians %.1f to %.1f ps" \
  [llength $taps] [expr {[llength $gate_pins] + [llength $deep_gate_pins] + [llength $small_gate_pins]}] $swaps $earliest $latest]
puts $trunk_report

# MACRO CLOCK FEED
# Each macro gets a buffer of its own beside its clock pins (25 fF each),
# so that no leaf of flops carries them. Candidate feeds are the ungated
# clock nets at every level and the nets that drive their buffers, each
# with the pin whose arrival it offers.
set feeds {}
foreach pair [clock_nets $block $scan(clock_ports) 0] {
  lassign $pair net kind
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend feeds [list $net $x $y [$driver getName]/[[$iterm getMTerm] getName] leaf]
    foreach input [$driver getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        lappend feeds [list [$input getNet] $x $y [$driver getName]/[[$input getMTerm] getName] parent]
      }
    }
  }
}
if {[llength $macro_pins] > 0 && [llength $feeds] == 0} {
  error "no leaf buffer of the tree found for the macros"
}

# First each buffer takes the parent net of the nearest leaf buffer.
set macro_buffer [[ord::get_db] findMaster $cts(macro_buffer)]
set pins_of {}
foreach pair $macro_pins {
  lassign $pair iterm old_net
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}
set buffers {}
set index 0
dict for {name iterms} $pins_of {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  if {!$found} {
    error "clock pin of $name has no shape"
  }
  set best ""
  set best_distance -1
  foreach feed $feeds {
    lassign $feed net feed_x feed_y pin level
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$level eq "parent" && ($best_distance < 0 || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block clk_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend buffers [list $buffer $x $y]
  incr index
}
global_connect
detailed_placement

# Then each buffer moves to the feed that brings its output closest to
# cts(macro_offset) before the median arrival of the flops, since leaves
# hang at different depths of the tree. The search widens through the
# reaches of cts(macro_reach) until a feed comes within cts(macro_tolerance).
estimate_parasitics -placement
proc median_arrival {port} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $port] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register clocked by $port"
  }
  return [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
}
set target [expr {[median_arrival [lindex $scan(clock_ports) 0]] - $cts(macro_offset)}]
foreach entry $buffers {
  lassign $entry buffer x y
  set name [$buffer getName]
  set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  set best ""
  set best_error -1
  foreach reach $cts(macro_reach) {
    foreach feed $feeds {
      lassign $feed net feed_x feed_y pin level
      if {abs($feed_x - $x) + abs($feed_y - $y) > $reach * $dbu} {
        continue
      }
      set error [expr {abs([get_property [get_pins $pin] arrival_max_rise] + $delay - $target)}]
      if {$best_error < 0 || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne "" && $best_error <= $cts(macro_tolerance)} {
      break
    }
  }
  if {$best ne ""} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
  }
  puts [format "macro clock buffer %s: delay %.1f ps, feed %s, %.1f ps from the target %.1f ps" $name $delay [$best getName] $best_error $target]
}

# The macro buffers load the nets they feed from, some of them right
# behind a branch root that balance made slow, which delays that branch.
# Balance runs again towards the latest median of the first pass, or
# towards the first pass's own target where that was the median branch.
set second_target [expr {$cts(balance_reference) eq "median" ? $reference : $latest}]
lassign [balance_branches $block $branch_roots $second_target] swaps earliest latest
puts [format "branch balance with the macro clocks: %d cells swapped, branch medians %.1f to %.1f ps" $swaps $earliest $latest]

# The trunk, its taps and the gates keep the cells chosen by balance
# through every later repair.
foreach inst $trunk_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach pair [concat $gate_pins $deep_gate_pins $small_gate_pins] {
  set_dont_touch [get_cells [[[lindex $pair 0] getInst] getName]]
}

# MACRO TIMING
# Slack at the register files before any repair: setup into them and out of
# them at SS, and hold at their data inputs at FF, which sets how many hold
# buffers they will need.
estimate_parasitics -placement
set macro_inputs {}
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$net getSigType] eq "CLOCK"} {
      lappend macro_clocks $pin
    } else {
      lappend macro_inputs $pin
    }
  }
}
proc endpoint_slacks {args} {
  set slacks {}
  foreach path [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  if {[llength $slacks] == 0} {
    error "no timing path found for $args"
  }
  return [lsort -real $slacks]
}
proc slack_line {label slacks} {
  return [format "%-34s %5d ends  worst %7.1f  median %7.1f  under 0: %d" $label [llength $slacks] \
    [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]]
}
set macro_report {}
lappend macro_report [slack_line "macro inputs, setup at [lindex $cts(corners) 0]" \
  [endpoint_slacks -to $macro_inputs -path_delay max -corner [lindex $cts(corners) 0]]]
lappend macro_report [slack_line "macro outputs, setup at [lindex $cts(corners) 0]" \
  [endpoint_slacks -from $macro_clocks -path_delay max -corner [lindex $cts(corners) 0]]]
lappend macro_report [slack_line "macro inputs, hold at [lindex $cts(corners) end]" \
  [endpoint_slacks -to $macro_inputs -path_delay min -corner [lindex $cts(corners) end]]]
puts [join $macro_report \n]

# BALANCED CLOCKS
# In shift mode one tester clock drives both clock pins, so the paths
# between the two clocks' registers and the register port's outputs are
# timed as one clock. The smaller tree is delayed at its root by a chain of
# buffers beside its pin until its registers' median arrival comes within
# cts(balance_tolerance) of the main clock's plus cts(balance_offset).
# Functional timing does not change: the crossings are bounded without
# clock latency and the port budgets follow each clock's own mean arrival.
set delay_buffer [[ord::get_db] findMaster $cts(delay_buffer)]
set main [median_arrival [lindex $scan(clock_ports) 0]]
foreach port [lrange $scan(clock_ports) 1 end] {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set added 0
  while {[median_arrival $port] < $main + $cts(balance_offset) - $cts(balance_tolerance)} {
    if {$added == $cts(balance_buffers)} {
      error [format "%d buffers leave %s %.1f ps short of %s" $added $port [expr {$main - [median_arrival $port]}] [lindex $scan(clock_ports) 0]]
    }
    set port_net [$bterm getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set buffer [odb::dbInst_create $block $delay_buffer clkbuf_delay_${port}_$added]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_delay_${port}_$added]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    incr added
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "%s delayed by %d buffers: median arrival %.1f ps against %.1f ps" $port $added [median_arrival $port] $main]
}

# SCAN ORDER
# Chains are stitched again leaf by leaf before hold repair.
source [file join [file dirname [info script]] scan_reorder.tcl]

# TIMING REPAIR
# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree stands. The reference register is chosen by
# its arrival with wires, so the wires are estimated first, and again after
# the constraints have set the output loads.
set ::clock_tree_built 1
estimate_parasitics -placement
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin)
repair_hold $cts(hold_margin)
repair_design -slew_margin $electrical(slew_margin) -cap_margin $electrical(cap_margin)
detailed_placement
check_placement -verbose -report_file_name $out/check_placement.rpt

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup -corner [lindex $cts(corners) 0] -digits 1 > $out/skew.rpt
report_clock_latency -corner [lindex $cts(corners) 0] -digits 1 > $out/latency.rpt
report_checks -path_delay max -corner [lindex $cts(corners) 0] -group_path_count 10 -format full_clock_expanded -digits 1 > $out/worst_setup.rpt
report_checks -path_delay min -corner [lindex $cts(corners) end] -group_path_count 10 -format full_clock_expanded -digits 1 > $out/worst_hold.rpt
write_slack $out/timing.rpt
report_design_area >> $out/timing.rpt

# Sink arrivals and slews at the slow corner, late derate included, for
# skew and insertion delay per clock, with the macros apart.
set report [open $out/cts.rpt w]
foreach port $scan(clock_ports) {
  set clock [get_clocks -quiet $port]
  foreach kind {registers macros all} {
    set sink_arrivals($kind) {}
  }
  set slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property -quiet $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macros" : "registers"}]
    lappend sink_arrivals($kind) $arrival
    lappend sink_arrivals(all) $arrival
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  if {[llength $sink_arrivals(registers)] == 0} {
    error "no clock arrival found for $port"
  }
  foreach kind {registers macros all} {
    if {[llength $sink_arrivals($kind)] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$sink_arrivals($kind)]
    set high [tcl::mathfunc::max {*}$sink_arrivals($kind)]
    puts $report [format "%-8s %-9s sinks %6d  insertion %6.1f to %6.1f ps  spread %5.1f ps" \
      $port $kind [llength $sink_arrivals($kind)] $low $high [expr {$high - $low}]]
  }
  puts $report [format "%-8s largest slew at a sink %.1f ps" $port $slew]
  set spread [expr {[tcl::mathfunc::max {*}$sink_arrivals(all)] - [tcl::mathfunc::min {*}$sink_arrivals(all)]}]
  set insertion [tcl::mathfunc::max {*}$sink_arrivals(all)]
  puts $report [format "%-8s skew target %d ps %s, insertion target %d ps %s" $port \
    $cts(skew_target) [expr {$spread <= $cts(skew_target) ? "met" : "MISSED"}] \
    $cts(insertion_target) [expr {$insertion <= $cts(insertion_target) ? "met" : "MISSED"}]]
}

# Port registers of each interface, found from the ports, at the slow
# corner.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property -quiet $pin arrival_max_rise]
  if {$arrival ne ""} {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $arrival
  }
}
set interfaces {
  host {s_axi_*}
  port0 {m0_axi_*}
  port1 {m1_axi_*}
  port2 {m2_axi_*}
  port3 {m3_axi_*}
  register {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
}
foreach {name patterns} $interfaces {
  set inputs [get_ports -quiet $patterns -filter "direction==input"]
  set outputs [get_ports -quiet $patterns -filter "direction==output"]
  set cells {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set cell_name [get_full_name $cell]
    if {[dict exists $clock_pins $cell_name]} {
      dict set cells $cell_name [dict get $clock_pins $cell_name]
    }
  }
  if {[dict size $cells] == 0} {
    error "no port register found for the $name interface"
  }
  set low [tcl::mathfunc::min {*}[dict values $cells]]
  set high [tcl::mathfunc::max {*}[dict values $cells]]
  puts $report [format "%-8s %-9s sinks %6d  insertion %6.1f to %6.1f ps  spread %5.1f ps" \
    $name ports [dict size $cells] $low $high [expr {$high - $low}]]
}

# Hold buffers that drive a macro data input, alone or in a chain.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    while {$net ne "NULL"} {
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "NULL" || ![string match hold* [$driver getName]]} {
        break
      }
      dict set hold_buffers [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts $report "hold buffers at macro inputs: [dict size $hold_buffers]"
puts $report $trunk_report
puts $report "before repair:"
puts $report [join $macro_report \n]
close $report
puts [read [open $out/cts.rpt]]
puts [read [open $out/skew.rpt]]
puts [read [open $out/timing.rpt]]

# CHECKPOINT
write_db $out/wou_cts.odb
write_def $out/wou_cts.def
