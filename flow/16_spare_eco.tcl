source flow/stage.tcl
set clock_tree_built 1
read_libraries {ss ff}
read_db $build_dir/15_eco.odb
# The patch routes on M2 to M5 alone, so that the masks of M6 and up stay as release 1.1 has them.
set eco_layers M2-M5
set_routing_layers -signal $eco_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# FUNCTIONAL ECO 1
# Two fixes of the beam-switch sequencer, each made of spare gates of the nearest group; no cell
# is added, moved or resized.
#
# Late lookup. A lookup word that lands in the edge in which a reload engine starts is taken from
# the lookup, not from the entry register that holds it only from that edge on. Each engine's
# coefficient registers take either the lookup word or the head entry through one select net; the
# patch clears that select when the engine starts and the lookup lands on the head:
#     lands = loaded_0 & ~head | loaded_1 & head
#     select_g = select_g & ~(starts_g & lands)
# with an AO22, and for each engine an inverter and an AOI21.
#
# Command after a queued swap. A switch created in the edge after a reload-only switch swapped
# counts 14 edges to its swap in place of 10, which sets bit 2 of its remaining count:
#     after = ev_swap & (head ? ~valid_1 & ~full_0 : ~valid_0 & ~full_1)
#     remaining_k[2] = remaining_k[2] | created_k & after
# with four NOR2 and two NAND2 for after, and for each entry an inverter and two NAND2.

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

# SELECT NETS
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
    puts "ECO engine $engine: select [$select($engine) getName], start [$starts($engine) getName],\
        entry $engine loaded [$loaded($engine) getName]"
}

# The head register's output is inverted (QN); its true value is taken from an inverter on it.
set head_inverted [pin_net [register head] QN]
set head {}
foreach iterm [$head_inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [master_of $inst]]} {
        set head [pin_net $inst Y]
        break
    }
}
if {$head eq ""} { error "ECO no inverter on [$head_inverted getName]" }
puts "ECO head [$head getName], inverted [$head_inverted getName]"

# Registers and enables of the second fix. Every QN output is the inverted register.
foreach entry {0 1} {
    set valid_inverted($entry) [pin_net [register "entry_valid\[$entry\]"] QN]
    set full_inverted($entry) [pin_net [register "entry_full\[$entry\]"] QN]
    set created($entry) [gate_enable [register "entry_full\[$entry\]"]]
    set count_bit($entry) [register "entry_remaining\[[expr {6 * $entry + 2}]\]"]
    set count_data($entry) [pin_net $count_bit($entry) D]
    puts "ECO entry $entry: created [$created($entry) getName], remaining bit 2 data [$count_data($entry) getName]"
}
set swap_inverted [pin_net [register ev_swap] QN]

