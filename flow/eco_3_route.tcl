source flow/load.tcl
source flow/timing_report.tcl

set ::clock_tree_built 1
load_stage eco_2_place {slow typical fast} 0
set block [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports
set drc_report $report_dir/eco_3_route.drc.rpt
file delete $drc_report
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# INCREMENTAL GLOBAL ROUTE
# The nets that the patch and the place stage touched lose their wires. Their pins are taken off and put
# back inside the incremental session, which marks them for the global router.
global_route -start_incremental
set file [open $report_dir/eco_2_place.nets]
set names [split [string trim [read $file]] \n]
close $file
set rerouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: touched net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    # Pins of dont_touch cells (the port buffers) stay connected. The net's other pins
    # mark it.
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isDoNotTouch]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $report_dir/eco_3_route.congestion.rpt
puts "ECO: $rerouted nets routed again"

# DETAILED ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_report
check_placement

# Saved ahead of extraction, which drops the router's patches.
save_stage eco_3_route

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_sdc $::env(FUNC_SDC)
report_corners eco_3_route
