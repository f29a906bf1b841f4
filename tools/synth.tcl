proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: environment variable $name is not set"
    }
    return $::env($name)
}

set_thread_count [required THREADS]

# LIBRARIES
# The first library sets the time unit (ps). The macro views are in ns and
# are read last, so their tables are scaled to ps on reading.
foreach lib [required SYNTH_LIBS] {
    read_liberty $lib
}
foreach lib [required SYNTH_MACRO_LIBS] {
    read_liberty $lib
}
set_dont_use [required SYNTH_DONT_USE]

# DESIGN
# Registers keep their RTL names and polarity, and constant or equal ones
# stay, so that the sign-off comparison with the RTL can pair them. The
# hierarchy is flattened with dotted instance paths (u_regs.u_request_sync).
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
read_rtl -top [required SYNTH_TOP] {*}[required SYNTH_SOURCES]
link_design [required SYNTH_TOP]

# Instantiated clock gates must survive even where their enable is constant.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth.tcl: [llength $clock_gates] instantiated clock gates kept"

# Both tie cells of each metal revision bit and both their nets stay, and
# the constant is not folded into the read multiplexer, so that the layout
# has a pair for a metal-only change to switch.
set revision_ties [get_cells -quiet -hierarchical -filter "full_name =~ u_regs.u_revision_*.u_tie_*"]
set revision_nets [get_nets -quiet -of_objects $revision_ties]
if {[llength $revision_ties] != 8 || [llength $revision_nets] != 8} {
    error "synth.tcl: found [llength $revision_ties] revision tie cells and [llength $revision_nets] nets, expected 8 of each"
}
set_dont_touch $revision_ties
set_dont_touch $revision_nets
puts "synth.tcl: [llength $revision_ties] revision tie cells and their nets kept"

# CONSTRAINTS
read_sdc -read_dir [required SYNTH_SDC_DIR] [required SYNTH_SDC]

# BUILD
set out [required SYNTH_OUT]
synthesize -stages [required SYNTH_STAGES]

# REPORTS
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt

write_netlist -flat $out/[required SYNTH_TOP].v
write_register_record -flat $out/registers.tsv
