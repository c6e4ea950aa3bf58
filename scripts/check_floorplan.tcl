# Holds a placed layout and the flow's settings to the floorplan and scan targets of the plan.
# Run in OpenROAD from the repository root:
#   CHECK_DEF=placed.def [CHECK_UTIL_DEF=before_repair.def] [CHECK_ONLY="macros pin_sides"] \
#       openroad -exit scripts/check_floorplan.tcl
# Any failed or unrunnable check ends the run with an error.

source flow/settings.tcl

# TARGETS
set target_utilization 0.62
set utilization_margin 0.01
set outline_margin 0.001         ;# um, a database unit
set column_share 0.6             ;# least share of a lane's cells within its own column
set target_chains 16
set chain_balance 0.01           ;# longest over shortest chain, less one
set top_signal_layer M7
set power_only_layers {M8 M9}

set failures 0
set checks {utilization outline pin_sides pin_layers pin_order macros columns keepouts scan layers}
set only [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : $checks}]
foreach check $only {
    if {$check ni $checks} { error "no check $check" }
}
proc wanted {args} {
    foreach check $args {
        if {$check in $::only} { return 1 }
    }
    return 0
}
proc judge {check ok detail} {
    if {![wanted $check]} return
    puts [format "CHECK %-12s %s  %s" $check [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

# LAYOUT
foreach file $lef_files {
    read_lef $file
}
proc load {def} {
    if {![file exists $def]} { error "no layout $def" }
    read_def $def
}
if {![info exists ::env(CHECK_DEF)]} { error "CHECK_DEF names no layout" }
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc box_um {box} { lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $v } }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# UTILIZATION
# Placed cells, taps and macros over the core, on the layout before repair when one is given.
if {[wanted utilization]} {
    set def [expr {[info exists ::env(CHECK_UTIL_DEF)] ? $::env(CHECK_UTIL_DEF) : $::env(CHECK_DEF)}]
    load $def
    set block [[$db getChip] getBlock]
    set area 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
        set area [expr {$area + [master_area [$inst getMaster]]}]
        if {![$inst isPlaced]} { incr unplaced }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {$area / $core_area}]
    judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin && $unplaced == 0}] \
        [format "%.2f%% of %.1f um2 in [file tail $def], target %.0f%% +- %.1f; %d unplaced" \
            [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}] $unplaced]
    odb::dbChip_destroy [$db getChip]
}

load $::env(CHECK_DEF)
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1

