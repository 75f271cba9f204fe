source scripts/port_timing.tcl

# DESIGN
# Only the hand-off netlist and SPEF, with the kit's Liberty of one corner.
set corner $::env(SDC_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)

# CONSTRAINTS
# Each SDC command that the file runs is counted, so that a line which the reader
# passes over shows as a missing count. Whatever the reader prints between the two
# marks is a finding.
set sdc_commands {current_design set_units create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_propagated_clock set_clock_groups set_case_analysis set_timing_derate
    set_driving_cell set_load set_input_transition set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout}
set counts {}
proc count_command {call operation} {
    dict incr ::counts [lindex $call 0]
}
foreach command $sdc_commands {
    trace add execution $command enter count_command
}
puts "read_sdc begin"
read_sdc $::env(SDC_FILE)
puts "read_sdc end"
foreach command $sdc_commands {
    trace remove execution $command enter count_command
}
read_spef $::env(SDC_SPEF)

# REPORT
set report [open $::env(SDC_REPORT) w]
dict for {command count} $counts {
    puts $report "command $command $count"
}
report_ports $report $corner
puts $report end
close $report
