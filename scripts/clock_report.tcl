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
set block [ord::get_db_block]

# MODE
# One session for each mode, since the two SDC files set the muxes apart. Every clock
# that the SDC defines is reported, and these must be among them.
set mode $::env(CLOCK_MODE)
set mode_clocks [dict create func {core_clk phy_clk} shift {scan_clk}]
if {![dict exists $mode_clocks $mode]} {
    error "clock_report: no mode $mode"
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
set routed 0
foreach port [$block getBTerms] {
    if {[$port getSigType] eq "SIGNAL" && [$port getNet] ne "NULL" && [[$port getNet] getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set parasitics "none"
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics $::env(CLOCK_SPEF)
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set parasitics "extracted"
} elseif {![string match *.v $design]} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# LIMITS
set latency_limit 380.0
set skew_limit 60.0
set gated_limit 85.0

# LISTED MISSES
# A target missed on a frozen layout stays printed, and passes only while the pending
# list (signoff/pending) names it as clock-report/RELEASE/MODE/CLOCK/MEASURE.
set listed {}
set pending_file $::env(CLOCK_PENDING)
if {[file exists $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend listed [lindex [split $line] 0]
        }
    }
    close $file
}
set misses {}

proc miss {clock measure text} {
    global listed misses failures mode
    set key "clock-report/$::env(RELEASE)/$mode/$clock/$measure"
    if {$key in $listed} {
        lappend misses "$text (listed as $key)"
    } else {
        lappend failures $text
    }
}

# CLOCKS
set failures {}
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
if {![llength $clocks]} {
    lappend failures "the $mode constraints define no clock"
}
foreach name [dict get $mode_clocks $mode] {
    if {$name ni $clocks} {
        lappend failures "the $mode constraints define no clock $name"
    }
}

# CLOCK NETWORK
# Each clock's tree is kept as a list of nets in breadth-first order. A net has a
# driver pin and branches, which are either sinks or the nets below a buffer, mux or
# gate that one of its loads belongs to. Sinks are sorted by the first regional gate
# above them. Under scan_clk the region also names the tree that the mux feeds.
set latches [dict create]
set root_regions [dict create core_clk trunk]
set mux_regions [dict create scan_clk {u_core_clock_mux core:trunk u_phy_clock_mux phy:phy_clk}]

proc walk_clock {clock port} {
    global tree root_regions mux_regions latches failures
    set root [expr {[dict exists $root_regions $clock] ? [dict get $root_regions $clock] : $clock}]
    set muxes [expr {[dict exists $mux_regions $clock] ? [dict get $mux_regions $clock] : {}}]
    set tree($clock,sinks) {}
    set wave [list [list [$port getNet] $root [$port getName] -1]]
    set seen [dict create]
    set count 0
    while {[llength $wave]} {
        set following {}
        foreach item $wave {
            lassign $item net region driver parent
            if {$net eq "NULL"} {
                continue
            }
            if {[dict exists $seen [$net getName]]} {
                lappend failures "the $clock network reaches net [$net getName] twice"
                continue
            }
            dict set seen [$net getName] 1
            set index $count
            incr count
            set tree($clock,driver,$index) $driver
            set tree($clock,branches,$index) {}
            if {$parent >= 0} {
                lappend tree($clock,branches,$parent) [list net $index]
            }
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    continue
                }
                set inst [$term getInst]
                set name [$inst getName]
                set master [[$inst getMaster] getName]
                set pin [[$term getMTerm] getName]
                set next $region
                set mux ""
                regexp {(?:^|[./])(u_[A-Za-z0-9_]*clock_mux)[./]} $name -> mux
                if {[string match ICG* $master] && $pin eq "CLK"} {
                    if {[string match *trunk $region] && [regexp {^(u_cg_[A-Za-z0-9_]+?)[./]} $name -> gate]} {
                        set next [regsub {trunk$} $region $gate]
                    }
                    lappend following [list [[$inst findITerm GCLK] getNet] $next "$name/GCLK" $index]
                } elseif {[regexp {^INV} $master]} {
                    # The credit below takes one transition through the whole tree.
                    lappend failures "the $clock network passes inverter $name"
                } elseif {[regexp {^(BUF|HB)} $master] || $mux ne ""} {
                    if {$region eq $root && [dict exists $muxes $mux]} {
                        set next [dict get $muxes $mux]
                    }
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend following [list [$out getNet] $next "$name/[[$out getMTerm] getName]" $index]
                        }
                    }
                } elseif {[regexp {^(DFF|SDF|ASYNC)} $master] && $pin eq "CLK"} {
                    lappend tree($clock,branches,$index) [list sink [llength $tree($clock,sinks)]]
                    lappend tree($clock,sinks) [list flop "$name/$pin" $region]
                } elseif {[regexp {^(DHL|DLL)} $master]} {
                    dict incr latches $clock
                } elseif {[[$inst getMaster] isBlock]} {
                    lappend tree($clock,branches,$index) [list sink [llength $tree($clock,sinks)]]
                    lappend tree($clock,sinks) [list macro "$name/$pin" $region]
                }
            }
        }
        set wave $following
    }
    set tree($clock,nets) $count
}

