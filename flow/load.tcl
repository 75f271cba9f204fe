# LIBRARIES AND STAGES
# Up to placement only the slow corner is timed. From the clock tree on, hold is
# repaired at the fast corner too, and the routed design is also timed at the typical one.
proc load_libraries {{corners slow}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    set ::corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
}

# Exceptions hold the instances that they name, so a stage that replaces instances reads
# the constraints only once it has done so.
proc load_stage {stage {corners slow} {constraints 1}} {
    load_libraries $corners
    read_db $::env(FLOW_DIR)/$stage.odb
    if {$constraints} {
        read_sdc $::env(FUNC_SDC)
    }
    source $::env(RC_SCRIPT)
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
    write_db $::env(FLOW_DIR)/$stage.odb
    write_def $::env(FLOW_DIR)/$stage.def
}

# ELECTRICAL REPAIR
# scan_en is held by case analysis in both modes, which hides its slews from repair_design.
# The case is lifted for the repair, so that the buffer tree of scan_en is sized like any
# other net.
proc repair_design_with_scan {} {
    set scan_enable [get_ports scan_en]
    set value [sta::pin_case_logic_value [sta::find_pin scan_en]]
    if {$value eq "X"} {
        repair_design
        return
    }
    unset_case_analysis $scan_enable
    repair_design
    set_case_analysis $value $scan_enable
}
