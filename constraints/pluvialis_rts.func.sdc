set_units -time ps -capacitance fF

# CLOCKS
# The core period in ps is the release's: 851 for releases 1.0 and 1.1, 800 for release
# 2.0 (the 1.25 GHz grade). The flow gets it from the release's design file through the
# environment, and the sign-off from its configuration's mode variables. Every bound of
# one core period below is written from it.
if {[info exists ::CORE_PERIOD_PS]} {
    set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    error "CORE_PERIOD_PS is not set: the release's core_clk period in ps"
}
# The reset pins' bound (section RESETS) is half the core period, rounded up to 50 ps.
set reset_bound [expr {50 * int(ceil($core_period / 100.0))}]
set phy_period 1876

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name phy_clk -period $phy_period [get_ports phy_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 55 [get_clocks phy_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk phy_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the clock muxes pass the functional clocks and the scan flops load D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so their own delays carry twice the usual margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" cl_*]
set_load 15 [get_ports -filter "direction == output" phy_*]
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# CLIENT INTERFACE
set client_inputs [get_ports -filter "direction == input" cl_*]
set client_outputs [get_ports -filter "direction == output" cl_*]
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 340 $client_inputs
set_input_delay {*}$core_reference -min 0 $client_inputs
set_output_delay {*}$core_reference -max 340 $client_outputs
set_output_delay {*}$core_reference -min 0 $client_outputs

# PHY INTERFACE
set phy_inputs [get_ports {phy_ready phy_rdata_valid phy_rdata*}]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set phy_reference [at_mean_arrival phy_clk]
set_input_delay {*}$phy_reference -max 940 $phy_inputs
set_input_delay {*}$phy_reference -min 0 $phy_inputs
set_output_delay {*}$phy_reference -max 840 $phy_outputs
set_output_delay {*}$phy_reference -min 0 $phy_outputs

# SCAN PORTS
# The chain ports are quiet in this mode, and get the scan budget of 40% against core_clk.
set_input_delay {*}$core_reference -max 340 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_reference -max 340 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# Lockup latches carry each chain from one clock tree to the other. With scan_en at 0 no
# flop loads its scan input, so these crossings only need a bound of one core period.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_max_delay $core_period -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}

# RESETS
# Both reset pins are asserted asynchronously and reach the synchronizers of both domains.
# The bound keeps assertion within about half a core cycle of the pins: half the core
# period, rounded up to 50 ps (450 ps at 851 ps, 400 ps at 800 ps). Release is timed
# inside each domain by its synchronizer, so no hold check is needed on the pins.
set reset_pins [get_ports {core_rst_n phy_rst_n}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# CLOCK DOMAIN CROSSINGS
# Gray-coded pointers of the command crossing change one bit at a time, so their skew
# only has to stay within one core period. The hold check against the other clock means nothing.
set pointer_sync [get_pins {u_cmd_xing.u_read_sync.meta*/D u_cmd_xing.u_write_sync.meta*/D}]
set_max_delay $core_period -ignore_clock_latency -to $pointer_sync
set_false_path -hold -to $pointer_sync

# The arrival count is synchronized beside its source register and must reach the first
# stage well inside one core cycle, to keep the read return within its latency bound.
set arrival_sync [get_pins u_return.u_arrival_sync.meta*/D]
set_max_delay 200 -ignore_clock_latency -to $arrival_sync
set_false_path -hold -to $arrival_sync

# The read latency setting is a core_clk register that changes only while a config fence
# holds the channel drained. The PHY side samples it without a synchronizer.
set latency_setting [get_cells u_config.cfg_rl*]
set latency_taps [get_pins {u_phy_seq.write_tap*/D u_phy_seq.write_odd*/D}]
set_max_delay $core_period -ignore_clock_latency -from $latency_setting -to $latency_taps
set_false_path -hold -from $latency_setting -to $latency_taps

# The PHY side's status reaches the core through two-flop synchronizers: a ready level, a
# busy level and a Gray-coded count of dropped bursts. Each is bounded to one core period
# and has no hold check against the other clock.
set status_sync [get_pins {u_phy_ready_sync.meta*/D u_phy_busy_sync.meta*/D u_dropped_sync.meta*/D}]
set_max_delay $core_period -ignore_clock_latency -to $status_sync
set_false_path -hold -to $status_sync
