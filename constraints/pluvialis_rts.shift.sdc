set_units -time ps -capacitance fF

# CLOCKS
# scan_clk reaches both clock roots through the muxes, so one clock times every flop.
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: the clock muxes pass scan_clk and every scan flop loads its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
# Every data port is timed against scan_clk at 40% of the period. The functional clock
# pins are cut off by the muxes and carry no data.
set data_inputs [get_ports -filter "direction == input" {cl_* phy_ready phy_rdata* scan_in* core_rst_n phy_rst_n}]
set data_outputs [all_outputs]
set scan_reference [at_mean_arrival scan_clk]
set port_delay [expr {0.4 * $scan_period}]
set_input_delay {*}$scan_reference -max $port_delay $data_inputs
set_input_delay {*}$scan_reference -min 0 $data_inputs
set_output_delay {*}$scan_reference -max $port_delay $data_outputs
set_output_delay {*}$scan_reference -min 0 $data_outputs

# RESETS
# In test mode each reset pin also reaches the registers of its own domain through the
# synchronizer bypass, so both pins keep the budget of the data inputs. The synchronizer
# flops are bypassed and take no part in shift, so the removal checks from the pins to
# their asynchronous inputs are cut.
set reset_pins [get_ports {core_rst_n phy_rst_n}]
set reset_synchronizers [get_pins {u_core_reset.*/RESETN u_phy_reset.*/RESETN}]
set_false_path -hold -from $reset_pins -to $reset_synchronizers

# CLOCK DOMAIN CROSSINGS
# With scan_en at 1 every scan flop loads SI, so the flops that end a functional crossing
# capture nothing at D while scan_clk drives both trees. Their D pins get no hold check in
# this mode. The chains through them are timed at SI and shown by the scan shift simulation.
set pointer_sync [get_pins {u_cmd_xing.u_read_sync.meta*/D u_cmd_xing.u_write_sync.meta*/D}]
set status_sync [get_pins {u_return.u_arrival_sync.meta*/D u_phy_ready_sync.meta*/D u_phy_busy_sync.meta*/D u_dropped_sync.meta*/D}]
set latency_setting [get_cells u_config.cfg_rl*]
set latency_taps [get_pins {u_phy_seq.write_tap*/D u_phy_seq.write_odd*/D}]
set_false_path -hold -to $pointer_sync
set_false_path -hold -to $status_sync
set_false_path -hold -from $latency_setting -to $latency_taps
