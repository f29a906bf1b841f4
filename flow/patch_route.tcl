source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] patch_config.tcl]
set_thread_count $flow(threads)
set out $::env(PATCH_DIR)

# READ
# A scratch session from the DEF: the router reads a database with special
# nets converted in place only when it starts from DEF.
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $out/connected.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Routing layers from the patch's bottom to its top layer
set route_layers {}
set lowest [[$tech findLayer $patch(bottom_layer)] getRoutingLevel]
set highest [[$tech findLayer $patch(top_layer)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend route_layers [$layer getName]
  }
}

set changed [dict create]
set list [open $out/changed_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  dict set changed $name 1
}
close $list
set kept [dict create]
set list [open $out/kept_nets.txt]
foreach line [split [string trim [read $list]] "\n"] {
  if {$line ne ""} {
    dict set kept [lindex $line 0] [lrange $line 1 end]
  }
}
close $list

# HELD NETS
# Every net whose pins did not change becomes a special net with its wires
# as special shapes, so that the router treats them as fixed metal and
# never moves them. The router otherwise rips up neighbours of new wires.
# A net that only gained loads leaves its old pins and wires on a held net
# of its own, but for one old wire on the routed layers near its new loads,
# which becomes a pin that the router reaches with the branch. The splice
# joins the branch to the old wiring.
set held 0
set shapes 0
set taps [dict create]
set tap_margin 80                        ;# dbu kept clear of the vias at a tapped wire's ends
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {([dict exists $changed $name] && ![dict exists $kept $name]) || [$net isSpecial]} {
    continue
  }
  set holder $net
  set wire [$net getWire]
  set tap {}
  if {[dict exists $kept $name]} {
    set holder [odb::dbNet_create $block ${name}_patch_old]
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact [dict get $kept $name] $pin] < 0} {
        $iterm disconnect
        $iterm connect $holder
      } else {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set count [llength [dict get $kept $name]]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set best 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni $route_layers
          || max([$shape getDX], [$shape getDY]) < 4 * $tap_margin} {
        continue
      }
      set distance [expr {abs(([$shape xMin] + [$shape xMax]) / 2 - $x) + abs(([$shape yMin] + [$shape yMax]) / 2 - $y)}]
      if {$tap eq "" || $distance < $best} {
        set tap [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set best $distance
      }
    }
    if {$tap eq ""} {
      error "net $name has no old wire on $route_layers long enough to branch from"
    }
    dict set taps $name $tap
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $holder ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } elseif {$tap ne "" && [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $tap} {
        continue
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $holder setSpecial
  incr held
}
puts "held nets: $held with $shapes shapes"

# BRANCH PINS
dict for {name tap} $taps {
  lassign $tap layer x_min y_min x_max y_max
  if {$x_max - $x_min > $y_max - $y_min} {
    set x_min [expr {$x_min + $tap_margin}]
    set x_max [expr {$x_max - $tap_margin}]
  } else {
    set y_min [expr {$y_min + $tap_margin}]
    set y_max [expr {$y_max - $tap_margin}]
  }
  set bterm [odb::dbBTerm_create [$block findNet $name] ${name}_patch_tap]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
}
puts "nets with a branch to their old wiring: [dict size $taps]"

# ROUTE
# The changed nets go on the layers that the patch may change, so that the
# layers above keep their masks.
set bottom $patch(bottom_layer)
set top $patch(top_layer)
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $out/route_drc.rpt -verbose 1

# Nets left open or with router violations stop the stage. A changed net
# with one pin is a revision tie left with its driver, which the connect
# stage allowed, and has nothing to route.
# Violations among the held old wires alone, or between a branch and its
# own net's old wire, come from the tapped wire standing apart in this
# session, and are left to the rule checks of the spliced layout.
set violations 0
set tap_gaps 0
if {[file exists $out/route_drc.rpt]} {
  set drc [open $out/route_drc.rpt]
  set kind ""
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} {
      set kind $line
    } elseif {$kind ne "" && [string match "*srcs:*" $line]} {
      set sources [lrange [string trim $line] 1 end]
      # A branch against its own net's old wire, which stands apart here
      # under another name, is one net after the splice.
      set names [lsort -unique [lmap source $sources {regsub {_patch_old$} $source {}}]]
      set old_wire [llength [lsearch -all -glob $sources "net:*_patch_old"]]
      if {[llength $sources] > 0 && ([llength [lsearch -all -inline -not -glob $sources "net:*_patch_old"]] == 0
          || ($old_wire > 0 && [llength $names] == 1))} {
        incr tap_gaps
      } else {
        incr violations
      }
      set kind ""
    }
  }
  close $drc
}
set unrouted {}
set single {}
dict for {name _} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend single $name
  } elseif {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set report [open $out/route.rpt w]
puts $report "held nets: $held with $shapes shapes, kept as fixed metal"
puts $report "routed nets: [expr {[dict size $changed] - [llength $single]}] on $bottom to $top"
puts $report "nets left with their driver alone: [llength $single] $single"
puts $report "router violations: $violations"
puts $report "violations among old wires beside the branch taps: $tap_gaps"
puts $report "nets with a branch to their old wiring: [dict size $taps]"
puts $report "nets without wires: [llength $unrouted] $unrouted"
close $report
puts [read [open $out/route.rpt]]
if {$violations > 0 || [llength $unrouted] > 0} {
  error "the patch's nets did not route clean"
}

# CHECKPOINT
write_def $out/routed_changed.def
