source [file join [file dirname [info script]] checks_common.tcl]
set check power_ratio
if {[llength $argv] < 2 || [llength $argv] > 3} { cannot_run "usage: power_ratio.tcl NETLIST DEF \[SPEF\]" }
lassign $argv netlist def spef
foreach file [concat $netlist $def $spef] { need_file $file }
if {$spef ne "" && [file mtime $spef] < [file mtime $def]} { cannot_run "$spef is older than $def" }
set inputs [lmap file [concat $netlist $def $spef] { file mtime $file }]
need_file tb/natore_sic_tb.sv

# The partial load is taken on every pair of streams: 0 and 1 (run partial), 2 and 3 (partial_high),
# whose passes run every slot, 1 and 3 (partial_odd), whose passes leave the slots of streams 0 and 2
# idle, and 0 and 2, 0 and 3, 1 and 2.
set limits {idle 15.0 partial 40.0 partial_02 40.0 partial_03 40.0 partial_12 40.0 partial_odd 40.0 partial_high 40.0}
set runs {idle partial partial_02 partial_03 partial_12 partial_odd partial_high workload}
set scope natore_sic_tb/dut

# CLOCK
# The bench runs at the clock of the design file, and the timer sessions read constraints/func.sdc,
# which takes its clock from GRADE. The two must agree, so GRADE is set here from the design file.
package require json
set design_file [expr {[info exists ::env(CHECK_DESIGN)] && $::env(CHECK_DESIGN) ne "" ? $::env(CHECK_DESIGN) : "design.json"}]
set clocks [dict get [::json::json2dict [read_text $design_file]] clocks]
set clocks [lmap entry $clocks { if {[dict get $entry port] ne "clk"} continue; set entry }]
if {[llength $clocks] != 1} { cannot_run "$design_file has no single clock on port clk" }
set period_ns [dict get [lindex $clocks 0] period_ns]
set grade [format %.0f [expr {1e3 / $period_ns}]]
if {[info exists ::env(GRADE)] && $::env(GRADE) ne $grade} {
    cannot_run "GRADE $::env(GRADE) is not the $grade MHz clock of $design_file"
}
set ::env(GRADE) $grade

# The full-load bound is 37.0 mW unless POWER_FULL_LOAD_MW gives another, and an empty value sets none.
set full_load_limit [expr {[info exists ::env(POWER_FULL_LOAD_MW)] ? [string trim $::env(POWER_FULL_LOAD_MW)] : 37.0}]
if {$full_load_limit ne "" && ![string is double -strict $full_load_limit]} {
    cannot_run "POWER_FULL_LOAD_MW '$full_load_limit' is no figure in mW"
}

# SAMPLE RATES
# The cases are written in clock edges, so their sample rate follows the clock. It is counted as the
# rx beats of the case's stimulus inside its power window over the window's length.
proc sample_rate {run} {
    set words [lmap line [split [read_text tests/cases/$run/params.hex] \n] {
        if {[string match //* $line] || [string trim $line] eq ""} continue
        scan $line %x
    }]
    lassign [lrange $words 7 8] from to
    if {$to eq "" || $to <= $from} { cannot_run "tests/cases/$run/params.hex gives no power window" }
    set beats 0
    foreach line [split [read_text tests/cases/$run/stim.hex] \n] {
        if {[string match //* $line] || [string trim $line] eq ""} continue
        if {[string length $line] != 42} { cannot_run "tests/cases/$run/stim.hex has a line of [string length $line] digits" }
        scan [string range $line 0 8] %8x%1x edge kind
        if {$kind == 3 && $edge >= $from && $edge < $to} { incr beats }
    }
    list $from $to $beats [expr {1e3 * $beats / (($to - $from) * $::period_ns)}]
}

# OPERAND NETS
# The output nets of the lanes' multiplier operand registers, found by their instance names, which
# synthesis keeps as register[bit]$_DFF*. Every lane must show every register.
set operand_registers {w_operand x_fetched e8_fetched x8_fetched difference_weight difference}

proc operand_nets {netlist} {
    set pattern {^\s*\S+\s+\\g_lane\[(\d+)\]\.u_lane\.([a-z0-9_]+)\[}
    set nets {}
    set groups [dict create]
    set register ""
    foreach line [split [read_text $netlist] \n] {
        if {[regexp $pattern $line -> lane name] && $name in $::operand_registers} {
            set register $lane/$name
            dict incr groups $register
        } elseif {$register ne "" && [regexp {^\s*\.QN?\((\S+)\s*\)} $line -> net]} {
            lappend nets [string map {\\ {}} $net]
        }
        if {[string match "*);*" $line]} { set register "" }
    }
    set lanes [lsort -unique [lmap key [dict keys $groups] { lindex [split $key /] 0 }]]
    if {[llength $lanes] == 0} { cannot_run "no operand register in $netlist" }
    foreach lane $lanes {
        foreach name $::operand_registers {
            if {![dict exists $groups $lane/$name]} { cannot_run "lane $lane has no $name register in $netlist" }
        }
    }
    if {[llength $nets] != [tcl::mathop::+ {*}[dict values $groups]]} {
        cannot_run "[llength $nets] output nets for [tcl::mathop::+ {*}[dict values $groups]] operand flops in $netlist"
    }
    return [lsort -unique $nets]
}

# Toggles and unknown time of the given nets in the scope's NET section of a SAIF file.
proc net_toggles {saif scope nets} {
    need_file $saif
    set wanted [dict create]
    foreach net $nets { dict set wanted $net 1 }
    set path {}
    set found 0
    set toggles 0
    set unknown 0
    foreach line [split [read_text $saif] \n] {
        if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
            lappend path $name
        } elseif {$line eq "(NET"} {
            lappend path NET
        } elseif {$line eq ")"} {
            set path [lrange $path 0 end-1]
        } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX (\d+)\) \(TC (\d+)\)} $line -> net tx tc]} {
            set net [string map {\\ {}} $net]
            if {[lrange $path 0 end-1] eq $scope && [lindex $path end] eq "NET" && [dict exists $wanted $net]} {
                dict unset wanted $net
                incr found
                incr toggles $tc
                if {$tx > 0} { incr unknown }
            }
        }
    }
    if {$found != [llength $nets]} {
        cannot_run "$saif names $found of [llength $nets] operand nets, not [lindex [dict keys $wanted] 0]"
    }
    return [list $toggles $unknown]
}

