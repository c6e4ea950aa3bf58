cd [file dirname [file dirname [file normalize [info script]]]]
source flow/settings.tcl
proc cannot_run {message} {
    puts "BREAKDOWN ERROR $message"
    exit 2
}
foreach name {POWER_DEF POWER_SAIF POWER_SCOPE POWER_RUN POWER_OUT} {
    if {![info exists ::env($name)]} { cannot_run "$name is not set" }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
foreach file [concat $::env(POWER_DEF) $::env(POWER_SAIF) $spef] {
    if {![file isfile $file]} { cannot_run "no file $file" }
}
file mkdir $::env(POWER_OUT)
set run $::env(POWER_RUN)
set top_count [expr {[info exists ::env(POWER_TOP_NETS)] ? $::env(POWER_TOP_NETS) : 20}]
set clock_port_name [expr {[info exists ::env(POWER_CLOCK_PORT)] ? $::env(POWER_CLOCK_PORT) : "clk"}]
set started [clock seconds]

# TYPICAL CORNER
foreach file $lib_files {
    set typical [string map {_SS_ _TT_} $file]
    if {![file isfile $typical]} { cannot_run "no typical view $typical" }
    read_liberty $typical
}
foreach file $lef_files {
    read_lef $file
}
read_def $::env(POWER_DEF)
read_sdc $sdc_file
source $platform/setRC.tcl

# A database without extracted parasitics is estimated from placement. Its clock is propagated
# only where the tree exists, because an ideal clock gives every gated clock pin the full clock rate.
# The clock is propagated before the estimate, which leaves the wires of an ideal clock at zero.
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
if {$spef ne ""} {
    read_spef $spef
    set_propagated_clock [all_clocks]
    set parasitics "extracted ([file tail $spef])"
} elseif {$tree_buffers > 0} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set parasitics "placement estimate, propagated clock ($tree_buffers tree buffers)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate, ideal clock without tree or clock wire"
}

# ACTIVITY
# Read as in the power check: each net's toggle rate and duty go onto every pin of the net.
set scope [split $::env(POWER_SCOPE) /]
set saif [open $::env(POWER_SAIF)]
set path {}
set activity [dict create]
set duration 0
set timescale 0
while {[gets $saif line] >= 0} {
    if {[regexp {^\(TIMESCALE (\d+) ?(s|ms|us|ns|ps|fs)\)} $line -> count unit]} {
        set timescale [expr {$count * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
        lappend path $name
    } elseif {$line eq "(NET"} {
        lappend path NET
    } elseif {$line eq ")"} {
        set path [lrange $path 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> net t0 t1 tx toggles]} {
        if {[lrange $path 0 end-1] eq $scope && [lindex $path end] eq "NET"} {
            dict set activity [string map {\\ {}} $net] [list $t1 $tx $toggles]
        }
    } elseif {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DIVIDER|DATE)} $line]} {
        cannot_run "unparsed SAIF line: $line"
    }
}
close $saif
if {$duration == 0 || $timescale == 0 || [dict size $activity] == 0} {
    cannot_run "$::env(POWER_SAIF) has no duration, time scale or nets under $::env(POWER_SCOPE)"
}
set seconds [expr {$duration * $timescale}]

# The window given by the bench must be the one the activity covers.
if {[info exists ::env(POWER_FROM_NS)] && [info exists ::env(POWER_TO_NS)]} {
    set window_ns [expr {$::env(POWER_TO_NS) - $::env(POWER_FROM_NS)}]
    if {abs($window_ns - 1e9 * $seconds) > 0.1} {
        cannot_run [format "window %.1f ns, activity covers %.1f ns" $window_ns [expr {1e9 * $seconds}]]
    }
    set window [format "%.1f to %.1f ns" $::env(POWER_FROM_NS) $::env(POWER_TO_NS)]
} else {
    set window [format "%.1f ns (no bounds given)" [expr {1e9 * $seconds}]]
}

if {[info commands sta::set_power_pin_activity] eq ""} { cannot_run "this timer cannot set pin activity" }
set nets 0
set matched 0
foreach net [get_nets *] {
    incr nets
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $name]} continue
    incr matched
    lassign [dict get $activity $name] high unknown toggles
    set density [expr {$toggles / $seconds}]
    set duty [expr {double($high) / $duration}]
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin $density $duty
    }
}
puts [format "activity: %d of %d nets named by the SAIF, window %s" $matched $nets $window]

