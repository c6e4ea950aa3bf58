source flow/settings.tcl
foreach file $lef_files {
    read_lef $file
}
read_def $build_dir/10_detail_place.def

# PLACEMENT
# Cells, macros and pins, with nets and the power grid hidden.
set plain {{Nets/Signal false} {Nets/Power false} {Nets/Ground false} {Nets/Clock false}}
set options {}
foreach option $plain {
    lappend options -display_option $option
}
save_image -resolution 0.12 {*}$options $build_dir/placed.png

# CONGESTION ESTIMATE
# Routing demand from the placement alone (RUDY), before any routing.
save_image -resolution 0.12 {*}$options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $build_dir/placed_rudy.png
