source flow/settings.tcl
foreach file $lef_files {
    read_lef $file
}
read_def $::env(PICTURE_DEF)

# ROUTED LAYOUT
# Cells, macros, pins and signal wires; the power grid is hidden, since its upper straps would
# cover everything.
set options {}
foreach option {{Nets/Power false} {Nets/Ground false}} {
    lappend options -display_option $option
}
save_image -resolution 0.5 {*}$options $build_dir/routed.png
