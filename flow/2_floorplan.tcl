source flow/load.tcl

load_libraries
read_verilog $::env(FLOW_DIR)/1_synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)
source $::env(RC_SCRIPT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# CORE SIZE
# Flops are counted at the area of the scan twin that replaces them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.)$} $name -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]

# The tallest macro column must fit with a halo above and below.
set halo $::env(MACRO_HALO)
set least_height [expr {$::env(MACRO_STACK_HEIGHT) + 4 * $halo}]
if {$core_height < $least_height} {
    puts "Floorplan: core height raised from [format %.1f $core_height] to $least_height um for the macro columns"
    set core_height $least_height
    set core_width [expr {$core_height / $aspect}]
}

set site_width 0.054
set row_height 0.27
set core_width [snap $core_width [expr {2 * $site_width}]]
set core_height [snap $core_height [expr {2 * $row_height}]]
set margin $::env(CORE_MARGIN)
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, derived core %.3f x %.3f um at %s%%" \
    $cell_area $macro_area $core_width $core_height $::env(CORE_UTILIZATION)]

# FROZEN OUTLINE
# The outline was frozen with the RTL, so a new synthesis cannot move it. The
# derivation above only reports what the starting utilization would give now.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
if {abs($core_width - [snap $core_width [expr {2 * $site_width}]]) > 1e-6 ||
    abs($core_height - [snap $core_height [expr {2 * $row_height}]]) > 1e-6} {
    error "Floorplan: core $core_width x $core_height um is off the site grid"
}
if {$core_height < $least_height} {
    error "Floorplan: core height $core_height um leaves no room for the macro columns ($least_height um)"
}

puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_SCRIPT)

