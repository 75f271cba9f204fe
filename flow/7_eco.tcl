source flow/load.tcl
source flow/timing_report.tcl
source flow/slvt.tcl

# One round for each mode, scan shift first, so that the functional round has the last
# word, and ahead of the clock balance a round for slow clock wires (ECO_MODE = clock).
# ECO_FROM and ECO_TO name the databases of the round.
set mode $::env(ECO_MODE)
set round $::env(ECO_TO)
set ::clock_tree_built 1
load_stage $::env(ECO_FROM) {slow typical fast} 0
set block [ord::get_db_block]
set drc_report $::env(FLOW_DIR)/reports/$round.drc.rpt
file delete $drc_report

# The round's database is written ahead of any extraction, which drops the router's
# patches, and again after a repair.
save_stage $round
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# The port delays count from the register clock pin nearest the mean clock arrival,
# which the constraints pick when they are read. They are read after extraction, as
# sign-off reads them, or the pick rests on latencies without wires.
read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
report_corners $round.before

proc worst {delay} {
    set worst 1e9
    foreach corner $::corners {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# SLOW CLOCK WIRES
# The tree builder can hang a local clock gate on a tree buffer far from it. On one
# layout 59 um of wire gave 113 ps of slew at the gate and made its registers the
# latest core_clk sinks by 10 ps, which alone broke the 60 ps skew target with OCV, and
# the balance then slowed every other leaf towards them. In the clock round, a tree
# buffer or clock gate whose net reaches a sink with a slew above CLOCK_SINK_SLEW takes
# the strongest SLVT buffer or gate, and is placed and routed again below. Placement
# estimates did not show that slew after the tree was built.
set slow_drivers {}
if {$mode eq "clock"} {
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match clkbuf_* [$inst getName]] && [string match BUF* $master]} {
            set strong $::env(CLOCK_STRONG_BUFFER)
            set output Y
        } elseif {[string match ICG* $master]} {
            set strong $::env(CLOCK_STRONG_GATE)
            set output GCLK
        } else {
            continue
        }
        set net [[$inst findITerm $output] getNet]
        if {$master eq $strong || $net eq "NULL"} {
            continue
        }
        set slew 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
        if {$slew > $::env(CLOCK_SINK_SLEW)} {
            lappend slow_drivers [list $inst $master $slew $strong]
        }
    }
    set hold_slack 0
    set setup_slack 0
    puts "ECO: clock round, [llength $slow_drivers] clock drivers over $::env(CLOCK_SINK_SLEW) ps at a sink"
} else {
    set hold_slack [worst min]
    set setup_slack [worst max]
    puts [format "ECO: %s mode, worst setup %.1f ps, worst hold %.1f ps" $mode $setup_slack $hold_slack]
}

# REPAIR ON THE ROUTED DESIGN
# A design without violations or slow clock wires passes through unchanged. Otherwise
# the fill makes room, hold and setup are repaired on extracted wires, and only new and
# resized cells may move while the others are locked.
if {$hold_slack < 0 || $setup_slack < 0 || [llength $slow_drivers]} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
    foreach driver $slow_drivers {
        lassign $driver inst master slew strong
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $strong]
        $inst setDoNotTouch $held
        puts [format "ECO: %s, %.1f ps at a sink, %s to %s" [$inst getName] $slew $master $strong]
    }
    # Only the ends that miss are mended. A hold margin just below zero keeps the repair
    # from padding ends that meet hold narrowly, which in shift would take setup slack
    # from functional paths that this round cannot see.
    if {$mode ne "clock"} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    }
    if {$mode eq "func" && $setup_slack < 0} {
        repair_timing -setup -setup_margin 0
    }

    set locked {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
            continue
        }
        lassign [dict get $before $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[$inst getPlacementStatus] eq "PLACED" && $location eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "ECO: $added cells added, $resized resized"

    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $drc_report
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    save_stage $round
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# SLVT ON THE ROUTED DESIGN
# Release 2.1 swaps data cells on the paths still under its repair target for their SLVT
# twins on extracted wires. The twins share the footprint and pins, so the wiring stands.
if {$mode eq "func" && $::env(SLVT_SHARE_LIMIT) > 0} {
    set target [expr {$::env(SETUP_MARGIN) + $::env(ECO_BUDGET)}]
    swap_slvt_by_slack $target $::env(SLVT_SHARE_LIMIT) 3 20
    puts [format "ECO: after SLVT, worst setup %.1f ps, worst hold %.1f ps" [worst max] [worst min]]
    save_stage $round
}

report_corners $round