set walked {}
foreach clock $clocks {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
        lappend failures "clock $clock is defined on [llength $sources] pins, not on one port"
        continue
    }
    set port [$block findBTerm [get_full_name $sources]]
    if {$port eq "NULL"} {
        lappend failures "clock $clock has no port"
        continue
    }
    walk_clock $clock $port
    if {![llength $tree($clock,sinks)]} {
        lappend failures "$clock reaches no flop or macro pin"
        continue
    }
    lappend walked $clock
}

# ARRIVALS
# Every pin that the figures use must carry its clock. The derated arrivals give the
# insertion delay and the OCV spread; the nominal ones come from the same session once
# the derates are removed.
set missing [dict create]

proc clock_arrival {clock pin_name} {
    global missing
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        dict lappend missing $clock $pin_name
        return {0.0 0.0}
    }
    set names {}
    foreach found [get_property $pin clocks] {
        lappend names [get_name $found]
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$clock ni $names || ![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e20 || abs($late) > 1e20} {
        dict lappend missing $clock $pin_name
        return {0.0 0.0}
    }
    list $early $late
}

foreach clock $walked {
    set index 0
    foreach sink $tree($clock,sinks) {
        lassign [clock_arrival $clock [lindex $sink 1]] tree($clock,early,$index) tree($clock,late,$index)
        incr index
    }
    for {set net 0} {$net < $tree($clock,nets)} {incr net} {
        lassign [clock_arrival $clock $tree($clock,driver,$net)] early late
        set tree($clock,credit,$net) [expr {$late - $early}]
    }
}

# GATE ENABLES
# Each regional gate's enable is timed against the gate's own clock pin, so the early
# arrival at its tap counts against it. They are read before the derates go.
set enable_lines {}
if {$mode eq "func"} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^u_cg_[A-Za-z0-9_]+?[./]} $name]} {
            continue
        }
        set slack [get_property [sta::find_pin "$name/ENA"] slack_max]
        if {![string is double -strict $slack] || $slack > 1e20} {
            lappend enable_lines [format "enable %-28s unconstrained" $name]
            lappend failures "enable of $name is unconstrained"
            continue
        }
        lappend enable_lines [format "enable %-28s setup slack %8.1f ps" $name $slack]
        if {$slack < 0} {
            lappend failures [format "enable of %s misses setup by %.1f ps" $name [expr {-$slack}]]
        }
    }
}

# NOMINAL ARRIVALS
unset_timing_derate
foreach clock $walked {
    set index 0
    foreach sink $tree($clock,sinks) {
        set tree($clock,nominal,$index) [lindex [clock_arrival $clock [lindex $sink 1]] 1]
        incr index
    }
}
dict for {clock pins} $missing {
    set pins [lsort -unique $pins]
    lappend failures [format "%d pins of %s have no arrival of it (%s)" [llength $pins] $clock [lindex $pins 0]]
}

