source flow/stage.tcl
open_stage 10_detail_place {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well before the registers
# that they exchange data with. Their clock pins are taken off here and joined to the register tree
# of their own clock gate once it is built.
set sram_clocks {}
foreach inst [concat [find_instances $lane_macro] [find_instances $lookup_macro]] {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# Port registers whose clock lands beyond the window around the mean at some corner are moved along
# their own branch. A late one takes its clock from the input of the buffer that drives it, or its
# clock gate does, if the gate drives it directly; an early one gets a buffer in front of its clock
# pin. No register changes its gate. Parasitics are estimated from the placement.
proc align_port_clocks {{rounds 3}} {
    set block [ord::get_db_block]
    set registers [port_registers]
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set offsets [port_clock_offsets $registers]
        set moved 0
        set touched {}
        dict for {inst side} $registers {
            set offsets_here [lmap corner $::corners { dict get $offsets $corner $inst }]
            set late [tcl::mathfunc::max {*}$offsets_here]
            set early [tcl::mathfunc::min {*}$offsets_here]
            set room 10.0
            if {$late > $::port_clock_window && $early > -$::port_clock_window + $room} {
                set pin [[$block findInst $inst] findITerm CLK]
                set driver [[driver_of [$pin getNet]] getInst]
                if {[string match ICG* [[$driver getMaster] getName]]} {
                    set pin [$driver findITerm CLK]
                    set driver [[driver_of [$pin getNet]] getInst]
                }
                if {![string match BUF* [[$driver getMaster] getName]] || $pin in $touched} continue
                set upstream [[$driver findITerm A] getNet]
                # A register hung straight on a gate's output loads a net sized for one buffer: the
                # routed layout had 147 ps of clock slew there. It stays on its buffer instead.
                if {[llength [$upstream getBTerms]] == 0 && [$pin getInst] eq [$block findInst $inst]
                    && [string match ICG* [[[[driver_of $upstream] getInst] getMaster] getName]]} continue
                lappend touched $pin
                $pin disconnect
                $pin connect $upstream
                incr moved
            } elseif {$early < -$::port_clock_window && $late < $::port_clock_window - $room} {
                set pin [[$block findInst $inst] findITerm CLK]
                lassign [$pin getAvgXY] found x y
                set dbu [$block getDbUnitsPerMicron]
                insert_buffer -buffer_cell $::port_clock_buffer -load_pins [get_pins $inst/CLK] \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name port_clock -net_name port_clock
                incr moved
            }
        }
        puts "PORTS round $round: $moved port register clocks moved"
        if {!$moved} break
    }
}

# LANE REGIONS
# The tree's buffers belong to no region, and the legaliser keeps them out of the lane regions, so
# with the regions in place every lane's branch was built in the strips between the columns: wires
# of up to 70 um to the registers, and one lane clocked 120 ps after the others. The regions are
# taken off while the tree is built and set again from the same boxes after it.
set lane_regions {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend lane_regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# CLOCK GATE MERGE
# Synthesis gives each enable one gate for every five or six registers (3,162 gates for 379
# enables). A gate's clock pin takes 2.19 fF, four and a half times a register's, and switches at
# every edge of its unit's clock whatever its own enable: in release 1.2 the gates took 6.33 of
# 41.21 mW at full load, besides the leaf buffers that drive them. The gates of one enable (same
# enable, clock and test enable) are merged here into one gate for each cluster of their registers.
# The test enable counts by its source, since scan_en reaches the gates through hundreds of
# buffers. Clusters halve along their longer side until they hold at most $gate_merge_sinks
# registers within $gate_merge_span um, which a gate drives without a buffer behind it, and the
# kept gate stands at their centre. Gates that the RTL instantiates, those whose output clocks an
# SRAM and those whose enable comes from an input port stay as they are. A port gate's enable has
# the port's budget alone, and a merged one, nearer the root, missed it by 27.6 ps.

# The net behind a chain of buffers and inverters, with the chain's polarity, or the input port
# that drives it.
proc source_of {net} {
    set inverted 0
    while {1} {
        if {[llength [$net getBTerms]] > 0} { return [list port [[lindex [$net getBTerms] 0] getName] $inverted] }
        set driver [driver_of $net]
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} { return [list net [$net getName] $inverted] }
        if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
proc merge_clock_gates {max_sinks max_span skip_nets} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set groups [dict create]
    set before 0
    foreach inst [find_instances ICG*] {
        if {![string match {*clockgate$*} [$inst getName]]} continue
        incr before
        set gclk [[$inst findITerm GCLK] getNet]
        if {[$gclk getName] in $skip_nets} continue
        set enable [[$inst findITerm ENA] getNet]
        if {[lindex [source_of $enable] 0] eq "port"} continue
        set key [list [$enable getName] [[[$inst findITerm CLK] getNet] getName] [source_of [[$inst findITerm SE] getNet]]]
        dict lappend groups $key $inst
    }
    set removed 0
    set largest 0
    foreach {key gates} $groups {
        if {[llength $gates] < 2} continue
        set sinks {}
        foreach gate $gates {
            foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
                if {[$pin isOutputSignal]} continue
                lassign [$pin getAvgXY] found x y
                lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
        set clusters [split_sinks $sinks $max_sinks $max_span]
        if {[llength $clusters] >= [llength $gates]} continue
        set free $gates
        foreach cluster $clusters {
            set cx 0.0
            set cy 0.0
            foreach sink $cluster {
                set cx [expr {$cx + [lindex $sink 1]}]
                set cy [expr {$cy + [lindex $sink 2]}]
            }
            set cx [expr {$cx / [llength $cluster]}]
            set cy [expr {$cy / [llength $cluster]}]
            # the free gate nearest the centre serves the cluster
            set best ""
            foreach gate $free {
                lassign [$gate getLocation] gx gy
                set d [expr {abs($gx / double($dbu) - $cx) + abs($gy / double($dbu) - $cy)}]
                if {$best eq "" || $d < $best} { lassign [list $d $gate] best kept }
            }
            set free [lsearch -all -inline -not -exact $free $kept]
            set net [[$kept findITerm GCLK] getNet]
            foreach sink $cluster {
                set pin [lindex $sink 0]
                if {[$pin getNet] ne $net} {
                    $pin disconnect
                    $pin connect $net
                }
            }
            $kept setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
            $kept setPlacementStatus PLACED
            set largest [expr {max($largest, [llength $cluster])}]
        }
        foreach gate $free {
            set net [[$gate findITerm GCLK] getNet]
            if {[llength [$net getITerms]] > 1} { error "CLOCK GATE [$gate getName] still drives registers" }
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts [format "CLOCK GATES merged: %d synthesized gates, %d removed, %d left, largest cluster %d registers" \
        $before $removed [expr {$before - $removed}] $largest]
}
proc split_sinks {sinks max_sinks max_span} {
    set xs [lmap s $sinks { lindex $s 1 }]
    set ys [lmap s $sinks { lindex $s 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $max_sinks && max($dx, $dy) <= $max_span} {
        return [list $sinks]
    }
    if {[llength $sinks] < 2} { return [list $sinks] }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1] $max_sinks $max_span] \
                   [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}
merge_clock_gates $gate_merge_sinks $gate_merge_span [lmap item $sram_clocks { [lindex $item 1] getName }]

# PORT CLOCK GATES
# A gate whose enable is an input port, through buffers alone, sits above its registers in the tree,
# so the enable has the port's budget less the gate's own branch. The SLVT gate of the same size
# takes 48 ps of setup at SS where the RVT one takes 70; the routed layout missed by 9.4 ps on
# rx_tvalid with the RVT gates. The gates are swapped before the tree, so that it is balanced on
# their delays, and again after it, because the tree sizes gates with the RVT cells.
proc swap_port_gates {} {
    set db [ord::get_db]
    foreach inst [find_instances ICG*_R] {
        set net [[$inst findITerm ENA] getNet]
        while {[llength [$net getBTerms]] == 0} {
            set cell [[driver_of $net] getInst]
            if {![string match BUF* [[$cell getMaster] getName]]} break
            set net [[$cell findITerm A] getNet]
        }
        if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} continue
        regsub {_R$} [[$inst getMaster] getName] {_SL} faster
        $inst swapMaster [$db findMaster $faster]
        puts "PORT GATE [$inst getName] on [[lindex [$net getBTerms] 0] getName]: $faster"
    }
}
swap_port_gates

# TREE
estimate_parasitics -placement
# Synthesis gives every clock gate the smallest size; the tree may size them up for their loads.
# Without a skew limit the tree builder may skew branches on purpose for the data paths, which it
# judges before repair; the limit keeps the tree balanced to the target.
unset_dont_use $clock_gate_sizes
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_slew -max_sink_slew $clock_sink_slew -max_skew $clock_skew

foreach item $lane_regions {
    lassign $item name x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    odb::dbGroup_create $region $name
}
join_regions
swap_port_gates

# SRAMS ON THE REGISTER TREE
# Each SRAM joins a net of its own gate's branch, followed through the tree's buffers and inverters
# only, never through another gate, and of the gate's own polarity. A chain of repeaters runs from
# that net's driver to the pin. The net is the one whose arrival, with the chain's delay, lands
# nearest the mean arrival at the registers at SS, so that far macros tap the branch nearer its root.
proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}
}
proc branch_nets {root} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {$net ne $root && !$inverted} {
            lappend found $net
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isOutputSignal] || ![is_tree_cell $inst]} continue
            set flip [string match *INV* [[$inst getMaster] getName]]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    return $found
}