# TOTAL
# Standard-cell power is the total less the macros and pads, as in the power check.
set table $::env(POWER_OUT)/$run.power.rpt
report_power -digits 6 > $table
set rows [dict create]
set channel [open $table]
foreach line [split [read $channel] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set rows $group [list $internal $switching $leakage $total]
    }
}
close $channel
foreach group {Macro Pad Total} {
    if {![dict exists $rows $group]} { cannot_run "no $group row in $table" }
    foreach value [dict get $rows $group] {
        if {![string is double -strict $value]} { cannot_run "unreadable $group row in $table" }
    }
}
set reported {}
foreach total [dict get $rows Total] macro [dict get $rows Macro] pad [dict get $rows Pad] {
    lappend reported [expr {$total - $macro - $pad}]
}

# INSTANCES
set scene [sta::cmd_scene]
set power [dict create]
set kind [dict create]
set handle [dict create]
set macros {}
foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    set name [string map {\\ {}} [get_full_name $inst]]
    if {$cell eq "NULL" || $cell eq ""} {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [get_property $inst ref_name]]} continue
        cannot_run "instance $name ([get_property $inst ref_name]) has no timing view"
    }
    set ref [get_property $inst ref_name]
    dict set handle $name $inst
    if {[string match fakeram* $ref]} {
        lappend macros $name
        continue
    }
    set values [sta::instance_power $inst $scene]
    if {[llength $values] != 4} { cannot_run "no power for $name" }
    dict set power $name [lrange $values 0 2]
    if {[string match ICG* $ref]} {
        dict set kind $name gate
    } elseif {[regexp {^(BUF|INV|HB)} $ref]} {
        dict set kind $name buffer
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $ref]} {
        dict set kind $name register
    } else {
        dict set kind $name logic
    }
}
if {[llength $macros] == 0} { cannot_run "no macro found" }

proc pin_cap {pin} {
    global scene
    set port [$pin liberty_port]
    if {$port eq "NULL" || $port eq ""} { return 0.0 }
    return [$port capacitance $scene max]
}
proc net_driver {net} {
    global driver_of
    if {[info exists driver_of($net)]} { return $driver_of($net) }
    set driver_of($net) ""
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_driver]} {
            set driver_of($net) $pin
            break
        }
    }
    $iterator finish
    return $driver_of($net)
}

puts "instances: [dict size $power] with power, [llength $macros] macros ([expr {[clock seconds] - $started}] s)"

proc toggles_of {pin} {
    global activity seconds unannotated
    set net [$pin net]
    set name [string map {\\ {}} [get_full_name $net]]
    if {[dict exists $activity $name]} { return [lindex [dict get $activity $name] 2] }
    # Reading a propagated activity makes the timer propagate them all again, so it is left to the
    # few nets that the SAIF does not name.
    incr unannotated
    lassign [get_property $pin activity] density duty origin
    return [expr {$density * $seconds}]
}
set unannotated 0

# CLOCK NETWORK
# Walk from the clock port through buffers and gates. A buffer reached before any gate is part of
# the trunk, one reached after a gate part of the leaves.
set clock_port [get_ports $clock_port_name]
if {$clock_port eq ""} { cannot_run "no clock port $clock_port_name" }
set queue [list [list [get_nets $clock_port_name] trunk]]
set clock_nets {}
set clock_row [dict create]
set register_clock_pin [dict create]
set sram_clock_pins 0
array set seen {}
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level
    set net_name [string map {\\ {}} [get_full_name $net]]
    if {[info exists seen($net_name)]} continue
    set seen($net_name) 1
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_driver]} continue
        set inst [$pin instance]
        set name [string map {\\ {}} [get_full_name $inst]]
        set port [$pin port_name]
        if {$name in $macros} {
            lappend loads [list sram [pin_cap $pin]]
            incr sram_clock_pins
            continue
        }
        if {![dict exists $kind $name]} { cannot_run "clock net $net_name reaches $name, which has no power" }
        switch [dict get $kind $name] {
            buffer {
                set row [expr {$level eq "trunk" ? "trunk buffers" : "leaf buffers"}]
                dict set clock_row $name $row
                lappend loads [list $row [pin_cap $pin]]
                foreach out [get_pins -of_objects $inst] {
                    if {[$out is_driver]} { lappend queue [list [$out net] $level] }
                }
            }
            gate {
                if {$port ne "CLK"} { cannot_run "clock net $net_name reaches $name/$port" }
                dict set clock_row $name "clock gates"
                lappend loads [list "clock gates" [pin_cap $pin]]
                foreach out [get_pins -of_objects $inst] {
                    if {[$out is_driver]} { lappend queue [list [$out net] leaf] }
                }
            }
            register {
                if {$port ne "CLK"} { cannot_run "clock net $net_name reaches $name/$port" }
                dict set register_clock_pin $name [list $pin $net_name]
                lappend loads [list "register clock pins" [pin_cap $pin]]
            }
            default { cannot_run "clock net $net_name reaches logic $name/$port" }
        }
    }
    lappend clock_nets [list $net $net_name $loads]
}
if {[dict size $register_clock_pin] == 0} { cannot_run "the clock reaches no register" }

