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

set changed [dict create]
set list [open $out/changed_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  dict set changed $name 1
}
close $list

# HELD NETS
# Every net whose pins did not change becomes a special net with its wires
# as special shapes, so that the router treats them as fixed metal and
# never moves them. The router otherwise rips up neighbours of new wires.
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held with $shapes shapes"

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
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set drc [open $out/route_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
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
puts $report "nets without wires: [llength $unrouted] $unrouted"
close $report
puts [read [open $out/route.rpt]]
if {$violations > 0 || [llength $unrouted] > 0} {
  error "the patch's nets did not route clean"
}

# CHECKPOINT
write_def $out/routed_changed.def
