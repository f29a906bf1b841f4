source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set_thread_count $flow(threads)

foreach name {VIEW_CORNER VIEW_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(VIEW_CORNER)
set model [info exists ::env(VIEW_MODEL)]
set inputs [expr {$model ? {VIEW_MODEL VIEW_NETLIST} : {VIEW_DB VIEW_SDC VIEW_SPEF}}]
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "input missing: $name"
  }
}

# PORTS COMPARED
# A few ports of each interface with the clock that times them
set ports {
  s_axi_awvalid clk  s_axi_wdata[0] clk  s_axi_awready clk  s_axi_bvalid clk
  m0_axi_bvalid clk  m0_axi_wdata[0] clk
  m1_axi_bvalid clk  m1_axi_wdata[0] clk
  m2_axi_bvalid clk  m2_axi_wdata[0] clk
  m3_axi_bvalid clk  m3_axi_wdata[0] clk
  reg_addr[0] reg_clk  reg_rdata[0] reg_clk
}

# CONTEXT
# Clocks, uncertainty, loads and derates of the functional constraints
set periods {clk 1000 reg_clk 5000}
set setup_uncertainty 35
set hold_uncertainty 8

if {$model} {
  # A top that holds the model alone, with the block's own ports
  set file [open $::env(VIEW_NETLIST)]
  set names {}
  set declarations {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    } elseif {[llength $names] > 0 && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $file
  set top [file rootname $::env(VIEW_RESULT)]_top.v
  set file [open $top w]
  puts $file "module wou_context ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  wou u_wou ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file

  read_liberty $::env(VIEW_MODEL)
  read_verilog $top
  link_design wou_context
  dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_load 5 [all_outputs]

  # The model's delay arcs carry no derate and its checks carry it in full,
  # so the functional derates apply to cell delays alone, as at the chip.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
} else {
  read_db $::env(VIEW_DB)
  foreach lib $kit(libs,$corner) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
}

# PORT DELAYS
# Zero outside the block against the clock edge at the clock pin, so the
# figures are the block's own
foreach {port clock} $ports {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    if {!$model} { unset_input_delay $object }
    set_input_delay 0 -clock $clock $object
  } else {
    if {!$model} { unset_output_delay $object }
    set_output_delay 0 -clock $clock $object
  }
}

# FIGURES
# Inputs give the setup and hold that the model states for them (period
# less uncertainty less slack, and the negative hold slack less
# uncertainty), outputs the latest and earliest clock-to-output.
proc worst {port delay property} {
  set direction [get_property [get_ports $port] direction]
  set ends [expr {$direction eq "input" ? [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1] \
    : [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]}]
  if {[llength $ends] == 0} {
    error "no $delay path at $port"
  }
  set values [lmap end $ends {get_property $end $property}]
  if {$property eq "arrival"} {
    return [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
  }
  return [tcl::mathfunc::min {*}$values]
}

set result [open $::env(VIEW_RESULT) w]
foreach {port clock} $ports {
  set period [dict get $periods $clock]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set setup [expr {$period - $setup_uncertainty - [worst $port max slack]}]
    set hold [expr {-[worst $port min slack] - $hold_uncertainty}]
    puts $result [format "%s %s setup %.1f hold %.1f" $port $corner $setup $hold]
  } else {
    puts $result [format "%s %s clock_to_output_max %.1f clock_to_output_min %.1f" $port $corner \
      [worst $port max arrival] [worst $port min arrival]]
  }
}
close $result
puts [read [open $::env(VIEW_RESULT)]]