# OUTLINE
# The core is the fixed outline of the settings, and the die adds the margin on every side.
if {[wanted outline]} {
    set want [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    set ok 1
    foreach value [list $core_x0 $core_y0 $core_x1 $core_y1] wanted $want {
        if {abs($value - $wanted) > $outline_margin} { set ok 0 }
    }
    foreach value [list $die_x0 $die_y0 $die_x1 $die_y1] wanted [list 0 0 [expr {$core_width + 2 * $core_margin}] \
        [expr {$core_height + 2 * $core_margin}]] {
        if {abs($value - $wanted) > $outline_margin} { set ok 0 }
    }
    judge outline $ok [format "core %.3f x %.3f um at (%.3f, %.3f), die %.3f x %.3f um, fixed core %.3f x %.3f um" \
        [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0 \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $core_width $core_height]
}

# PINS
# Every port on its side and on a signal layer; sample buses in order of activity, receive and
# cancelled streams interleaved.
proc side_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [box_um $box] x0 y0 x1 y1
    if {$x0 <= $::die_x0} { return west }
    if {$x1 >= $::die_x1} { return east }
    if {$y0 <= $::die_y0} { return south }
    if {$y1 >= $::die_y1} { return north }
    return inside
}
proc pin_along {name} {
    set bterm [$::block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {[side_of $bterm] in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}
}
# True if the pins, sorted along their edge, run I MSB to LSB and then Q LSB to MSB, either way round.
proc sample_in_order {bus base bits} {
    set names {}
    for {set bit [expr {$bits - 1}]} {$bit >= 0} {incr bit -1} { lappend names "$bus\[[expr {$base + $bit}]\]" }
    for {set bit 0} {$bit < $bits} {incr bit} { lappend names "$bus\[[expr {$base + $bits + $bit}]\]" }
    set sorted [lmap item [lsort -integer -index 1 [lmap name $names { list $name [pin_along $name] }]] { lindex $item 0 }]
    expr {$sorted eq $names || $sorted eq [lreverse $names]}
}
if {[wanted pin_sides pin_layers pin_order]} {
    set wrong {}
    set high {}
    set top_level [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        switch -glob $name {
            tx_* { set want west }
            rx_* - cx_* { set want east }
            cfg_* - sts_* - clk - rst_n { set want north }
            scan_* { set want south }
            default { set want none }
        }
        if {[llength [$bterm getBPins]] == 0} {
            lappend wrong "$name unplaced"
            continue
        }
        set side [side_of $bterm]
        if {$side ne $want} { lappend wrong "$name on $side, not $want" }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high $name }
            }
        }
    }
    judge pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "all ports on their edges"}]
    judge pin_layers [expr {![llength $high]}] [expr {[llength $high] ? "above $top_signal_layer: [lrange $high 0 9]" : "all ports on $top_signal_layer or below"}]

    set unordered {}
    for {set layer 0} {$layer < 4} {incr layer} {
        if {[$block findBTerm "tx_tdata\[0\]"] eq "NULL"} {
            lappend unordered "no tx_tdata"
            break
        }
        if {![sample_in_order tx_tdata [expr {24 * $layer}] 12]} { lappend unordered "tx layer $layer" }
    }
    set streams {}
    for {set stream 0} {$stream < 4} {incr stream} {
        foreach bus {rx_tdata cx_tdata} {
            if {[$block findBTerm "$bus\[0\]"] eq "NULL"} {
                lappend unordered "no $bus"
                continue
            }
            if {![sample_in_order $bus [expr {32 * $stream}] 16]} { lappend unordered "$bus stream $stream" }
            lappend streams [list "$bus $stream" [pin_along "$bus\[[expr {32 * $stream}]\]"]]
        }
    }
    set sequence [lmap item [lsort -integer -index 1 $streams] { lindex $item 0 }]
    set interleaved [concat {*}[lmap stream {0 1 2 3} { list "rx_tdata $stream" "cx_tdata $stream" }]]
    if {$sequence ne $interleaved && $sequence ne [lreverse $interleaved]} { lappend unordered "streams not interleaved" }
    judge pin_order [expr {![llength $unordered]}] [expr {[llength $unordered] ? [join $unordered "; "] : "sample buses by activity, streams interleaved"}]
}

# MACROS
# Lane m's macros share a column, lanes west to east; even on top (R0), odd at the bottom (MX);
# the lookup macro on the north edge between lanes 2 and 3.
set edge_gap 0.1                 ;# flush with a core edge within a track step
set lane_x {}
set macro_boxes {}
if {[wanted macros keepouts]} {
    set faults {}
    set found 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni [list $lane_macro $lookup_macro]} continue
        incr found
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend macro_boxes [list $x0 $y0 $x1 $y1]
        set orient [$inst getOrient]
        set name [string map {\\ {}} [$inst getName]]
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} { lappend faults "$name not fixed" }
        if {$master eq $lookup_macro} {
            set lookup [list $x0 $x1]
            if {$core_y1 - $y1 > $edge_gap} { lappend faults "$name not on the north edge" }
            if {$orient in {R90 R270 MXR90 MYR90}} { lappend faults "$name turned ($orient)" }
            continue
        }
        if {![regexp {g_bank\[(\d+)\]\.u_bank_(even|odd)\.} $name -> lane parity]} {
            lappend faults "$name has no lane and parity"
            continue
        }
        if {$parity eq "even"} {
            if {$orient ne "R0"} { lappend faults "$name is $orient, not R0" }
            if {$core_y1 - $y1 > $edge_gap} { lappend faults "$name not at the top of its column" }
        } else {
            if {$orient ne "MX"} { lappend faults "$name is $orient, not MX" }
            if {$y0 - $core_y0 > $edge_gap} { lappend faults "$name not at the bottom of its column" }
        }
        dict lappend lane_x $lane $x0
    }
    if {$found != 2 * $lanes + 1} { lappend faults "$found macros, not [expr {2 * $lanes + 1}]" }
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {![dict exists $lane_x $lane] || [llength [dict get $lane_x $lane]] != 2} {
            lappend faults "lane $lane lacks a macro"
            continue
        }
        lassign [dict get $lane_x $lane] a b
        if {abs($a - $b) > 0.001} { lappend faults "lane $lane macros in two columns ($a, $b)" }
        lappend order $a
    }
    if {$order ne [lsort -real $order]} { lappend faults "lanes not west to east: $order" }
    if {[info exists lookup] && [llength $order] == $lanes} {
        lassign $lookup x0 x1
        if {$x0 < [lindex $order 2] || $x1 > [lindex $order 3]} { lappend faults "lookup macro not between lanes 2 and 3" }
    }
    foreach first $macro_boxes {
        foreach second $macro_boxes {
            if {$first eq $second} continue
            lassign $first a0 b0 a1 b1
            lassign $second c0 d0 c1 d1
            if {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1} { lappend faults "macros overlap at $first" }
        }
    }
    judge macros [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "13 macros in lane columns, R0 over MX, lookup on the north edge"}]
}

