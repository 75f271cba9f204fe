source flow/load.tcl
source flow/timing_report.tcl

# FIX IN METAL WITH SPARE CELLS (TRIAL ON RELEASE 2.1)
# A fix of the kind that the spare cells are for, made on the release's final layout
# in wires and vias only. On each of the SPARE_ECO_PATHS worst core_clk setup paths at
# SS, one gate of a type that the clusters carry moves to a free spare of the same
# function, the nearest or the farthest within the capacity rule's reach: the spare's inputs leave the tie cell for the gate's input nets, and
# the gate's output net moves to the spare's output. The design cell stays in place,
# inputs connected and output open. One spare scan-type flop then captures the output
# of the gate moved on the first of those paths that a scan flop ends, clocked from
# that flop's leaf net, with SE on its scan enable net, as the integration notes say. No
# cell is added, removed, moved or resized; the changed nets are routed again and the
# result is timed on extracted wires. The outputs take the final views' names in their
# own folder, so that the final checks can read them.
set ::clock_tree_built 1
load_libraries {slow typical fast}
read_db $::env(SPARE_ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $::corners {
    read_spef -corner $corner $::env(SPARE_ECO_SPEF)
}
read_sdc $::env(FUNC_SDC)
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set lines {}
proc note {text} {
    lappend ::lines $text
    puts "Spare ECO: $text"
}

# SPARE ROLES
# The design cell and the spare must share function and pin names. Only the roles
# that the clusters carry are taken.
proc cell_function {master} {
    if {[regexp {^(NAND2|NOR2|INV|AOI22|OAI22|XOR2|BUF)x} $master -> kind]} {
        return $kind
    }
    return ""
}

proc signal_pins {inst} {
    set pins {}
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [$mterm getName]
    }
    lsort $pins
}

proc free_spare {inst} {
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || ![string match spare_*_tie_high [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# SPARE_ECO_PICK=nearest takes the nearest free spare; farthest takes the farthest
# within the capacity rule's reach (SPARE_RADIUS), the case that the ECO budget prices.
proc nearest_spare {inst kind used {pick nearest}} {
    lassign [centre $inst] x y
    set best ""
    set best_distance [expr {$pick eq "nearest" ? 1e9 : -1}]
    foreach spare $::spares($kind) {
        if {[dict exists $used [$spare getName]] || ![free_spare $spare]} {
            continue
        }
        lassign [centre $spare] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$pick eq "nearest" ? $distance < $best_distance
            : ($distance > $best_distance && $distance <= $::env(SPARE_RADIUS))} {
            set best $spare
            set best_distance $distance
        }
    }
    list $best $best_distance
}

foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend spares(flop) $inst
    } elseif {[set kind [cell_function $master]] ne ""} {
        lappend spares($kind) $inst
    }
}
foreach kind {NAND2 NOR2 INV AOI22 OAI22 XOR2 BUF flop} {
    if {![info exists spares($kind)]} {
        error "Spare ECO: the layout has no spare of type $kind"
    }
}

# PLAN
# Each path takes the first cell from its capturing end whose type a spare carries and
# that is neither held (dont_touch, as the port buffers are), a spare, nor taken before.
proc endpoint_slack {pin delay corner} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        error "Spare ECO: no path to [get_full_name $pin]"
    }
    get_property [lindex $paths 0] slack
}

set moves {}
set used [dict create]
set ends [find_timing_paths -path_delay max -corner slow -path_group core_clk -group_path_count 200 -endpoint_path_count 1]
foreach path $ends {
    if {[llength $moves] >= $::env(SPARE_ECO_PATHS)} {
        break
    }
    set end_pin [get_property $path endpoint]
    set points [lreverse [get_property $path points]]
    foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
            continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]
            || [dict exists $used [$inst getName]]} {
            continue
        }
        set kind [cell_function [[$inst getMaster] getName]]
        if {$kind eq ""} {
            continue
        }
        lassign [nearest_spare $inst $kind $used $::env(SPARE_ECO_PICK)] spare distance
        if {$spare eq "" || [signal_pins $spare] ne [signal_pins $inst]} {
            continue
        }
        dict set used [$inst getName] 1
        dict set used [$spare getName] 1
        lappend moves [dict create cell $inst spare $spare distance $distance end $end_pin \
            slack [get_property $path slack]]
        break
    }
}
if {[llength $moves] < $::env(SPARE_ECO_PATHS)} {
    error "Spare ECO: only [llength $moves] of $::env(SPARE_ECO_PATHS) paths have a gate that a spare can take"
}

