source flow/load.tcl
source flow/timing_report.tcl

set ::clock_tree_built 1
load_stage 7_eco {slow typical fast} 0

# FINAL VIEWS
# The final views keep the names 6_final.*, which sign-off and the checks read. The
# netlist leaves out the fill, decap and tap cells, which have no function. They are
# found among the database's masters, since the kit gives them no timing view.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern [concat $::env(FILL_CELLS) $::env(TAP_CELL)] {
            if {[string match $pattern [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
}
puts "Finish: [llength [lsort -unique $physical_only]] cell masters left out of the netlist"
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
read_sdc $::env(FUNC_SDC)
report_corners 6_final
report_clock_latency > $::env(FLOW_DIR)/reports/6_final.latency.txt
