source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow(threads)
set input $flow(build)/place
set out $flow(build)/spares
file mkdir $out

# READ
read_db $input/wou_place.odb
foreach lib $kit(libs,SS) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow(build)/floorplan/padding.tcl

foreach inst [$block getInsts] {
  if {[string match $spares(prefix)* [$inst getName]]} {
    error "the placed design already holds spare cells ([$inst getName])"
  }
}
foreach name [concat $spares(cells) $spares(gate_cells) [list $spares(tie)]] {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare cell master $name missing"
  }
}
set clock_bterm [$block findBTerm $spares(clock)]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  error "clock port $spares(clock) missing or unconnected"
}
set clock_net [$clock_bterm getNet]

# PLACED CELLS
# Taps apart, gathered into bins of spares(bin) um with their count and
# centre
set die [$block getDieArea]
set bin [expr {$spares(bin) * $dbu}]
set placed 0
set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $kit(tap) || ![$inst isPlaced]} {
    continue
  }
  incr placed
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set key [expr {int(($x - [$die xMin]) / $bin)}],[expr {int(($y - [$die yMin]) / $bin)}]
  dict update bins $key entry {
    if {![info exists entry]} {
      set entry {0 0.0 0.0}
    }
    lassign $entry count sum_x sum_y
    set entry [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
}
set bin_list {}
dict for {key entry} $bins {
  lassign $entry count sum_x sum_y
  lappend bin_list [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# CLUSTER PLACES
# Candidate places are the centres of the cells in each window of
# spares(candidate) um. Clusters are placed one at a time at the candidate
# that brings the most placed cells up towards spares(cover) clusters
# within spares(reach) um, cells with none in reach first, so they gather
# where the cells are dense and still reach the sparse corners.
set candidate_size [expr {$spares(candidate) * $dbu}]
set groups {}
foreach entry $bin_list {
  lassign $entry count x y
  set key [expr {int(($x - [$die xMin]) / $candidate_size)}],[expr {int(($y - [$die yMin]) / $candidate_size)}]
  dict lappend groups $key $entry
}
set candidates {}
dict for {key members} $groups {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $members {
    lassign $entry weight x y
    incr count $weight
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
  }
  lappend candidates [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set reach [expr {($spares(reach) - $spares(max_spread) / 2.0) * $dbu}]
set index 0
foreach candidate $candidates {
  lassign $candidate cx cy
  set covered($index) {}
  set position 0
  foreach entry $bin_list {
    if {hypot([lindex $entry 1] - $cx, [lindex $entry 2] - $cy) <= $reach} {
      lappend covered($index) $position
    }
    incr position
  }
  incr index
}
set cluster_size [expr {[llength $spares(cells)] + 1 + 0.5 * [llength $spares(gate_cells)]}]
set budget [expr {round($spares(share) * $placed / $cluster_size)}]
for {set position 0} {$position < [llength $bin_list]} {incr position} {
  set cover($position) 0
}
set targets {}
set chosen {}
while {[llength $targets] < $budget} {
  set best -1
  set best_gain 0
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    if {[dict exists $chosen $index]} {
      continue
    }
    set gain 0
    foreach position $covered($index) {
      if {$cover($position) == 0} {
        incr gain [expr {1000 * [lindex $bin_list $position 0]}]
      } elseif {$cover($position) < $spares(cover)} {
        incr gain [lindex $bin_list $position 0]
      }
    }
    if {$gain > $best_gain} {
      set best $index
      set best_gain $gain
    }
  }
  if {$best < 0} {
    break
  }
  dict set chosen $best 1
  foreach position $covered($best) {
    incr cover($position)
  }
  lappend targets [concat [list [llength $targets]] [lindex $candidates $best]]
}
puts "cluster places: [llength $targets] of a budget of $budget"

# CELLS
# Each cluster is laid out in three rows around its target, with a site
# left beside every cell, and then legalized with the rest.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster $spares(tie)]
set index 0
set cluster_cells {}
foreach target [lsort -real -index 2 -decreasing [lsort -real -index 1 $targets]] {
  lassign $target number target_x target_y
  set cluster [format "%sc%03d" $spares(prefix) $index]
  set cells $spares(cells)
  if {$index % 2 == 0} {
    set cells [concat $cells $spares(gate_cells)]
  }
  set low [odb::dbNet_create $block ${cluster}_low]
  set tie [odb::dbInst_create $block $tie_master ${cluster}_tie]
  [$tie findITerm L] connect $low
  set members [list $tie]
  set kinds {}
  foreach name $cells {
    set kind [string tolower [regsub {x[0-9].*$} $name ""]]
    dict incr kinds $kind
    set inst [odb::dbInst_create $block [$db findMaster $name] ${cluster}_${kind}_[expr {[dict get $kinds $kind] - 1}]]
    set cell [lindex [get_lib_cells */$name] 0]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate] && [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
    lappend members $inst
  }

  set rows {{} {} {}}
  set widths {0 0 0}
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members] {
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset rows $row [concat [lindex $rows $row] [list $inst]]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth] + 2 * $site_width}]
  }
  for {set row 0} {$row < 3} {incr row} {
    set x [expr {round($target_x - [lindex $widths $row] / 2.0)}]
    set y [expr {round($target_y + ($row - 1.5) * $row_height)}]
    foreach inst [lindex $rows $row] {
      $inst setLocation [expr {$x + $site_width}] $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
    }
  }
  lappend cluster_cells [list $cluster $target_x $target_y $members $low]
  incr index
}
global_connect