# COLUMNS
# A lane's column runs from the east side of the previous lane's macros (the core's west edge for
# lane 0) to the east side of its own; most of the lane's cells must lie there.
if {[wanted columns]} {
    set faults {}
    set shares {}
    if {[llength $order] == $lanes} {
        set lane_width [um [[$db findMaster $lane_macro] getWidth]]
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set from [expr {$lane == 0 ? $core_x0 : [lindex $order [expr {$lane - 1}]] + $lane_width}]
            set to [expr {[lindex $order $lane] + $lane_width}]
            set inside($lane) 0
            set count($lane) 0
            set bounds($lane) [list $from $to]
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            for {set column 0} {$column < $lanes} {incr column} {
                lassign $bounds($column) from to
                if {$x >= $from && $x < $to} {
                    set used($column) [expr {[info exists used($column)] ? $used($column) + ($x1 - $x0) * ($y1 - $y0) : ($x1 - $x0) * ($y1 - $y0)}]
                }
            }
            if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} continue
            incr count($lane)
            lassign $bounds($lane) from to
            if {$x >= $from && $x < $to} { incr inside($lane) }
        }
        set macro_area [expr {2 * $lane_width * [um [[$db findMaster $lane_macro] getHeight]]}]
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set share [expr {$count($lane) ? double($inside($lane)) / $count($lane) : 0.0}]
            lassign $bounds($lane) from to
            set density [expr {[info exists used($lane)] ? $used($lane) / (($to - $from) * ($core_y1 - $core_y0) - $macro_area) : 0.0}]
            lappend shares [format "%.0f%% (cells %.0f%% of free area)" [expr {100 * $share}] [expr {100 * $density}]]
            if {$share < $column_share} { lappend faults [format "lane %d: %.0f%% of %d cells in its column" $lane [expr {100 * $share}] $count($lane)] }
        }
    } else {
        lappend faults "lane macros not found"
    }
    judge columns [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "lane cells in their own columns: [join $shares {, }]"}]
}

# KEEP-OUTS
# No cell inside a macro's halo, and no row piece beside a macro too short for its taps.
if {[wanted keepouts]} {
    set in_halo {}
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
    set keepouts [lmap box $macro_boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] a0 b0 a1 b1
        list [expr {$a0 - $halo_x}] [expr {$b0 - $halo_y}] [expr {$a1 + $halo_x}] [expr {$b1 + $halo_y}]
    }]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        foreach box $keepouts {
            lassign $box a0 b0 a1 b1
            if {[$cell xMin] < $a1 && $a0 < [$cell xMax] && [$cell yMin] < $b1 && $b0 < [$cell yMax]} {
                lappend in_halo [$inst getName]
                break
            }
        }
    }
    set short 0
    foreach row [$block getRows] {
        if {[um [[$row getBBox] dx]] < $min_row_piece} { incr short }
    }
    judge keepouts [expr {![llength $in_halo] && !$short}] \
        "[llength $in_halo] cells in macro halos [lrange $in_halo 0 4]; $short row pieces under $min_row_piece um"
}

