# SPARE GROUPS
# Sourced by the scan stitching stage, on the global placement. Cells are set in rows at each
# group's place; the legaliser of the detailed placement then moves them to free sites nearby.
source $build_dir/floorplan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_height [expr {$core_y1 - $core_y0}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# MASTERS
# Every spare must be a cell that repair could also have chosen.
proc spare_master {name} {
    foreach pattern $::dont_use {
        if {[string match $pattern $name]} { error "SPARES $name is on the dont_use list ($pattern)" }
    }
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "SPARES no cell $name" }
    return $master
}
set gates {}
set gate_width 0.0
foreach {gate count} $spare_mix {
    set master [spare_master ${gate}_ASAP7_75t_$spare_flavour]
    for {set index 0} {$index < $count} {incr index} {
        lappend gates $master
        set gate_width [expr {$gate_width + [$master getWidth] / double($dbu)}]
    }
}
set tie_high [spare_master $spare_tie_high]
set tie_low [spare_master $spare_tie_low]
set group_lines [expr {int(ceil(($gate_width + 2 * [$tie_low getWidth] / double($dbu)) / $spare_row_length))}]
set group_height [expr {$group_lines * $row_height}]

# KEEP-OUTS
# Macros with their halos, in um.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo_x}] [expr {[$box yMin] / double($dbu) - $macro_halo_y}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo_x}] [expr {[$box yMax] / double($dbu) + $macro_halo_y}]]
}

# The widest stretch of x0..x1 that no keep-out covers between y0 and y1, as {from to}.
proc free_span {x0 x1 y0 y1} {
    set stretches [list [list $x0 $x1]]
    foreach keepout $::keepouts {
        lassign $keepout a0 b0 a1 b1
        if {$b1 <= $y0 || $b0 >= $y1} continue
        set cut {}
        foreach stretch $stretches {
            lassign $stretch from to
            if {$a0 > $from} { lappend cut [list $from [expr {min($to, $a0)}]] }
            if {$a1 < $to} { lappend cut [list [expr {max($from, $a1)}] $to] }
        }
        set stretches $cut
    }
    set best {0 0}
    foreach stretch $stretches {
        if {[lindex $stretch 1] - [lindex $stretch 0] > [lindex $best 1] - [lindex $best 0]} { set best $stretch }
    }
    return $best
}

# The group's place {x0 y0 x1 y1} within x0..x1, centred on y where a keep-out leaves room, else moved
# a row at a time towards the middle of the core.
proc group_place {x0 x1 y} {
    set middle [expr {($::core_y0 + $::core_y1) / 2.0}]
    set step [expr {$y < $middle ? $::row_height : -$::row_height}]
    set need [expr {min($::spare_row_length, $x1 - $x0)}]
    while 1 {
        set y [expr {max($::core_y0, min($::core_y1 - $::group_height, $y - $::group_height / 2.0))}]
        lassign [free_span $x0 $x1 $y [expr {$y + $::group_height}]] from to
        if {$to - $from >= $need} break
        if {abs($y + $::group_height / 2.0 - $middle) < $::row_height} { error "SPARES no room in x $x0 to $x1" }
        set y [expr {$y + $::group_height / 2.0 + $step}]
    }
    set centre [expr {($from + $to) / 2.0}]
    list [expr {$centre - $need / 2.0}] $y [expr {$centre + $need / 2.0}] [expr {$y + $::group_height}]
}