# Each clock net's switching, which the timer books on its driver, is shared by capacitance:
# the wire, the register clock pins, SRAM clock pins, and the input pins of the buffers and gates
# that it drives, which count as the switching of their own row.
set breakdown [dict create]
proc add_row {row internal switching leakage} {
    global breakdown
    if {![dict exists $breakdown $row]} { dict set breakdown $row {0.0 0.0 0.0} }
    lassign [dict get $breakdown $row] i s l
    dict set breakdown $row [list [expr {$i + $internal}] [expr {$s + $switching}] [expr {$l + $leakage}]]
}
set clock_net_switching [dict create]
foreach item $clock_nets {
    lassign $item net net_name loads
    set driver [net_driver $net]
    if {$driver eq "" || [$driver is_top_level_port]} continue
    set driver_name [string map {\\ {}} [get_full_name [$driver instance]]]
    set switching [lindex [dict get $power $driver_name] 1]
    set wire [$net wire_capacitance $scene max]
    set total $wire
    foreach load $loads { set total [expr {$total + [lindex $load 1]}] }
    if {$total <= 0} {
        if {$switching > 0} { cannot_run "clock net $net_name switches with no capacitance" }
        continue
    }
    add_row "clock wire" 0 [expr {$switching * $wire / $total}] 0
    foreach load $loads {
        lassign $load row cap
        if {$row eq "sram"} { set row "SRAM clock pins" }
        add_row $row 0 [expr {$switching * $cap / $total}] 0
    }
    dict set clock_net_switching $net_name [list $switching $wire $total]
}
foreach name [dict keys $clock_row] {
    lassign [dict get $power $name] internal switching leakage
    add_row [dict get $clock_row $name] $internal 0 $leakage
}

puts "clock network: [llength $clock_nets] nets, [dict size $register_clock_pin] registers ([expr {[clock seconds] - $started}] s)"

# UNITS
# Units come from the instance names of the flat netlist. Lane logic is split further by the
# register group it feeds, and unnamed logic (top level, repair and hold buffers) takes the unit of
# the nearest register, gate or SRAM that it feeds.
proc lane_part {leaf} {
    if {[regexp {^(w_operand|x_fetched|fetch_|partial_|product_|complex_|chain_|sum_out|own_)} $leaf]} {
        return "multiply"
    } elseif {[regexp {^(error_q|e8_fetched|x8_fetched|gradient_|delta_|lms_)} $leaf]} {
        return "LMS"
    } elseif {[regexp {^(capture_|difference|scale_|blend_|interp|fill_)} $leaf]} {
        return "interpolation"
    } elseif {[regexp {^(bank_|row_data|pairs_)} $leaf]} {
        return "tap banks and row port"
    } elseif {[regexp {^(g_history_lane|x_current|x_forward|x_rounded)} $leaf]} {
        return "tx history"
    }
    return "token and control"
}
proc group_of {name} {
    regsub {\$.*$} $name {} name
    regsub {(\[\d+\])+$} $name {} name
    return $name
}
proc unit_of {name} {
    if {[regexp {^g_lane\[\d+\]\.u_lane\.(.*)$} $name -> leaf]} {
        if {[regexp {^_\d+_$} $leaf] || [string match clockgate* $leaf]} { return "" }
        return "lanes: [lane_part $leaf]"
    }
    switch -glob -- $name {
        u_accum.* { return "accumulator" }
        u_rxpath.* - rx_* { return "receive path" }
        u_txref.* - tx_* { return "transmit history" }
        u_switch.* - u_cache.* - u_lut.* { return "switch, cache and lookup" }
        u_cfg.* - cfg_* - accept* { return "configuration" }
        u_sync.* { return "other" }
        spare_* { return "other (spares)" }
    }
    return ""
}
proc lane_unit {name} {
    if {[regexp {^g_lane\[\d+\]\.u_lane\.} $name]} { return 1 }
    return 0
}

