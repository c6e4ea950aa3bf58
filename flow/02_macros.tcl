source flow/stage.tcl
open_stage 01_floorplan
source $build_dir/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# M4 TRACKS
# The SRAM pins are M4 stubs on the west edge, at the M4 pitch, so each macro is set where its pins
# land on M4 tracks: one step of the track pitch at most from flush with the core edge.
set m4 [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $m4]
lassign [$grid getGridY] track_origin next_track
set track_step [expr {$next_track - $track_origin}]
proc pin_offset {master orient} {
    set box [[lindex [[$master findMTerm addr_in\[0\]] getMPins] 0] getGeometry]
    set centre [expr {([[lindex $box 0] yMin] + [[lindex $box 0] yMax]) / 2}]
    expr {$orient eq "MX" ? [$master getHeight] - $centre : $centre}
}
# The nearest y above (up) or below (down) the given one that puts the pins on tracks.
proc on_track {y master orient direction} {
    set pin [expr {$y + [pin_offset $master $orient] - $::track_origin}]
    set off [expr {$pin % $::track_step}]
    if {$off == 0} { return $y }
    expr {$direction eq "up" ? $y + $::track_step - $off : $y - $off}
}
proc place {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "MACRO %-40s %-3s at %8.3f %8.3f" [$inst getName] $orient \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# LANE MACROS
# Lane m's even macro tops its column (R0) and its odd macro closes it at the bottom (MX), both at
# the column's east side, so their west-facing pins open onto the lane's own cells.
set placed 0
foreach inst [find_instances $lane_macro] {
    if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank_(even|odd)\.} [$inst getName] -> lane parity]} {
        error "MACRO [$inst getName]: no lane and parity in its name"
    }
    set master [$inst getMaster]
    set x [expr {round($lane_macro_x($lane) * $dbu)}]
    if {$parity eq "even"} {
        set y [on_track [expr {round($core_y1 * $dbu) - [$master getHeight]}] $master R0 down]
        place $inst $x $y R0
    } else {
        set y [on_track [expr {round($core_y0 * $dbu)}] $master MX up]
        place $inst $x $y MX
    }
    incr placed
}

# LOOKUP MACRO
# It stands on the north edge in the centre column, against the east side of lane 2's even macro.
# It is mirrored (MY) so that its pins face the cells of the centre column rather than that macro.
foreach inst [find_instances $lookup_macro] {
    set master [$inst getMaster]
    set x [expr {round($lookup_macro_x * $dbu)}]
    set y [on_track [expr {round($core_y1 * $dbu) - [$master getHeight]}] $master MY down]
    place $inst $x $y MY
    incr placed
}
if {$placed != 2 * $lanes + 1} {
    error "MACRO placed $placed macros, expected [expr {2 * $lanes + 1}]"
}

save_stage 02_macros
