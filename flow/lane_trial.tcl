source flow/stage.tcl
set top sic_lane
set sdc_file constraints/lane_trial.sdc
set reports $build_dir/reports
file mkdir $reports

# DESIGN
foreach file $lef_files {
    read_lef $file
}
read_libraries
read_verilog $netlist
link_design $top
read_constraints

# COLUMN
# The die is lane 2's column of release 2.0's floorplan, full core height and the block's margin
# on every side.
set column_width 36.666          ;# 679 sites
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $column_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[[$db findMaster $tap_cell] getWidth] / double($dbu)}]

# BANK MACROS
# The lane's even and odd macro belong to the cache, so the lane's netlist has neither. Each is set
# in as an instance without nets where the block's floorplan puts it: east side of the column, even
# macro on top (R0), odd macro at the bottom (MX). The trial does not route, so their y is not
# moved onto the M4 tracks.
set master [$db findMaster $lane_macro]
set macro_x [expr {$core_x0 + floor(($column_width - [$master getWidth] / double($dbu)) / $site_width) * $site_width}]
set even [odb::dbInst_create $block $master u_bank_even]
$even setOrient R0
$even setLocation [expr {round($macro_x * $dbu)}] [expr {round($core_y1 * $dbu) - [$master getHeight]}]
$even setPlacementStatus FIRM
set odd [odb::dbInst_create $block $master u_bank_odd]
$odd setOrient MX
$odd setLocation [expr {round($macro_x * $dbu)}] [expr {round($core_y0 * $dbu)}]
$odd setPlacementStatus FIRM

# PINS
# Read data enters at the macros' own rd_out pins, just west of each macro. The neighbour lanes
# face the west and east edges, and the central units reach the east edge between the macros.
proc pin_beside {port macro pin} {
    set box [[$macro findITerm $pin] getBBox]
    set x [expr {([$box xMin] - 0.5 * $::dbu) / double($::dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    place_pin -pin_name $port -layer $::pin_layer_x -location [list $x $y] -pin_size {0.096 0.024}
}
for {set bit 0} {$bit < 32} {incr bit} {
    pin_beside "reload_even_a\[$bit\]" $even "rd_out\[$bit\]"
    pin_beside "reload_even_b\[$bit\]" $even "rd_out\[[expr {$bit + 32}]\]"
    pin_beside "reload_odd_a\[$bit\]" $odd "rd_out\[$bit\]"
    pin_beside "reload_odd_b\[$bit\]" $odd "rd_out\[[expr {$bit + 32}]\]"
}

set between_y0 [expr {[[$odd getBBox] yMax] / double($dbu) + $macro_halo_y}]
set between_y1 [expr {[[$even getBBox] yMin] / double($dbu) - $macro_halo_y}]
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}
set_io_pin_constraint -region left:* -pin_names [port_names {token_in_* history_in[*] sum_in_*}]
set_io_pin_constraint -region right:$between_y0-$between_y1 -pin_names [port_names {token_out_* history_out[*] sum_out_*
    error_in[*] row_* reload_valid_* reload_slot_* reload_bank reload_weight[*] wake switch_wake rst}]
set_io_pin_constraint -region top:* -pin_names [port_names clk]
set_io_pin_constraint -region bottom:* -pin_names [port_names scan_en]
# Over 400 ports share the 78 um between the macros, so the east edge takes every second M4 track
# rather than the block's four.
place_pins -hor_layers $pin_layer_x -ver_layers $pin_layer_y -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance $tap_pitch -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $min_row_piece * $dbu} continue
    foreach inst [find_instances $tap_cell] {
        if {[$box overlaps [[$inst getBBox] getBox]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbRow_destroy $row
    incr removed
}
puts "TAPS [llength [find_instances $tap_cell]] taps, $removed short row pieces removed"

# SCAN FLOPS
# As the block's scan swap: each DFFHQN becomes the SDFH of the same size and threshold, with SI
# and SE left open, since the chains are not stitched here.
set swapped 0
foreach inst [find_instances DFFHQNx*] {
    regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flop suffix
    set twin [$db findMaster "[dict get $scan_flop_map $flop]$suffix"]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    incr swapped
}
puts "SCAN $swapped flops swapped"

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "FLOORPLAN core %.3f x %.3f um, cells and taps %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $column_width $core_height $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($column_width * $core_height)}]]

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
estimate_parasitics -placement
report_worst_slack -max > $reports/global_place_timing.rpt
report_tns >> $reports/global_place_timing.rpt

# REPAIR
# As the block's repair stage, without port buffers: the lane's ports are nets inside the block.
# LANE_REPAIR_HOOK=1 gives this repair the settings of the block's later repair steps.
if {[info exists ::env(LANE_REPAIR_HOOK)] && $::env(LANE_REPAIR_HOOK)} {
    layout_hook repair
}
repair_design
estimate_parasitics -placement
repair_timing -setup

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose

# PLACED TIMING
# Ideal clocks, wires estimated from placement, at the slow corner.
estimate_parasitics -placement
report_worst_slack -max > $reports/placed_timing.rpt
report_tns >> $reports/placed_timing.rpt
report_checks -path_delay max -group_path_count 50 -format end >> $reports/placed_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/placed_paths.rpt
report_design_area

# WORST PATHS BY STAGE
source flow/lane_stages.tcl
report_lane_stages $reports/placed_stages.rpt ""

# THRESHOLD VOLTAGES
# Share of each threshold voltage among the standard cells, taps left out.
foreach flavour {R L SL} {
    set count($flavour) 0
    set flavour_area($flavour) 0.0
}
set cells 0
set cells_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        incr count($flavour)
        set flavour_area($flavour) [expr {$flavour_area($flavour) + $size}]
    }
    incr cells
    set cells_area [expr {$cells_area + $size}]
}
set summary [open $reports/placed_summary.rpt w]
puts $summary [format "cells %d, %.1f um2 (taps and macros left out)" $cells $cells_area]
foreach flavour {R L SL} {
    puts $summary [format "%-3s %7d cells %5.1f%% %9.1f um2" $flavour $count($flavour) \
        [expr {100.0 * $count($flavour) / $cells}] $flavour_area($flavour)]
}
close $summary

write_db $build_dir/lane_trial.odb
write_def $build_dir/lane_trial.def
