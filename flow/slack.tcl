# Worst and total negative slack in ps: setup at the first corner of
# cts(corners) and hold at the last, as {setup_wns setup_tns hold_wns hold_tns}.
proc corner_slack {} {
  global cts
  set setup [sta::find_scene [lindex $cts(corners) 0]]
  set hold [sta::find_scene [lindex $cts(corners) end]]
  return [list \
    [expr {[sta::worst_slack_scene $setup max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $setup max] * 1e12}] \
    [expr {[sta::worst_slack_scene $hold min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $hold min] * 1e12}]]
}

proc write_slack {path} {
  global cts
  lassign [corner_slack] setup_wns setup_tns hold_wns hold_tns
  set file [open $path w]
  puts $file [format "setup at %s: worst %.1f ps, total negative %.1f ps" [lindex $cts(corners) 0] $setup_wns $setup_tns]
  puts $file [format "hold at %s: worst %.1f ps, total negative %.1f ps" [lindex $cts(corners) end] $hold_wns $hold_tns]
  close $file
}

# Pins over their slew or capacitance limit at the first corner of
# cts(corners), as {slew capacitance}. The full list goes to the file.
proc electrical_misses {path} {
  global cts
  set corner [lindex $cts(corners) 0]
  report_check_types -max_slew -max_capacitance -violators -scenes $corner -digits 3 > $path
  set text [read [set file [open $path]]]
  close $file
  set slew 0
  set cap 0
  set section ""
  foreach line [split $text \n] {
    if {[regexp -nocase {^\s*max slew} $line]} {
      set section slew
    } elseif {[regexp -nocase {^\s*max capacitance} $line]} {
      set section cap
    } elseif {[string match *VIOLATED* $line] && $section ne ""} {
      incr $section
    }
  }
  return [list $slew $cap]
}

# Hold repair first uses the PDK's delay cells, which the dont-use list
# bars with the other fractional-drive cells. One delay cell stands in for
# two or three buffers, so far fewer cells are added. Their output slew is
# slow, so the electrical repair that follows may resize some of them and
# lose their delay. A second pass, with the delay cells barred again, mends
# with buffers what is left. Ends that meet the margin get no padding beyond
# it: the margin is what we keep for extraction and variation.
proc repair_hold {margin} {
  global kit electrical
  unset_dont_use [get_lib_cells $kit(hold_cells)]
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use [get_lib_cells $kit(hold_cells)]
  repair_design -slew_margin $electrical(slew_margin) -cap_margin $electrical(cap_margin)
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
