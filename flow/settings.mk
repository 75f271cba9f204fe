# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR = $(PLATFORM_DIR)/lef

# SLVT serves the clock trees only. Every other cell keeps it out through DONT_USE_CELLS.
VT_LIST = L R SL
VT_NAMES = LVT RVT SLVT

TECH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_LIST),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES = fakeregfile_128x64 fakeregfile_32x46
MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(KIT_LEF_DIR)/$(m).lef)

slow_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
fast_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib
typical_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib

# The register files have a typical view only, so it stands in at every corner.
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(KIT_LIB_DIR)/$(m).lib)
SLOW_LIBS = $(foreach vt,$(VT_NAMES),$(call slow_libs,$(vt))) $(MACRO_LIBS)
FAST_LIBS = $(foreach vt,$(VT_NAMES),$(call fast_libs,$(vt))) $(MACRO_LIBS)
TYPICAL_LIBS = $(foreach vt,$(VT_NAMES),$(call typical_libs,$(vt))) $(MACRO_LIBS)
RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS_SCRIPT = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SYNTHESIS
DESIGN_TOP = pluvialis_rts
FUNC_SDC = constraints/pluvialis_rts.func.sdc
SHIFT_SDC = constraints/pluvialis_rts.shift.sdc
RTL_FILES = $(sort $(wildcard rtl/*.sv))

# DFFHQx4 and the negative-edge flops have no scan twin that the swap uses.
DONT_USE_CELLS = *_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHLx* DLLx* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
# Local gates only for enables shared by at least this many bits, to keep the gated branches few
CLOCK_GATE_MIN_BITS = 8

# FLOORPLAN
CORE_UTILIZATION = 63
CORE_ASPECT_RATIO = 0.5
CORE_MARGIN = 1.08
# Frozen outline in um: 63% of the core at the RTL freeze, with the margin above
DIE_WIDTH = 242.676
DIE_HEIGHT = 122.580
MACRO_HALO = 2
# A three-high stack of 128x64 register files with halos between them
MACRO_STACK_HEIGHT = 104.8
PIN_LAYERS_SIDE = M4 M6
PIN_LAYER_TOP = M5
PLACE_SITE = asap7sc7p5t

# Column edges in um from the west, for a core 228 um wide; they scale with the core.
PLAN_WIDTH = 228
WEST_LOGIC_END = 25
WEST_MACROS_END = 80
CENTRE_END = 162
EAST_MACROS_END = 206

# POWER GRID
RAIL_WIDTH = 0.018
M5_STRAP_WIDTH = 0.12
M5_STRAP_PITCH = 5.4
M6_STRAP_WIDTH = 0.288
M6_STRAP_PITCH = 10.8
M7_STRAP_WIDTH = 0.544
M7_STRAP_PITCH = 10.8
M8_STRAP_WIDTH = 1.2
M8_STRAP_PITCH = 5.4
M9_STRAP_WIDTH = 1.6
M9_STRAP_PITCH = 10.8

# PLACEMENT
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25
PLACE_DENSITY = 0.72
PLACED_UTILIZATION_MAX = 75
SCAN_CHAINS = 12
SCAN_LOCKUP = DLLx1_ASAP7_75t_R
PORT_BUFFER = BUFx4_ASAP7_75t_R

# SPARE CELLS
# The layout carries clusters of spare cells for metal-only fixes. From any standard
# cell, 60 spare gates and 4 spare flops must lie within 25 um, Manhattan: six clusters.
# They are placed to a 22 um reach, which leaves 3 um for legalization and for the
# spread of a cluster's cells. On a grid of 18 by 8 um every point of the core sees six
# grid points within 22 um, and fewer on a squarer grid of the same density.
SPARE_GATES_NEEDED = 60
SPARE_FLOPS_NEEDED = 4
SPARE_RADIUS = 25
SPARE_PLACE_RADIUS = 22
SPARE_PITCH_X = 18
SPARE_PITCH_Y = 8
SPARE_TIE = TIEHIx1_ASAP7_75t_R
SPARE_FLOPS = flop=SDFHx1_ASAP7_75t_R flop_reset=DFFASRHQNx1_ASAP7_75t_R
SPARE_LOGIC = nand2_0=NAND2x1_ASAP7_75t_R nand2_1=NAND2x1_ASAP7_75t_R nor2_0=NOR2x1_ASAP7_75t_R \
    nor2_1=NOR2x1_ASAP7_75t_R inv_0=INVx2_ASAP7_75t_R inv_1=INVx2_ASAP7_75t_R aoi22=AOI22x1_ASAP7_75t_R \
    oai22=OAI22x1_ASAP7_75t_R xor2=XOR2x2_ASAP7_75t_R buf=BUFx4_ASAP7_75t_R

# CLOCK TREES
# Times and margins are in ps, the unit of the constraints.
CTS_GATE_CELL = ICGx4_ASAP7_75t_L
CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
# About 30 ps of nominal skew keeps the spread with OCV and common-path credit inside
# 60 ps, and the two trees are balanced in scan shift. The routed trees are then evened
# out by threshold steps on the clock cells (flow/7_clock.tcl).
CTS_MAX_SKEW = 30
CTS_BALANCE_MODE = shift
CLOCK_LEAF_SPREAD = 22
# Clusters of 16 sinks gave 13 ps less insertion delay than 24, for the same skew.
CTS_SINK_CLUSTER = 16
# A tree buffer or clock gate whose net reaches a sink slower than this (ps) is upsized
# on the routed design, ahead of the clock balance (flow/7_eco.tcl).
CLOCK_SINK_SLEW = 60
CLOCK_STRONG_BUFFER = BUFx16f_ASAP7_75t_SL
CLOCK_STRONG_GATE = ICGx8DC_ASAP7_75t_SL
CTS_CLOCK_LAYER = M5
MIN_CLOCK_ROUTING_LAYER = M4
SETUP_MARGIN = 5
HOLD_MARGIN = 10
# Setup is repaired for the specification's ECO budget on top of the margin, from
# placement on. Data paths may take SLVT by slack, up to 15% of all cells with the
# clock trees.
ECO_BUDGET = 104
SLVT_SHARE_LIMIT = 15

# ROUTING
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
TOP_SUPPLY_LAYER = M9
# M2 and M3 reach the cell pins and lose the most to them.
ROUTE_ADJUSTMENT = 0.25
ROUTE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.35
FILL_CELLS = $(foreach vt,$(VT_LIST),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# ECO
# The new cells are repaired to about release 1.0's worst setup slack (+23.3 ps at SS,
# on a client response path that the ECO does not touch).
ECO_SETUP_MARGIN = 25
# Just below zero, so that ends which meet hold narrowly get no padding.
ECO_HOLD_MARGIN = -0.01

# FINISHING
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The register files come as abstracts only.
GDS_ALLOW_EMPTY = ^fakeregfile_

# RUN
FLOW_THREADS = 8
FLOW_CPUS = 0-7
