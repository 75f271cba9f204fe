source flow/load.tcl

load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing 0.072 \
    -pitch $::env(M5_STRAP_PITCH) -offset 0.3
# M6 straps are kept sparse, because over the macro columns M6 is the only east-west
# layer left for the return bus.
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing 0.096 \
    -pitch $::env(M6_STRAP_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing 0.544 \
    -pitch $::env(M7_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing 1.5 \
    -pitch $::env(M8_STRAP_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) -spacing 1.6 \
    -pitch $::env(M9_STRAP_PITCH) -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The register files have their supply on M4 rails and draw most of the block's power,
# which the drop analysis takes in at one rail near each macro's centre. Each macro gets
# wide M5 straps at a close pitch, tied to the core's M6, and M7 straps of its own that
# take the current from those M6 straps up to M8 within a few microns. M6 keeps the core
# pitch over the columns, so the return bus keeps its tracks there. The grid stays inside
# the outline to keep M5 free beside the pins.
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer M5 -width 0.504 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing 0.544 \
    -pitch 2.7 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

save_stage 3_pdn