set label [dict create]
set frontier {}
foreach name [dict keys $kind] {
    if {[dict get $kind $name] in {register gate}} {
        set unit [unit_of [group_of $name]]
        if {$unit eq "" && [lane_unit $name]} { set unit "lanes: token and control" }
        if {$unit eq ""} { set unit "other" }
        dict set label $name $unit
        lappend frontier $name
    }
}
foreach name $macros {
    set unit [unit_of $name]
    dict set label $name [expr {$unit eq "" ? "other" : $unit}]
    lappend frontier $name
}
while {[llength $frontier] > 0} {
    set next {}
    foreach name $frontier {
        set unit [dict get $label $name]
        foreach pin [get_pins -of_objects [dict get $handle $name]] {
            if {[$pin is_driver]} continue
            set net [$pin net]
            if {$net eq "NULL" || $net eq ""} continue
            if {[info exists seen([string map {\\ {}} [get_full_name $net]])]} continue
            set driver [net_driver $net]
            if {$driver eq "" || [$driver is_top_level_port]} continue
            set source [string map {\\ {}} [get_full_name [$driver instance]]]
            if {[dict exists $label $source] || ![dict exists $kind $source]} continue
            if {[dict get $kind $source] ni {logic buffer} || [dict exists $clock_row $source]} continue
            dict set label $source $unit
            lappend next $source
        }
    }
    set frontier $next
}

# Logic keeps the unit of its own name where it has one. Lane logic named only by its lane takes
# the lane part of the cone it feeds.
foreach name [dict keys $kind] {
    if {[dict get $kind $name] ni {logic buffer} || [dict exists $clock_row $name]} continue
    set unit [unit_of $name]
    set cone [expr {[dict exists $label $name] ? [dict get $label $name] : ""}]
    if {$unit eq ""} {
        if {[lane_unit $name]} {
            set unit [expr {[string match "lanes:*" $cone] ? $cone : "lanes: token and control"}]
        } elseif {$cone ne ""} {
            set unit $cone
        } else {
            set unit "other"
        }
    }
    lassign [dict get $power $name] internal switching leakage
    add_row "logic, $unit" $internal $switching $leakage
}

puts "units labelled ([expr {[clock seconds] - $started}] s)"

# REGISTERS
# The registers' own power is first taken whole. The part that the clock causes is then found by
# setting every other pin of every register to no toggles at its own duty, so that only the clock
# pin's internal power is left: clock-to-output energy of a cycle whose output changes stays with
# the data part.
set register_whole [dict create]
foreach name [dict keys $kind] {
    if {[dict get $kind $name] ne "register"} continue
    if {![dict exists $register_clock_pin $name]} { cannot_run "register $name is not on the clock network" }
    dict set register_whole $name [dict get $power $name]
}

