source flow/load.tcl
source flow/timing_report.tcl
source flow/spares.tcl
source flow/slvt.tcl

load_stage 4_place {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc add_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $net setSigType CLOCK
    place_at $inst $x $y
    return $net
}

# Clock loads below a net, through the clock gates, as {pin region}. The region of a
# load is the first regional gate above it, or the net's own.
proc clock_loads {net region} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
            set below $region
            regexp {^(u_cg_\w+)[./]u_icg$} [$inst getName] -> below
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend loads {*}[clock_loads $gated $below]
            }
            continue
        }
        lappend loads [list $term $region]
    }
    return $loads
}

# CLOCK CELLS
# Every clock gate becomes the kit's x4 LVT gate and the clock muxes LVT cells, which
# saves about 10 ps of insertion delay at the slow corner for 0.16 um2 a gate.
set gate_master [$db findMaster $::env(CTS_GATE_CELL)]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}
foreach name {u_core_clock_mux.u_mux u_phy_clock_mux.u_mux} {
    set mux [$block findInst $name]
    regsub {_ASAP7_75t_.*$} [[$mux getMaster] getName] {_ASAP7_75t_L} fast
    $mux swapMaster [$db findMaster $fast]
}
set core_root [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
set phy_root [[[$block findInst u_phy_clock_mux.u_mux] findITerm Y] getNet]

# TAPS
# The trunk runs along the middle of the core, from a driver at the centre to a tap
# in each half and one at the centre. Every regional gate stands at the middle of the
# registers and macros that it clocks, which is its region's centre after placement,
# and takes its clock from the nearest tap.
set core [$block getCoreArea]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set tap_x [dict create \
    west [expr {[$core xMin] + $core_width / 4}] \
    centre [expr {[$core xMin] + $core_width / 2}] \
    east [expr {[$core xMin] + 3 * $core_width / 4}]]

proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}

proc nearest_tap {x} {
    set nearest ""
    dict for {tap position} $::tap_x {
        if {$nearest eq "" || abs($x - $position) < abs($x - [dict get $::tap_x $nearest])} {
            set nearest $tap
        }
    }
    return $nearest
}

foreach gate [$block getInsts] {
    if {![regexp {^(u_cg_\w+)[./]u_icg$} [$gate getName] -> region]} {
        continue
    }
    set xs {}
    set ys {}
    foreach load [clock_loads [[$gate findITerm GCLK] getNet] $region] {
        lassign [centre_of [[lindex $load 0] getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "Clock tree: $region clocks nothing"
    }
    set x [median $xs]
    set y [median $ys]
    place_at $gate $x $y

    # The enable register and any inverter behind it stand beside the gate.
    set enable [[[$gate findITerm ENA] getNet] getFirstOutput]
    set row 1
    while {$enable ne "NULL"} {
        set driver [$enable getInst]
        place_at $driver $x [expr {$y + $row * $row_height}]
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            break
        }
        set enable [[[$driver findITerm A] getNet] getFirstOutput]
        incr row
    }
    puts [format "Clock tree: %s at %.1f %.1f um for %d sinks, tap %s" $region \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $xs] [nearest_tap $x]]
}

# TRUNK
# The core_clk mux stands at the centre of the core, where the trunk divides, and the
# tree builder buffers the wire from the north pin down to it. With the mux at the pin,
# insertion delay came out 23 ps longer. A driver beside the mux feeds the three tap
# buffers, and every other load of the root moves to the tap nearest to it.
set centre_x [dict get $tap_x centre]
place_at [$block findInst u_core_clock_mux.u_mux] $centre_x [expr {$trunk_y + $row_height}]
place_at [$block findInst u_core_clock_mux.u_select_inv] $centre_x [expr {$trunk_y + 2 * $row_height}]
set trunk_cell $::env(CTS_TRUNK_BUFFER)
set trunk_net [add_buffer core_trunk_centre $trunk_cell $core_root $centre_x $trunk_y]
set tap_nets [dict create]
dict for {tap x} $tap_x {
    dict set tap_nets $tap [add_buffer core_tap_$tap $trunk_cell $trunk_net $x [expr {$trunk_y - $row_height}]]
}
foreach term [$core_root getITerms] {
    if {![$term isInputSignal] || [[$term getInst] getName] eq "core_trunk_centre"} {
        continue
    }
    set tap [nearest_tap [lindex [centre_of [$term getInst]] 0]]
    $term disconnect
    $term connect [dict get $tap_nets $tap]
}
detailed_placement

# The trunk keeps its places while the trees are built. The regional gates may move
# from their region centres, which the tree builder does to shorten the gated branches
# (fixed at the centres, insertion delay came out 25 ps longer).
foreach name [concat core_trunk_centre [lmap tap [dict keys $tap_x] { string cat core_tap_ $tap }]] {
    [$block findInst $name] setPlacementStatus FIRM
}

# PHY_CLK ROOT
# The phy_clk mux drives a single buffer, which stays, so that the tree builder does
# not copy the mux and the root delay below has one place to go.
lassign [centre_of [$block findInst u_phy_clock_mux.u_mux]] mux_x mux_y
set phy_tail [add_buffer phy_root_delay_0 $::env(CTS_DELAY_BUFFER) $phy_root $mux_x [expr {$mux_y - $row_height}]]
foreach term [$phy_root getITerms] {
    if {[$term isInputSignal] && [[$term getInst] getName] ne "phy_root_delay_0"} {
        $term disconnect
        $term connect $phy_tail
    }
}

