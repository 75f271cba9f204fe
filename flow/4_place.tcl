source flow/load.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/timing_report.tcl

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

# PORT BUFFERS
# Every input port that meets logic gets a buffer of its own, which repair may not take
# out. Clocks get theirs from the tree builder, and ports held by case analysis keep one
# value in both modes (scan_en gets its buffer tree from repair_design).
proc buffer_port {term suffix} {
    regsub -all {\W} [$term getName] _ base
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [[$term getNet] getName] \
        -buffer_name port_buffer_$base -net_name ${base}_$suffix]
    set_dont_touch $buffer
}

set port_buffers 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} {
        continue
    }
    set pin [sta::find_pin [$term getName]]
    if {[sta::is_clock_src $pin] || [sta::pin_case_logic_value $pin] ne "X"} {
        continue
    }
    set bare 0
    foreach load [[$term getNet] getITerms] {
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    buffer_port $term buffered
    incr port_buffers
}
puts "Placement: $port_buffers input port buffers"

# Every output port is driven by a register or the inverter after its QN, apart from
# the five qualifiers, which pass one gate with the internal reset. Each of those gets a
# buffer of its own too, so that the neighbour sees a known drive. An inverter after a
# gate counts as a gate, since timing repair can merge the two into one cell.
proc register_cell {inst} {
    regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]
}

set port_buffers 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT" || [$term getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [[[$term getNet] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^BUF} $master] || [register_cell $driver]} {
        continue
    }
    if {[string match INV* $master]} {
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL" && [register_cell [[$input getFirstOutput] getInst]]} {
            continue
        }
    }
    buffer_port $term port
    incr port_buffers
}
puts "Placement: $port_buffers output port buffers"

# SPARE CELLS
# Clusters go in once the chains are stitched, so that no chain takes a spare flop, and
# are legalized with the design.
if {$::env(SPARE_LOGIC) ne ""} {
    insert_spares
    hold_spares gates
    global_connect
}

# REPAIR AND LEGALIZATION
# The repair also builds the buffer tree of scan_en.
estimate_parasitics -placement
repair_design_with_scan
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ECO_BUDGET)
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_corners 4_place
save_stage 4_place