# SPARE GROUP
# The group nearest to the middle of the pins that the patch reaches.
set points {}
foreach net [list $select(0) $select(1) $starts(0) $starts(1) $loaded(0) $loaded(1) $head $created(0) $created(1) \
        $count_data(0) $count_data(1) $valid_inverted(0) $valid_inverted(1) $full_inverted(0) $full_inverted(1) \
        $swap_inverted] {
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
set best ""
foreach {group cells} $groups {
    set xs [lmap inst $cells { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $cells { lindex [$inst getLocation] 1 }]
    set distance [expr {abs([tcl::mathop::+ {*}$xs] / double([llength $xs]) - $patch_x) \
        + abs([tcl::mathop::+ {*}$ys] / double([llength $ys]) - $patch_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
    }
}
puts [format "ECO patch centre %.1f %.1f um, spare group %s at %.1f um" [expr {$patch_x / double($dbu)}] \
    [expr {$patch_y / double($dbu)}] $best [expr {$best_distance / double($dbu)}]]

# A free gate of the kind from the chosen group: one whose output is still open.
set used {}
proc take_spare {kind} {
    foreach inst [dict get $::groups $::best] {
        if {[lsearch -exact $::used $inst] >= 0} continue
        if {![string match ${kind}_ASAP7_75t_* [master_of $inst]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} continue
        lappend ::used $inst
        return $inst
    }
    error "ECO group $::best has no free $kind"
}

# REWIRING
# The spares' inputs leave their tie nets; every net whose pins change loses its wires.
global_route -start_incremental
set touched {}
set losing {}
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        lappend ::losing $old
        # the spares' tie nets are dont_touch
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

set lands_gate [take_spare AO22x1]
$lands_gate setDoNotTouch 0
set lands [new_net eco1_lands]
wire $lands_gate A1 $loaded(0)
wire $lands_gate A2 $head_inverted
wire $lands_gate B1 $loaded(1)
wire $lands_gate B2 $head
wire $lands_gate Y $lands
foreach engine {0 1} {
    set invert_gate [take_spare INVx2]
    set select_gate [take_spare AOI21x1]
    $invert_gate setDoNotTouch 0
    $select_gate setDoNotTouch 0
    set old_select $select($engine)
    set inverted [new_net eco1_select${engine}_inverted]
    set new_select [new_net eco1_select$engine]
    foreach iterm [$old_select getITerms] {
        if {[$iterm isInputSignal]} { wire [$iterm getInst] [[$iterm getMTerm] getName] $new_select }
    }
    wire $invert_gate A $old_select
    wire $invert_gate Y $inverted
    wire $select_gate A1 $starts($engine)
    wire $select_gate A2 $lands
    wire $select_gate B $inverted
    wire $select_gate Y $new_select
}

# second fix: the count after a queued swap
proc gate {kind name inputs} {
    set inst [take_spare $kind]
    $inst setDoNotTouch 0
    set net [new_net eco1_$name]
    foreach {pin input} $inputs {
        wire $inst $pin $input
    }
    wire $inst Y $net
    return $net
}
set pair(0) [gate NAND2x1 pair0_inverted [list A $valid_inverted(0) B $full_inverted(1)]]
set pair(1) [gate NAND2x1 pair1_inverted [list A $valid_inverted(1) B $full_inverted(0)]]
set head0 [gate NOR2x1 head0_pair [list A $pair(0) B $head]]
set head1 [gate NOR2x1 head1_pair [list A $pair(1) B $head_inverted]]
set either [gate NOR2x1 after_inverted_swap [list A $head0 B $head1]]
set after [gate NOR2x1 after_queued_swap [list A $either B $swap_inverted]]
foreach entry {0 1} {
    set longer [gate NAND2x1 longer$entry [list A $created($entry) B $after]]
    set old_data [gate INVx2 count${entry}_inverted [list A $count_data($entry)]]
    set new_data [new_net eco1_count$entry]
    wire $count_bit($entry) D $new_data
    set inst [take_spare NAND2x1]
    $inst setDoNotTouch 0
    wire $inst A $old_data
    wire $inst B $longer
    wire $inst Y $new_data
}

foreach inst $used {
    $inst setDoNotTouch 1
    puts [format "ECO spare %s (%s) at %.3f %.3f um" [$inst getName] [master_of $inst] \
        {*}[lmap value [$inst getLocation] { expr {$value / double($dbu)} }]]
}
# A net that lost a pin is routed anew; one that only gained pins keeps its wires, and the router
# adds the branch to the new pin. No net that is routed anew may have wires above the patch's layers.
set touched [lsort -unique $touched]
set losing [lsort -unique $losing]
lassign [split $eco_layers -] - eco_top
set eco_top_level [[[$block getTech] findLayer $eco_top] getRoutingLevel]
foreach net $losing {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > $eco_top_level} {
            error "ECO [$net getName] has wires on [$layer getName] and would be routed anew"
        }
    }
    odb::dbWire_destroy $wire
}
puts "ECO [llength $used] spare gates, [llength $touched] nets to route: [lsort [lmap net $touched { $net getName }]]"
puts "ECO routed anew: [lsort [lmap net $losing { $net getName }]]"
global_route -end_incremental

# ROUTING
# Every other signal net is held by dont_touch, so that only the patch's nets are routed.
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