# TOP NETS
# A net's switching is its driver's, shared by capacitance and toggle rate where a cell drives two
# nets. The candidates are the drivers with the most switching, and the last net kept must switch
# more than any driver left out. The list is made over all nets and again over the nets outside
# the clock network.
proc top_nets {names} {
    global power handle seconds scene top_count
    set ranked [lsort -real -decreasing -index 1 [lmap name $names { list $name [lindex [dict get $power $name] 1] }]]
    set candidates [lrange $ranked 0 [expr {10 * $top_count - 1}]]
    set next_driver [lindex $ranked [llength $candidates] 1]
    set rows {}
    foreach item $candidates {
        lassign $item name switching
        set outputs {}
        set weight_sum 0.0
        foreach pin [get_pins -of_objects [dict get $handle $name]] {
            if {![$pin is_driver]} continue
            set net [$pin net]
            if {$net eq "NULL" || $net eq ""} continue
            set density [expr {[toggles_of $pin] / $seconds}]
            set weight [expr {[$net capacitance $scene max] * $density}]
            lappend outputs [list $net $density $weight]
            set weight_sum [expr {$weight_sum + $weight}]
        }
        foreach output $outputs {
            lassign $output net density weight
            set share [expr {$weight_sum > 0 ? $switching * $weight / $weight_sum : 0.0}]
            lappend rows [list [string map {\\ {}} [get_full_name $net]] $share [$net wire_capacitance $scene max] \
                [$net pin_capacitance $scene max] $density $name]
        }
    }
    set rows [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$top_count - 1}]]
    if {[llength $rows] < $top_count} { cannot_run "fewer than $top_count switching nets" }
    if {$next_driver ne "" && [lindex $rows end 1] < $next_driver} {
        cannot_run "the top nets are not settled within [llength $candidates] drivers"
    }
    return $rows
}
set net_rows [top_nets [dict keys $power]]
set data_drivers {}
foreach name [dict keys $power] {
    if {![dict exists $clock_row $name]} { lappend data_drivers $name }
}
set data_rows [top_nets $data_drivers]

# REGISTER ACTIVITY
# Toggles of each register's clock, output and data nets, taken before the clock part below
# changes the registers' pin activity. The data net is followed back through buffers to the cell
# that drives it.
proc net_driver_cell {net} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver is_top_level_port]} { return "" }
    return [string map {\\ {}} [get_full_name [$driver instance]]]
}
proc bus_nets {net} {
    set chain {}
    while {$net ne "NULL" && $net ne ""} {
        lappend chain $net
        set name [net_driver_cell $net]
        if {$name eq "" || ![dict exists $::kind $name] || [dict get $::kind $name] ne "buffer"} break
        set input ""
        foreach other [get_pins -of_objects [dict get $::handle $name]] {
            if {![$other is_driver]} { set input $other }
        }
        if {$input eq ""} break
        set net [$input net]
    }
    return $chain
}
proc net_switching {net} {
    set name [net_driver_cell $net]
    if {$name eq "" || ![dict exists $::power $name]} { return 0.0 }
    set switching [lindex [dict get $::power $name] 1]
    set own 0.0
    set all 0.0
    foreach pin [get_pins -of_objects [dict get $::handle $name]] {
        if {![$pin is_driver] || [$pin net] in {NULL {}}} continue
        set weight [expr {[[$pin net] capacitance $::scene max] * [toggles_of $pin]}]
        set all [expr {$all + $weight}]
        if {[$pin net] eq $net} { set own [expr {$own + $weight}] }
    }
    return [expr {$all > 0 ? $switching * $own / $all : 0.0}]
}
set register_activity [dict create]
foreach name [dict keys $register_whole] {
    lassign [dict get $register_clock_pin $name] clock_pin clock_net
    set output ""
    set data ""
    foreach pin [get_pins -of_objects [dict get $handle $name]] {
        if {[$pin is_driver]} { set output $pin }
        if {[$pin port_name] eq "D"} { set data $pin }
    }
    if {$output eq "" || $data eq ""} { cannot_run "register $name has no output or data pin" }
    set chain [bus_nets [$data net]]
    set data_switching 0.0
    foreach net $chain {
        set data_switching [expr {$data_switching + [net_switching $net]}]
    }
    if {![dict exists $clock_net_switching $clock_net]} { cannot_run "clock net $clock_net of $name has no switching" }
    lassign [dict get $clock_net_switching $clock_net] net_switching wire total
    dict set register_activity $name [list [toggles_of $clock_pin] [toggles_of $output] [toggles_of $data] \
        $data_switching [expr {$net_switching * [pin_cap $clock_pin] / $total}]]
}

# Clock part of the registers.
foreach name [dict keys $register_whole] {
    set inst [dict get $handle $name]
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin port_name] eq "CLK"} continue
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} continue
        set name [string map {\\ {}} [get_full_name $net]]
        if {[dict exists $activity $name]} {
            set duty [expr {double([lindex [dict get $activity $name] 0]) / $duration}]
        } else {
            lassign [get_property $pin activity] density duty origin
        }
        sta::set_power_pin_activity $pin 0.0 $duty
    }
}
set register_clock [dict create]
set negative_data 0
foreach name [dict keys $register_whole] {
    set inst [dict get $handle $name]
    set clock_internal [lindex [sta::instance_power $inst $scene] 0]
    lassign [dict get $register_whole $name] internal switching leakage
    # The kit gives some data arcs negative internal energy, so the data part of a register can
    # come out below zero.
    if {$clock_internal > $internal} { incr negative_data }
    dict set register_clock $name $clock_internal
    add_row "register clock pins" $clock_internal 0 0
    add_row "registers, data part" [expr {$internal - $clock_internal}] $switching $leakage
}