# SCAN
# Each chain is traced from scan_in[k] through buffers and inverters, SI to QN, to scan_out[k].
proc master_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} { return flop }
    if {[regexp {^(BUF|INV|HB)} $name]} { return repeater }
    return other
}
# Pins of the given name that a net reaches through repeaters.
proc reached {net pin_name} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin_name && $pin_name ne ""} {
                lappend found $iterm
            } elseif {[master_kind $inst] eq "repeater"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            }
        }
        if {$pin_name eq ""} { foreach bterm [$net getBTerms] { lappend found $bterm } }
    }
    return $found
}
if {[wanted scan]} {
    set faults {}
    set instances [llength [$block getInsts]]
    set lengths {}
    set on_chain 0
    for {set chain 0} {$chain < $target_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} { lappend faults "no scan_in\[$chain\]"; continue }
        set net [$port getNet]
        set length 0
        set last ""
        while 1 {
            set next [reached $net SI]
            if {[llength $next] == 0} break
            if {[llength $next] > 1} { lappend faults "chain $chain forks after $length flops"; break }
            set last [[lindex $next 0] getInst]
            set net [[$last findITerm QN] getNet]
            incr length
            if {$length > $instances} { lappend faults "chain $chain loops"; break }
        }
        set ends [lmap bterm [reached $net ""] { $bterm getName }]
        if {"scan_out\[$chain\]" ni $ends} { lappend faults "chain $chain does not reach scan_out\[$chain\]" }
        if {$last ne "" && [string match *u_sync* [$last getName]] && "rst_n" in [lmap b [reached [[$last findITerm D] getNet] ""] { $b getName }]} {
            lappend faults "chain $chain ends on the synchroniser's first stage"
        }
        lappend lengths $length
        incr on_chain $length
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[master_kind $inst] eq "flop"} { incr flops }
    }
    # The SRAM hold flop is the one plain flop, kept off the chains by the scan swap.
    set plain [lmap inst [$block getInsts] { expr {[string match DFF* [[$inst getMaster] getName]] ? [string map {\\ {}} [$inst getName]] : [continue]} }]
    set hold [lsearch -all -inline $plain $scan_hold_flop]
    if {[llength $hold] != 1} { lappend faults "[llength $hold] plain flops match $scan_hold_flop, not one" }
    if {[llength $plain] > [llength $hold]} { lappend faults "[expr {[llength $plain] - [llength $hold]}] flops without scan" }
    if {$on_chain != $flops} { lappend faults "$on_chain of $flops scan flops on chains" }
    if {[llength $lengths] == $target_chains && [tcl::mathfunc::min {*}$lengths] > 0} {
        set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths] - 1}]
        if {$spread > $chain_balance} { lappend faults [format "chains differ by %.1f%%" [expr {100 * $spread}]] }
    } else {
        lappend faults "[llength $lengths] chains, not $target_chains"
    }
    set enables [llength [reached [[$block findBTerm scan_en] getNet] SE]]
    set gates 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SE] ne "NULL"} { incr gates }
    }
    if {$enables != $gates} { lappend faults "scan_en reaches $enables of $gates SE pins" }
    judge scan [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "$target_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, scan_en at all $gates SE pins"}]
}

# LAYERS
# Signals stay on M7 and below in the flow's settings; the upper layers hold only supply wires.
if {[wanted layers]} {
    set faults {}
    lassign [split $signal_layers -] low high
    if {$high ne $top_signal_layer} { lappend faults "signal layers $signal_layers" }
    lassign [split $clock_layers -] low high
    if {$high ne $top_signal_layer} { lappend faults "clock layers $clock_layers" }
    if {$grid_top_pins ne [lindex $power_only_layers end]} { lappend faults "supply pins on $grid_top_pins" }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[[$box getTechLayer] getName] in $power_only_layers} { lappend faults "[$net getName] on [[$box getTechLayer] getName]" }
            }
        }
    }
    judge layers [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "signals $signal_layers, clock $clock_layers, supply pins on $grid_top_pins"}]
}

if {$failures} {
    error "FAIL $failures checks"
}
puts "PASS floorplan and scan"