# PORT REGISTERS
# Flops within two gates of the ports that match the pattern: loads of an input, drivers of an
# output. The search stops at flops and clock gates.
proc port_registers_of {pattern} {
    set found {}
    foreach port [$::block getBTerms] {
        if {![string match $pattern [$port getName]]} continue
        set input [expr {[$port getIoType] eq "INPUT"}]
        set nets [list [$port getNet]]
        for {set depth 0} {$depth < 3} {incr depth} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} continue
                foreach pin [$net getITerms] {
                    if {$input ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
                    set inst [$pin getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match SDFH* $master]} {
                        dict set found [$inst getName] [$inst getLocation]
                        continue
                    }
                    if {[string match $::clock_gate_pattern $master]} continue
                    foreach other [$inst getITerms] {
                        if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict values $found]
}
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# GROUP PLACES
# Column groups are lettered from the south (lane0a, lane0b, ...); a port group is named after its
# interface (tx, rx, cx).
set places {}
foreach column $spare_columns {
    lassign $column_box($column) x0 - x1 -
    set letter 0
    foreach share $spare_heights {
        set name $column[string index abcdefghij $letter]
        dict set places $name [group_place $x0 $x1 [expr {$core_y0 + $share * $core_height}]]
        incr letter
    }
}
foreach pattern $spare_ports {
    set registers [port_registers_of $pattern]
    if {![llength $registers]} { error "SPARES no port registers at $pattern" }
    set x [expr {[median [lmap place $registers { lindex $place 0 }]] / double($dbu)}]
    set y [expr {[median [lmap place $registers { lindex $place 1 }]] / double($dbu)}]
    set half [expr {$spare_row_length / 2.0}]
    set x0 [expr {max($core_x0, min($core_x1 - $spare_row_length, $x - $half))}]
    set name [string trimright $pattern _*]
    dict set places $name [group_place $x0 [expr {$x0 + $spare_row_length}] $y]
    puts [format "SPARES %s port registers: %d, median at %.1f %.1f um" $name [llength $registers] $x $y]
}

# The row that holds the point, or NULL.
proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    return NULL
}

# CELLS AND TIES
# Cells fill the group's lines from the south-west, each on a site of its row. Every input is tied
# (see spare_high_inputs) and every output is left open until an ECO uses it.
set created 0
dict for {group place} $places {
    lassign $place x0 y0 x1 y1
    set high [odb::dbNet_create $block spare_${group}_high]
    set low [odb::dbNet_create $block spare_${group}_low]
    set cells [list [list $tie_high tiehi] [list $tie_low tielo]]
    set index 0
    foreach master $gates {
        lappend cells [list $master $index]
        incr index
    }
    set x $x0
    set y $y0
    foreach item $cells {
        lassign $item master suffix
        set width [expr {[$master getWidth] / double($dbu)}]
        if {$x + $width > $x1 && $x > $x0} {
            set x $x0
            set y [expr {$y + $row_height}]
        }
        set row [row_at [expr {round($x * $dbu)}] [expr {round(($y + $row_height / 2.0) * $dbu)}]]
        if {$row eq "NULL"} { error "SPARES group $group: no row at $x $y" }
        lassign [$row getOrigin] row_x row_y
        set site_x [expr {$row_x + round(($x * $dbu - $row_x) / ($site_width * $dbu)) * round($site_width * $dbu)}]
        set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
        $inst setOrient [$row getOrient]
        $inst setLocation $site_x $row_y
        $inst setPlacementStatus PLACED
        foreach pin [$inst getITerms] {
            set mterm [[$pin getMTerm] getName]
            if {$suffix eq "tiehi" && [$pin isOutputSignal]} { $pin connect $high }
            if {$suffix eq "tielo" && [$pin isOutputSignal]} { $pin connect $low }
            if {[$pin isInputSignal]} {
                set level $low
                foreach pattern $spare_high_inputs {
                    if {[string match $pattern [$master getName]]} { set level $high }
                }
                $pin connect $level
            }
        }
        set x [expr {$x + $width}]
        incr created
    }
    puts [format "SPARES group %-8s %d cells at %.1f %.1f to %.1f %.1f um" $group [llength $cells] $x0 $y0 $x1 $y1]
}

# Repair, buffering and the ECO round must leave the spares and their tie nets as they are.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "SPARES [dict size $places] groups, $created cells"
