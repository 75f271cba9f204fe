source flow/load.tcl
source flow/timing_report.tcl

# Release 2.1's layout is closed at 0.800 ns and timed here in func at each bin's
# period, which the constraints take from CORE_PERIOD_PS.
set ::clock_tree_built 1
load_stage 6_final {slow typical fast} 0
foreach corner $::corners {
    read_spef -corner $corner $::env(FLOW_DIR)/6_final.spef
}
read_sdc $::env(FUNC_SDC)
report_corners 6_final.func_$::env(CORE_PERIOD_PS)