# LEGALIZE AND FIX
detailed_placement
set worst_spread 0.0
foreach entry $cluster_cells {
  lassign $entry cluster target_x target_y members low
  foreach inst $members {
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $target_x, ([$box yMin] + [$box yMax]) / 2.0 - $target_y) / $dbu}]
    set worst_spread [expr {max($worst_spread, $distance)}]
    if {$distance > $spares(max_spread)} {
      error [format "spare cell %s lies %.1f um from its cluster's target" [$inst getName] $distance]
    }
    $inst setPlacementStatus FIRM
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
}
optimize_mirroring
check_placement -verbose -report_file_name $out/check_placement.rpt

# REACH
# For every placed cell of the design, the spare gates, flops and clock
# gates whose cluster centre lies within spares(reach) um of it.
set centres {}
foreach entry $cluster_cells {
  lassign $entry cluster target_x target_y members
  set sum_x 0.0
  set sum_y 0.0
  set logic 0
  set flops 0
  set gates 0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {[get_property $cell is_clock_gate]} {
      incr gates
    } elseif {[get_property $cell is_sequential]} {
      incr flops
    } elseif {![string match TIE* [[$inst getMaster] getName]]} {
      incr logic
    }
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $logic $flops $gates]
}
set reach [expr {$spares(reach) * $dbu}]
set least_logic 1000000
set least_flops 1000000
set least_gates 1000000
set farthest 0.0
set farthest_second 0.0
set short 0
foreach entry $bin_list {
  lassign $entry count x y
  set logic 0
  set flops 0
  set gates 0
  set nearest 1e12
  set second 1e12
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$distance < $nearest} {
      set second $nearest
      set nearest $distance
    } elseif {$distance < $second} {
      set second $distance
    }
    if {$distance <= $reach} {
      incr logic [lindex $centre 2]
      incr flops [lindex $centre 3]
      incr gates [lindex $centre 4]
    }
  }
  set least_logic [expr {min($least_logic, $logic)}]
  set least_flops [expr {min($least_flops, $flops)}]
  set least_gates [expr {min($least_gates, $gates)}]
  set farthest [expr {max($farthest, $nearest)}]
  set farthest_second [expr {max($farthest_second, $second)}]
  if {$logic < $spares(change_gates) || $flops < $spares(change_flops)} {
    incr short $count
  }
}

# REPORTS
set spare_count 0
set spare_area 0.0
set by_master {}
foreach entry $cluster_cells {
  foreach inst [lindex $entry 3] {
    incr spare_count
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    dict incr by_master [[$inst getMaster] getName]
  }
}
set report [open $out/spares.rpt w]
puts $report [format "spare clusters %d, a budget of %d" [llength $cluster_cells] $budget]
puts $report [format "spare cells %d, %.2f%% of %d placed cells, area %.1f um2" $spare_count \
  [expr {100.0 * $spare_count / $placed}] $placed $spare_area]
dict for {master count} $by_master {
  puts $report [format "  %-24s %4d" $master $count]
}
puts $report [format "cluster spread after legalization at most %.2f um" $worst_spread]
puts $report [format "within %.1f um of every placed cell: at least %d spare gates, %d spare flops, %d spare clock gates" \
  $spares(reach) $least_logic $least_flops $least_gates]
puts $report [format "nearest cluster centre at most %.1f um, second nearest at most %.1f um from any placed cell" \
  [expr {$farthest / $dbu}] [expr {$farthest_second / $dbu}]]
puts $report [format "placed cells with fewer than %d spare gates or %d spare flops within %.1f um: %d of %d" \
  $spares(change_gates) $spares(change_flops) $spares(reach) $short $placed]
close $report
puts [read [open $out/spares.rpt]]

# CHECKPOINT
write_db $out/wou_spares.odb
write_def $out/wou_spares.def
