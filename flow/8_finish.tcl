source flow/load.tcl
source flow/timing_report.tcl

set ::clock_tree_built 1
load_stage 7_eco {slow typical fast}

# FINAL VIEWS
# The final views keep the names 6_final.*, which sign-off and the checks read. The
# netlist leaves out the cells that have no function, so that it simulates with the
# kit's models.
set physical_only {}
foreach pattern [concat $::env(FILL_CELLS) $::env(TAP_CELL)] {
    foreach master [get_lib_cells -quiet */$pattern] {
        lappend physical_only [get_name $master]
    }
}
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells [lsort -unique $physical_only] $::env(FLOW_DIR)/6_final.v

# ROUTED TIMING
# Each corner reads the extracted file on its own, as sign-off does.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/6_final.spef
foreach corner $::corners {
    read_spef -corner $corner $::env(FLOW_DIR)/6_final.spef
}
report_corners 6_final
report_clock_latency > $::env(FLOW_DIR)/reports/6_final.latency.txt
