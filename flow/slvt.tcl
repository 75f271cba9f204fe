# SLVT BY SLACK
# Data cells on the worst setup paths take their SLVT twin, which has the same
# footprint, so that nothing moves. Each round takes the slowest cells of every path
# that misses the target, until none misses, a round gains nothing, or the SLVT cells
# reach the share that the plan allows. Flops, clock gates, latches, tie cells and held
# cells keep their threshold.
proc slvt_candidate {instance} {
    set master [get_property $instance ref_name]
    if {![regexp {_ASAP7_75t_[LR]$} $master] || [regexp {^(SDF|DFF|ASYNC|ICG|DHL|DLL|TIE)} $master]} {
        return ""
    }
    if {[[ord::get_db_block] findInst [get_full_name $instance]] eq "NULL"} {
        return ""
    }
    if {[[[ord::get_db_block] findInst [get_full_name $instance]] isDoNotTouch]} {
        return ""
    }
    regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin
    set cells [get_lib_cells -quiet */$twin]
    if {![llength $cells]} {
        return ""
    }
    return [lindex $cells 0]
}

proc slvt_count {} {
    set slvt 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    list $slvt $total
}

proc swap_slvt_by_slack {target share_limit per_path rounds} {
    lassign [slvt_count] slvt total
    set limit [expr {int($share_limit / 100.0 * $total)}]
    set swapped 0
    set taken [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $target]
        if {![llength $ends]} {
            break
        }
        set chosen [dict create]
        foreach end $ends {
            set previous ""
            set delays {}
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"
                    && ![catch {get_cells -of_objects $pin} instance] && [llength $instance]} {
                    lappend delays [list [expr {$arrival - $previous}] $instance]
                }
                set previous $arrival
            }
            set picked 0
            foreach item [lsort -real -decreasing -index 0 $delays] {
                set instance [lindex $item 1]
                set name [get_full_name $instance]
                if {[dict exists $chosen $name]} {
                    incr picked
                } elseif {[set twin [slvt_candidate $instance]] ne ""} {
                    dict set chosen $name $twin
                    incr picked
                }
                if {$picked >= $per_path} {
                    break
                }
            }
        }
        if {![dict size $chosen] || $slvt + [dict size $chosen] > $limit} {
            break
        }
        dict for {name twin} $chosen {
            replace_cell [get_cells $name] $twin
            dict incr taken [regsub {_ASAP7_75t_SL$} [get_name $twin] {}]
        }
        incr slvt [dict size $chosen]
        incr swapped [dict size $chosen]
        puts [format "SLVT: round %d, %d paths under %.1f ps, %d cells swapped" $round [llength $ends] $target [dict size $chosen]]
    }
    puts [format "SLVT: %d data cells swapped, %d of %d cells SLVT (%.2f%%, plan %.0f%%)" \
        $swapped $slvt $total [expr {100.0 * $slvt / $total}] $share_limit]
    set kinds {}
    dict for {kind count} $taken {
        lappend kinds [list $kind $count]
    }
    puts "SLVT: by cell [join [lrange [lsort -integer -decreasing -index 1 $kinds] 0 11] {, }]"
}
