source [file join [file dirname [info script]] checks_common.tcl]
source flow/settings.tcl
set check scan_enable

# Run by tclsh, the script holds the results of two timer sessions to the netlist. Run by the timer
# with ENABLE_CORNER set, it is the session of that corner: the routed layout with its parasitics
# and the shift constraints.
set corner [expr {[info exists ::env(ENABLE_CORNER)] ? $::env(ENABLE_CORNER) : ""}]
set corners {ss ff}
proc session_file {corner} { return $::check_dir/scan_enable_$corner.txt }

# A slack that the timer leaves unset or infinite belongs to a pin that no constrained path reaches.
proc slack_of {pin side} {
    set slack [get_property $pin slack_$side]
    expr {![string is double -strict $slack] || abs($slack) > 1e20 ? "-" : $slack}
}

if {$corner ne ""} {
    foreach file $lef_files { read_lef $file }
    foreach file [expr {$corner eq "ss" ? $lib_files : $fast_lib_files}] { read_liberty $file }
    read_def $::env(ENABLE_DEF)
    read_spef $::env(ENABLE_SPEF)
    set clock_tree_built 1
    read_sdc $::env(ENABLE_SDC)
    set channel [open [session_file $corner] w]

    # LOADS OF SCAN_EN
    # The port's net and every net behind a buffer, inverter or delay cell on it.
    set loads {}
    set repeaters 0
    set nets [get_nets -of_objects [get_ports scan_en]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                incr repeaters
                lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend loads $pin
            }
        }
    }

    # Each macro's ce_in and the loads in its fan-in, whatever the constants.
    set load_names {}
    foreach pin $loads { dict set load_names [get_full_name $pin] 1 }
    set gate_inputs {}
    foreach macro [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
        set inputs 0
        foreach pin [get_fanin -to [get_pins [get_full_name $macro]/ce_in] -flat -trace_arcs all] {
            set name [get_full_name $pin]
            if {[dict exists $load_names $name]} {
                dict set gate_inputs $name [get_full_name $macro]
                incr inputs
            }
        }
        puts $channel [list macro [get_full_name $macro] $inputs]
    }
    puts $channel [list netlist [llength [get_cells -quiet -filter "ref_name =~ SDF*" *]] \
        [llength [get_cells -quiet -filter "ref_name =~ ICG*" *]] [llength [get_cells -quiet -filter "ref_name =~ fakeram*" *]]]
    puts $channel [list repeaters $repeaters]

    # SLACK
    # A scan enable of a flop, a test enable of a clock gate, an input of a macro's ce gate, or any
    # other load; every one is timed from scan_en alone, since the tree carries nothing else.
    foreach pin $loads {
        set name [get_full_name $pin]
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        set port [lindex [split $name /] end]
        if {[string match SDF* $ref] && $port eq "SE"} {
            set kind flop
        } elseif {[string match ICG* $ref] && $port eq "SE"} {
            set kind gate
        } elseif {[dict exists $gate_inputs $name]} {
            set kind macro
        } else {
            set kind other
        }
        puts $channel [list load $kind $name $ref [slack_of $pin max] [slack_of $pin min]]
    }
    close $channel
    exit 0
}

# INPUTS
foreach name {ENABLE_DEF ENABLE_SPEF ENABLE_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name names no file" }
    need_file $::env($name)
}
if {[file mtime $::env(ENABLE_SPEF)] < [file mtime $::env(ENABLE_DEF)]} {
    cannot_run "$::env(ENABLE_SPEF) is older than $::env(ENABLE_DEF)"
}
set command [need_command ENABLE_RUN]

