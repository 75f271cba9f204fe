source flow/load.tcl
source flow/scan.tcl

load_stage 3_pdn slow 0
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SCAN FLOPS
set scan_enable [[$block findBTerm scan_en] getNet]
swap_scan_flops $scan_enable
connect_gate_test_enables $scan_enable
global_connect
read_sdc $::env(FUNC_SDC)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
set chains [stitch_scan_chains $::env(SCAN_CHAINS)]
file mkdir $::env(FLOW_DIR)/reports
set file [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
puts $file [join $chains \n]
close $file
puts [join $chains \n]
global_connect
read_sdc $::env(FUNC_SDC)

# REPAIR AND LEGALIZATION
# repair_design also builds the buffer tree of scan_en.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
