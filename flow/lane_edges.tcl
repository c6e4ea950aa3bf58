source flow/stage.tcl
open_stage 10_detail_place ss placement
set lane "g_lane\[$::env(LANE_INDEX)\].u_lane."
set period [get_property [get_clocks clk] period]

# REGISTERS AND MACROS
# Inside the lane, or elsewhere in the block; the macros belong to the cache. Paths end at data,
# enable and macro input pins, since scan inputs have only shift paths.
set inside {}
set outside {}
set inside_ends {}
set outside_ends {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|ICG|fakeram)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set cell [get_cells $name]
    set ends {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[regexp {/(D|ENA|wd_in\[\d+\]|addr_in\[\d+\]|ce_in|we_in)$} [get_full_name $pin]]} { lappend ends $pin }
    }
    if {[string first $lane $name] == 0} {
        lappend inside $cell
        lappend inside_ends {*}$ends
    } else {
        lappend outside $cell
        lappend outside_ends {*}$ends
    }
}

# The register or macro pin at the end of a path, without bit indices and cell suffix.
proc group_of {pin} {
    set name [string map [list $::lane {}] [get_full_name $pin]]
    regsub {^g_lane\[(\d+)\]\.u_lane\.} $name {lane \1 } name
    regsub {\$.*$} $name {} name
    regsub -all {\[\d+\]} $name {} name
    return $name
}

# INTO THE LANE
# For the worst path to each register of the lane from outside it, the arrival at the first cell
# of the lane: clock-to-Q, logic and wire of the block up to the lane's own gates.
foreach path [find_timing_paths -path_delay max -from $outside -to $inside_ends -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string first $lane [get_full_name $pin]] == 0} break
    }
    set key "[group_of [get_property $path startpoint]] -> [group_of [get_property $path endpoint]]"
    set arrival [get_property $point arrival]
    if {![info exists edge_in($key)] || $arrival > $edge_in($key)} {
        set edge_in($key) $arrival
    }
}

# OUT OF THE LANE
# For the worst path from each register of the lane to a register or macro outside it, what the
# path needs after the lane's last cell: the rest of its delay and the end's setup, that is the
# period less uncertainty, less the end's required time, plus the arrival there less the arrival
# at the lane's last output.
set uncertainty 22.0
foreach path [find_timing_paths -path_delay max -from $inside -to $outside_ends -group_path_count 100000 -endpoint_path_count 1] {
    set last ""
    foreach point [get_property $path points] {
        if {[string first $lane [get_full_name [get_property $point pin]]] == 0} { set last $point }
    }
    set key "[group_of [get_property $path startpoint]] -> [group_of [get_property $path endpoint]]"
    set need [expr {$period - $uncertainty - [get_property $path required] + [get_property $path arrival] - [get_property $last arrival]}]
    if {![info exists edge_out($key)] || $need > $edge_out($key)} {
        set edge_out($key) $need
    }
}

set report [open $::env(LANE_EDGES_REPORT) w]
puts $report [format "lane %d, clock %.1f ps, ideal clocks, wires from placement, slow corner" $::env(LANE_INDEX) $period]
puts $report "\narrival at the lane's first gate (ps)"
foreach key [lsort [array names edge_in]] {
    puts $report [format "  %7.1f  %s" $edge_in($key) $key]
}
puts $report "\nneeded after the lane's last gate, setup included (ps)"
foreach key [lsort [array names edge_out]] {
    puts $report [format "  %7.1f  %s" $edge_out($key) $key]
}
close $report

# STAGES
source flow/lane_stages.tcl
report_lane_stages $::env(LANE_STAGES_REPORT) $lane