# OCV SPREAD
# The worst late arrival at one sink less the early arrival at another, less the
# pessimism of the path that both share: late minus early at the driver of the net
# where they part. Each pair parts at exactly one net, so one pass from the leaves up
# finds it, carrying the latest and earliest sink below each net. At a net the worst
# pair across two branches is among the two latest and two earliest branches. The
# worst pair of each of the two worst nets is returned.
proc ocv_pairs {clock pattern} {
    global tree
    set pairs {}
    for {set net [expr {$tree($clock,nets) - 1}]} {$net >= 0} {incr net -1} {
        set lates {}
        set earlies {}
        set branch 0
        foreach item $tree($clock,branches,$net) {
            lassign $item kind index
            if {$kind eq "sink" && [string match $pattern [lindex $tree($clock,sinks) $index 2]]} {
                lappend lates [list $tree($clock,late,$index) $index $branch]
                lappend earlies [list $tree($clock,early,$index) $index $branch]
            } elseif {$kind eq "net" && [llength $latest($index)]} {
                lappend lates [list {*}$latest($index) $branch]
                lappend earlies [list {*}$earliest($index) $branch]
            }
            incr branch
        }
        set lates [lsort -real -decreasing -index 0 $lates]
        set earlies [lsort -real -increasing -index 0 $earlies]
        set worst {}
        foreach late [lrange $lates 0 1] {
            foreach early [lrange $earlies 0 1] {
                if {[lindex $late 2] == [lindex $early 2]} {
                    continue
                }
                set spread [expr {[lindex $late 0] - [lindex $early 0] - $tree($clock,credit,$net)}]
                if {![llength $worst] || $spread > [lindex $worst 0]} {
                    set worst [list $spread [lindex $late 1] [lindex $early 1] $net]
                }
            }
        }
        if {[llength $worst]} {
            set pairs [lrange [lsort -real -decreasing -index 0 [lappend pairs $worst]] 0 1]
        }
        set latest($net) [lrange [lindex $lates 0] 0 1]
        set earliest($net) [lrange [lindex $earlies 0] 0 1]
    }
    return $pairs
}

# FIGURES
# One row for a set of sinks: counts, the derated and nominal insertion delay, the
# nominal mean arrival, the nominal spread and the OCV spread.
proc figures {clock pattern} {
    global tree
    set flops 0
    set macros 0
    set late -1e30
    set nominal_low 1e30
    set nominal_high -1e30
    set sum 0.0
    set index 0
    foreach sink $tree($clock,sinks) {
        lassign $sink kind name region
        if {[string match $pattern $region]} {
            if {$kind eq "flop"} {
                incr flops
            } else {
                incr macros
            }
            set late [expr {max($late, $tree($clock,late,$index))}]
            set nominal $tree($clock,nominal,$index)
            set nominal_low [expr {min($nominal_low, $nominal)}]
            set nominal_high [expr {max($nominal_high, $nominal)}]
            set sum [expr {$sum + $nominal}]
        }
        incr index
    }
    set pairs [ocv_pairs $clock $pattern]
    set ocv [expr {[llength $pairs] ? max(0.0, [lindex $pairs 0 0]) : 0.0}]
    dict create flops $flops macros $macros late $late nominal $nominal_high \
        mean [expr {$sum / ($flops + $macros)}] spread [expr {$nominal_high - $nominal_low}] ocv $ocv pairs $pairs
}

proc row {clock region values share} {
    format "%-8s %-22s %6d %6d %9.1f %9.1f %9.1f %9.1f %9.1f %7s" $clock $region \
        [dict get $values flops] [dict get $values macros] [dict get $values late] [dict get $values nominal] \
        [dict get $values mean] [dict get $values spread] [dict get $values ocv] $share
}

# TABLE
set core_flops 0
set gated_flops 0
if {$mode eq "func" && "core_clk" in $walked} {
    foreach sink $tree(core_clk,sinks) {
        lassign $sink kind name region
        if {$kind eq "flop"} {
            incr core_flops
            if {$region ne "trunk"} {
                incr gated_flops
            }
        }
    }
}

