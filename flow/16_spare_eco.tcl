source flow/stage.tcl
set clock_tree_built 1
read_libraries {ss ff}
read_db $build_dir/15_eco.odb
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# FUNCTIONAL ECO 1
# Two fixes of the beam-switch sequencer, made of spare gates of the nearest groups; no cell is
# added, moved or resized, and no wire above M5 changes.
#
# Late lookup. A lookup word that lands in the edge in which a reload engine starts is taken from
# the lookup, not from the entry register that holds it only from that edge on. Each engine's
# coefficient registers take either the lookup word or the head entry through one select net; the
# patch clears that select when the engine starts and the lookup lands on the head entry:
#     lands = ~head & loaded_0 | head & loaded_1
#     select_g = select_g & ~(start & engine_g & lands)
#
# Command after a queued swap. A switch created in the edge after a reload-only switch swapped
# counts 14 edges to its swap in place of 10, which sets bit 2 of its remaining count:
#     after = ev_swap & (head ? ~valid_1 & ~full_0 : ~valid_0 & ~full_1)
#     remaining_k[2] = remaining_k[2] | created_k & after
#
# The patch taps only nets that have no wire above M5, and routes on M2 to M5, so that the masks of
# M6 and up stay as release 1.1 has them. Where an enable's net reaches M6 or M7, its complement is
# taken from the inputs of the gate that drives it.
set eco_layers M2-M5
lassign [split $eco_layers -] - eco_top
set eco_top_level [[$tech findLayer $eco_top] getRoutingLevel]

# QUERIES
# Instances by name, with the escapes of the netlist writer taken out.
set inst_by_name {}
foreach inst [$block getInsts] {
    dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}
proc register {name} {
    set pattern [string map {\[ \\[ \] \\]} "u_switch.$name"]\$_*
    set matches [dict filter $::inst_by_name key $pattern]
    if {[dict size $matches] != 1} { error "ECO register u_switch.$name: [dict size $matches] matches" }
    return [lindex [dict values $matches] 0]
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc master_of {inst} { [$inst getMaster] getName }

# The highest routing level that a net's wire reaches.
proc top_level {net} {
    set top 0
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}
proc low {net} { expr {[top_level $net] <= $::eco_top_level} }

# The enable of the clock gate that clocks a register, through the tree's buffers.
proc gate_enable {register} {
    set net [pin_net $register CLK]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "ECO no clock gate ahead of [$register getName]" }
        if {[string match ICG* [master_of $driver]]} { return [pin_net $driver ENA] }
        set net [pin_net $driver A]
    }
}

# The nets that a register's data input reads one gate back, each traced back through the
# buffers and inverters that repair put in.
proc select_candidates {register} {
    set found {}
    set mux [driver_of [pin_net $register D]]
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        while {[set driver [driver_of $net]] ne "NULL" && [string match {[BI][UN][FV]*} [master_of $driver]]} {
            set net [pin_net $driver A]
        }
        dict set found [$net getName] $net
    }
    return $found
}

# SELECT NETS AND ENABLES
# The select of engine g is the one net that the data inputs of all its 27 registers read, directly
# or through buffers and inverters.
set engine_bits {even_slot 5 odd_slot 5 weight 16 good 1}
foreach engine {0 1} {
    set common {}
    set first 1
    foreach {field width} $engine_bits {
        for {set bit [expr {$engine * $width}]} {$bit < ($engine + 1) * $width} {incr bit} {
            set candidates [select_candidates [register "engine_$field\[$bit\]"]]
            if {$first} {
                set common $candidates
                set first 0
            } else {
                set common [dict filter $common script {name net} { dict exists $candidates $name }]
            }
        }
    }
    if {[dict size $common] != 1} { error "ECO engine $engine: select nets [dict keys $common]" }
    set select($engine) [lindex [dict values $common] 0]
    set starts($engine) [gate_enable [register "engine_bank\[$engine\]"]]
    set loaded($engine) [gate_enable [register "entry_even_slot\[[expr {5 * $engine}]\]"]]
}
foreach entry {0 1} {
    set valid_inverted($entry) [pin_net [register "entry_valid\[$entry\]"] QN]
    set full_inverted($entry) [pin_net [register "entry_full\[$entry\]"] QN]
    set created($entry) [gate_enable [register "entry_full\[$entry\]"]]
    set count_bit($entry) [register "entry_remaining\[[expr {6 * $entry + 2}]\]"]
    set count_data($entry) [pin_net $count_bit($entry) D]
}
# Every QN output is the inverted register.
set head_inverted [pin_net [register head] QN]
set swap_inverted [pin_net [register ev_swap] QN]

