source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set_thread_count $flow(threads)

foreach name {VIEW_DB VIEW_SDC VIEW_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(VIEW_DB) $::env(VIEW_SDC)] {
  if {![file readable $file]} {
    error "input missing: $file"
  }
}

# Leakage and power are stated at the typical corner, as the sign-off's
# power figure is.
read_db $::env(VIEW_DB)
foreach lib $kit(libs,TT) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LIST
set result [open $::env(VIEW_RESULT) w]
puts $result "# spare cells of $flow(top): instance, cell, lower-left x and y (um), orientation, placement status,"
puts $result "# input pins and the net that holds each (tie net or clock), outputs, and use (free, used by a change, tie)"
set count 0
set area 0.0
set clusters {}
set kinds {}
set uses {free 0 used 0 tie 0}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![string match $spares(prefix)* $name]} {
    continue
  }
  if {![regexp "^$spares(prefix)(c\\d+)_" $name -> cluster]} {
    error "spare cell $name has no cluster in its name"
  }
  dict set clusters $cluster 1
  set master [$inst getMaster]
  dict incr kinds [$master getName]
  incr count
  set box [$inst getBBox]
  set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  set inputs {}
  set outputs {}
  set tie $spares(prefix)${cluster}_low
  set use free
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]=$net_name
      set clock_pin [expr {[$iterm isClocked] || [$mterm getSigType] eq "CLOCK"}]
      if {$net ne "NULL" && $net_name ne $tie && !$clock_pin && [$net getSigType] ne "CLOCK"} {
        set use used
      }
    } elseif {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      lappend outputs [$mterm getName]
    } else {
      lappend outputs [$mterm getName]=$net_name
      if {$net_name ne $tie} {
        set use used
      }
    }
  }
  if {[$master getName] eq $spares(tie)} {
    set use tie
  }
  dict incr uses $use
  lassign [$inst getLocation] x y
  puts $result [format "%s %s %.3f %.3f %s %s %s %s %s" $name [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [$inst getPlacementStatus] \
    [expr {[llength $inputs] ? [join $inputs ,] : "-"}] [expr {[llength $outputs] ? [join $outputs ,] : "-"}] $use]
}
close $result
if {$count == 0} {
  error "the database holds no spare cell"
}

# SUMMARY
puts [format "spare cells %d in %d clusters, area %.1f um2: %d used, %d free, %d tie cells" $count \
  [dict size $clusters] $area [dict get $uses used] [dict get $uses free] [dict get $uses tie]]
dict for {master number} $kinds {
  puts [format "  %-24s %4d" $master $number]
}
set_power_activity -input -activity 0.1
set leakage 0.0
set internal 0.0
set total 0.0
foreach inst [get_cells $spares(prefix)*] {
  lassign [sta::instance_power $inst [sta::cmd_corner]] cell_internal cell_switching cell_leakage cell_total
  set leakage [expr {$leakage + $cell_leakage}]
  set internal [expr {$internal + $cell_internal}]
  set total [expr {$total + $cell_total}]
}
puts [format "spare cells at TT: leakage %.3f uW, internal %.3f uW, total %.3f uW" \
  [expr {$leakage * 1e6}] [expr {$internal * 1e6}] [expr {$total * 1e6}]]