# SESSIONS
# One corner a session, as sign-off times them.
set faults {}
set figures {}
foreach corner $corners {
    set file [session_file $corner]
    file delete $file
    set log $check_dir/scan_enable_$corner.log
    if {[catch {exec env ENABLE_CORNER=$corner CHECKS_DIR=$check_dir {*}$command [info script] >& $log}]} {
        cannot_run "the $corner session failed, see $log"
    }
    if {![file isfile $file]} { cannot_run "the $corner session wrote no results, see $log" }

    set count {flop 0 gate 0 macro 0 other 0}
    set gated 0
    set worst {}
    set unconstrained {}
    set negative {}
    set ungated {}
    unset -nocomplain netlist
    foreach record [split [read_text $file] \n] {
        if {$record eq ""} continue
        switch [lindex $record 0] {
            netlist { set netlist [lrange $record 1 end] }
            repeaters { set repeaters [lindex $record 1] }
            macro {
                lassign $record - macro inputs
                if {$inputs == 0} { lappend ungated $macro } else { incr gated }
            }
            load {
                lassign $record - kind name ref setup hold
                dict incr count $kind
                foreach side {setup hold} slack [list $setup $hold] {
                    if {$slack eq "-"} {
                        dict set unconstrained $name $side
                        continue
                    }
                    if {$slack < 0} { lappend negative [format "%s %s %+.1f ps" $name $side $slack] }
                    foreach key [list $side "$kind $side"] {
                        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                            dict set worst $key [list $slack $name]
                        }
                    }
                }
            }
            default { cannot_run "unparsed line in $file: $record" }
        }
    }
    if {![info exists netlist] || ![info exists repeaters]} { cannot_run "the $corner session gave no netlist counts" }
    lassign $netlist flops gates macros

    # Every scan flop and clock gate in the netlist takes scan_en, and every macro's ce is gated by it.
    set found {}
    foreach {kind total label} [list flop $flops "scan flop SE pins" gate $gates "clock gate test enables"] {
        if {[dict get $count $kind] != $total} { lappend faults "$corner: [dict get $count $kind] of $total $label on scan_en" }
        lappend found "[dict get $count $kind] of $total $label"
    }
    if {$gated != $macros || $macros == 0} { lappend faults "$corner: $gated of $macros macro ce gates take scan_en" }
    if {[llength $ungated]} { lappend faults "$corner: ce of [join $ungated {, }] not gated by scan_en" }
    lappend found "$gated of $macros macro ce gates ([dict get $count macro] inputs)"
    if {[dict get $count other]} { lappend found "[dict get $count other] other loads" }
    lappend found "$repeaters buffers"

    if {[dict size $unconstrained]} {
        set loads [tcl::mathop::+ {*}[dict values $count]]
        lappend faults "$corner: [dict size $unconstrained] of $loads loads unconstrained ([join [lrange [dict keys $unconstrained] 0 2] {, }])"
    }
    if {[llength $negative]} {
        lappend faults "$corner: [llength $negative] negative ([join [lrange $negative 0 2] {, }])"
    }
    set slacks {}
    foreach {kind label} {flop "SE" gate "test enables" macro "ce gates" other "other loads"} {
        if {![dict get $count $kind]} continue
        set pair [lmap side {setup hold} {
            if {[dict exists $worst "$kind $side"]} { format %+.1f [lindex [dict get $worst "$kind $side"] 0] } else { string cat none }
        }]
        lappend slacks "$label [join $pair /]"
    }
    set places [lmap side {setup hold} {
        expr {[dict exists $worst $side] ? "$side at [lindex [dict get $worst $side] 1]" : [continue]}
    }]
    set figure "$corner: [join $found {, }]; setup/hold slack (ps) [join $slacks {, }]"
    if {[llength $places]} { append figure "; worst [join $places {, }]" }
    lappend figures $figure
}

# RESULT
set figure "scan_en in mode shift ([file tail $::env(ENABLE_SDC)]): [join $figures {; }]"
if {[llength $faults]} {
    set shown [lrange $faults 0 5]
    if {[llength $faults] > 6} { lappend shown "[expr {[llength $faults] - 6}] more" }
    result 0 "[llength $faults] faults ([join $shown {; }]); $figure"
}
result 1 $figure
