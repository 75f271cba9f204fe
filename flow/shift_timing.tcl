source flow/load.tcl
source flow/timing_report.tcl

# Scan shift runs every flop on scan_clk through both clock trees, so hold is judged
# again on the final layout with the shift constraints.
set ::clock_tree_built 1
load_stage 6_final {slow typical fast} 0
foreach corner $::corners {
    read_spef -corner $corner $::env(FLOW_DIR)/6_final.spef
}
read_sdc $::env(SHIFT_SDC)
report_corners 6_final.shift