# The first path that a scan flop captures clocks and enables the spare flop.
set first ""
foreach move $moves {
    set capture [$block findInst [get_full_name [get_cells -of_objects [dict get $move end]]]]
    if {[string match SDFH* [[$capture getMaster] getName]]} {
        set first $move
        break
    }
}
if {$first eq ""} {
    error "Spare ECO: no chosen path ends on a scan flop"
}
set leaf_net [[$capture findITerm CLK] getNet]
set enable_net [[$capture findITerm SE] getNet]
lassign [nearest_spare [dict get $first cell] flop $used] spare_flop flop_distance
if {$spare_flop eq ""} {
    error "Spare ECO: no free spare flop"
}
set clock_pin [get_pins [$capture getName]/CLK]
set leaf_arrival_before [get_property $clock_pin arrival_max_rise]

# ROUTING SETTINGS, as in the route stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# EDITS
# Made inside the incremental global route, so that each touched net, which loses its
# wires, is routed again. The spares' tie nets lose pins and are routed again too.
# The spares are held (dont_touch) from placement on; a spare that the fix takes is
# released and becomes a design cell.
proc move_pin {spare pin net touched_name} {
    $spare setDoNotTouch 0
    set term [$spare findITerm $pin]
    $term disconnect
    $term connect $net
    upvar $touched_name touched
    dict set touched [$net getName] $net
}

global_route -start_incremental
set touched [dict create]
foreach move $moves {
    set cell [dict get $move cell]
    set spare [dict get $move spare]
    foreach term [$spare getITerms] {
        if {[$term isInputSignal]} {
            dict set touched [[$term getNet] getName] [$term getNet]
        }
    }
    foreach term [$cell getITerms] {
        set net [$term getNet]
        set mterm [$term getMTerm]
        if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$term isOutputSignal]} {
            $term disconnect
        }
        move_pin $spare [$mterm getName] $net touched
    }
    note [format "move %s (%s) to %s (%s), %.1f um apart; path to %s at %.1f ps" \
        [$cell getName] [[$cell getMaster] getName] [$spare getName] [[$spare getMaster] getName] \
        [dict get $move distance] [get_full_name [dict get $move end]] [dict get $move slack]]
}
foreach term [[dict get $first spare] getITerms] {
    if {[$term isOutputSignal]} {
        set captured [$term getNet]
    }
}
foreach term [$spare_flop getITerms] {
    if {[$term isInputSignal]} {
        dict set touched [[$term getNet] getName] [$term getNet]
    }
}
move_pin $spare_flop D $captured touched
move_pin $spare_flop CLK $leaf_net touched
move_pin $spare_flop SE $enable_net touched
note [format "flop %s (%s), %.1f um from %s: D on %s, CLK on leaf net %s, SE on %s" \
    [$spare_flop getName] [[$spare_flop getMaster] getName] $flop_distance [[dict get $first cell] getName] \
    [$captured getName] [$leaf_net getName] [$enable_net getName]]

set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    # Every pin is taken off and put back, which marks the net for the global router;
    # held cells (the other spares on a tie net) are released for that moment only.
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $term disconnect
        $term connect $net
        $inst setDoNotTouch $held
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $report_dir/spare_eco.congestion.rpt
note "$rerouted nets routed again"

set antenna_violations [check_antennas -report_file $report_dir/spare_eco.antenna.txt]
note "$antenna_violations antenna violations after global routing"
if {$antenna_violations > 0} {
    error "Spare ECO: $antenna_violations antenna violations after global routing"
}

# DETAILED ROUTE
set drc_report $report_dir/spare_eco.drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_report
check_placement

# VIEWS, written ahead of extraction, which drops the router's patches.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern [concat $::env(FILL_CELLS) $::env(TAP_CELL)] {
            if {[string match $pattern [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
}
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells [lsort -unique $physical_only] $::env(FLOW_DIR)/6_final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/6_final.spef
foreach corner $::corners {
    read_spef -corner $corner $::env(FLOW_DIR)/6_final.spef
}
read_sdc $::env(FUNC_SDC)
report_corners 6_final

foreach move $moves {
    set end [dict get $move end]
    set after [endpoint_slack $end max slow]
    note [format "path to %s: setup %.1f ps before, %.1f ps after (%+.1f ps; ECO budget %s ps)" \
        [get_full_name $end] [dict get $move slack] $after [expr {$after - [dict get $move slack]}] $::env(ECO_BUDGET)]
}
set flop_d [get_pins [$spare_flop getName]/D]
note [format "flop %s: D setup %.1f ps at SS, hold %.1f ps at FF" [$spare_flop getName] \
    [endpoint_slack $flop_d max slow] [endpoint_slack $flop_d min fast]]
set leaf_arrival_after [get_property $clock_pin arrival_max_rise]
note [format "leaf net %s: clock arrival at %s %.1f ps before, %.1f ps after (%+.1f ps)" \
    [$leaf_net getName] [get_full_name $clock_pin] $leaf_arrival_before $leaf_arrival_after \
    [expr {$leaf_arrival_after - $leaf_arrival_before}]]

set file [open $report_dir/spare_eco.txt w]
puts $file [join $lines \n]
close $file
