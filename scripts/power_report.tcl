source flow/settings.tcl
proc cannot_run {message} {
    puts "POWER ERROR $message"
    exit 2
}
foreach name {POWER_DEF POWER_SAIF POWER_SCOPE POWER_RUN} {
    if {![info exists ::env($name)]} { cannot_run "$name is not set" }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
foreach file [concat $::env(POWER_DEF) $::env(POWER_SAIF) $spef] {
    if {![file isfile $file]} { cannot_run "no file $file" }
}

# TYPICAL CORNER
# The SRAM views have one corner only, which serves here too.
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
if {$spef ne ""} {
    # extracted parasitics come with the routed tree, so its clock is propagated
    read_spef $spef
    set_propagated_clock [all_clocks]
    set parasitics "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ACTIVITY
# The simulator's SAIF lists nets, which OpenROAD's reader matches only to ports of a flat netlist,
# so each net's toggle rate and duty go onto every pin of the net here.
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

if {[info commands sta::set_power_pin_activity] eq ""} { cannot_run "this timer cannot set pin activity" }
set nets 0
set matched 0
set unknown_time 0.0
foreach net [get_nets *] {
    incr nets
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $name]} continue
    incr matched
    lassign [dict get $activity $name] high unknown toggles
    set unknown_time [expr {$unknown_time + $unknown}]
    set density [expr {$toggles / $seconds}]
    set duty [expr {double($high) / $duration}]
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin $density $duty
    }
}

# POWER
# Standard-cell power is the total less the macros and pads.
set table $::env(POWER_SAIF).power.rpt
report_power -digits 6 > $table
set rows [dict create]
set channel [open $table]
foreach line [split [read $channel] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group - - - total]} {
        dict set rows $group $total
    }
}
close $channel
foreach group {Clock Macro Pad Total} {
    if {![dict exists $rows $group] || ![string is double -strict [dict get $rows $group]]} {
        cannot_run "no $group row in $table"
    }
}
set cells [expr {[dict get $rows Total] - [dict get $rows Macro] - [dict get $rows Pad]}]
puts [format "POWER %s cells_mw %.4f clock_mw %.4f macro_mw %.4f nets %d matched %d unknown_pct %.2f window_ns %.1f parasitics %s" \
    $::env(POWER_RUN) [expr {1e3 * $cells}] [expr {1e3 * [dict get $rows Clock]}] [expr {1e3 * [dict get $rows Macro]}] $nets $matched \
    [expr {100.0 * $unknown_time / ($duration * max($matched, 1))}] [expr {1e9 * $seconds}] $parasitics]
