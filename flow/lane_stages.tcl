# Each register bank of a lane ends one pipeline stage; the tap banks end two, the LMS write-back
# (from delta_*) and the interpolator's round and saturate (from blend_*).
set lane_stages {
    fetch                       {} {w_operand* x_fetched* e8_fetched* x8_fetched* fetch_*}
    multiply_partial_products   {} {partial_* product_*}
    multiply_complex_sum        {} {complex_*}
    chain_add                   {} {chain_a_*}
    lms_gradient                {} {gradient_*}
    lms_step_round              {} {delta_*}
    lms_add_saturate            {delta_*} {bank_*}
    interpolator_capture        {} {capture_*}
    interpolator_difference     {} {difference*}
    interpolator_partials       {} {scale_*}
    interpolator_product        {} {blend_*}
    interpolator_round_saturate {blend_*} {bank_*}
    row_port                    {} {row_data*}
    token_history_error         {} {token_* g_history_lane.* error_q*}
    clock_gate_enables          {} {*icg *clockgate*}
}

proc lane_stage_of {start end prefix} {
    set start [string map [list $prefix {}] $start]
    set end [string map [list $prefix {}] $end]
    foreach {name from to} $::lane_stages {
        foreach pattern $to {
            if {![string match "$pattern/*" $end]} continue
            if {$from eq {}} { return $name }
            foreach source $from {
                if {[string match "$source/*" $start]} { return $name }
            }
        }
    }
    return other
}

# A path's launch is the arrival at its first pin (clock-to-Q, or the input delay at a port); its
# logic is what follows up to the end, wires included, all under the late derate.
proc lane_path_line {label path prefix} {
    set launch [get_property [lindex [get_property $path points] 0] arrival]
    set arrival [get_property $path arrival]
    format "%-28s %7.1f %8.1f %8.1f %7.1f %7.1f  %s -> %s" $label [get_property $path slack] \
        [get_property $path required] $arrival $launch [expr {$arrival - $launch}] \
        [string map [list $prefix {}] [get_full_name [get_property $path startpoint]]] \
        [string map [list $prefix {}] [get_full_name [get_property $path endpoint]]]
}

# The worst path of each stage of the lane whose cells carry the prefix, then its ten worst ends.
proc report_lane_stages {report prefix} {
    set file [open $report w]
    puts $file [format "%-28s %7s %8s %8s %7s %7s  %s" stage slack required arrival launch logic "worst path"]
    foreach {name from to} $::lane_stages {
        set ends [get_cells -quiet [lmap pattern $to { string cat $prefix $pattern }]]
        if {![llength $ends]} {
            puts $file [format "%-28s %7s" $name "no registers"]
            continue
        }
        set options [list -path_delay max -to $ends -group_path_count 1]
        if {$from ne {}} {
            lappend options -from [get_cells [lmap pattern $from { string cat $prefix $pattern }]]
        }
        set path [lindex [find_timing_paths {*}$options] 0]
        if {$path eq ""} {
            puts $file [format "%-28s %7s" $name "no path"]
            continue
        }
        puts $file [lane_path_line $name $path $prefix]
    }
    puts $file ""
    puts $file "ten worst endpoints"
    foreach path [find_timing_paths -path_delay max -to [get_cells ${prefix}*] -group_path_count 10 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $file [lane_path_line [lane_stage_of $start $end $prefix] $path $prefix]
    }
    close $file
}
