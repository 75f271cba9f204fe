source flow/load.tcl

# DESIGN
# PATH_STAGE names the stage database. Placed stages are timed on placement estimates
# with ideal clocks, later ones with the built trees, and the final one on its extracted
# parasitics. The constraints are read last, so that port budgets follow the trees.
set stage $::env(PATH_STAGE)
if {![string match 4_* $stage]} {
    set ::clock_tree_built 1
}
load_stage $stage slow 0
if {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""} {
    read_spef $::env(PATH_SPEF)
} else {
    estimate_parasitics -placement
}
read_sdc $::env(FUNC_SDC)

# GROUPS
set client_inputs [get_ports -filter "direction == input" cl_*]
set client_outputs [get_ports -filter "direction == output" cl_*]
set phy_inputs [get_ports {phy_ready phy_rdata_valid phy_rdata*}]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set out_dir $::env(PATH_OUT)
file mkdir $out_dir

proc write_group {name args} {
    report_checks -path_delay max -format json -group_path_count 400 -endpoint_path_count 1 {*}$args \
        > $::out_dir/$name.json
}

write_group core_internal -from [get_clocks core_clk] -to [get_clocks core_clk]
write_group client_inputs -from $client_inputs
write_group client_outputs -to $client_outputs
write_group phy_inputs -from $phy_inputs
write_group phy_outputs -to $phy_outputs
write_group core_to_phy -from [get_clocks core_clk] -to [get_clocks phy_clk]
write_group phy_to_core -from [get_clocks phy_clk] -to [get_clocks core_clk]
write_group reset_pins -from [get_ports {core_rst_n phy_rst_n}]
