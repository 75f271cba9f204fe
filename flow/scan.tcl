# SCAN FLOPS
# Spare flops are left out by name, so that no chain takes one.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "Scan: [$inst getName] has no scan twin"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "Scan: $swapped flops swapped for scan flops"
}

# Inferred clock gates come with their test enable tied off. They take scan_en, so
# that every flop behind them shifts.
proc connect_gate_test_enables {scan_enable} {
    set connected 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm SE]
        set net [$pin getNet]
        if {$net ne "NULL" && $net eq $scan_enable} {
            continue
        }
        if {$net ne "NULL" && ![tied_net $net]} {
            error "Scan: clock gate [$inst getName] has test enable [$net getName], neither scan_en nor a constant"
        }
        $pin disconnect
        $pin connect $scan_enable
        incr connected
    }
    puts "Scan: $connected clock gate test enables tied to scan_en"
}

proc tied_net {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc flop_clock {inst} {
    set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
    if {[llength $clocks] != 1} {
        error "Scan: [$inst getName] is clocked by [llength $clocks] clocks"
    }
    get_name [lindex $clocks 0]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A boustrophedon over bands of rows, from north to south.
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [lindex $flop 1] x y
        set row [expr {-int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# CHAINS
# The scan twins have only QN, so every chain inverts at each stage.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set latch [[ord::get_db] findMaster $::env(SCAN_LOCKUP)]

    set flops {}
    foreach inst [scan_flops] {
        set first_stage [regexp {\.meta(\\?\[|\$|$)} [$inst getName]]
        lappend flops [list $inst [inst_center $inst] [flop_clock $inst] $first_stage]
    }
    set total [llength $flops]
    puts "Scan: $total scan flops in $chains chains"

    # Chains take strips from west to east with equal counts. The phy_clk flops go to the
    # eastern chains, each of which keeps two core_clk flops at least, so that every chain
    # starts and ends on core_clk and the scan ports see one clock.
    set core [lsort -integer -index {1 0} [lsearch -all -inline -index 2 $flops core_clk]]
    set phy [lsort -integer -index {1 0} [lsearch -all -inline -index 2 $flops phy_clk]]
    if {[llength $core] + [llength $phy] != $total} {
        error "Scan: some scan flops are clocked by neither core_clk nor phy_clk"
    }
    set sizes {}
    set phy_counts {}
    set left [llength $phy]
    for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
        set size [expr {$total / $chains + ($chain < $total % $chains)}]
        set count [expr {min($left, $size - 2)}]
        set sizes [linsert $sizes 0 $size]
        set phy_counts [linsert $phy_counts 0 $count]
        incr left -$count
    }

    # An eastern chain keeps few core_clk flops, and these may be first stages of
    # synchronizers, which must end neither the chain nor the run before its lockup latch.
    # Such a chain takes the nearest other core_clk flops to the west in exchange.
    set core_end [llength $core]
    for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
        set core_count [expr {[lindex $sizes $chain] - [lindex $phy_counts $chain]}]
        set core_start [expr {$core_end - $core_count}]
        set needed [expr {min($core_count, [lindex $phy_counts $chain] > 0 ? 2 : 1)}]
        set taken [lsearch -all -index 3 -exact [lrange $core $core_start $core_end-1] 0]
        set donor $core_start
        while {[llength $taken] < $needed} {
            while {[incr donor -1] >= 0 && [lindex $core $donor 3]} {}
            set slot [lsearch -index 3 -exact [lrange $core $core_start $core_end-1] 1]
            if {$donor < 0 || $slot < 0} {
                error "Scan: chain $chain has too few core_clk flops outside synchronizer first stages"
            }
            set slot [expr {$core_start + $slot}]
            set moved [lindex $core $donor]
            set core [lreplace $core $donor $donor [lindex $core $slot]]
            set core [lreplace $core $slot $slot $moved]
            set taken [lsearch -all -index 3 -exact [lrange $core $core_start $core_end-1] 0]
        }
        set core_end $core_start
    }

    set core_start 0
    set phy_start 0
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [lindex $sizes $chain]
        set phy_count [lindex $phy_counts $chain]
        set core_count [expr {$size - $phy_count}]
        set core_part [serpentine [lrange $core $core_start [expr {$core_start + $core_count - 1}]] [expr {2 * $dbu}]]
        set phy_part [serpentine [lrange $phy $phy_start [expr {$phy_start + $phy_count - 1}]] [expr {2 * $dbu}]]
        incr core_start $core_count
        incr phy_start $phy_count
        set half [expr {$core_count / 2}]
        set order [concat [lrange $core_part 0 $half-1] $phy_part [lrange $core_part $half end]]

        # A synchronizer's first stage may feed only the next flop of its own clock, so it
        # ends neither the chain nor a run before a lockup latch. It trades places with the
        # nearest flop of its clock that does neither.
        set last [expr {$size - 1}]
        set ends {}
        for {set index 0} {$index < $size} {incr index} {
            lappend ends [expr {$index == $last || [lindex $order $index 2] ne [lindex $order $index+1 2]}]
        }
        for {set index [expr {$size - 1}]} {$index >= 0} {incr index -1} {
            if {![lindex $order $index 3] || ![lindex $ends $index]} {
                continue
            }
            set clock [lindex $order $index 2]
            set other -1
            for {set distance 1} {$distance < $size && $other < 0} {incr distance} {
                foreach candidate [list [expr {$index - $distance}] [expr {$index + $distance}]] {
                    if {$candidate >= 0 && $candidate < $size && [lindex $order $candidate 2] eq $clock
                            && ![lindex $order $candidate 3] && ![lindex $ends $candidate]} {
                        set other $candidate
                        break
                    }
                }
            }
            if {$other < 0} {
                error "Scan: chain $chain has no place for synchronizer stage [[lindex $order $index 0] getName]"
            }
            set moved [lindex $order $other]
            set order [lreplace $order $other $other [lindex $order $index]]
            set order [lreplace $order $index $index $moved]
        }

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous_clock ""
        set previous_inst ""
        set latches 0
        foreach flop $order {
            lassign $flop inst center clock
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                # Lockup latch on the launching clock, open while it is low, holds the bit
                # for half a cycle where the chain passes from one clock tree to the other.
                set name "scan_lockup_${chain}_$latches"
                set lockup [odb::dbInst_create $block $latch $name]
                [$lockup findITerm D] connect $previous
                [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                set previous [odb::dbNet_create $block "${name}_q"]
                [$lockup findITerm Q] connect $previous
                $lockup setLocation {*}[inst_center $previous_inst]
                $lockup setPlacementStatus PLACED
                incr latches
            }
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
            set previous_clock $clock
            set previous_inst $inst
        }

        # The scan output keeps its port buffer, which the netlist fed from a tie cell.
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set driver ""
        foreach pin [$port_net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "Scan: scan_out\[$chain\] has no port buffer"
        }
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
        lappend report [format "chain %2d  flops %5d  lockup latches %d  first %s  last %s" $chain $size $latches \
            [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    }

    foreach inst [$block getInsts] {
        if {[string match DFFASR* [[$inst getMaster] getName]]} {
            lappend report "off chain  [$inst getName]  reset synchronizer with an asynchronous reset, which no scan flop has"
        }
    }

    foreach net [$block getNets] {
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && [tied_net $net]} {
            odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
            odb::dbNet_destroy $net
        }
    }
    return $report
}