# TREES
# One run builds both trees from their roots, below the trunk cells, which stay. The
# register file clock pins are sinks beside the flops, and branches behind the
# regional gates are balanced against the ungated ones. Clock wires are estimated on
# M5, which the trunk takes, and not with the platform's mean over all layers.
foreach name [concat core_trunk_centre phy_root_delay_0 [lmap tap [dict keys $tap_x] { string cat core_tap_ $tap }]] {
    set_dont_touch [get_cells $name]
}
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_SINK_CLUSTER)
if {$::env(SPARE_FLOPS) ne ""} {
    hold_spares flops
}

# WIDE TRUNK
# Every clock net above the leaves, from the pins through the trunk and the upper
# levels behind the gates, is routed at double width and spacing, which halves the
# resistance of the long wires. The leaf nets keep the default rule.
create_ndr -name clock_trunk -width *2 -spacing *2
set wide 0
set nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm phy_clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set drivers {}
    set leaf 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[regexp {^(BUF|INV|ICG|CKINV|AO22)} [[$inst getMaster] getName]]} {
            lappend drivers $inst
        } else {
            set leaf 1
        }
    }
    if {$leaf} {
        continue
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr wide
    foreach inst $drivers {
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "Clock tree: $wide nets above the leaves routed wide"

# SLVT CLOCK CELLS
# Every cell that carries a clock, from the clock muxes through the trunk, the gates
# and the tree's buffers, becomes its SLVT twin of the same footprint. In LVT the
# insertion delay of both trees came within 15 ps of the 380 ps target. Data paths keep
# SLVT out through the dont_use list.
set slvt 0
set nets [lmap port {core_clk phy_clk scan_clk} { [$block findBTerm $port] getNet }]
set seen [dict create]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|ICG|AO22)} $master]} {
            continue
        }
        if {[string match ICG* $master] && [[$term getMTerm] getName] ne "CLK"} {
            continue
        }
        regsub {_ASAP7_75t_\w+$} $master {_ASAP7_75t_SL} twin
        if {$twin ne $master} {
            # The clock ports' own buffers are held, and are let go for the swap only.
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster $twin]
            $inst setDoNotTouch $held
            incr slvt
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "Clock tree: $slvt clock cells in SLVT"

# PHY_CLK ROOT DELAY
# In scan shift both trees carry scan_clk from one port, and the phy_clk tree, being
# small, arrives about 100 ps before the core_clk tree. That skew breaks hold at the
# phy_clk port registers and at every crossing, so buffers go in at the phy_clk root
# until the mean arrivals of the two trees meet. phy_clk is asynchronous in function,
# and its port budgets count from its own mean arrival, so the delay costs nothing there.
# Timed in func, each tree from its own pin, the delay left the phy_clk tree 42 ps early
# in shift on release 2.0, because scan_clk reaches the two muxes over different wires.
# CTS_BALANCE_MODE = shift times both trees from the scan_clk pin instead.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
                continue
            }
            lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [sta::find_pin $pin] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# With CTS_BALANCE_MODE = shift the means are those of scan_clk from its own pin, with
# the muxes passing it, as in scan shift. The clock and the case are taken off again
# before the timing behind the tree.
set balance_mode $::env(CTS_BALANCE_MODE)
if {$balance_mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 1 [get_ports test_mode]
}
estimate_parasitics -placement
set core_sinks [clock_sinks $core_root]
set phy_sinks [clock_sinks $phy_root]
set core_mean [mean_arrival $core_sinks]
set phy_mean [mean_arrival $phy_sinks]
set step 1
while {$phy_mean < $core_mean && $step < 12} {
    set loads {}
    foreach term [$phy_tail getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    set next [add_buffer phy_root_delay_$step $::env(CTS_DELAY_BUFFER) $phy_tail \
        [expr {$mux_x - $step * $dbu}] [expr {$mux_y - $row_height}]]
    foreach term $loads {
        $term disconnect
        $term connect $next
    }
    estimate_parasitics -placement
    set before $phy_mean
    set phy_mean [mean_arrival $phy_sinks]

    # A buffer that overshoots the core_clk mean by more than the shortfall it cured
    # comes out again: every picosecond over the mean is phy_clk insertion delay. In
    # shift any overshoot takes it out, since the finer steps that follow only slow.
    if {abs($phy_mean - $core_mean) >= abs($before - $core_mean)
        || ($balance_mode eq "shift" && $phy_mean > $core_mean)} {
        set buffer [$block findInst phy_root_delay_$step]
        foreach term $loads {
            $term disconnect
            $term connect $phy_tail
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $next
        estimate_parasitics -placement
        set phy_mean [mean_arrival $phy_sinks]
        break
    }
    set_dont_touch [get_cells phy_root_delay_$step]
    set phy_tail $next
    incr step
}
puts [format "Clock tree: mean arrival at the core_clk tree %.1f ps, at the phy_clk tree %.1f ps in %s after %d root buffers" \
    $core_mean $phy_mean $balance_mode $step]

if {$balance_mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    delete_clock [get_clocks scan_clk]
}
detailed_placement

# TIMING BEHIND THE TREE
# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_design_with_scan
repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN) + $::env(ECO_BUDGET)}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {$::env(SLVT_SHARE_LIMIT) > 0} {
    swap_slvt_by_slack [expr {$::env(SETUP_MARGIN) + $::env(ECO_BUDGET)}] $::env(SLVT_SHARE_LIMIT) 3 20
}
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency > $::env(FLOW_DIR)/reports/5_cts.latency.txt
report_corners 5_cts
save_stage 5_cts