# SPARE GROUPS
# Groups by distance from the middle of the pins that the patch reaches; each gate is taken from
# the nearest group that still has one of its kind.
set points {}
foreach net [list $select(0) $select(1) $starts(0) $starts(1) $loaded(0) $loaded(1) $head_inverted $created(0) \
        $created(1) $count_data(0) $count_data(1) $valid_inverted(0) $valid_inverted(1) $full_inverted(0) \
        $full_inverted(1) $swap_inverted] {
    foreach iterm [$net getITerms] {
        lappend points [$iterm getAvgXY]
    }
}
set patch_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
set patch_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / double([llength $points])}]
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_(tiehi|tielo|\d+)$} [$inst getName] -> group suffix]} continue
    dict lappend groups $group $inst
}
set distances {}
foreach {group cells} $groups {
    set xs [lmap inst $cells { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $cells { lindex [$inst getLocation] 1 }]
    lappend distances [list $group [expr {(abs([tcl::mathop::+ {*}$xs] / double([llength $xs]) - $patch_x) \
        + abs([tcl::mathop::+ {*}$ys] / double([llength $ys]) - $patch_y)) / $dbu}]]
}
set group_order [lmap item [lsort -real -index 1 $distances] { lindex $item 0 }]
puts [format "ECO patch centre %.1f %.1f um, nearest groups %s" [expr {$patch_x / double($dbu)}] \
    [expr {$patch_y / double($dbu)}] [lrange [lsort -real -index 1 $distances] 0 2]]

set used {}
proc take_spare {kind} {
    foreach group $::group_order {
        foreach inst [dict get $::groups $group] {
            if {[lsearch -exact $::used $inst] >= 0} continue
            if {![string match ${kind}_ASAP7_75t_* [master_of $inst]]} continue
            if {[[$inst findITerm Y] getNet] ne "NULL"} continue
            lappend ::used $inst
            $inst setDoNotTouch 0
            return $inst
        }
    }
    error "ECO no free $kind in any group"
}

# REWIRING
# The spares' inputs leave their tie nets. Each new net is named after the signal it carries.
global_route -start_incremental
set touched {}
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        # the spares' tie nets are dont_touch
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}
proc tap {net} {
    if {![low $net]} { error "ECO [$net getName] has wires above $::eco_top" }
    return $net
}
proc gate {kind name inputs} {
    set inst [take_spare $kind]
    set net [odb::dbNet_create $::block eco1_$name]
    $net setSigType SIGNAL
    foreach {pin input} $inputs {
        wire $inst $pin $input
    }
    wire $inst Y $net
    return $net
}

# The complement of an enable: the input of the inverter that drives it, else its own net through a
# spare inverter, else a NAND of the inputs of the AND2 that drives it; each without wires above M5.
proc complement {net name} {
    set driver [driver_of $net]
    set kind [master_of $driver]
    if {[string match INV* $kind] && [low [pin_net $driver A]]} { return [pin_net $driver A] }
    if {[low $net]} { return [gate INVx2 $name [list A $net]] }
    if {[string match AND2* $kind]} {
        return [gate NAND2x1 $name [list A [tap [pin_net $driver A]] B [tap [pin_net $driver B]]]]
    }
    error "ECO [$net getName] reaches above $::eco_top, and its driver $kind gives no complement here"
}

# late lookup
# The start comes late in the cycle, so it enters the last gate ahead of each select's own buffers:
# select_g = ~(start & engine_g & lands | ~select_g). The two engines' start enables are AND2 gates
# of the start and the engine's own term, engine_next or its complement.
set head [gate INVx2 head [list A [tap $head_inverted]]]
set lands [gate OAI22x1 lands [list A1 $head A2 [complement $loaded(0) loaded0_inverted] \
    B1 $head_inverted B2 [complement $loaded(1) loaded1_inverted]]]
