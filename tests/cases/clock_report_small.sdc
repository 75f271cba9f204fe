set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 851 [get_ports core_clk]
create_clock -name phy_clk -period 1876 [get_ports phy_clk]
set_clock_groups -asynchronous -group core_clk -group phy_clk
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