# MACRO GROUPS
# Each group is found by its unit's instance prefix and the master name.
proc find_macros {prefix master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "$prefix.*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

set groups [dict create \
    directory [find_macros u_directory fakeregfile_128x64] \
    forward [find_macros u_return fakeregfile_32x46] \
    staging [find_macros u_staging fakeregfile_128x64] \
    return [find_macros u_return fakeregfile_128x64] \
    crossing [find_macros u_cmd_xing fakeregfile_32x46]]
dict for {group names} $groups {
    puts "Floorplan: $group macros [llength $names]"
}

# MACRO COLUMNS
# R0 has the pins on the west edge and MY on the east edge. Back-to-back pairs stand a
# site apart, which leaves no row between them and keeps their obstructions spaced.
# Columns scale with the core from the plan's 228 um.
set scale [expr {$core_width / $::env(PLAN_WIDTH)}]
set big_width [expr {double([[$db findMaster fakeregfile_128x64] getWidth]) / $dbu}]
set small_width [expr {double([[$db findMaster fakeregfile_32x46] getWidth]) / $dbu}]
set west_start [expr {$margin + $::env(WEST_LOGIC_END) * $scale}]
set west_end [expr {$margin + $::env(WEST_MACROS_END) * $scale}]
set east_start [expr {$margin + $::env(CENTRE_END) * $scale}]
set east_end [expr {$margin + $::env(EAST_MACROS_END) * $scale}]

set pair_step [expr {(ceil($big_width / $site_width) + 1) * $site_width}]
set west_first [expr {$margin + [snap [expr {$west_start - $margin}] $site_width]}]
set west_second [expr {$margin + [snap [expr {$west_end - $margin}] $site_width] - 2 * $pair_step}]
set east_first [expr {$margin + [snap [expr {$east_start - $margin}] $site_width]}]
set crossing_x [expr {$margin + [snap [expr {$east_end - $small_width - $margin}] $site_width]}]

set columns [list \
    [list $west_first R0 {directory 3}] \
    [list [expr {$west_first + $pair_step}] MY {directory 1 forward 4}] \
    [list $west_second R0 {staging 3}] \
    [list [expr {$west_second + $pair_step}] MY {staging 3}] \
    [list $east_first R0 {return 3}] \
    [list [expr {$east_first + $pair_step}] MY {return 3}] \
    [list $crossing_x R0 {crossing 4}]]

set core_middle [expr {$margin + $core_height / 2}]
foreach column $columns {
    lassign $column x orientation takes
    set stack {}
    foreach {group count} $takes {
        set names [dict get $groups $group]
        if {[llength $names] < $count} {
            error "Floorplan: group $group has [llength $names] macros, the column needs $count"
        }
        lappend stack {*}[lrange $names 0 $count-1]
        dict set groups $group [lrange $names $count end]
    }
    set height [expr {-$halo}]
    foreach name $stack {
        set master [[$block findInst $name] getMaster]
        set height [expr {$height + double([$master getHeight]) / $dbu + $halo}]
    }
    set y [expr {$margin + [snap [expr {$core_middle - $height / 2 - $margin}] $row_height]}]
    set column_bottom $y
    foreach name $stack {
        set master [[$block findInst $name] getMaster]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set inst [$block findInst $name]
        $inst setPlacementStatus FIRM
        set y [expr {$y + double([$master getHeight]) / $dbu + $halo}]
    }
    set column_top [expr {$y - $halo}]
    set column_width [expr {double([[[$block findInst [lindex $stack 0]] getMaster] getWidth]) / $dbu}]

    # A via dropped onto one of these pins breaks the spacing to the macro's own supply
    # rails beside it. M5 is blocked along the pin edge, so that the pins are reached on M4.
    set edge [expr {$orientation eq "R0" ? $x : $x + $column_width}]
    odb::dbObstruction_create $block [[$db getTech] findLayer M5] \
        [expr {round(($edge - 0.15) * $dbu)}] [expr {round($column_bottom * $dbu)}] \
        [expr {round(($edge + 0.15) * $dbu)}] [expr {round($column_top * $dbu)}]

    # The strips between a column and the core edge are no place for logic.
    create_blockage -soft -region [list [expr {$x - $halo}] $margin [expr {$x + $column_width + $halo}] $column_bottom]
    create_blockage -soft -region [list [expr {$x - $halo}] $column_top [expr {$x + $column_width + $halo}] [expr {$margin + $core_height}]]
}
dict for {group names} $groups {
    if {[llength $names]} {
        error "Floorplan: [llength $names] $group macros have no column"
    }
}

# Rows stop a halo short of every macro, so no cell can be placed inside a keep-out.
cut_rows -endcap_master $::env(TAP_CELL) -halo_width_x $halo -halo_width_y $halo

# PINS
# Ports are spread evenly along an edge in the order given, alternating over the layers.
proc bus_bits {bus} {
    set bits {}
    foreach port [get_ports -quiet "$bus*"] {
        if {[regexp {^(\w+)\[([0-9]+)\]$} [get_full_name $port] -> base index] && $base eq $bus} {
            lappend bits [list $index [get_full_name $port]]
        }
    }
    if {![llength $bits]} {
        error "Floorplan: bus $bus has no bits"
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc place_edge_pins {names edge layers from to} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die_width [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set side_layers $::env(PIN_LAYERS_SIDE)
set top_layer $::env(PIN_LAYER_TOP)
set edge_clearance 4.0
set middle_gap 3.0
set middle_y [expr {$die_height / 2}]
set middle_x [expr {$die_width / 2}]

# Client requests fill the south half of the west edge and responses the north half.
set client_requests [concat cl_req_valid cl_req_ready [bus_bits cl_req_op] [bus_bits cl_req_addr] [bus_bits cl_req_wdata]]
set client_responses [concat cl_rsp_valid [bus_bits cl_rsp_status] [bus_bits cl_rsp_data] cl_chan_reset]
place_edge_pins $client_requests west $side_layers $edge_clearance [expr {$middle_y - 0.5}]
place_edge_pins $client_responses west $side_layers [expr {$middle_y + 0.5}] [expr {$die_height - $edge_clearance}]

# PHY read data enters south of the clock, commands and write data leave north of it.
set phy_inputs [concat phy_ready phy_rdata_valid [bus_bits phy_rdata]]
set phy_outputs [concat [bus_bits phy_cmd] [bus_bits phy_bank] [bus_bits phy_addr] \
    phy_wdata_valid phy_wdata_phase [bus_bits phy_wdata]]
place_edge_pins $phy_inputs east $side_layers $edge_clearance [expr {$middle_y - $middle_gap}]
place_edge_pins {phy_rst_n phy_clk} east $side_layers [expr {$middle_y - 1}] [expr {$middle_y + 1}]
place_edge_pins $phy_outputs east $side_layers [expr {$middle_y + $middle_gap}] [expr {$die_height - $edge_clearance}]

# Clock, reset and test controls sit at the middle of the north edge. Chain ends are
# spread across the north and south edges, one strip of the core for each chain.
place_edge_pins {scan_clk test_mode core_clk core_rst_n scan_en} north $top_layer \
    [expr {$middle_x - 4}] [expr {$middle_x + 4}]
set chains $::env(SCAN_CHAINS)
set strip [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$margin + ($chain + 0.5) * $strip}]
    if {abs($x - $middle_x) < 6} {
        set x [expr {$x < $middle_x ? $middle_x - 6 : $middle_x + 6}]
    }
    place_edge_pins "scan_in\[$chain\]" north $top_layer $x $x
    place_edge_pins "scan_out\[$chain\]" south $top_layer $x $x
}

save_stage 2_floorplan
