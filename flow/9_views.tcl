source flow/load.tcl

# One session writes one view. A timing model is written with only its own corner
# loaded, so that no other corner's delays can enter it. A fast model that carried the
# slow clock-to-output would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
load_libraries $corner
read_db $::env(FLOW_DIR)/6_final.odb

# ABSTRACT
# The straps above the top signal layer are the supply pins, and the chip grid
# continues over them. Their wires and the vias down to them are taken out of this
# session's copy, or the abstract would block those layers over the whole die. The
# database is not written.
if {[info exists ::env(VIEW_LEF)]} {
    set signal_top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                if {[$layer getRoutingLevel] > $signal_top} {
                    odb::dbSBox_destroy $box
                }
            }
        }
    }
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# TIMING MODEL
# The library takes the file's name, so that the functional and shift models of a
# corner stay apart when the chip top reads both.
if {[info exists ::env(VIEW_LIB)]} {
    set ::clock_tree_built 1
    read_spef $::env(FLOW_DIR)/6_final.spef
    read_sdc $::env(VIEW_SDC)

    # SHIFT MODEL PORTS
    # Only the scan ports are timed in the shift model. Its SDC leaves scan_en free for
    # arcs of its own, which also opens paths between the other ports and D pins that no
    # flop loads during shift, and the chip top would repair hold on those for nothing.
    # test_mode stays a static pin under case analysis. The model writer keeps false
    # paths from inputs, but drops those to outputs and ignores disabled ports, so the
    # outputs are cut at the cells that drive them.
    if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "shift"} {
        set functional_inputs {}
        set functional_outputs {}
        foreach port [get_ports *] {
            set name [get_name $port]
            if {[string match scan_* $name] || $name eq "test_mode"} {
                continue
            }
            if {[get_property $port direction] eq "input"} {
                lappend functional_inputs $port
            } else {
                lappend functional_outputs $port
            }
        }
        set_false_path -from $functional_inputs
        set_disable_timing [get_pins -of_objects [get_nets -of_objects $functional_outputs] -filter "direction == output"]
    }

    report_checks -path_delay min_max -format end -group_path_count 1
    report_clock_latency
    write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)
}
