source flow/stage.tcl
open_stage 06_scan_swap
source $build_dir/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# LANE REGIONS
# Each lane's cells are held to its own column. The strips west and east of the lanes and the
# centre column stay free for the other units.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign $column_box(lane$lane) x0 y0 x1 y1
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group($lane) [odb::dbGroup_create $region lane$lane]
}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
        $group($lane) addInst $inst
    }
}

# GLOBAL PLACEMENT
# Timing-driven, with the netlist left as synthesised: buffering and sizing wait for the repair
# stage, so that the chains are stitched on the cells that synthesis made.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

save_stage 07_global_place
