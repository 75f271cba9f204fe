# SPARE CLUSTERS
# A cluster is a row of flops and a row of logic gates around one centre, with every
# input on the cluster's tie cell and every output open.
proc spare_roles {} {
    set roles {}
    foreach item [concat $::env(SPARE_FLOPS) $::env(SPARE_LOGIC)] {
        lappend roles {*}[split $item =]
    }
    return $roles
}

proc add_spare_cluster {index x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set name [format spare_%03d $index]

    set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE)] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_high]
    foreach term [$tie getITerms] {
        if {[$term isOutputSignal]} {
            $term connect $tie_net
        }
    }

    set rows [dict create flops [list $tie] logic {}]
    foreach {role master} [spare_roles] {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$role]
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                $term connect $tie_net
            }
        }
        dict lappend rows [expr {[string match flop* $role] ? "flops" : "logic"}] $inst
    }

    # Each row is centred on the cluster's centre, flops above and gates below.
    set offset 0
    foreach row {flops logic} {
        set width 0
        foreach inst [dict get $rows $row] {
            incr width [[$inst getMaster] getWidth]
        }
        set left [expr {round($x * $dbu) - $width / 2}]
        foreach inst [dict get $rows $row] {
            $inst setLocation $left [expr {round($y * $dbu) + $offset}]
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
        }
        incr offset -$row_height
    }
    return $name
}

# LEGAL CENTRES
# A centre is legal where a box about a cluster's size fits in the rows, clear of
# macros, their halos and every placement blockage.
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo $::env(MACRO_HALO)
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
                [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    return $boxes
}

proc spare_rows {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    return $rows
}

