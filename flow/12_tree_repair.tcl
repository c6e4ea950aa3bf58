source flow/stage.tcl
set clock_tree_built 1
open_stage 11_clock_tree {ss ff} placement
set_routing_layers -signal $signal_layers -clock $clock_layers

# ELECTRICAL REPAIR
# The tree's buffers push cells aside, which lengthens some data nets.
repair_design

# SETUP AND HOLD
# Both corners are loaded, so each repair sees the worse of SS and FF. scan_en is left open (see
# constraints/func.sdc), so shift paths through the scan muxes and gate enables get hold repair too.
# The delay cells that the platform bars are freed for hold alone.
layout_hook repair
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# LEGALISATION
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage_timing 12
report_clock_latency > $build_dir/reports/12_clock.rpt
report_clock_skew >> $build_dir/reports/12_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/12_electrical.rpt
report_design_area

save_stage 12_tree_repair
