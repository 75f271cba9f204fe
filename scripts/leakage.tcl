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
}
