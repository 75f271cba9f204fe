source flow/load.tcl

load_stage eco_1_patch {slow} 0
set block [ord::get_db_block]

# ROOM FOR THE NEW CELLS
# The fill goes and every other cell of release 1.0 is locked, so that only the new cells
# move, to their nearest free sites. Fill then goes back into the gaps. It is named by row
# and site, so away from the new cells it returns as it was.
set new_cells {}
set new_names [dict create]
set fill_before [dict create]
foreach inst [$block getInsts] {
    if {[string match eco* [$inst getName]]} {
        lappend new_cells $inst
        dict set new_names [$inst getName] 1
    } elseif {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set fill_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
remove_fillers

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# NEW CELLS AGAINST THE CLOCK
# The new cells come with the sizes that synthesis chose for its own placement, and some
# drive wires across the block. They are repaired on placement estimates to a setup
# margin. Every unchanged cell and every net that the patch did not touch is held, so
# that only new cells are resized and only touched nets are buffered.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set touched [dict create]
set file [open $::env(FLOW_DIR)/reports/eco_1_patch.nets]
foreach name [split [string trim [read $file]] \n] {
    dict set touched $name 1
}
close $file

set held {}
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before [$inst getName] [$inst getLocation]
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# The repair makes room for a larger cell by moving its neighbours unless they are locked.
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
estimate_parasitics -placement
set setup_before [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
set setup_after [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
foreach object $held {
    $object setDoNotTouch 0
}

# Cells that the repair added join the new ones, and their nets the touched ones.
set resized 0
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] 1
            }
        }
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved {}
foreach inst $locked {
    if {[dict get $places_before [$inst getName]] ne [$inst getLocation]} {
        lappend moved [$inst getName]
    }
}
if {[llength $moved]} {
    error "ECO: the repair moved [llength $moved] unchanged cells: [lrange $moved 0 9]"
}
set file [open $::env(FLOW_DIR)/reports/eco_2_place.nets w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts [format "ECO: worst setup on placement estimates %.1f ps before repair, %.1f ps after; %d new cells resized, %d buffers added, %d nets touched" \
    $setup_before $setup_after $resized [llength $added] [dict size $touched]]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set fill_kept 0
set fill_after 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    incr fill_after
    set name [$inst getName]
    if {[dict exists $fill_before $name] && [dict get $fill_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr fill_kept
    }
}
puts [format "ECO: %d new cells placed; fill cells %d before, %d after, %d of them as before" \
    [llength $new_cells] [dict size $fill_before] $fill_after $fill_kept]

save_stage eco_2_place
