source flow/load.tcl

# The start is release 1.0's final layout. The edit, written by scripts/eco_cones.py,
# copies the fan-in cones of the changed register inputs from the new netlist and moves
# those inputs onto them.
load_libraries {slow}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]
source $::env(ECO_EDIT)

# Nets that lose or gain a pin here are routed again later.
set touched [dict create]
foreach net [concat $eco_nets $eco_old_nets] {
    dict set touched [$net getName] 1
}
foreach inst $eco_added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] 1
        }
    }
}

# SWEEP
# Gates whose outputs drive nothing after the edit go, with the nets left without pins.
set swept 0
foreach name $eco_swept {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name to sweep"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    odb::dbInst_destroy $inst
    incr swept
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        } else {
            dict set touched [$net getName] 1
        }
    }
}

# PROVISIONAL PLACES
# Each new cell starts at the mean of the centres of its nets, each net counting once at
# the centre of its placed pins. Nets of more than 16 pins are left out, since a register
# output that fans out across the block says little about where one gate belongs. Ten
# passes let cells inside a cone settle between their drivers and loads, and a cell that
# has only large nets takes them in the last. The place stage makes them legal.
foreach inst $eco_added {
    $inst setPlacementStatus NONE
}
for {set pass 0} {$pass < 10} {incr pass} {
    foreach inst $eco_added {
        set largest [expr {$pass == 9 && [$inst getPlacementStatus] eq "NONE" ? 1000000 : 16}]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $largest} {
                continue
            }
            set net_x 0.0
            set net_y 0.0
            set pins 0
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                    continue
                }
                set box [$neighbour getBBox]
                set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr pins
            }
            if {$pins > 0} {
                set sum_x [expr {$sum_x + $net_x / $pins}]
                set sum_y [expr {$sum_y + $net_y / $pins}]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $eco_added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "ECO: [$inst getName] connects to no placed cell"
    }
}

file mkdir $::env(FLOW_DIR)/reports
set file [open $::env(FLOW_DIR)/reports/eco_1_patch.nets w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts [format "ECO: %d cells added, %d swept, %d nets touched, %d instances before and %d after" \
    [llength $eco_added] $swept [dict size $touched] $instances_before [llength [$block getInsts]]]

save_stage eco_1_patch
