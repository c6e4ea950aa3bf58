source flow/stage.tcl
set stage $::env(GATE_STAGE)
set corner $::env(GATE_CORNER)
set gate_build $::env(GATE_BUILD)
set out $::env(GATE_OUT)
set name ${stage}_${corner}
file mkdir $out

# DESIGN
# Mode func as sign-off takes it, with scan_en held low. The placed stage is timed as the placement
# stages time it, with ideal clocks and wires estimated from placement; the routed stage as
# flow/timing.tcl times it, on its extraction with propagated clocks.
read_libraries $corner
read_db $gate_build/$stage.odb
if {[info exists ::env(GATE_TIMED_DEF)] && $::env(GATE_TIMED_DEF) ne ""} {
    write_def $::env(GATE_TIMED_DEF)
}
source $platform/setRC.tcl
set routed [expr {$stage eq "15_eco"}]
if {$routed} {
    set clock_tree_built 1
    set spef $gate_build/$stage.spef
    read_spef $spef
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
read_sdc constraints/func.sdc

set period [get_property [get_clocks clk] period]
if {abs($period - 666.6) > 0.05} { error "GATE clk has a period of $period ps, not 666.6 ps (GRADE 1500)" }

# PARASITICS
# Nets with loads and no annotation, which the timer would take as bare pins.
proc unannotated_nets {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text]} { error "GATE cannot read the annotation report" }
    set nets {}
    foreach line [lrange [split $text \n] 1 end] {
        set pin_name [string trim $line]
        if {$pin_name eq "" || [string match Found* $pin_name]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {$net eq ""} { set net [get_nets -quiet -of_objects [get_ports -quiet $pin_name]] }
        if {$net eq ""} { error "GATE no net at unannotated driver $pin_name" }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads} { lappend nets [get_full_name $net] }
    }
    return $nets
}
if {$routed} {
    set missing [unannotated_nets]
    if {[llength $missing]} {
        error "GATE [llength $missing] nets with loads have no parasitics, such as [lrange $missing 0 4]"
    }
}

# NAMES
# An endpoint or startpoint is grouped by its unit and by the name stem of its register: bit and
# generate indices become [*] and the suffix that synthesis gives a register goes. A macro or clock
# gate keeps the pin, a register drops it unless it is a scan pin.
proc unit_name {pin_name} {
    if {[string first / $pin_name] < 0} { return top }
    set unit [unit_of [file dirname $pin_name]]
    expr {$unit eq "natore_sic" ? "top" : $unit}
}

proc stem {pin_name} {
    set pin_name [string map {\\ {}} $pin_name]
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return [regsub -all {\[\d+\]} $pin_name {[*]}]
    }
    set inst [regsub {\$_.*$} [string range $pin_name 0 [expr {$slash - 1}]] {}]
    set pin [string range $pin_name [expr {$slash + 1}] end]
    set text [expr {$pin in {D Q QN CLK} ? $inst : "$inst/$pin"}]
    return [regsub -all {\[\d+\]} $text {[*]}]
}

proc endpoint_kind {pin} {
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] < 0} { return port }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    switch -glob -- $master {
        fakeram* { return sram }
        ICG* { return clock_gate }
        SDF* - DFF* { return [expr {[file tail $pin_name] eq "D" ? "register" : "scan_in"}] }
        default { return other }
    }
}

proc is_hold_cell {cell} {
    expr {[regexp {^hold\d+$} [get_full_name $cell]] || [string match HB*xp67_* [get_property $cell ref_name]]}
}

