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
