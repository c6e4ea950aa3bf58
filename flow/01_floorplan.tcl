source flow/stage.tcl

# DESIGN
foreach file $lef_files {
    read_lef $file
}
read_libraries
read_verilog $netlist
link_design $top
read_constraints

# AREAS
# Cell area is taken from the LEF outlines, as placement counts it. Each DFFHQN is counted at the
# size of its SDFH twin, which replaces it after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
foreach unit [concat $west_units $centre_units $east_units u_cache natore_sic] {
    set cell_area($unit) 0.0
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set cell_area(g_lane\[$lane\].u_lane) 0.0
}
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set area [master_area $master]
    if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> flop vt]} {
        set twin [$db findMaster "[dict get $scan_flop_map $flop]_ASAP7_75t_$vt"]
        set growth [expr {[master_area $twin] - $area}]
        set scan_growth [expr {$scan_growth + $growth}]
        set area [expr {$area + $growth}]
        incr flops
    }
    set unit [unit_of [$inst getName]]
    if {![info exists cell_area($unit)]} {
        set unit natore_sic
    }
    set cell_area($unit) [expr {$cell_area($unit) + $area}]
}
set std_area 0.0
foreach unit [array names cell_area] {
    set std_area [expr {$std_area + $cell_area($unit)}]
}

# CORE SIZE
# The core is the fixed outline. The utilization that it gives this netlist is estimated from the
# cells after the scan swap, the taps and the macros. tapcell sets a tap every two tap pitches along
# each row, staggered by one pitch between rows, and one at each end of a row piece; in the bands
# of the top and bottom macros each row is cut into one piece per lane and one more.
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set width $core_width
set height $core_height
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set tap_area [master_area [$db findMaster $tap_cell]]
set lane_master [$db findMaster $lane_macro]
set lookup_master [$db findMaster $lookup_macro]
set macro_height [expr {[$lane_master getHeight] / double($dbu)}]
set band_rows [expr {ceil(($macro_height + $macro_halo_y) / $row_height)}]
set rows [expr {round($height / $row_height)}]
set taps [expr {round(($rows - 2 * $band_rows) * ($width / (2 * $tap_pitch) + 1.5) + 2 * $band_rows * 2 * ($lanes + 1))}]
puts [format "FLOORPLAN cells %.1f um2 (scan growth %.1f um2 over %d flops), macros %.1f um2, taps %d (%.1f um2)" \
    $std_area $scan_growth $flops $macro_area $taps [expr {$taps * $tap_area}]]
puts [format "FLOORPLAN core %.3f x %.3f um = %.1f um2, utilization %.2f%% (planned %.0f%%)" $width $height \
    [expr {$width * $height}] [expr {100 * ($std_area + $taps * $tap_area + $macro_area) / ($width * $height)}] \
    [expr {100 * $utilization}]]

# COLUMNS
# Free area is shared out in proportion to the cells of each column; lane columns also hold their
# two bank macros and the centre column the lookup macro. Cells of the top and of the cache control
# are spread over all columns.
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lookup_width [expr {[$lookup_master getWidth] / double($dbu)}]
set columns [concat west [lmap lane {0 1 2} {format lane%d $lane}] centre [lmap lane {3 4 5} {format lane%d $lane}] east]
set column_cells(west) 0.0
set column_cells(centre) 0.0
set column_cells(east) 0.0
foreach unit $west_units { set column_cells(west) [expr {$column_cells(west) + $cell_area($unit)}] }
foreach unit $centre_units { set column_cells(centre) [expr {$column_cells(centre) + $cell_area($unit)}] }
foreach unit $east_units { set column_cells(east) [expr {$column_cells(east) + $cell_area($unit)}] }
for {set lane 0} {$lane < $lanes} {incr lane} {
    set column_cells(lane$lane) [expr {$cell_area(g_lane\[$lane\].u_lane) + $cell_area(u_cache) / $lanes}]
}
set assigned 0.0
foreach column $columns { set assigned [expr {$assigned + $column_cells($column)}] }
set free_area [expr {$width * $height - $macro_area}]
foreach column $columns {
    set column_width($column) [expr {$free_area * $column_cells($column) / $assigned / $height}]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set column_width(lane$lane) [expr {$column_width(lane$lane) + 2 * $lane_width * $macro_height / $height}]
}
set column_width(centre) [expr {$column_width(centre) + $lookup_width * $macro_height / $height}]

