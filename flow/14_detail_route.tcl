source flow/stage.tcl
set clock_tree_built 1
open_stage 13_global_route {ss ff} placement
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# FILL
# Every gap in the rows takes a filler before routing, so that the router checks the final rows.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $reports/14_detail_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
if {![file exists $drc_report]} {
    close [open $drc_report w]
}

# The database and DEF are written ahead of any extraction, which drops the router's patches.
save_stage 14_detail_route