proc pin_xy {pin} {
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] < 0} {
        set box [[[ord::get_db_block] findBTerm $pin_name] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    if {!$ok} { error "GATE no place for pin $pin_name" }
    return [list $x $y]
}

# PATH DETAIL
# Along the data path: cells from the launch to the capture, their delay against the nets', the
# hold cells among them, the Manhattan distance from each driver to the next pin, the routed wire
# of the path's nets and the clock latency at both ends.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc path_detail {end side} {
    set points [get_property $end points]
    set start_pin [get_property $end startpoint]
    set start [get_full_name $start_pin]
    if {[get_full_name [get_property [lindex $points 0] pin]] ne $start} {
        error "GATE the path to [get_full_name [get_property $end endpoint]] does not begin at $start"
    }
    # The path begins at the register output. Ideal clocks arrive at 0; a built tree's arrival at
    # the clock pin gives the launch latency, and the rest up to the output is the clock to output
    # delay.
    set launch -
    set cell_delay 0.0
    if {[string first / $start] >= 0} {
        set launch 0.0
        foreach pin [get_pins -of_objects [get_cells -of_objects $start_pin]] {
            if {$::routed && [get_property $pin is_clock]} {
                set launch [get_property $pin arrival_${side}_rise]
            }
        }
        set cell_delay [expr {[get_property [lindex $points 0] arrival] - $launch}]
    }
    set depth 0
    set buffers 0
    set holds 0
    set hold_delay 0.0
    set net_delay 0.0
    set distance 0.0
    set wire 0
    set nets {}
    set before [get_property [lindex $points 0] arrival]
    set before_pin $start_pin
    for {set i 1} {$i < [llength $points]} {incr i} {
        set pin [get_property [lindex $points $i] pin]
        set arrival [get_property [lindex $points $i] arrival]
        set delay [expr {$arrival - $before}]
        set pin_name [get_full_name $pin]
        if {[string first / $pin_name] >= 0 && [get_property $pin direction] eq "output"} {
            set cell_delay [expr {$cell_delay + $delay}]
            set cell [get_cells -of_objects $pin]
            incr depth
            if {[is_hold_cell $cell]} {
                incr holds
                set hold_delay [expr {$hold_delay + $delay}]
            } elseif {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
                incr buffers
            }
        } else {
            set net_delay [expr {$net_delay + $delay}]
            lassign [pin_xy $before_pin] x0 y0
            lassign [pin_xy $pin] x1 y1
            set distance [expr {$distance + (abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
            set db_net [[sta::sta_to_db_pin $pin] getNet]
            if {$db_net ni $nets} {
                lappend nets $db_net
                if {[$db_net getWire] ne "NULL"} {
                    incr wire [[$db_net getWire] getLength]
                }
            }
        }
        set before $arrival
        set before_pin $pin
    }
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set credit [expr {[$end crpr] * 1e12}]
    return [dict create depth $depth buffers $buffers holds $holds hold_delay $hold_delay \
        cell_delay $cell_delay net_delay $net_delay distance $distance wire [expr {double($wire) / $::dbu}] \
        launch $launch capture $capture credit $credit]
}

# ENDPOINTS AND GROUPS
# Each endpoint once, at its worst path over the path groups. The main check of the corner (setup
# at SS, hold at FF) gets its twenty worst groups with the detail of each group's worst path.
set main_side [expr {$corner eq "ss" ? "max" : "min"}]
set figures [open $out/${name}_figures.txt w]
puts $figures "stage $stage"
puts $figures "corner $corner"
puts $figures [format "period %.1f" $period]
set table [open $out/${name}_endpoints.tsv w]
puts $table "check\tendpoint\tunit\tkind\tslack\tstartpoint\tgroup\thold_cells\thold_ps"
set all_endpoints [sta::endpoints]
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set endpoint [get_full_name $pin]
        set slack [get_property $end slack]
        if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
            dict set worst $endpoint [list $slack $end $pin]
        }
    }

    set groups [dict create]
    set failing 0
    set total 0.0
    dict for {endpoint item} $worst {
        lassign $item slack end pin
        set startpoint [get_full_name [get_property $end startpoint]]
        set group "[stem $endpoint] from [stem $startpoint]"
        set miss [expr {$slack < 0}]
        # Hold cells on the worst path of each failing endpoint of the main check.
        set holds -
        set hold_delay -
        if {$miss && $side eq $main_side} {
            set path [path_detail $end $side]
            set holds [dict get $path holds]
            set hold_delay [format %.1f [dict get $path hold_delay]]
        }
        puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%s\t%s\t%s\t%s" $check $endpoint [unit_name $endpoint] \
            [endpoint_kind $pin] $slack $startpoint $group $holds $hold_delay]
        if {$miss} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {![dict exists $groups $group]} {
            dict set groups $group [dict create count 1 failing $miss slack $slack end $end pin $pin]
            continue
        }
        dict set groups $group count [expr {[dict get $groups $group count] + 1}]
        dict set groups $group failing [expr {[dict get $groups $group failing] + $miss}]
        if {$slack < [dict get $groups $group slack]} {
            dict set groups $group slack $slack
            dict set groups $group end $end
            dict set groups $group pin $pin
        }
    }

    with_output_to_variable text { report_worst_slack -$side -digits 2 }
    if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> wns]} { error "GATE no worst slack in '$text'" }
    with_output_to_variable text { report_tns -$side -digits 2 }
    if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> tns]} { error "GATE no total slack in '$text'" }
    puts $figures "${check}_wns $wns"
    puts $figures "${check}_tns $tns"
    puts $figures [format "${check}_tns_endpoints %.2f" $total]
    puts $figures "${check}_failing $failing"
    puts $figures "${check}_endpoints [dict size $worst]"
    # Pins that sta::endpoints lists without a path: outputs that drive nothing and inputs held by ties.
    set pathless [dict create]
    foreach pin $all_endpoints {
        if {![dict exists $worst [get_full_name $pin]]} { dict incr pathless [file tail [get_full_name $pin]] }
    }
    puts $figures "${check}_pathless [join [lmap {pin count} $pathless { format %s:%d $pin $count }]]"
    puts $figures "${check}_groups [dict size $groups]"

    if {$side ne $main_side} continue
    set ranked [lrange [lsort -real -index 1 [lmap {group item} $groups { list $group [dict get $item slack] }]] 0 19]
    set detail [open $out/${name}_groups.tsv w]
    puts $detail [join {check group endpoints failing slack depth buffers hold_cells hold_ps cell_ps net_ps \
        distance_um wire_um launch_ps capture_ps crpr_ps endpoint} \t]
    foreach pair $ranked {
        set group [lindex $pair 0]
        set item [dict get $groups $group]
        set path [path_detail [dict get $item end] $side]
        puts $detail [format "%s\t%s\t%d\t%d\t%.1f\t%d\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%.1f\t%.1f\t%s" $check \
            $group [dict get $item count] [dict get $item failing] [dict get $item slack] \
            [dict get $path depth] [dict get $path buffers] [dict get $path holds] [dict get $path hold_delay] \
            [dict get $path cell_delay] [dict get $path net_delay] [dict get $path distance] [dict get $path wire] \
            [expr {[dict get $path launch] eq "-" ? "-" : [format %.1f [dict get $path launch]]}] \
            [dict get $path capture] [dict get $path credit] [get_full_name [dict get $item pin]]]
    }
    close $detail
    set paths $out/${name}_paths.rpt
    file delete $paths
    foreach pair $ranked {
        report_checks -path_delay $side -to [dict get $groups [lindex $pair 0] pin] -group_path_count 1 \
            -fields {slew capacitance fanout} -digits 1 >> $paths
    }
}
close $table

