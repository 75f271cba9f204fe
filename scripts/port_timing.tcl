# PORT GROUPS
# Ports are grouped by interface prefix and direction. Clock pins are left out, since
# their paths are the clock network.
proc clock_sources {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

proc port_groups {} {
    set clocks [clock_sources]
    set groups {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clocks || $direction ni {input output}} continue
        set interface other
        foreach prefix {cl phy scan} {
            if {[string match ${prefix}_* $name]} {
                set interface $prefix
            }
        }
        set side [expr {$direction eq "input" ? "in" : "out"}]
        dict lappend groups ${interface}_$side $port
    }
    return $groups
}

# MACROS
# The register files' Liberty marks them as memories, not as macros.
proc macros {} {
    set found {}
    foreach cell [get_cells *] {
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            lappend found $cell
        }
    }
    return $found
}

# WORST SLACK
proc worst_slack {paths} {
    set worst none
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Paths from inputs, or to outputs; the ports of one call share a direction.
proc port_paths {ports delay args} {
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        return [find_timing_paths -from $ports -path_delay $delay {*}$args]
    }
    return [find_timing_paths -to $ports -path_delay $delay {*}$args]
}

# PORT CLASSES
# clock: a clock source. constant: held by case analysis. delay: timed from an external
# delay. bound: timed by a delay bound alone (set_max_delay). idle: no path from the
# port reaches a timing check. unconstrained: a path reaches a check untimed.
proc timing_check_pins {} {
    set pins {}
    foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]] {
        dict set pins [get_full_name $pin] 1
    }
    foreach cell [macros] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            dict set pins [get_full_name $pin] 1
        }
    }
    return $pins
}

proc port_class {port clocks} {
    set name [get_full_name $port]
    if {$name in $clocks} {
        return clock
    }
    if {[sta::pin_case_logic_value [sta::find_pin $name]] in {0 1}} {
        return constant
    }
    set paths [port_paths $port max -group_path_count 1]
    if {[worst_slack $paths] ne "none"} {
        if {[get_property $port direction] eq "output"} {
            return delay
        }
        foreach path $paths {
            if {[get_property $path startpoint_clock] ne ""} {
                return delay
            }
        }
        return bound
    }
    set loose [port_paths $port max -unconstrained -group_path_count 1000 -endpoint_path_count 1]
    if {[get_property $port direction] eq "output" && [llength $loose]} {
        return unconstrained
    }
    if {![info exists ::check_pins]} {
        set ::check_pins [timing_check_pins]
    }
    foreach path $loose {
        if {[dict exists $::check_pins [get_full_name [get_property $path endpoint]]]} {
            return unconstrained
        }
    }
    return idle
}

# REPORT
# One line per port, then the worst setup and hold slack of each group at each corner,
# of the paths that the macros launch (macro), and of the whole design (all).
proc report_ports {file corners} {
    set clocks [clock_sources]
    set groups [port_groups]
    set launching [macros]
    foreach name $clocks {
        puts $file "port $name input clock"
    }
    dict for {group ports} $groups {
        foreach port $ports {
            puts $file [format "port %s %s %s" [get_full_name $port] [get_property $port direction] [port_class $port $clocks]]
        }
    }
    foreach corner $corners {
        dict for {group ports} [dict merge $groups {macro {} all {}}] {
            foreach {check delay} {setup max hold min} {
                if {$group eq "all"} {
                    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
                } elseif {$group eq "macro"} {
                    set paths {}
                    if {[llength $launching]} {
                        set paths [find_timing_paths -from $launching -path_delay $delay -scenes $corner -group_path_count 1]
                    }
                } else {
                    set paths [port_paths $ports $delay -scenes $corner -group_path_count 1]
                }
                set worst [worst_slack $paths]
                if {$worst ne "none"} {
                    set worst [format %.3f $worst]
                }
                puts $file "slack $group $corner $check $worst"
            }
        }
    }
}
