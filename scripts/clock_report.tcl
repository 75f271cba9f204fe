# DESIGN
# Any DEF, database or netlist, with the libraries and SDC named in the environment.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
set design $::env(CLOCK_DESIGN)
switch -glob -- $design {
    *.odb {
        read_db $design
    }
    *.def {
        read_def $design
    }
    default {
        read_verilog $design
        link_design $::env(DESIGN_TOP)
    }
}

# The SDC propagates its clocks once it sees a built tree.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {![string match *.v $design]} {
    source $::env(RC_SCRIPT)
    # Clock wires are estimated on the layer that the tree is routed on, as the flow does.
    if {[info exists ::env(CTS_CLOCK_LAYER)] && $::env(CTS_CLOCK_LAYER) ne ""} {
        set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
    }
}
set_propagated_clock [all_clocks]

# PARASITICS
# A routed design without its SPEF is extracted here, a placed one is estimated.
set block [ord::get_db_block]
set routed [expr {[[[$block findBTerm core_clk] getNet] getWire] ne "NULL"}]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {![string match *.v $design]} {
    estimate_parasitics -placement
}

# LIMITS
set latency_limit 380.0
set skew_limit 60.0
set gated_limit 85.0

# CLOCK NETWORK
# Sinks are sorted by the first regional gate above them. Buffers, inverters,
# the root clock muxes and clock gates pass the clock on.
set sinks [dict create]
set latches [dict create]

proc walk_clock {net region clock} {
    set wave [list [list $net $region]]
    set seen [dict create]
    while {[llength $wave]} {
        set following {}
        foreach item $wave {
            lassign $item net region
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    continue
                }
                set inst [$term getInst]
                set name [$inst getName]
                set master [[$inst getMaster] getName]
                set pin [[$term getMTerm] getName]
                if {[string match ICG* $master] && $pin eq "CLK"} {
                    set next $region
                    if {$region eq "trunk" && [regexp {^(u_cg_[A-Za-z0-9_]+?)[./]} $name -> gate]} {
                        set next $gate
                    }
                    lappend following [list [[$inst findITerm GCLK] getNet] $next]
                } elseif {[regexp {^(BUF|INV|HB)} $master] || [regexp {(^|[./])u_[A-Za-z0-9_]*clock_mux[./]} $name]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend following [list [$out getNet] $region]
                        }
                    }
                } elseif {[regexp {^(DFF|SDF|ASYNC)} $master] && $pin eq "CLK"} {
                    dict lappend ::sinks [list $clock $region] [list flop "$name/$pin"]
                } elseif {[regexp {^(DHL|DLL)} $master]} {
                    dict incr ::latches $clock
                } elseif {[[$inst getMaster] isBlock]} {
                    dict lappend ::sinks [list $clock $region] [list macro "$name/$pin"]
                }
            }
        }
        set wave $following
    }
}

foreach {clock root_region} {core_clk trunk phy_clk phy_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        puts "clock_report: FAIL, no port $clock"
        exit 1
    }
    walk_clock [$port getNet] $root_region $clock
}

# ARRIVALS
# Insertion delay is the late arrival at a sink, derates included. Skew is the
# spread of the sinks' mid arrivals (mean of early and late), so that the
# derate on the shared trunk is not counted as skew.
report_clock_latency -clock core_clk > /dev/null

proc arrivals {members} {
    set early 1e30
    set late -1e30
    set low 1e30
    set high -1e30
    foreach member $members {
        set name [lindex $member 1]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "clock_report: no timing pin $name"
        }
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        set middle [expr {($min + $max) / 2.0}]
        set early [expr {min($early, $min)}]
        set late [expr {max($late, $max)}]
        set low [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
    }
    list $early $late [expr {$high - $low}]
}

proc count_kind {members kind} {
    llength [lsearch -all -index 0 $members $kind]
}

# TABLE
set core_flops 0
set gated_flops 0
dict for {key members} $sinks {
    lassign $key clock region
    if {$clock eq "core_clk"} {
        set flops [count_kind $members flop]
        incr core_flops $flops
        if {$region ne "trunk"} {
            incr gated_flops $flops
        }
    }
}

set lines {}
set failures {}
lappend lines [format "%-8s %-18s %6s %6s %9s %9s %8s %7s" clock region flops macros "min ps" "max ps" "skew ps" share]
foreach clock {core_clk phy_clk} {
    set all {}
    foreach key [lsort -index 1 [lsearch -all -inline -index 0 [dict keys $sinks] $clock]] {
        set members [dict get $sinks $key]
        lappend all {*}$members
        lassign [arrivals $members] early late skew
        set flops [count_kind $members flop]
        set share ""
        if {$clock eq "core_clk" && $core_flops} {
            set share [format "%.1f%%" [expr {100.0 * $flops / $core_flops}]]
        }
        lappend lines [format "%-8s %-18s %6d %6d %9.1f %9.1f %8.1f %7s" $clock [lindex $key 1] $flops \
            [count_kind $members macro] $early $late $skew $share]
    }
    if {![llength $all]} {
        lappend failures "$clock reaches no flop or macro pin"
        continue
    }
    lassign [arrivals $all] early late skew
    lappend lines [format "%-8s %-18s %6d %6d %9.1f %9.1f %8.1f" $clock all [count_kind $all flop] \
        [count_kind $all macro] $early $late $skew]
    if {$late > $latency_limit} {
        lappend failures [format "%s insertion delay %.1f ps exceeds %.0f ps" $clock $late $latency_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps exceeds %.0f ps" $clock $skew $skew_limit]
    }
}
foreach clock [dict keys $latches] {
    lappend lines "$clock also clocks [dict get $latches $clock] latches, which are left out of the figures"
}

# GATED SHARE
set share [expr {$core_flops ? 100.0 * $gated_flops / $core_flops : 0.0}]
lappend lines [format "gated share %.2f%% (%d of %d core_clk flops)" $share $gated_flops $core_flops]
if {$share < $gated_limit} {
    lappend failures [format "gated share %.2f%% is below %.0f%%" $share $gated_limit]
}

# GATE ENABLES
# Each regional gate's enable is timed against the gate's own clock pin, so
# the early arrival at its tap counts against it.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^u_cg_[A-Za-z0-9_]+?[./]} $name]} {
        continue
    }
    set slack [get_property [sta::find_pin "$name/ENA"] slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} {
        lappend lines [format "enable %-28s unconstrained" $name]
        lappend failures "enable of $name is unconstrained"
        continue
    }
    lappend lines [format "enable %-28s setup slack %8.1f ps" $name $slack]
    if {$slack < 0} {
        lappend failures [format "enable of %s misses setup by %.1f ps" $name [expr {-$slack}]]
    }
}

# VERDICT
if {[llength $failures]} {
    lappend lines "clock_report: FAIL, [join $failures {; }]"
} else {
    lappend lines "clock_report: PASS"
}
set text [join $lines \n]
puts $text
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    set file [open $::env(CLOCK_REPORT) w]
    puts $file $text
    close $file
}
exit [expr {[llength $failures] ? 1 : 0}]
