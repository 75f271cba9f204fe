source flow/load.tcl
source flow/timing_report.tcl

# The final layout is timed again in a session of its own, in the mode that TIMING_MODE
# names. Scan shift runs every flop on scan_clk through both clock trees, so hold is
# judged again with the shift constraints. Release 2.1's layout, closed at 0.800 ns, is
# timed in func at each bin's period, which the constraints take from CORE_PERIOD_PS.
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
load_stage 6_final {slow typical fast} 0
foreach corner $::corners {
    read_spef -corner $corner $::env(FLOW_DIR)/6_final.spef
}
if {$mode eq "shift"} {
    read_sdc $::env(SHIFT_SDC)
    report_corners 6_final.shift
} else {
    read_sdc $::env(FUNC_SDC)
    report_corners 6_final.func_$::env(CORE_PERIOD_PS)
}