# TABLE
set clock_rows {"trunk buffers" "clock gates" "leaf buffers" "register clock pins" "SRAM clock pins" "clock wire"}
foreach row $clock_rows {
    if {![dict exists $breakdown $row]} { cannot_run "no power found for the clock row $row" }
}
if {$tree_buffers > 0 && [lindex [dict get $breakdown "clock wire"] 1] <= 0} {
    cannot_run "the clock tree's nets have no wire capacitance"
}
proc mw {value} { format %.3f [expr {1e3 * $value}] }
proc print_row {title values} {
    lassign $values internal switching leakage
    puts [format "%-44s %9s %9s %9s %9s" $title [mw $internal] [mw $switching] [mw $leakage] \
        [mw [expr {$internal + $switching + $leakage}]]]
}
proc sum_rows {names} {
    global breakdown
    set sum {0.0 0.0 0.0}
    foreach row $names {
        set sum [lmap a $sum b [dict get $breakdown $row] { expr {$a + $b} }]
    }
    return $sum
}
puts ""
puts "BREAKDOWN $run: standard cells at TT, $parasitics, [file tail $::env(POWER_DEF)], [file tail $::env(POWER_SAIF)]"
puts [format "%-44s %9s %9s %9s %9s" "group (mW)" internal switching leakage total]
foreach row $clock_rows { print_row "clock: $row" [dict get $breakdown $row] }
set clock_total [sum_rows $clock_rows]
print_row "clock network total" $clock_total
print_row "registers, data part" [dict get $breakdown "registers, data part"]
set logic_rows [lsort [lsearch -all -inline [dict keys $breakdown] "logic, *"]]
foreach row $logic_rows { print_row $row [dict get $breakdown $row] }
print_row "logic total" [sum_rows $logic_rows]
set all [sum_rows [dict keys $breakdown]]
print_row "sum of the groups" $all
print_row "report_power, less macros and pads" $reported
puts [format "leakage of all standard cells: %s mW" [mw [lindex $all 2]]]

# The groups must give the timer's total in every column. The timer adds its instances in single
# precision, so its own group rows miss its total by up to about 1e-4 of it. Each column may miss
# by 5e-4 of the whole total, since a small column (leakage) carries the rounding of the large ones.
set timer_groups 0.0
foreach group {Sequential Combinational Clock} {
    if {![dict exists $rows $group]} { cannot_run "no $group row in $table" }
    set timer_groups [expr {$timer_groups + [lindex [dict get $rows $group] 3]}]
}
puts [format "report_power's Sequential, Combinational and Clock rows add up to %.6f mW" [expr {1e3 * $timer_groups}]]
set ok 1
foreach a $all b [lrange $reported 0 2] column {internal switching leakage} {
    puts [format "sum check: %-9s groups %.6f mW, report_power %.6f mW" $column [expr {1e3 * $a}] [expr {1e3 * $b}]]
    if {abs($a - $b) > 5e-4 * abs([lindex $reported 3]) + 1e-9} {
        set ok 0
    }
}
puts "registers whose data part is below zero: $negative_data"
set macro_sum {0.0 0.0 0.0}
foreach name $macros {
    set macro_sum [lmap a $macro_sum b [lrange [sta::instance_power [dict get $handle $name] $scene] 0 2] { expr {$a + $b} }]
}
puts [format "SRAM macros by instance: %s mW internal, %s switching, %s leakage; Macro row %s mW" \
    [mw [lindex $macro_sum 0]] [mw [lindex $macro_sum 1]] [format %.6f [expr {1e3 * [lindex $macro_sum 2]}]] \
    [format %.6f [expr {1e3 * [lindex [dict get $rows Macro] 2]}]]]
puts "BREAKDOWN CHECK [expr {$ok ? "PASS" : "FAIL"}] groups [mw [tcl::mathop::+ {*}$all]] mW, report_power [mw [lindex $reported 3]] mW"