# From here on the constraints' helpers measure the built tree.
set clock_tree_built 1
estimate_parasitics -placement
set target [mean_clock_arrival clk ss]
set dbu [$block getDbUnitsPerMicron]
foreach item $sram_clocks {
    lassign $item inst root
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach net [branch_nets $root] {
        set driver [driver_of $net]
        lassign [$driver getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        set miss [expr {abs($arrival + [lindex $sram_clock_delay 0] + [lindex $sram_clock_delay 1] * $distance - $target)}]
        if {$best eq "" || $miss < $best} {
            lassign [list $miss $net $x $y $distance $arrival] best leaf driver_x driver_y length start
        }
    }
    if {$best eq ""} {
        error "CLOCK [$inst getName]: no net under [$root getName]"
    }
    dict set taps $inst [list $leaf $driver_x $driver_y $length $start]
}

# The first repeater stands beside the pin, the last beside the driver and the others on the line
# between, so that the tap net carries the repeaters' inputs and no long wire. With the last one up
# to 50 um from the driver, the twelve bank chains loaded the cache gate's root net and clocked the
# cache's registers 7 ps after every other register.
dict for {inst tap} $taps {
    lassign $tap leaf driver_x driver_y length start
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    $pin connect $leaf
    set count [expr {int(ceil($length / $sram_clock_step)) + 1}]
    set load [get_pins "[$inst getName]/clk"]
    for {set step 0} {$step < $count} {incr step} {
        set x [expr {($pin_x + ($driver_x - $pin_x) * $step / double($count - 1)) / $dbu - ($step == 0 ? 1.0 : 0.0)}]
        set y [expr {($pin_y + ($driver_y - $pin_y) * $step / double($count - 1)) / $dbu}]
        set repeater [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load -location [list $x $y] \
            -buffer_name sram_clock -net_name sram_clock]
        set load [get_pins "[get_full_name $repeater]/A"]
    }
    puts [format "CLOCK %-40s on %-34s at %5.1f ps, %5.1f um away, %d repeaters" [$inst getName] [$leaf getName] \
        $start $length $count]
}

# PORT REGISTERS
# Registers at the ports are held near the mean arrival at every corner, where their budgets count.
align_port_clocks 5

# LEGALISATION
join_regions
detailed_placement

# PORT BUDGETS BEHIND THE TREE
# The constraints are read again, so that the port delays count from the tree's mean arrival.
read_constraints placement

# REPORTS
# The SRAM clock pins against the mean arrival at the registers, at each corner.
set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/11_sram_clock.rpt w]
foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    puts $summary [format "%s mean register arrival %.1f" $corner $mean]
    foreach item $sram_clocks {
        set pin [get_pins "[[lindex $item 0] getName]/clk"]
        with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
        puts $summary "  [[lindex $item 0] getName] $text"
    }
}
close $summary
report_clock_latency > $reports/11_clock.rpt
report_clock_skew >> $reports/11_clock.rpt
report_clock_skew -hold >> $reports/11_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/11_clock.rpt
report_stage_timing 11
report_port_clocks 11

save_stage 11_clock_tree
