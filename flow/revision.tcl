source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow(threads)
set out $flow(build)/floorplan

read_db $out/3_overlay.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PAIRS
# Each metal revision bit has a tie cell of either value, found by the
# wrapper's instance path. Exactly one of the two nets has loads.
set pairs {}
for {set bit 0} {$bit < $floorplan(revision_bits)} {incr bit} {
  set wrapper $floorplan(revision_wrapper)$bit
  set pair {}
  foreach {value master pin} [list low $kit(tie_low) L high $kit(tie_high) H] {
    set inst [$block findInst $wrapper.u_tie_$value]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "revision bit $bit: no $master named $wrapper.u_tie_$value"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "revision bit $bit: $wrapper.u_tie_$value has no net"
    }
    lappend pair $inst $net
  }
  lappend pairs $bit $pair
}

# NET NAMES AND PROTECTION
# Each tie keeps a net of its own under the wrapper's name, so that a
# metal-only change finds both by name. Neither cell nor net may be
# buffered, resized or shared by later repair. Placement fixes each pair
# beside its load after global placement.
foreach {bit pair} $pairs {
  lassign $pair low_inst low_net high_inst high_net
  if {$low_net eq $high_net} {
    error "revision bit $bit: both ties on one net"
  }
  set loaded 0
  foreach {value net} [list low $low_net high $high_net] {
    set name $floorplan(revision_wrapper)$bit.tie_$value
    if {[$net getName] ne $name} {
      if {[$block findNet $name] ne "NULL"} {
        error "revision bit $bit: net name $name is taken"
      }
      $net rename $name
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      incr loaded
    }
    $net setDoNotTouch 1
  }
  if {$loaded != 1} {
    error "revision bit $bit: $loaded of its two tie nets have loads, expected exactly one"
  }
  $low_inst setDoNotTouch 1
  $high_inst setDoNotTouch 1
}

# REPORT
set report [open $out/revision.rpt w]
foreach {bit pair} $pairs {
  lassign $pair low_inst low_net high_inst high_net
  set read [expr {[llength [$low_net getITerms]] > 1 ? "low" : "high"}]
  puts $report [format "bit %d  %-34s %-34s reads %s" $bit [$low_net getName] [$high_net getName] $read]
}
close $report
puts [read [open $out/revision.rpt]]

write_db $out/3_revision.odb