proc spare_centre_legal {x y} {
    set half_width 3.0
    set half_height 0.6
    foreach box $::spare_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
            return 0
        }
    }
    foreach corner_y [list [expr {$y - $half_height}] [expr {$y + $half_height}]] {
        set inside 0
        foreach row $::spare_rows {
            lassign $row x0 y0 x1 y1
            if {$corner_y >= $y0 && $corner_y <= $y1 && $x - $half_width >= $x0 && $x + $half_width <= $x1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    return 1
}

# COVERAGE
# Every place counts the clusters whose centres lie within SPARE_PLACE_RADIUS of it,
# Manhattan. The radius is below the rule's, so that legalization and the
# spread of a cluster's cells keep the rule.
proc spare_bucket {x y} {
    list [expr {int(floor($x / $::spare_bucket_size))}] [expr {int(floor($y / $::spare_bucket_size))}]
}

proc spare_cover {x y step} {
    set radius $::env(SPARE_PLACE_RADIUS)
    set reach [expr {int(ceil($radius / $::spare_bucket_size)) + 1}]
    lassign [spare_bucket $x $y] bucket_x bucket_y
    for {set i [expr {$bucket_x - $reach}]} {$i <= $bucket_x + $reach} {incr i} {
        for {set j [expr {$bucket_y - $reach}]} {$j <= $bucket_y + $reach} {incr j} {
            if {![info exists ::spare_cells($i,$j)]} {
                continue
            }
            foreach cell $::spare_cells($i,$j) {
                lassign $cell index cell_x cell_y
                if {abs($cell_x - $x) + abs($cell_y - $y) <= $radius} {
                    incr ::spare_counts($index) $step
                }
            }
        }
    }
}

proc insert_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x0 [expr {double([$core xMin]) / $dbu}]
    set core_y0 [expr {double([$core yMin]) / $dbu}]
    set core_x1 [expr {double([$core xMax]) / $dbu}]
    set core_y1 [expr {double([$core yMax]) / $dbu}]
    set ::spare_keepouts [spare_keepouts]
    set ::spare_rows [spare_rows]
    set ::spare_bucket_size 5.0
    set logic_per_cluster [llength $::env(SPARE_LOGIC)]
    set flops_per_cluster [llength $::env(SPARE_FLOPS)]
    set needed [expr {max(int(ceil(double($::env(SPARE_GATES_NEEDED)) / $logic_per_cluster)), \
        int(ceil(double($::env(SPARE_FLOPS_NEEDED)) / $flops_per_cluster)))}]

    # Places to serve
    # Every place in the rows counts, sampled every micron along every fourth row, so
    # that cells added later by repair or by a fix are served too.
    array unset ::spare_cells
    array unset ::spare_counts
    set index 0
    set cell_places {}
    foreach row $::spare_rows {
        lassign $row x0 y0 x1 y1
        set row_index [expr {int(round(($y0 - $core_y0) / ($y1 - $y0)))}]
        if {$row_index % 4} {
            continue
        }
        set y [expr {($y0 + $y1) / 2.0}]
        for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + 1.0}]} {
            lappend ::spare_cells([join [spare_bucket $x $y] ,]) [list $index $x $y]
            set ::spare_counts($index) 0
            lappend cell_places [list $x $y]
            incr index
        }
    }

    # Regular grid
    set pitch_x $::env(SPARE_PITCH_X)
    set pitch_y $::env(SPARE_PITCH_Y)
    set clusters {}
    for {set y [expr {$core_y0 + $pitch_y / 2.0}]} {$y < $core_y1} {set y [expr {$y + $pitch_y}]} {
        for {set x [expr {$core_x0 + $pitch_x / 2.0}]} {$x < $core_x1} {set x [expr {$x + $pitch_x}]} {
            if {[spare_centre_legal $x $y]} {
                lappend clusters [list $x $y]
                spare_cover $x $y 1
            }
        }
    }
    set grid [llength $clusters]

    # Extra clusters
    # While a place sees too few clusters, one more goes at the legal centre within reach
    # of it that serves the most places still short.
    set radius $::env(SPARE_PLACE_RADIUS)
    set step 1.0
    while {1} {
        set short {}
        foreach {cell count} [array get ::spare_counts] {
            if {$count < $needed} {
                lappend short $cell
            }
        }
        if {![llength $short]} {
            break
        }
        if {[llength $clusters] > 4 * $grid} {
            error "Spares: [llength $short] places still short after [llength $clusters] clusters"
        }
        set worst [lindex [lsort -integer -command [list apply {{a b} {
            expr {$::spare_counts($a) - $::spare_counts($b)}
        }}] $short] 0]
        lassign [lindex $cell_places $worst] cell_x cell_y
        set short_places {}
        foreach cell $short {
            lassign [lindex $cell_places $cell] x y
            if {abs($x - $cell_x) + abs($y - $cell_y) <= 2 * $radius} {
                lappend short_places [list $x $y]
            }
        }
        set best {}
        set best_served 0
        for {set dx -$radius} {$dx <= $radius} {set dx [expr {$dx + $step}]} {
            set reach [expr {$radius - abs($dx)}]
            for {set dy -$reach} {$dy <= $reach} {set dy [expr {$dy + $step}]} {
                set x [expr {$cell_x + $dx}]
                set y [expr {$cell_y + $dy}]
                if {![spare_centre_legal $x $y]} {
                    continue
                }
                set served 0
                foreach place $short_places {
                    if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $radius} {
                        incr served
                    }
                }
                if {$served > $best_served} {
                    set best [list $x $y]
                    set best_served $served
                }
            }
        }
        if {![llength $best]} {
            error [format "Spares: no legal centre for a cluster within %.1f um of %.1f %.1f" $radius $cell_x $cell_y]
        }
        lappend clusters $best
        spare_cover {*}$best 1
    }

    # Cells
    set index 0
    foreach centre $clusters {
        add_spare_cluster $index {*}$centre
        incr index
    }
    puts [format "Spares: %d clusters, %d on the %.0f by %.0f um grid and %d added where places were short" \
        [llength $clusters] $grid $pitch_x $pitch_y [expr {[llength $clusters] - $grid}]]
    return [llength $clusters]
}

# PROTECTION
# Spare gates are held from the start. Flops are held only once the trees are built,
# because a held flop stops the tree builder.
proc hold_spares {kind} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        set flop [regexp {^(DFF|SDF|ASYNC)} $name]
        if {($kind eq "flops") == $flop} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "Spares: $count spare [expr {$kind eq "flops" ? "flops" : "gates and tie cells"}] held"
}