# A row piece beside a macro is either long enough for its own taps or absent, so narrow columns
# are widened at the expense of the lanes. The east strip, beside lane 5's macros, is dropped
# instead if the lanes cannot spare enough; its cells then share lane 5's column.
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_piece [expr {$min_row_piece + 2 * $site_width}]   ;# room for the rows' snap to sites
set lane_least [expr {$lane_width + 2 * $macro_halo_x + $row_piece}]
set least(west) 0.0
set least(centre) $lookup_width
set least(east) 0.0
for {set lane 0} {$lane < $lanes} {incr lane} { set least(lane$lane) $lane_least }
set least(lane0) [expr {$lane_least - $column_width(west)}]
set least(lane3) [expr {$lane_least - $column_width(centre) + $lookup_width}]
proc lane_spare {} {
    set spare 0.0
    foreach column $::columns {
        if {[string match lane* $column]} {
            set spare [expr {$spare + max(0.0, $::column_width($column) - $::least($column))}]
        }
    }
    return $spare
}
if {$column_width(east) < $macro_halo_x + $row_piece} {
    if {[lane_spare] >= $macro_halo_x + $row_piece - $column_width(east)} {
        set least(east) [expr {$macro_halo_x + $row_piece}]
    } else {
        set column_width(lane5) [expr {$column_width(lane5) + $column_width(east)}]
        set column_width(east) 0.0
    }
}
set short 0.0
foreach column $columns {
    if {$column_width($column) < $least($column)} {
        set short [expr {$short + $least($column) - $column_width($column)}]
        set column_width($column) $least($column)
    }
}
set spare [lane_spare]
if {$short > $spare} {
    error "FLOORPLAN columns need $short um more than the lanes can give ($spare um)"
}
foreach column $columns {
    if {[string match lane* $column] && $short > 0} {
        set give [expr {max(0.0, $column_width($column) - $least($column))}]
        set column_width($column) [expr {$column_width($column) - $short * $give / $spare}]
    }
}

# DIE AND ROWS
set core_x $core_margin
set core_y $core_margin
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]] \
    -core_area [list $core_x $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]]
source $platform/openRoad/make_tracks.tcl

# MACRO POSITIONS
# Each lane's macros stand at the east side of its column; x is kept on the site grid. The lookup
# macro abuts the east side of lane 2's even macro.
set plan [open $build_dir/floorplan.tcl w]
puts $plan "# Generated by flow/01_floorplan.tcl from $netlist"
puts $plan [list set core_box [lmap value [list $core_x $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]] { format %.3f $value }]]
set edge $core_x
foreach column $columns {
    set west_edge $edge
    set edge [expr {$column eq "east" ? $core_x + $width : $edge + $column_width($column)}]
    if {[regexp {^lane(\d)$} $column -> lane]} {
        set macro_x [expr {$core_x + floor(($edge - $lane_width - $core_x) / $site_width + 0.5) * $site_width}]
        if {$lane == $lanes - 1 && $column_width(east) == 0.0} {
            set macro_x [expr {$core_x + $width - $lane_width}]
        }
        # Each lane rounds from the last one's rounded edge, so the east strip can lose up to three
        # sites. Lane 5 then steps west until the strip holds its row pieces again.
        if {$lane == $lanes - 1 && $column_width(east) > 0.0} {
            set east_least [expr {max($least(east), $macro_halo_x + $row_piece)}]
            set east_limit [expr {$core_x + floor(($width - $east_least - $lane_width) / $site_width) * $site_width}]
            set macro_x [expr {min($macro_x, $east_limit)}]
        }
        set edge [expr {$macro_x + $lane_width}]
        puts $plan [list set lane_macro_x($lane) [format %.3f $macro_x]]
        if {$lane == 2} {
            puts $plan [list set lookup_macro_x [format %.3f $edge]]
        }
    }
    puts $plan [list set column_box($column) [lmap value [list $west_edge $core_y $edge [expr {$core_y + $height}]] { format %.3f $value }]]
    puts [format "FLOORPLAN column %-6s x %8.3f to %8.3f, cells %8.1f um2" $column $west_edge $edge $column_cells($column)]
}
close $plan

save_stage 01_floorplan