# CLOCK TREE
# Buffers and gates by level from the clock port, a gate counting as a level, and the routed length
# of the clock nets where the layout has wires.
set block [ord::get_db_block]
set levels [dict create]
set tree_nets [dict create]
set frontier [list [$block findNet $clock_port_name]]
set depth 0
while {[llength $frontier] > 0} {
    incr depth
    set next {}
    foreach net $frontier {
        dict set tree_nets [$net getName] [expr {[$net getWire] ne "NULL"}]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set master [[[$pin getInst] getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                set kind buffers
            } elseif {[string match ICG* $master]} {
                set kind gates
            } else {
                continue
            }
            dict incr levels "$depth $kind"
            foreach out [[$pin getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
        }
    }
    set frontier $next
}
puts ""
puts "CLOCK TREE $run: cells by level from $clock_port_name"
for {set level 1} {$level < $depth} {incr level} {
    set buffers [expr {[dict exists $levels "$level buffers"] ? [dict get $levels "$level buffers"] : 0}]
    set gates [expr {[dict exists $levels "$level gates"] ? [dict get $levels "$level gates"] : 0}]
    puts [format "level %2d: %5d buffers %5d gates" $level $buffers $gates]
}
set routed [llength [lsearch -all [dict values $tree_nets] 1]]
if {$routed == [dict size $tree_nets]} {
    set lengths $::env(POWER_OUT)/$run.wire_length.csv
    suppress_message GRT 240
    report_wire_length -net * -detailed_route -file $lengths
    unsuppress_message GRT 240
    set clock_wire_um 0.0
    set found 0
    set channel [open $lengths]
    while {[gets $channel line] >= 0} {
        if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length] && [dict exists $tree_nets $name]} {
            set clock_wire_um [expr {$clock_wire_um + $length}]
            incr found
        }
    }
    close $channel
    if {$found != $routed} { cannot_run "$lengths gives the length of $found of $routed clock nets" }
    puts [format "clock wire %.0f um routed on %d nets" $clock_wire_um $routed]
} else {
    puts "clock wire: [expr {[dict size $tree_nets] - $routed}] of [dict size $tree_nets] clock nets have no routed wire, so no length"
}

puts ""
puts "TOP NETS $run by switching power"
puts [format "%-4s %-56s %9s %9s %9s %10s %8s" rank net "mW" "wire fF" "pin fF" "toggle/ns" "per cycle"]
package require json
set channel [open design.json]
set period_ns [dict get [lindex [dict get [::json::json2dict [read $channel]] clocks] 0] period_ns]
close $channel
set rank 0
foreach row $net_rows {
    lassign $row net switching wire pins density driver
    incr rank
    puts [format "%-4d %-56s %9.3f %9.3f %9.3f %10.4f %8.3f" $rank $net [expr {1e3 * $switching}] \
        [expr {1e15 * $wire}] [expr {1e15 * $pins}] [expr {1e-9 * $density}] [expr {1e-9 * $density * $period_ns}]]
}

puts ""
puts "TOP DATA NETS $run by switching power, clock network left out"
puts [format "%-4s %-56s %9s %9s %9s %10s %8s" rank net "mW" "wire fF" "pin fF" "toggle/ns" "per cycle"]
set rank 0
foreach row $data_rows {
    lassign $row net switching wire pins density driver
    incr rank
    puts [format "%-4d %-56s %9.3f %9.3f %9.3f %10.4f %8.3f" $rank $net [expr {1e3 * $switching}] \
        [expr {1e15 * $wire}] [expr {1e15 * $pins}] [expr {1e-9 * $density}] [expr {1e-9 * $density * $period_ns}]]
}

