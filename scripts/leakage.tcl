source flow/load.tcl

# Leakage of the final layout at the typical and slow corners. It depends on the cells
# alone, so no activity is read.
set ::clock_tree_built 1
load_stage 6_final {typical slow} 0
read_sdc $::env(FUNC_SDC)

foreach corner {typical slow} {
    report_power -corner $corner > $::env(LEAKAGE_OUT).$corner.txt
    set file [open $::env(LEAKAGE_OUT).$corner.txt]
    set total ""
    set macros ""
    foreach line [split [read $file] \n] {
        if {[regexp {^(Total|Macro)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
            set [expr {$group eq "Total" ? "total" : "macros"}] $leakage
        }
    }
    close $file
    if {$total eq "" || $macros eq ""} {
        error "leakage: no total or macro row in the power report at $corner"
    }
    # The register files have a typical view only, so their share is the same at every corner.
    puts [format "FIGURE leakage_%s_mw %.3f" $corner [expr {$total * 1e3}]]
    puts [format "FIGURE leakage_cells_%s_mw %.3f" $corner [expr {($total - $macros) * 1e3}]]

    # Spare cells, where the layout has them (release 2.1).
    set spares [get_cells -quiet spare_*]
    if {[llength $spares]} {
        report_power -corner $corner -instances $spares > $::env(LEAKAGE_OUT).$corner.spares.txt
        set spare_leakage 0.0
        set rows 0
        set file [open $::env(LEAKAGE_OUT).$corner.spares.txt]
        foreach line [split [read $file] \n] {
            if {[regexp {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+spare_} $line -> leakage]} {
                set spare_leakage [expr {$spare_leakage + $leakage}]
                incr rows
            }
        }
        close $file
        if {$rows != [llength $spares]} {
            error "leakage: $rows rows for [llength $spares] spare cells at $corner"
        }
        puts [format "FIGURE leakage_spares_%s_mw %.4f (%d cells)" $corner [expr {$spare_leakage * 1e3}] [llength $spares]]
    }
}
