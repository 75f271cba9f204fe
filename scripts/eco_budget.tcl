# Setup cost of a metal-only fix at SS: one spare gate put into a net, with the wire
# from the net's driver to a cluster 25 um away and the wire back to the load. Each
# driver of the list drives the same load with and without the spare, and the wire
# goes in as its capacitance on the nets and its Elmore delay on top. The output gives
# the added delay for each driver and their mean.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

set spare $::env(ECO_SPARE)
set drivers $::env(ECO_DRIVERS)
set load_cell $::env(ECO_LOAD)
set distance $::env(ECO_DISTANCE)
set net_cap $::env(ECO_NET_CAP)

# WIRE
# The mean signal layer of the kit's wire model, in kohm and fF per um.
set wire_r 0.0323151
set wire_c 0.173323
set leg_c [expr {$wire_c * $distance}]
set leg_r [expr {$wire_r * $distance}]

# NETLIST
# One path per driver without the spare, one with it. Unused inputs of the gates are
# tied so that the timed input passes.
proc tied_pins {master timed} {
    set pins {}
    set cell [get_lib_cells */$master]
    foreach port [get_lib_pins -of_objects $cell] {
        set name [get_property $port name]
        if {[get_property $port direction] ne "input" || $name eq $timed} {
            continue
        }
        lappend pins $name
    }
    return $pins
}

proc sensitising_value {master pin} {
    switch -glob -- $master {
        AO* { expr {[string match A* $pin] ? "hi" : "lo"} }
        OA* { expr {[string match A* $pin] ? "lo" : "hi"} }
        NAND* - AND* { return hi }
        NOR* - OR* { return lo }
        default { return hi }
    }
}

proc instance {master name input output} {
    set pins [list ".[lindex [tied_input_name $master] 0]($input)"]
    foreach pin [tied_pins $master [lindex [tied_input_name $master] 0]] {
        lappend pins ".$pin\([sensitising_value $master $pin])"
    }
    set out [get_property [lindex [get_lib_pins -of_objects [get_lib_cells */$master] -filter "direction == output"] 0] name]
    lappend pins ".$out\($output)"
    return "  $master $name ([join $pins {, }]);"
}

proc tied_input_name {master} {
    foreach port [get_lib_pins -of_objects [get_lib_cells */$master]] {
        if {[get_property $port direction] eq "input"} {
            return [get_property $port name]
        }
    }
}

set lines [list "module eco_budget (input a, [join [lmap d $drivers { string cat "output y_${d}_0, output y_${d}_1" }] {, }]);"]
lappend lines "  wire hi, lo;" "  TIEHIx1_ASAP7_75t_R tie_high (.H(hi));" "  TIELOx1_ASAP7_75t_R tie_low (.L(lo));"
foreach driver $drivers {
    lappend lines "  wire n_${driver}_0, n_${driver}_1, s_${driver};"
    lappend lines [instance $driver d_${driver}_0 a n_${driver}_0]
    lappend lines [instance $load_cell l_${driver}_0 n_${driver}_0 y_${driver}_0]
    lappend lines [instance $driver d_${driver}_1 a n_${driver}_1]
    lappend lines [instance $spare s_${driver} n_${driver}_1 s_${driver}]
    lappend lines [instance $load_cell l_${driver}_1 s_${driver} y_${driver}_1]
}
lappend lines "endmodule"
set path [file join $::env(ECO_OUT) eco_budget.v]
set file [open $path w]
puts $file [join $lines \n]
close $file
read_verilog $path
link_design eco_budget

# CONDITIONS
set_units -time ps -capacitance fF
set_input_transition $::env(ECO_INPUT_SLEW) [get_ports a]
set_timing_derate -late 1.05
set_load 1.0 [get_ports y_*]
foreach driver $drivers {
    set_load $net_cap [get_nets n_${driver}_0]
    set_load [expr {$net_cap + $leg_c}] [get_nets n_${driver}_1]
    set_load $leg_c [get_nets s_${driver}]
}

# COST
# Arrivals are read once the timing graph stands.
report_checks -unconstrained > /dev/null
proc worst_arrival {instance} {
    set worst 0.0
    set pin [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
    foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

set spare_pin_cap [get_property [get_lib_pins */$spare/[tied_input_name $spare]] capacitance]
set load_pin_cap [get_property [get_lib_pins */$load_cell/[tied_input_name $load_cell]] capacitance]
set elmore [expr {1.05 * ($leg_r * ($leg_c / 2 + $spare_pin_cap) + $leg_r * ($leg_c / 2 + $load_pin_cap))}]
set total 0.0
puts [format "ECO budget: spare %s, %.0f um each way, %.2f fF and %.2f kohm a leg, Elmore %.1f ps" \
    $spare $distance $leg_c $leg_r $elmore]
foreach driver $drivers {
    set before [worst_arrival l_${driver}_0]
    set after [worst_arrival l_${driver}_1]
    if {$before <= 0 || $after <= 0} {
        error "ECO budget: no path through driver $driver"
    }
    set added [expr {$after - $before + $elmore}]
    set total [expr {$total + $added}]
    puts [format "ECO budget: driver %-22s before %6.1f ps after %6.1f ps added %6.1f ps" $driver $before [expr {$after + $elmore}] $added]
}
puts [format "ECO budget: mean %.1f ps over %d drivers" [expr {$total / [llength $drivers]}] [llength $drivers]]