# CLOCK WITHOUT NEW DATA
# For every register group (bus name), the rising edges that its clock pins see against the
# toggles of its outputs. An ideal enable needs an edge only when some bit changes, so the edges
# needed lie between the most toggles of one bit and the sum over its bits (capped by the edges
# seen). The clock part (clock pin internal power and clock pin capacitance) is scaled by the
# share of edges not needed.
set groups [dict create]
foreach name [dict keys $register_whole] {
    dict lappend groups [group_of $name] $name
}
proc unit_of_group {group} {
    set unit [unit_of $group]
    if {$unit eq ""} { set unit [expr {[lane_unit $group] ? "lanes: token and control" : "other"}] }
    return $unit
}
set group_rows {}
foreach group [dict keys $groups] {
    set edges 0.0
    set most 0.0
    set sum 0.0
    set clock_part 0.0
    foreach name [dict get $groups $group] {
        lassign [dict get $register_activity $name] clock_toggles output_toggles - - pin_switching
        set edges [expr {max($edges, $clock_toggles / 2.0)}]
        set most [expr {max($most, $output_toggles)}]
        set sum [expr {$sum + $output_toggles}]
        set clock_part [expr {$clock_part + [dict get $register_clock $name] + $pin_switching}]
    }
    if {$edges < 1} {
        set saving_low 0.0
        set saving_high 0.0
    } else {
        set saving_high [expr {$clock_part * (1.0 - min($most, $edges) / $edges)}]
        set saving_low [expr {$clock_part * (1.0 - min($sum, $edges) / $edges)}]
    }
    lappend group_rows [list $group [unit_of_group $group] [llength [dict get $groups $group]] \
        $edges $most $sum $clock_part $saving_low $saving_high]
}
set group_file $::env(POWER_OUT)/$run.register_groups.tsv
set channel [open $group_file w]
puts $channel "group\tunit\tbits\tclock_edges\tmost_bit_toggles\tsum_bit_toggles\tclock_part_mw\tsaving_low_mw\tsaving_high_mw"
set total_low 0.0
set total_high 0.0
foreach row [lsort -real -decreasing -index 8 $group_rows] {
    lassign $row group unit bits edges most sum part low high
    set total_low [expr {$total_low + $low}]
    set total_high [expr {$total_high + $high}]
    puts $channel [format "%s\t%s\t%d\t%.0f\t%.0f\t%.0f\t%.5f\t%.5f\t%.5f" $group $unit $bits $edges $most $sum \
        [expr {1e3 * $part}] [expr {1e3 * $low}] [expr {1e3 * $high}]]
}
close $channel
puts ""
puts [format "CLOCK WITHOUT DATA %s: %d register groups, a better enable saves %s to %s mW of clock part (all groups in %s)" \
    $run [llength $group_rows] [mw $total_low] [mw $total_high] [file tail $group_file]]

# BUSES WITHOUT A READER
# For every register group, the toggles of the nets at its data pins against the toggles of its
# outputs. A data toggle that never shows at an output was not read, and its share of the
# data-side switching (the data net and the buffers before it) is what a held bus would save.
# A net that feeds several groups is counted in each.
set bus_rows {}
foreach group [dict keys $groups] {
    set input_toggles 0.0
    set output_toggles 0.0
    set side 0.0
    set unread 0.0
    foreach name [dict get $groups $group] {
        lassign [dict get $register_activity $name] - q d data_switching -
        set input_toggles [expr {$input_toggles + $d}]
        set output_toggles [expr {$output_toggles + $q}]
        set side [expr {$side + $data_switching}]
        if {$d > $q} {
            set unread [expr {$unread + $data_switching * ($d - $q) / $d}]
        }
    }
    lappend bus_rows [list $group [unit_of_group $group] [llength [dict get $groups $group]] \
        $input_toggles $output_toggles $side $unread]
}
set bus_file $::env(POWER_OUT)/$run.unread_buses.tsv
set channel [open $bus_file w]
puts $channel "group\tunit\tbits\tdata_toggles\toutput_toggles\tdata_side_switching_mw\tunread_mw"
set unread_total 0.0
foreach row [lsort -real -decreasing -index 6 $bus_rows] {
    lassign $row group unit bits d q side unread
    set unread_total [expr {$unread_total + $unread}]
    puts $channel [format "%s\t%s\t%d\t%.0f\t%.0f\t%.5f\t%.5f" $group $unit $bits $d $q [expr {1e3 * $side}] [expr {1e3 * $unread}]]
}
close $channel
puts [format "UNREAD DATA %s: %d register groups, data-side toggles never loaded cost %s mW (all groups in %s)" \
    $run [llength $bus_rows] [mw $unread_total] [file tail $bus_file]]
puts "nets read from propagated activity, not the SAIF: $unannotated"
puts [format "BREAKDOWN TIME %s %d s" $run [expr {[clock seconds] - $started}]]
if {!$ok} { exit 1 }
