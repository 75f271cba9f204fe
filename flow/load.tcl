# LIBRARIES AND STAGES
# Up to placement only the slow corner is timed. From the clock tree on, hold is
# repaired at the fast corner too.
proc load_libraries {{corners slow}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    if {$corners eq "slow"} {
        foreach lib $::env(SLOW_LIBS) {
            read_liberty $lib
        }
        return
    }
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

# TIMING REPORTS
proc clock_slack {clock} {
    set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
    }
    set worst [get_property [lindex [find_timing_paths -path_delay max -path_group $clock \
        -group_path_count 1] 0] slack]
    return [list $worst $total [llength $ends]]
}

proc report_stage {stage} {
    file mkdir $::env(FLOW_DIR)/reports
    set report $::env(FLOW_DIR)/reports/$stage
    report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $report.setup.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt
    set file [open $report.summary.txt w]
    foreach clock {core_clk phy_clk} {
        lassign [clock_slack $clock] worst total count
        set line [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $worst $total $count]
        puts $line
        puts $file $line
    }
    close $file
    report_design_area >> $report.summary.txt
}
