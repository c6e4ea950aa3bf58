source flow/stage.tcl
open_stage 02_macros
source $build_dir/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# SAMPLE BIT ORDER
# Pins of a sample bus go in order of switching activity, quietest at the group's two ends and
# busiest in the middle, after "An interconnecting bus power optimization method combining
# interconnect wire spacing with wire ordering", section 3.1. In a two's-complement sample the sign
# and upper bits switch least and the LSBs most, so I runs MSB to LSB and Q back from LSB to MSB.
# The paper alternates one field's bits between the two ends; here I and Q take one end each.
proc sample_order {bus base bits} {
    set order {}
    for {set bit [expr {$bits - 1}]} {$bit >= 0} {incr bit -1} {
        lappend order "$bus\[[expr {$base + $bit}]\]"
    }
    for {set bit 0} {$bit < $bits} {incr bit} {
        lappend order "$bus\[[expr {$base + $bits + $bit}]\]"
    }
    return $order
}

# Places the pins in order along one edge, evenly between two coordinates, on the layer's tracks.
proc place_edge {edge pins from to} {
    set count [llength $pins]
    set step [expr {($to - $from) / $count}]
    if {$step < $::pin_pitch_min} {
        error "PINS $count pins do not fit on the $edge edge between $from and $to"
    }
    set layer [expr {$edge in {west east} ? $::pin_layer_x : $::pin_layer_y}]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set origin [expr {[lindex $tracks 0] / double($::dbu)}]
    set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($::dbu)}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_x1 $along] }
            south { set location [list $along 0] }
            north { set location [list $along $::die_y1] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# WEST: TRANSMIT REFERENCE
# Layer 0 at the north end, each layer's I and Q as one group.
set west {tx_tvalid}
for {set layer 0} {$layer < 4} {incr layer} {
    lappend west {*}[sample_order tx_tdata [expr {24 * $layer}] 12]
}
place_edge west [lreverse $west] $core_y0 $core_y1

# EAST: RECEIVE AND CANCELLED STREAMS
# Each receive stream is followed by its cancelled stream, stream 0 at the north end.
set east {rx_tvalid cx_tvalid}
for {set stream 0} {$stream < 4} {incr stream} {
    lappend east {*}[sample_order rx_tdata [expr {32 * $stream}] 16]
    lappend east {*}[sample_order cx_tdata [expr {32 * $stream}] 16]
}
place_edge east [lreverse $east] $core_y0 $core_y1

# NORTH: CLOCK, RESET, CONFIGURATION AND STATUS
# Over the cells between the lookup macro and lane 3's even macro, clock and reset in the middle.
set north [list cfg_tvalid cfg_tlast]
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend north "cfg_tdata\[$bit\]" }
lappend north rst_n clk
for {set bit 0} {$bit < 32} {incr bit} { lappend north "sts_tdata\[$bit\]" }
lappend north sts_tlast sts_tvalid
set lookup_east [expr {$lookup_macro_x + [[[ord::get_db] findMaster $lookup_macro] getWidth] / double($dbu)}]
place_edge north $north [expr {$lookup_east + $macro_halo_x}] [expr {$lane_macro_x(3) - $macro_halo_x}]

# SOUTH: SCAN
# Chain k is stitched within the k-th stripe of the core from the west, so its two pins stand at the
# foot of that stripe. scan_en is in the middle.
set stripe [expr {($core_x1 - $core_x0) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set middle [expr {$core_x0 + ($chain + 0.5) * $stripe}]
    place_edge south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$middle - 0.48}] [expr {$middle + 0.48}]
}
set middle [expr {($core_x0 + $core_x1) / 2}]
place_edge south {scan_en} [expr {$middle - 0.24}] [expr {$middle + 0.24}]

save_stage 03_pins
