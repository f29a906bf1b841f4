source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] slack.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] wires.tcl]
set_thread_count $flow(threads)
set input $flow(build)/route
set out $flow(build)/eco
file mkdir $out

# READ
define_corners {*}$cts(corners)
foreach corner $cts(corners) {
  foreach lib $kit(libs,$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $input/5_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source $kit(rc)
set_dont_use $kit(dont_use)
source $flow(build)/floorplan/padding.tcl
set_routing_layers -signal $route(min_signal_layer)-$route(max_signal_layer) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(min_signal_layer)-$route(max_signal_layer) $route(layer_adjustment)

# PARASITICS
# The sign-off's parasitics, one SPEF a corner, are read when ECO_SPEF
# lists them as CORNER=FILE pairs, else the route stage's extraction. The
# database is never extracted here before it is written, because extraction
# drops the router's patches.
set spef {}
foreach corner $cts(corners) {
  dict set spef $corner $input/5_2_route.spef
}
set source "extraction of the route stage"
if {[info exists ::env(ECO_SPEF)] && [string trim $::env(ECO_SPEF)] ne ""} {
  foreach pair $::env(ECO_SPEF) {
    lassign [split $pair =] corner file
    if {$corner ni $cts(corners)} {
      error "ECO_SPEF entry $pair names no corner of $cts(corners)"
    }
    dict set spef $corner $file
  }
  set source "sign-off parasitics"
}
dict for {corner file} $spef {
  if {![file readable $file]} {
    error "parasitics missing: $file"
  }
  read_spef -corner $corner $file
}

# Port budgets count from the register at the mean clock arrival, which the
# constraints choose from the arrivals that they see. Read before the
# parasitics, they chose one 50 ps earlier than sign-off's, and a port path
# that the repair saw at +21.6 ps missed by 16.8 ps at sign-off. They are
# read again now, and the parasitics after them, since the constraints set
# the output loads.
source [file join [file dirname [info script]] constraints.tcl]
dict for {corner file} $spef {
  read_spef -corner $corner $file
}
lassign [corner_slack] setup_before setup_total hold_before hold_total
lassign [electrical_misses $out/electrical_before.rpt] slew_before cap_before
report_checks -path_delay max -corner [lindex $cts(corners) 0] -group_path_count 10 -digits 1 > $out/setup_before.rpt
report_checks -path_delay min -corner [lindex $cts(corners) end] -group_path_count 10 -digits 1 > $out/hold_before.rpt

# REPAIR
set added 0
set resized 0
set rerouted 0
set violations 0
set repair [expr {$setup_before < $eco(setup_margin) || $hold_before < $eco(hold_margin) \
  || $slew_before > 0 || $cap_before > 0}]
if {$repair} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $eco(setup_margin)
  repair_hold $eco(hold_margin)
  repair_design -slew_margin $electrical(slew_margin) -cap_margin $electrical(cap_margin)

  # Only new and resized cells may move in legalization, so the rest of the
  # routing stays valid.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name record} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && [lindex $record 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect

  # Nets whose pins were added, resized or moved lose their wires and are
  # routed again.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getId] $net
      }
    }
  }
  dict for {id net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set rerouted [dict size $nets]
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $route(min_signal_layer) \
    -top_routing_layer $route(max_signal_layer) -verbose 1
  reroute_clock_faults $block $scan(clock_ports) $overlay(clock_layers) $rules(pin_access) $out/drc_clock.rpt
  set violations [detailed_route_num_drvs]
}

# CHECKPOINT
write_db $out/wou_eco.odb
write_def $out/wou_eco.def
write_verilog $out/wou_eco.v

# REPORT
# The limits are checked on extracted wires before the final stage takes
# this database.
if {$repair} {
  extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
}
lassign [corner_slack] setup_after setup_total hold_after hold_total
lassign [electrical_misses $out/electrical.rpt] slew_after cap_after

set report [open $out/eco.rpt w]
puts $report "parasitics: $source"
puts $report [format "setup slack at %s %.1f ps before, %.1f ps after" [lindex $cts(corners) 0] $setup_before $setup_after]
puts $report [format "hold slack at %s %.1f ps before, %.1f ps after" [lindex $cts(corners) end] $hold_before $hold_after]
puts $report "pins over the slew limit at [lindex $cts(corners) 0]: $slew_before before, $slew_after after"
puts $report "pins over the load limit at [lindex $cts(corners) 0]: $cap_before before, $cap_after after"
if {$repair} {
  puts $report "cells added $added, resized $resized, nets routed again $rerouted, router violations $violations"
} else {
  puts $report "nothing to repair: slacks within the margins, no slew or load miss"
}
close $report
puts [read [open $out/eco.rpt]]
if {$violations > 0} {
  error "the ECO route left $violations violations, see $out/drc.rpt"
}
if {$slew_after > 0 || $cap_after > 0} {
  error "$slew_after pins over the slew limit and $cap_after over the load limit after the ECO, see $out/electrical.rpt"
}
