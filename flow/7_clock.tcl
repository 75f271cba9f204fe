source flow/load.tcl

# CLOCK BALANCE ON THE ROUTED DESIGN
# Clock cells step down from SLVT to LVT and then RVT, one threshold at a time. The
# twins share footprint and pins, so the wiring stands, and each step slows a cell by a
# few picoseconds. The routed trees are timed on extracted wires at the slow corner
# only, so that the early arrivals are that corner's, with the mode's own constraints.
# Extraction drops the router's patches from the database, so a timing session writes
# its steps to a file, and a session of its own (BALANCE_MODE = apply) makes them on the
# database as routed.
#   func: the driver of each core_clk leaf net whose latest register arrives more than
#         CLOCK_LEAF_SPREAD before the latest leaf, while it stays that early, and the
#         same on the phy_clk tree for leaf nets that reach registers alone.
#   shift: the phy_clk root buffers, while the worse end of the spread with OCV between
#         a register of one tree and one of the other shrinks. Such a pair shares only
#         the scan_clk port's buffer.
set mode $::env(BALANCE_MODE)
set ::clock_tree_built 1
load_stage $::env(BALANCE_FROM) slow 0
set block [ord::get_db_block]
set steps_file $::env(FLOW_DIR)/reports/7_clock.$::env(BALANCE_STEPS).txt

if {$mode eq "apply"} {
    set file [open $steps_file]
    set count 0
    foreach line [split [read $file] \n] {
        if {[llength $line] != 2} {
            continue
        }
        lassign $line name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "Clock balance: no cell $name"
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch $held
        incr count
    }
    close $file
    puts "Clock balance: $count threshold steps made"
    save_stage $::env(BALANCE_TO)
    exit
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
set made {}

proc tree_leaves {mux} {
    set leaves {}
    set nets [list [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set pins {}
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
            } elseif {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
                lappend pins [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
            }
        }
        if {[llength $pins]} {
            lappend leaves [list $net $pins]
        }
    }
    return $leaves
}

proc ends {pins} {
    set early 1e30
    set late -1e30
    foreach pin $pins {
        set early [expr {min($early, [get_property $pin arrival_min_rise])}]
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    list $early $late
}

proc slower {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L)$} $master -> vt]} {
        return ""
    }
    regsub {_ASAP7_75t_\w+$} $master [expr {$vt eq "SL" ? "_ASAP7_75t_L" : "_ASAP7_75t_R"}] twin
    return $twin
}

proc swap {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $held
}

proc keep {inst master} {
    dict set ::made [$inst getName] $master
}

# Steps the drivers of one tree's early leaves. With registers_only, a leaf net that
# also drives buffers or gates is left alone, so that the rest of its tree stays put.
proc step_early_leaves {mux clock registers_only} {
    set leaves [tree_leaves $mux]
    set all {}
    foreach leaf $leaves {
        lappend all {*}[lindex $leaf 1]
    }
    lassign [ends $all] early latest
    set before [expr {$latest - $early}]
    set steps 0
    foreach round {1 2} {
        foreach leaf $leaves {
            lassign $leaf net pins
            if {$registers_only} {
                set inputs 0
                foreach term [$net getITerms] {
                    incr inputs [$term isInputSignal]
                }
                if {$inputs != [llength $pins]} {
                    continue
                }
            }
            lassign [ends $pins] leaf_early leaf_late
            if {$latest - $leaf_late <= $::env(CLOCK_LEAF_SPREAD)} {
                continue
            }
            set driver [[$net getFirstOutput] getInst]
            set twin [slower $driver]
            if {$twin ne ""} {
                swap $driver $twin
                keep $driver $twin
                incr steps
            }
        }
    }
    lassign [ends $all] early late
    puts [format "Clock balance: func, %d threshold steps on %s leaf drivers, late less early %.1f ps, now %.1f ps" \
        $steps $clock $before [expr {$late - $early}]]
}

set steps 0
if {$mode eq "func"} {
    step_early_leaves u_core_clock_mux.u_mux core_clk 0

    # In shift the phy_clk tree's earliest registers set the spread against the core_clk
    # trunk. Only its leaves that drive registers alone step, so that no upper buffer
    # moves the rest of the tree and the PHY ports' timing.
    step_early_leaves u_phy_clock_mux.u_mux phy_clk 1
} else {
    set core {}
    foreach leaf [tree_leaves u_core_clock_mux.u_mux] {
        lappend core {*}[lindex $leaf 1]
    }
    set phy {}
    foreach leaf [tree_leaves u_phy_clock_mux.u_mux] {
        lappend phy {*}[lindex $leaf 1]
    }
    proc cross {core phy} {
        lassign [ends $core] core_early core_late
        lassign [ends $phy] phy_early phy_late
        expr {max($core_late - $phy_early, $phy_late - $core_early)}
    }
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match phy_root_delay_* [$inst getName]]} {
            lappend buffers $inst
        }
    }
    set spread [cross $core $phy]
    set first $spread
    while {1} {
        set best ""
        foreach buffer $buffers {
            set master [[$buffer getMaster] getName]
            set twin [slower $buffer]
            if {$twin eq ""} {
                continue
            }
            swap $buffer $twin
            set trial [cross $core $phy]
            swap $buffer $master
            if {$trial < $spread && ($best eq "" || $trial < [lindex $best 2])} {
                set best [list $buffer $twin $trial]
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best buffer twin spread
        swap $buffer $twin
        keep $buffer $twin
        incr steps
    }
    puts [format "Clock balance: shift, %d threshold steps on %d phy_clk root buffers, spread between the trees %.1f ps, now %.1f ps" \
        $steps [llength $buffers] $first $spread]
}
set file [open $steps_file w]
dict for {name master} $made {
    puts $file [list $name $master]
}
close $file
