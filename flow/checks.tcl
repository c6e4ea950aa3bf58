source flow/stage.tcl
set stage $::env(CHECK_STAGE)
set clock_tree_built 1
open_stage $stage {ss} placement
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set results [open $reports/${stage}_checks.txt w]

# PLACEMENT AND MACROS
# Every instance is placed; macros stay where the floorplan put them.
set unplaced 0
set macros 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr macros }
}
puts $results "unplaced $unplaced"
puts $results "macros_moved $macros"

# SUPPLIES
# Every supply pin of every instance is on its net, and each supply net is one piece.
set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr unconnected
            puts "SUPPLY [$inst getName]/[[$pin getMTerm] getName] is on no net"
        }
    }
}
puts $results "supply_pins_unconnected $unconnected"
foreach net {VDD VSS} {
    puts $results "grid_broken_$net [catch {check_power_grid -net $net -error_file $reports/${stage}_grid_$net.rpt}]"
}

# ROUTING
# A signal net with two or more pins and no wire is unrouted; the router's own markers are counted
# from its report, by rule and layer.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "ROUTE [$net getName] is not routed"
    }
}
puts $results "unrouted_nets $unrouted"

# NETS THAT NOTHING READS
set unread 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    set loads 0
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} { incr loads }
    }
    if {!$loads && [llength [$net getITerms]]} {
        incr unread
        puts "NET [$net getName] is read by nothing"
    }
}
puts $results "unread_nets $unread"

# THRESHOLD VOLTAGES
# The share of SLVT among the standard cells, fill and taps left out.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in [concat $fill_cells $tap_cell]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
puts $results [format "slvt_share %.2f" [expr {100.0 * $slvt / $cells}]]
puts $results "cells $cells"
set markers {}
set drc_file $reports/${stage}_drc.rpt
if {![file exists $drc_file]} { error "CHECK no router report $drc_file" }
set file [open $drc_file]
set rule ""
while {[gets $file line] >= 0} {
    if {[regexp {violation type: (.*)$} $line -> rule]} { set rule [string map {" " _} [string trim $rule]] }
    if {[regexp {on Layer (\S+)} $line -> layer]} { dict incr markers rules/$rule/$layer }
}
close $file
dict for {item count} $markers {
    puts $results "route_drc $item $count"
}
puts $results "route_drc_total [tcl::mathop::+ 0 {*}[dict values $markers]]"
close $results
