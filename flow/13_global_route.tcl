source flow/stage.tcl
set clock_tree_built 1
open_stage 12_tree_repair {ss ff} placement
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# GLOBAL ROUTE
# The route stops with an error on any overflow that it cannot remove, which ends the flow here.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/13_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 13_before_repair

# REPAIR ON GLOBAL ROUTES
# Wire loads are now those of the routes; the nets that repair touches are routed again at the end.
global_route -start_incremental
repair_design
layout_hook repair
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
join_regions
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/13_congestion_incremental.rpt

# REPORTS
estimate_parasitics -global_routing
report_stage_timing 13
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/13_electrical.rpt
report_design_area

save_stage 13_global_route