set lines {}
lappend lines "Mode $mode at the slow corner, constraints $::env(CLOCK_SDC)"
lappend lines "Design $design, parasitics $parasitics"
lappend lines "Clock periods: [join [lmap clock $clocks {format "%s %.1f ps" $clock [get_property [get_clocks $clock] period]}] {, }]"
lappend lines "Insertion is the latest sink arrival with the constraints' derates. Nominal, mean and spread"
lappend lines "are the late arrivals without derates. The OCV spread is the worst late arrival at one sink less"
lappend lines "the early arrival at another, less the pessimism of their common path. Figures in ps."
lappend lines ""
lappend lines [format "%-8s %-22s %6s %6s %9s %9s %9s %9s %9s %7s" clock region flops macros insertion nominal mean spread "OCV" share]
set pair_lines {}
set tree_lines {}
foreach clock $walked {
    set regions [lsort -unique [lmap sink $tree($clock,sinks) {lindex $sink 2}]]
    foreach region $regions {
        set values [figures $clock $region]
        set share ""
        if {$clock eq "core_clk" && $mode eq "func" && $core_flops} {
            set share [format "%.1f%%" [expr {100.0 * [dict get $values flops] / $core_flops}]]
        }
        lappend lines [row $clock $region $values $share]
    }
    set trees [lsort -unique [lmap region $regions {
        if {![regexp {^([^:]+):} $region -> prefix]} continue
        set prefix
    }]]
    set means {}
    foreach prefix $trees {
        set values [figures $clock "$prefix:*"]
        lappend lines [row $clock "$prefix:all" $values ""]
        lappend means $prefix [dict get $values mean]
    }
    if {[llength $trees] == 2} {
        lassign $means first first_mean second second_mean
        lappend tree_lines [format "%s nominal mean arrival: %.1f ps on the %s tree, %.1f ps on the %s tree, %.1f ps apart" \
            $clock $first_mean $first $second_mean $second [expr {$first_mean - $second_mean}]]
    }

    set values [figures $clock *]
    lappend lines [row $clock all $values ""]
    foreach pair [dict get $values pairs] {
        lassign $pair spread late_sink early_sink net
        set driver $tree($clock,driver,$net)
        lappend pair_lines [format "%s OCV spread %.1f ps: late %s at %.1f, early %s at %.1f, common pin %s (credit %.1f)" \
            $clock $spread [string map {\\ ""} [lindex $tree($clock,sinks) $late_sink 1]] $tree($clock,late,$late_sink) \
            [string map {\\ ""} [lindex $tree($clock,sinks) $early_sink 1]] $tree($clock,early,$early_sink) \
            $driver $tree($clock,credit,$net)]
    }
    if {[dict get $values late] > $latency_limit} {
        miss $clock insertion [format "%s insertion delay %.1f ps exceeds %.0f ps" $clock [dict get $values late] $latency_limit]
    }
    if {[dict get $values spread] > $skew_limit} {
        miss $clock spread [format "%s nominal spread %.1f ps exceeds %.0f ps" $clock [dict get $values spread] $skew_limit]
    }
    if {[dict get $values ocv] > $skew_limit} {
        miss $clock ocv [format "%s OCV spread %.1f ps exceeds %.0f ps" $clock [dict get $values ocv] $skew_limit]
    }
}
lappend lines ""
lappend lines {*}$pair_lines {*}$tree_lines
foreach clock [dict keys $latches] {
    lappend lines "$clock also clocks [dict get $latches $clock] latches, which are left out of the figures"
}

# GATED SHARE
if {$mode eq "func"} {
    set share [expr {$core_flops ? 100.0 * $gated_flops / $core_flops : 0.0}]
    lappend lines [format "gated share %.2f%% (%d of %d core_clk flops)" $share $gated_flops $core_flops]
    if {$share < $gated_limit} {
        miss core_clk gated [format "gated share %.2f%% is below %.0f%%" $share $gated_limit]
    }
    lappend lines {*}$enable_lines
}

# VERDICT
foreach text $misses {
    lappend lines "missed and listed: $text"
}
if {[llength $failures]} {
    lappend lines "clock_report $mode: FAIL, [join $failures {; }]"
} elseif {[llength $misses]} {
    lappend lines "clock_report $mode: OPEN, [llength $misses] listed misses"
} else {
    lappend lines "clock_report $mode: PASS"
}
set text [join $lines \n]
puts $text
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    set file [open $::env(CLOCK_REPORT) w]
    puts $file $text
    close $file
}
exit [expr {[llength $failures] ? 1 : 0}]
