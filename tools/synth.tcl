set out_dir $::env(SYNTH_OUT)
set top $::env(DESIGN_TOP)
file mkdir $out_dir

set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# The register files are read last because the first library sets the time unit (ps).
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# REGISTERS AND CLOCK GATES
# Registers keep the names of the source, so that sign-off's register pairing holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)

# DESIGN
set parameters {}
if {[info exists ::env(BANK_QUEUE_DEPTH)] && $::env(BANK_QUEUE_DEPTH) ne ""} {
    lappend parameters -parameter BANK_QUEUE_DEPTH=$::env(BANK_QUEUE_DEPTH)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
link_design $top

# Regional gates may be held open by a constant in some units, and must survive as placed cells.
set regional_gates [get_cells -quiet -hierarchical *u_cg_*]
if {[llength $regional_gates]} {
    set_dont_touch $regional_gates
}

read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# SYNTHESIS
synthesize -stages $out_dir/stages
write_hints $out_dir/stages
write_netlist $out_dir/1_synth.v

# REPORTS
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_estimate > $out_dir/synth_estimate.txt
