read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells and macros over the supply straps of M7 and above, which would hide them.
set hidden {}
foreach control {Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution 0.25 {*}$hidden $::env(LAYOUT_PNG)
