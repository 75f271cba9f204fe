# SCAN
SCAN_BUFFER = BUFx4_ASAP7_75t_R
SCAN_LOCKUP = DLLx1_ASAP7_75t_R
SCAN_ENABLE_FANOUT = 24

# CLOCK TREES AND REPAIR
CTS_GATE_CELL = ICGx4_ASAP7_75t_L
CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
# Clusters of 16 sinks gave 13 ps less insertion delay than 24, for the same skew.
CTS_SINK_CLUSTER = 16
CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# ps by which the phy_clk tree may stay ahead of core_clk on average
CTS_ROOT_BALANCE = 5
SETUP_MARGIN = 5

# ROUTING
# M2 and M3 reach the cell pins and lose the most to them.
ROUTE_ADJUSTMENT = 0.25
ROUTE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.35

# ECO
ECO_HOLD_MARGIN = -0.01

# FINISHING
# The ECO stage runs on the routed design and hands a clean one on unchanged.
FINISH_FROM = 8_eco
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The register files come as abstracts only.
GDS_ALLOW_EMPTY = ^fakeregfile_
