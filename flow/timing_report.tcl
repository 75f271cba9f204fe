# STAGE SUMMARY
# Setup and hold by clock and corner, the worst slack and the sum of the failing ends. The
# group "all" takes every path, those of the unclocked bounds and the asynchronous checks too.
proc slack_summary {delay corner group} {
    set only [expr {$group eq "all" ? {} : [list -path_group $group]}]
    set ends [find_timing_paths -path_delay $delay -corner $corner {*}$only \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
    }
    set worst "none"
    foreach path [find_timing_paths -path_delay $delay -corner $corner {*}$only -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    list $worst $total [llength $ends]
}

proc report_corners {stage} {
    set report_dir $::env(FLOW_DIR)/reports
    file mkdir $report_dir
    set lines {}
    foreach corner $::corners {
        foreach {check delay} {setup max hold min} {
            foreach clock [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] all] {
                lassign [slack_summary $delay $corner $clock] worst total count
                if {$worst eq "none"} {
                    lappend lines [format "%-6s %-5s %-8s no paths" $corner $check $clock]
                    continue
                }
                lappend lines [format "%-6s %-5s %-8s WNS %8.1f ps  TNS %10.1f ps  failing %6d" \
                    $corner $check $clock $worst $total $count]
            }
        }
    }
    set file [open $report_dir/$stage.corners.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    foreach corner $::corners {
        report_checks -corner $corner -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} \
            > $report_dir/$stage.$corner.setup.txt
        report_checks -corner $corner -path_delay min -group_path_count 20 -digits 1 \
            > $report_dir/$stage.$corner.hold.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.txt
    report_design_area > $report_dir/$stage.area.txt
}
