source flow/load.tcl
source scripts/port_timing.tcl

# One mode's hand-off constraints are written from the routed layout with its SPEF and
# built trees, after the mode's SDC has resolved every reference as sign-off does. Each
# port delay then keeps the reference pin that at_mean_arrival chose over all corners.
set ::clock_tree_built 1
load_libraries {slow typical fast}
read_db $::env(FLOW_DIR)/6_final.odb
foreach corner $::corners {
    read_spef -corner $corner $::env(FLOW_DIR)/6_final.spef
}
read_sdc $::env(VIEW_MODE_SDC)
write_sdc $::env(VIEW_SDC_WRITTEN)

# OWN FIGURES
# The mean clock arrival of each clock, and the port slacks that the hand-off
# constraints must reproduce.
set report [open $::env(VIEW_SDC_OWN) w]
foreach clock [all_clocks] {
    foreach corner $::corners {
        puts $report [format "latency %s %s %.3f" [get_name $clock] $corner [mean_clock_arrival [get_name $clock] $corner]]
    }
}
report_ports $report {slow fast}
puts $report end
close $report
