source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow(threads)
set out $flow(build)/final
file mkdir $out
set input $out/wou.odb
if {[info exists ::env(IR_DB)]} {
  set input $::env(IR_DB)
}

# READ
foreach lib $kit(libs,TT) {
  read_liberty $lib
}
read_db $input
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]

# The platform gives M8 and M9 no resistance, which stops the solver.
# Sign-off reads 0.4 ohm a square on both, which is this value at their
# minimum width of 0.04 um.
source $kit(rc)
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# CURRENT ESTIMATE
# Cell powers come from the timer at its default activity. Each macro adds
# the power per macro of the specification to its own Liberty power. All
# are then scaled to the workload's power, since the workload's activity is
# not known in the flow.
set scene [sta::cmd_scene]
set power {}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]
  set watts [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
  if {[dict exists $pdn(macro_power) [$master getName]]} {
    set watts [expr {$watts + [dict get $pdn(macro_power) [$master getName]]}]
  }
  dict set power $name $watts
  set total [expr {$total + $watts}]
}
set scale [expr {$pdn(workload_power) / $total}]
dict for {name watts} $power {
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
}

# DROP
# The supply pins on M9 are the sources, as in sign-off.
set report [open $out/ir.rpt w]
puts $report [format "power: %.1f mW from the timer, scaled by %.2f to %.1f mW" \
  [expr {$total * 1e3}] $scale [expr {$pdn(workload_power) * 1e3}]]
set worst 0.0
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $pdn(supply) : 0.0}]
}
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out/ir_$net_name.csv
  set drop 0.0
  set location {}
  set file [open $out/ir_$net_name.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set here [expr {$net_name eq "VDD" ? $pdn(supply) - $volts : $volts}]
    if {$here > $drop} {
      set drop $here
      set location "$inst ($x, $y)"
    }
  }
  close $file
  set percent [expr {100.0 * $drop / $pdn(supply)}]
  puts $report [format "drop/%s: %.2f %% (%.1f mV) at %s" $net_name $percent [expr {$drop * 1e3}] $location]
  set worst [expr {max($worst, $percent)}]
}
close $report
puts [read [open $out/ir.rpt]]
if {$worst > 100.0 * $pdn(drop_limit)} {
  file rename -force $out/ir.rpt $out/ir_failed.rpt
  error [format "estimated drop %.2f %% is over %.1f %%" $worst [expr {100.0 * $pdn(drop_limit)}]]
}
