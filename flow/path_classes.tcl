source [file join [file dirname [file normalize [info script]]] config.tcl]
set_thread_count $flow(threads)

foreach name {CLASS_DEF CLASS_SDC CLASS_CORNER CLASS_SPEF CLASS_CHECK CLASS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(CLASS_CORNER)
set check $::env(CLASS_CHECK)
if {$check ni {setup hold}} {
  error "CLASS_CHECK is $check, not setup or hold"
}
foreach file [list $::env(CLASS_DEF) $::env(CLASS_SDC) $::env(CLASS_SPEF)] {
  if {![file readable $file]} {
    error "input missing: $file"
  }
}
if {![info exists kit(libs,$corner)]} {
  error "no Liberty for corner $corner"
}

# READ
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib $kit(libs,$corner) {
  read_liberty $lib
}
read_def $::env(CLASS_DEF)

# The parasitics come before the constraints, because the port budgets'
# reference register is chosen from the clock arrivals when the SDC is read.
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)

# CLASS OF A PATH
# Port paths first, then paths that stay inside one count table's loop,
# then gate enables and macro inputs, then the endpoint's unit.
set units {
  u_completion.u_release     {release scheduler}
  u_completion.u_merger      {merger}
  u_completion.u_ack_count   {acknowledge count pipeline}
  u_completion.u_tag_table   {tag tables}
  u_completion.u_flag_store  {flag store}
  u_completion               {completion, other}
  u_issue_tables             {issue tables}
  u_ingress                  {ingress}
  u_write_buffer             {write buffer}
  u_header_queue             {header queue}
  g_port                     {egress}
  u_regs                     {register port}
  u_core_reset_sync          {reset synchronizers}
  u_reg_reset_sync           {reset synchronizers}
  spare_                     {spare cells}
}

proc unit_of {name} {
  global units
  set name [string map {\\ ""} $name]
  foreach {prefix label} $units {
    if {[string match "${prefix}*" $name]} {
      return $label
    }
  }
  return "top level"
}

proc cell_of {pin} {
  return [get_property [get_property $pin instance] ref_name]
}

proc port_class {direction name} {
  switch -glob -- $name {
    m*_axi_awready { return "$direction m*_axi_awready" }
    m*_axi_wready  { return "$direction m*_axi_wready" }
    s_axi_bready   { return "$direction s_axi_bready" }
    s_axi_*        { return "$direction s_axi_ other" }
    m*_axi_*       { return "$direction m*_axi_ other" }
    reg_*          { return "$direction reg_" }
    scan_*         { return "$direction scan" }
    rst_n          { return "$direction rst_n" }
    default        { return "$direction $name" }
  }
}

proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  if {$start_clock ne "" && $end_clock ne ""
      && [get_full_name $start_clock] ne [get_full_name $end_clock]} {
    return "register-port crossing"
  }
  if {[get_property $start is_port]} {
    return [port_class input [get_full_name $start]]
  }
  if {[get_property $end is_port]} {
    return [port_class output [get_full_name $end]]
  }
  set start_inst [get_full_name [get_property $start instance]]
  set end_inst [get_full_name [get_property $end instance]]
  set end_cell [cell_of $end]
  foreach {prefix label} {u_completion.u_ack_count {acknowledge table} u_issue_tables {issue tables}} {
    if {[string match "${prefix}*" $start_inst] && [string match "${prefix}*" $end_inst]} {
      return "count-update loop, $label"
    }
  }
  if {[string match ICG* $end_cell]} {
    return "clock-gate enable, [unit_of $end_inst]"
  }
  if {[string match fakeregfile* $end_cell]} {
    return "macro input, [unit_of $end_inst]"
  }
  if {[string match fakeregfile* [cell_of $start]]} {
    return "[unit_of $end_inst], from a macro"
  }
  return [unit_of $end_inst]
}

# ENDPOINTS BY CLASS
# One path an endpoint, every endpoint. Slack is in the SDC's unit (ps).
set kind [expr {$check eq "setup" ? "max" : "min"}]
set path_ends [find_timing_paths -path_delay $kind -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max 1e30 -sort_by_slack]
array set endpoints {}
array set count {}
array set worst {}
array set total {}
array set example {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set class [path_class $path_end]
  if {![info exists endpoints($class)]} {
    set endpoints($class) 0
    set count($class) 0
    set total($class) 0.0
    set worst($class) $slack
    set example($class) "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    set worst_pins($class) [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
  }
  incr endpoints($class)
  if {$slack < 0} {
    incr count($class)
    set total($class) [expr {$total($class) + $slack}]
  }
}
if {[llength $path_ends] == 0} {
  error "no timed endpoint"
}