# Figure of a bench log, as the bench prints it.
proc figure_of {log name} {
    foreach line [tagged $log FIGURE] {
        if {[regexp "^FIGURE $name (\\S+)$" $line -> value] && [string is double -strict $value]} {
            return $value
        }
    }
    cannot_run "$log prints no FIGURE $name"
}

foreach run $runs {
    set plusargs [list +test=$run +period_ns=$period_ns]

    # WINDOW
    # The RTL run gives the window that the bench prints and shows that the case passes.
    set log [simulate power_${run}_rtl [concat [cell_models] [sram_models] [rtl_files] tb/natore_sic_tb.sv] \
        natore_sic_tb {} $plusargs 900]
    if {[lindex [tagged $log BENCH] end] ne "BENCH PASS"} { cannot_run "the $run run fails on the RTL, see $log" }
    set from_ns [figure_of $log window_from_ns]
    set to_ns [figure_of $log window_to_ns]
    if {$to_ns <= $from_ns} { cannot_run "the $run run has an empty window" }
    lassign [sample_rate $run] from_edge to_edge beats rate($run)
    if {abs(($from_edge - 0.5) * $period_ns - $from_ns) > 0.051 || abs(($to_edge - 0.5) * $period_ns - $to_ns) > 0.051} {
        cannot_run "the $run case's window, edges $from_edge to $to_edge, is not the bench's $from_ns to $to_ns ns"
    }

    # ACTIVITY
    # The netlist run stops at the window's end, so it shows no verdict: any mismatch up to then fails it.
    set saif($run) $check_dir/power_$run.saif
    file delete $saif($run)
    set options [string map [list \{saif\} $saif($run) \{scope\} [string map {/ .} $scope] \
        \{from_ps\} [expr {round($from_ns * 1000)}]] [need_command CHECK_SIM_ACTIVITY]]
    lappend options {*}[need_command CHECK_SIM_POWER_START]
    set log [simulate power_$run [concat [cell_models] [sram_models] $netlist tb/natore_sic_tb.sv \
        scripts/power_window.sv] {natore_sic_tb power_window} $options [concat $plusargs +window_to_ns=$to_ns] 5400]
    if {[llength [tagged $log WINDOW]] != 1 || ![string match "WINDOW END *" [lindex [tagged $log WINDOW] 0]]} {
        cannot_run "the $run run on the netlist did not reach the window's end, see $log"
    }
    if {[llength [tagged $log MISMATCH]] || [llength [tagged $log BENCH]]} {
        cannot_run "the $run run on the netlist mismatches before the window's end, see $log"
    }
    need_file $saif($run)
    set window($run) [format "%.1f to %.1f ns" $from_ns $to_ns]
}

# IDLE OPERANDS
# Multiplier operands must hold still in idle cycles, so the idle window should show no toggle on
# them. The count is reported, and a net that the activity does not name fails the check.
set operand_list [operand_nets $netlist]
lassign [net_toggles $saif(idle) [split $scope /] $operand_list] operand_toggles operand_unknown
set operand_figure [format "idle operand nets %d, %d toggles (%s)" [llength $operand_list] $operand_toggles \
    [expr {$operand_toggles == 0 ? "zero" : "not zero"}]]
