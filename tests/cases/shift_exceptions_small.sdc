create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# MODE
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCK DOMAIN CROSSINGS
set sync_inputs [get_pins {u_sync.meta*/D}]
set_false_path -hold -to $sync_inputs