# REPORT
# Classes in order of their worst slack, passing ones too.
set file [open $::env(CLASS_REPORT) w]
puts $file [format "%s at %s: endpoints by class, slack in ps" $check $corner]
# Port budgets count from the register that this session finds at the mean
# clock arrival, which another timing session may pick differently.
set core_clock [lindex [concat [get_clocks -quiet clk] [all_clocks]] 0]
puts $file "port budgets from [get_full_name [lindex [at_mean_arrival [get_full_name $core_clock]] end]]"
puts $file [format "%-44s %9s %7s %9s %11s  %s" class endpoints failing worst total "worst path"]
set all 0
set all_failing 0
set all_total 0.0
foreach class [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names count]] {
  puts $file [format "%-44s %9d %7d %9.1f %11.1f  %s" $class $endpoints($class) $count($class) $worst($class) \
    $total($class) $example($class)]
  incr all $endpoints($class)
  incr all_failing $count($class)
  set all_total [expr {$all_total + $total($class)}]
}
puts $file [format "%-44s %9d %7d %9s %11.1f" "all classes" $all $all_failing "" $all_total]
close $file
# The worst path of each class in full, beside the report
set detail [file rootname $::env(CLASS_REPORT)]_paths.rpt
set kind_flag [expr {$check eq "setup" ? "max" : "min"}]
set file [open $detail w]
close $file
foreach class [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names count]] {
  set file [open $detail a]
  puts $file "\n#### $class"
  close $file
  lassign $worst_pins($class) start end
  report_checks -path_delay $kind_flag -from $start -to $end -fields {fanout cap slew input_pins} -digits 1 >> $detail
}

# REGISTER FILES
# Setup only. The register files have a typical view with a 10% derate on
# their delays, so for each group the report gives the worst path out of
# and into it, the macro's own delay or setup on that path, and the derate
# (or the setup) at which the slack would reach zero. These rest on the
# typical view and are estimates.
if {$check eq "setup"} {
  set macro_groups {
    {write buffer data}   u_write_buffer.u_data_bank*
    {write buffer strobes} u_write_buffer.u_strobe_bank*
    {header queue}        u_header_queue.u_sram*
    {issue count table}   u_issue_tables.u_issue_sram*
    {epoch table}         u_issue_tables.u_epoch_sram*
    {acknowledge table}   u_completion.u_ack_count.u_sram*
    {tag tables}          u_completion.u_tag_table*.u_sram*
    {flag store}          u_completion.u_flag_store.u_bank*
  }
  set derate 1.10
  set table [file rootname $::env(CLASS_REPORT)]_macros.rpt
  set file [open $table w]
  puts $file [format "%-22s %-4s %9s %9s %9s %6s  %s" group way slack macro zero depth "worst path"]
  foreach {label pattern} $macro_groups {
    set cells [get_cells $pattern -filter "ref_name =~ fakeregfile*"]
    if {[llength $cells] == 0} {
      error "no register file matches $pattern"
    }
    foreach way {out in} {
      set pins [get_pins -of_objects $cells -filter [expr {$way eq "out" ? "direction == output" : "direction == input"}]]
      set side [expr {$way eq "out" ? "-from" : "-to"}]
      set scratch [file rootname $::env(CLASS_REPORT)]_scratch.rpt
      report_checks -path_delay max $side $pins -digits 1 -format full > $scratch
      set text [read [set handle [open $scratch]]]
      close $handle
      file delete $scratch
      set slack ""
      set macro ""
      set launch open
      foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
          set slack $value
        } elseif {$way eq "out" && $launch ne "done" && [regexp {^\s*([0-9.]+)\s+[0-9.]+\s+[v^]\s+\S+\s+\((\S+)\)} $line -> value cell]} {
          # The launching macro's clock pin, then its output pin
          if {[string match fakeregfile* $cell]} {
            set macro $value
            set launch seen
          } elseif {$launch eq "seen"} {
            set launch done
          }
        } elseif {$way eq "in" && [regexp {^\s*(-?[0-9.]+)\s+[0-9.]+\s+library setup time} $line -> value]} {
          set macro [expr {-$value}]
        }
      }
      # Logic depth: cells between the launching output and the endpoint,
      # after the launch clock pin, the launching output and the endpoint
      set steps [regexp -all -line {^\s*-?[0-9.]+\s+[0-9.]+\s+[v^]\s} $text]
      set depth [expr {$steps - 3}]
      if {$slack eq "" || $macro eq ""} {
        error "no setup path $way of $label, or the report could not be read"
      }
      # Out: the derate on the macro's clock-to-output delay that uses up
      # the slack. In: the setup time that uses it up.
      if {$way eq "out"} {
        set zero [format "x%.2f" [expr {$derate + $derate * $slack / $macro}]]
      } else {
        set zero [format "%.1f" [expr {$macro + $slack}]]
      }
      regexp {Startpoint: (\S+)} $text -> start
      regexp {Endpoint: (\S+)} $text -> end
      puts $file [format "%-22s %-4s %9.1f %9.1f %9s %6d  %s -> %s" $label $way $slack $macro $zero $depth $start $end]
    }
  }
  close $file
}

puts "path classes: $all_failing of $all endpoints fail, report in $::env(CLASS_REPORT)"