if {$operand_unknown > 0} { append operand_figure ", $operand_unknown unknown for part of the window" }

# POWER
# One timer session a run with one thread each, four side by side unless CHECK_POWER_SESSIONS says
# otherwise. The layout must still be the one that the netlist was written from.
if {[lmap file [concat $netlist $def $spef] { file mtime $file }] ne $inputs} {
    cannot_run "the netlist, DEF or parasitics changed during the run"
}
set command [need_command CHECK_POWER_RUN]
set ::env(POWER_DEF) $def
set ::env(POWER_SPEF) $spef
set ::env(POWER_SCOPE) $scope
set sessions [expr {[info exists ::env(CHECK_POWER_SESSIONS)] ? $::env(CHECK_POWER_SESSIONS) : 4}]
if {![string is integer -strict $sessions] || $sessions < 1} { cannot_run "CHECK_POWER_SESSIONS '$sessions' is no count" }
for {set first 0} {$first < [llength $runs]} {incr first $sessions} {
    set batch [lrange $runs $first [expr {$first + $sessions - 1}]]
    foreach run $batch {
        set ::env(POWER_RUN) $run
        set ::env(POWER_SAIF) $saif($run)
        file delete $saif($run).power.rpt
        set report($run) $check_dir/power_${run}_report.log
        set session($run) [open "|timeout 3600 $command scripts/power_report.tcl >& $report($run)" w]
    }
    foreach run $batch {
        if {[catch {close $session($run)}]} { cannot_run "the power report of $run failed, see $report($run)" }
    }
}
foreach run $runs {
    set line [lindex [tagged $report($run) POWER] end]
    set pattern {^POWER (\S+) cells_mw (\S+) clock_mw (\S+) macro_mw (\S+) nets (\d+) matched (\d+) unknown_pct (\S+) window_ns (\S+) parasitics (.+)$}
    if {![regexp $pattern $line -> - cells($run) clock($run) - nets matched unknown - parasitics]} {
        cannot_run "no power line in $report($run)"
    }
    if {$matched < 0.95 * $nets} { cannot_run "the $run activity names $matched of $nets nets" }
    if {$cells($run) <= 0} { cannot_run "the $run run gives no cell power" }
    set unknown_pct($run) $unknown
}

# Leakage of the standard cells in a power table: the total's leakage less that of macros and pads.
proc cell_leakage {table} {
    set rows [dict create]
    foreach line [split [read_text $table] \n] {
        if {[regexp {^(Macro|Pad|Total)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group leakage]} {
            dict set rows $group $leakage
        }
    }
    foreach group {Macro Pad Total} {
        if {![dict exists $rows $group] || ![string is double -strict [dict get $rows $group]]} {
            cannot_run "no leakage of $group in $table"
        }
    }
    expr {1e3 * ([dict get $rows Total] - [dict get $rows Macro] - [dict get $rows Pad])}
}

# VERDICT
set ok 1
set parts {}
foreach run [lrange $runs 0 end-1] {
    set share [expr {100.0 * $cells($run) / $cells(workload)}]
    set limit [dict get $limits $run]
    if {$share > $limit} { set ok 0 }
    lappend parts [format "%s %.1f%% (%.3f mW, limit %.0f%%)" $run $share $cells($run) $limit]
}

# FULL LOAD
# The bound holds at the clock that full load is defined at. At a faster clock the cases run below
# full load, so the workload is given with its sample rates and no bound.
set leakage [format "leakage %.3f mW at TT, not measured at SS" [cell_leakage $saif(workload).power.rpt]]
if {$full_load_limit ne ""} {
    if {$cells(workload) > $full_load_limit} { set ok 0 }
    set reference [format "full load %.3f mW (limit %.1f mW, clock network %.3f mW, %s)" $cells(workload) \
        $full_load_limit $clock(workload) $leakage]
} else {
    set partial_rates [lsort -unique [lmap run [lsearch -all -inline $runs partial*] { format %.1f $rate($run) }]]
    set reference [format "the workload %.3f mW (no bound at %.1f ps, where the workload runs at %.1f Msps and the\
        partial runs at %s Msps; clock network %.3f mW, %s)" $cells(workload) [expr {1e3 * $period_ns}] \
        $rate(workload) [join $partial_rates ", "] $clock(workload) $leakage]
}
set figure [format "%s of %s; %s; standard cells at TT, %s parasitics, [file tail $def]" [join $parts ", "] \
    $reference $operand_figure $parasitics]
foreach run $runs {
    puts [format "%-12s window %s, nets unknown %.2f%% of the time, %.1f Msps" $run $window($run) $unknown_pct($run) \
        $rate($run)]
}
result $ok $figure
