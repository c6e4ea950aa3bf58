source flow/stage.tcl
open_stage 10_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# TRIAL GLOBAL ROUTE
# Routing demand of the legal placement, before the clock tree; nothing is saved.
set reports $build_dir/reports
file mkdir $reports
global_route -allow_congestion -verbose -congestion_report_file $reports/10_congestion.rpt