# RECEIVE AND CANCELLED PORTS
# Every rx and cx bit, first as built. Then the hold cells between each port and its registers go:
# buffers that hold repair put in and delay cells are removed, and a port buffer that repair sized to
# a delay cell goes back to the port buffer of the flow. The nets that this joins lose their routed
# wire; every net is first estimated from placement and the extraction read again over it, so that
# the joined nets keep a placement estimate (Steiner tree over their pins with the platform's signal
# wire) while every other net keeps its extraction.
if {!$routed} {
    close $figures
    exit
}

# Worst slack of the port's paths to each register that it reaches, or from each register that
# reaches it.
proc port_slacks {port side} {
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    set option [expr {$input ? "-from" : "-to"}]
    set slacks [dict create]
    foreach end [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 10000 \
                     -endpoint_path_count 100] {
        set far [get_full_name [get_property $end [expr {$input ? "endpoint" : "startpoint"}]]]
        set slack [get_property $end slack]
        if {![dict exists $slacks $far] || $slack < [dict get $slacks $far]} { dict set slacks $far $slack }
    }
    if {![dict size $slacks]} { error "GATE no $side path through $port" }
    return $slacks
}

proc is_boundary {cell} {
    expr {[string match fakeram* [get_property $cell ref_name]] \
        || [get_property [get_lib_cells -of_objects $cell] is_sequential]}
}

# Cells between a port and the registers that it meets.
proc port_cone {port} {
    set cells {}
    set nets [list [get_nets -of_objects [get_ports $port]]]
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set next [get_pins -quiet -of_objects $net -filter [expr {$input ? "direction == input" : "direction == output"}]]
        foreach pin $next {
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            if {[is_boundary $cell] || $cell_name in $cells} continue
            lappend cells $cell_name
            foreach other [get_pins -of_objects $cell -filter [expr {$input ? "direction == output" : "direction == input"}]] {
                set other_net [get_nets -quiet -of_objects $other]
                if {$other_net ne ""} { lappend nets $other_net }
            }
        }
    }
    return $cells
}

proc wire_cap {net_name} {
    with_output_to_variable text { report_net -digits 4 [get_nets $net_name] }
    if {![regexp {Wire capacitance: ([-0-9.]+)(?:-([-0-9.]+))?} $text -> low high]} {
        error "GATE no wire capacitance for $net_name"
    }
    expr {$high ne "" ? $high : $low}
}

