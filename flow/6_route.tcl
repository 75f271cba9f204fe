source flow/load.tcl
source flow/timing_report.tcl
source flow/slvt.tcl

# The tree stands, so the constraints propagate the clocks and count port budgets
# from the mean arrival.
set ::clock_tree_built 1
load_stage 5_cts {slow fast}
set report_dir $::env(FLOW_DIR)/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
# M2 and M3 carry the cell pins, so they give up more of their tracks. A route that
# ends with overflow stops the stage here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/6_route.congestion.rpt

estimate_parasitics -global_routing
report_corners 6_global_route

# REPAIR ON GLOBAL ROUTES
repair_design_with_scan
repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN) + $::env(ECO_BUDGET)}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {$::env(SLVT_SHARE_LIMIT) > 0} {
    swap_slvt_by_slack [expr {$::env(SETUP_MARGIN) + $::env(ECO_BUDGET)}] $::env(SLVT_SHARE_LIMIT) 3 20
}
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/6_route.congestion_repair.rpt

estimate_parasitics -global_routing
report_corners 6_global_repair

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check stands in for a
# repair and stops the stage on any violation.
set antenna_violations [check_antennas -report_file $report_dir/6_route.antenna.txt]
if {$antenna_violations > 0} {
    error "Route: $antenna_violations antenna violations after global routing"
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $report_dir/6_route.drc.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The stage is saved ahead of extraction, which drops the router's patches.
save_stage 6_route

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_corners 6_route