set lands_inverted [gate INVx2 lands_inverted [list A $lands]]
foreach engine {0 1} {
    set driver [driver_of $starts($engine)]
    if {![string match AND2* [master_of $driver]]} { error "ECO start enable $engine is driven by [master_of $driver]" }
    set inputs($engine) [list [pin_net $driver A] [pin_net $driver B]]
}
set start [lmap net $inputs(0) { expr {[lsearch -exact $inputs(1) $net] >= 0 ? $net : [continue]} }]
if {[llength $start] != 1} { error "ECO the start enables share [llength $start] inputs" }
foreach engine {0 1} {
    set own($engine) [lsearch -inline -exact -not $inputs($engine) $start]
}
foreach engine {0 1} {
    set old_select [tap $select($engine)]
    set loads [lmap iterm [$old_select getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    # the other engine's term is the complement of this one's
    set armed [gate NOR2x1 armed$engine [list A [tap $own([expr {1 - $engine}])] B $lands_inverted]]
    set select_inverted [gate INVx2 select${engine}_inverted [list A $old_select]]
    set new_select [gate AOI21x1 select$engine [list A1 [tap $start] A2 $armed B $select_inverted]]
    foreach iterm $loads {
        wire [$iterm getInst] [[$iterm getMTerm] getName] $new_select
    }
}

# command after a queued swap
set pair(0) [gate NAND2x1 pair0_inverted [list A [tap $valid_inverted(0)] B [tap $full_inverted(1)]]]
set pair(1) [gate NAND2x1 pair1_inverted [list A [tap $valid_inverted(1)] B [tap $full_inverted(0)]]]
set head0 [gate NOR2x1 head0_pair [list A $pair(0) B $head]]
set head1 [gate NOR2x1 head1_pair [list A $pair(1) B $head_inverted]]
set either [gate NOR2x1 after_inverted_swap [list A $head0 B $head1]]
set after [gate NOR2x1 after_queued_swap [list A $either B [tap $swap_inverted]]]
set after_inverted [gate INVx2 after_queued_swap_inverted [list A $after]]
foreach entry {0 1} {
    set old_data [tap $count_data($entry)]
    set created_inverted [complement $created($entry) created${entry}_inverted]
    set data_inverted [gate INVx2 count${entry}_inverted [list A $old_data]]
    set new_data [odb::dbNet_create $block eco1_count$entry]
    $new_data setSigType SIGNAL
    wire $count_bit($entry) D $new_data
    set inst [take_spare OAI21x1]
    wire $inst A1 $created_inverted
    wire $inst A2 $after_inverted
    wire $inst B $data_inverted
    wire $inst Y $new_data
}

foreach inst $used {
    $inst setDoNotTouch 1
    puts [format "ECO spare %s (%s) at %.3f %.3f um" [$inst getName] [master_of $inst] \
        {*}[lmap value [$inst getLocation] { expr {$value / double($dbu)} }]]
}

# A net whose pins changed loses its wires and is routed anew; none reaches above M5.
set touched [lsort -unique $touched]
foreach net $touched {
    if {![low $net]} { error "ECO [$net getName] has wires above $eco_top" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO [llength $used] spare gates, [llength $touched] nets to route: [lsort [lmap net $touched { $net getName }]]"
global_route -end_incremental

# ROUTING
# Every other signal net is held by dont_touch, and the patch's nets keep to M2 to M5.
set held 0
set kept {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept $net
        continue
    }
    if {[$net isSpecial] || [lsearch -exact $touched $net] >= 0} continue
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    $net setDoNotTouch 1
    incr held
}
puts "ECO $held nets held"
set eco_route_nets [lmap net $touched { $net getName }]
layout_hook eco_route
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $reports/16_spare_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
if {![file exists $drc_report]} {
    close [open $drc_report w]
}
foreach net [$block getNets] {
    $net setDoNotTouch [expr {[lsearch -exact $kept $net] >= 0 || [string match spare_* [$net getName]]}]
}

save_stage 16_spare_eco
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/16_spare_eco.v
