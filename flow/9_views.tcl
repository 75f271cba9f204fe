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
if {[info exists ::env(VIEW_LIB)]} {
    set ::clock_tree_built 1
    read_spef $::env(FLOW_DIR)/6_final.spef
    read_sdc $::env(VIEW_SDC)
    report_checks -path_delay min_max -format end -group_path_count 1
    write_timing_model -library_name $::env(DESIGN_TOP)_$corner $::env(VIEW_LIB)
}