proc cone_wire {cells port} {
    set nets [list [get_full_name [get_nets -of_objects [get_ports $port]]]]
    foreach cell_name $cells {
        foreach pin [get_pins -of_objects [get_cells $cell_name]] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [get_full_name $net] ni $nets} {
                lappend nets [get_full_name $net]
            }
        }
    }
    set total 0.0
    foreach net_name $nets { set total [expr {$total + [wire_cap $net_name]}] }
    return $total
}

set ports [get_ports {rx_tvalid rx_tdata[*] cx_tvalid cx_tdata[*]}]
set removed {}
set resized {}
foreach port $ports {
    set port_name [get_full_name $port]
    set cells [port_cone $port_name]
    # Placement named each port buffer inputN or outputN. Hold repair put cells ahead of some of them
    # and sized others into delay cells.
    set buffer [lsearch -all -inline -regexp $cells {^(input|output)\d+$}]
    if {[llength $buffer] != 1} { error "GATE $port_name has [llength $buffer] port buffers ($buffer)" }
    set buffer_master [get_property [get_cells $buffer] ref_name]
    set holds {}
    foreach cell_name $cells {
        if {$cell_name ne $buffer && [is_hold_cell [get_cells $cell_name]]} {
            lappend holds "$cell_name:[get_property [get_cells $cell_name] ref_name]"
            if {$cell_name ni $removed} { lappend removed $cell_name }
        }
    }
    if {[string match HB* $buffer_master]} { dict set resized $buffer $buffer_master }
    dict set port_data $port_name [dict create cells $cells buffer $buffer buffer_master $buffer_master holds $holds \
        setup [port_slacks $port_name max] hold [port_slacks $port_name min] wire [cone_wire $cells $port_name]]
}

# The estimate comes under the extraction; timing must not move.
estimate_parasitics -placement
read_spef $spef
foreach port_name [dict keys $port_data] {
    foreach {side key} {max setup min hold} {
        dict for {far slack} [port_slacks $port_name $side] {
            if {abs($slack - [dict get $port_data $port_name $key $far]) > 0.01} {
                error "GATE $port_name to $far: $key slack moved to $slack ps when the extraction was read again"
            }
        }
    }
}

dict for {buffer master} $resized {
    replace_cell [get_cells $buffer] [get_lib_cells */$port_buffer]
}
if {[llength $removed]} {
    remove_buffers [get_cells $removed]
}
foreach cell_name $removed {
    if {[get_cells -quiet $cell_name] ne ""} { error "GATE hold cell $cell_name was not removed" }
}
set missing [unannotated_nets]
if {[llength $missing]} {
    error "GATE [llength $missing] nets with loads have no parasitics after the removal, such as [lrange $missing 0 4]"
}
puts $figures "port_hold_cells_removed [llength $removed]"
puts $figures "port_buffers_resized [dict size $resized]"
close $figures

set table [open $out/${name}_ports.tsv w]
puts $table [join {port register buffer hold_cells setup_built hold_built wire_built_ff setup_removed hold_removed \
    wire_removed_ff} \t]
dict for {port_name item} $port_data {
    set cells {}
    foreach cell_name [dict get $item cells] {
        if {$cell_name ni $removed} { lappend cells $cell_name }
    }
    set buffer [dict get $item buffer]
    set buffer_text [dict get $item buffer_master]
    if {[dict exists $resized $buffer]} { append buffer_text ">$port_buffer" }
    set setup [port_slacks $port_name max]
    set hold [port_slacks $port_name min]
    set wire [cone_wire $cells $port_name]
    dict for {far slack} [dict get $item setup] {
        foreach values [list [dict get $item hold] $setup $hold] {
            if {![dict exists $values $far]} { error "GATE $port_name and $far lack a setup or hold path" }
        }
        puts $table [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.3f\t%.2f\t%.2f\t%.3f" $port_name $far "$buffer:$buffer_text" \
            [expr {[llength [dict get $item holds]] ? [join [dict get $item holds] ,] : "-"}] \
            $slack [dict get $item hold $far] [dict get $item wire] \
            [dict get $setup $far] [dict get $hold $far] $wire]
    }
}
close $table

# A few port paths after the removal, for the record.
set paths $out/${name}_port_paths.rpt
file delete $paths
foreach port_name {rx_tvalid rx_tdata[108] cx_tvalid} {
    set option [expr {[string match rx* $port_name] ? "-from" : "-to"}]
    foreach side {max min} {
        report_checks $option [get_ports $port_name] -path_delay $side -group_path_count 1 \
            -fields {slew capacitance fanout} -digits 1 >> $paths
    }
}
