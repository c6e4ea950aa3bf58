source [file join [file dirname [info script]] checks_common.tcl]
set check scan_shift
if {[llength $argv] != 2} { cannot_run "usage: scan_shift.tcl NETLIST CHAIN_LIST" }
lassign $argv netlist chain_list
need_file $netlist
set chains 16

# CHAIN LIST
# One line a flop: chain, position and instance, positions counted from scan_in.
set lengths [lrepeat $chains 0]
set chained {}
set number 0
foreach line [split [read_text $chain_list] \n] {
    incr number
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position flop] || $chain >= $chains} {
        cannot_run "$chain_list line $number cannot be read: $line"
    }
    if {$position != [lindex $lengths $chain]} {
        cannot_run "$chain_list line $number: chain $chain position $position out of order"
    }
    lset lengths $chain [expr {$position + 1}]
    dict set chained [string map {\\ {}} $flop] $chain
}
if {0 in $lengths} { cannot_run "$chain_list lists no flop for chain [lsearch $lengths 0]" }
set listed [tcl::mathop::+ {*}$lengths]
write_text $check_dir/scan_lengths.hex "[join [lmap length $lengths { format %x $length }] \n]\n"

# FLOPS IN THE NETLIST
# The SRAM hold flop stays off the chains, so that no shift can clear it.
set off_chain u_scan_hold.*
set flops 0
set kept {}
foreach line [split [read_text $netlist] \n] {
    if {[regexp {^\s*(?:SDF|DFF)\w*_ASAP7_75t_\w+\s+\\?(\S+)} $line -> name]} {
        if {[string match $off_chain $name]} {
            lappend kept $name
        } else {
            incr flops
        }
    }
}
set stitched [lmap name $kept { expr {[dict exists $chained $name] ? $name : [continue]} }]

# SHIFT
# The chains first, then one session a shift: every SRAM word filled, a random shift, scan_en low
# and a reset, and every word read back.
set sessions 64
set log [simulate scan_shift [concat [cell_models] [sram_models] [list $netlist scripts/scan_shift_tb.sv]] \
    scan_shift_tb {} [list +lengths=$check_dir/scan_lengths.hex +sessions=$sessions] 1200]

# VERDICT
set failed {}
set seen 0
foreach line [tagged $log SCAN] {
    if {[regexp {^SCAN chain (\d+) length (\d+) measured (\S+)( inverting \d)? (PASS|FAIL)$} $line -> chain length measured - verdict]} {
        incr seen
        if {$verdict ne "PASS"} { lappend failed "$chain (measured $measured of $length)" }
    } elseif {[regexp {^SCAN DONE (\d+) edges (\d+) failures$} $line -> edges failures]} {
        set done 1
    } else {
        cannot_run "unparsed line in $log: $line"
    }
}
if {![info exists done] || $seen != $chains} { cannot_run "$log reports $seen of $chains chains" }

# SRAMS AFTER A SHIFT
# Per session the words changed after the reset and the macro edges that wrote or had an unknown
# enable from the start of the shift, and the first of each by macro, word and edge.
set failing_sessions 0
set changed_total 0
set writes_total 0
set session_lines 0
foreach line [tagged $log SRAM] {
    if {[regexp {^SRAM ERROR (.*)$} $line -> message]} {
        cannot_run $message
    } elseif {[regexp {^SRAM session (\d+): (\d+) words changed, (\d+) macro edges} $line -> session words writes]} {
        incr session_lines
        incr changed_total $words
        incr writes_total $writes
        if {$words || $writes} { incr failing_sessions }
    } elseif {[regexp {^SRAM session (\d+) ((?:bank \d+ (?:even|odd)|lookup) word \d+) (after the reset|after the first passes): } \
                   $line -> session word]} {
        if {![info exists first_word]} { set first_word "$word in session $session" }
    } elseif {[regexp {^SRAM (?:bank \d+ (?:even|odd)|lookup) at ((?:shift|reset) edge \d+|edge r \+ \d): ce (\S) we (\S)$} \
                   $line -> moment enable write]} {
        if {![info exists first_write]} { set first_write "$moment (ce $enable, we $write)" }
    } elseif {[regexp {^SRAM DONE (\d+) sessions, (\d+) failing, (\d+) macros of (\d+) words, (\d+) words changed after the first passes$} \
                   $line -> run failing macros words later]} {
        set sram_done 1
    } else {
        cannot_run "unparsed line in $log: $line"
    }
}
if {![info exists sram_done] || $session_lines != $sessions || $run != $sessions} {
    cannot_run "$log reports $session_lines of $sessions SRAM sessions"
}
if {$failing != $failing_sessions} { cannot_run "$log counts $failing failing sessions but lists $failing_sessions" }

# RESET AFTER A SHIFT
# The outputs in the last reset, a first pass and the beam's words read through the ports.
set func [tagged $log FUNC]
if {![regexp {^FUNC DONE (\d+) errors, (\d+) cx beats, (\d+) replies$} [lindex $func end] -> func_errors]} {
    cannot_run "$log has no FUNC summary"
}
if {$failures != [llength $failed]} { cannot_run "$log counts $failures failures but lists [llength $failed]" }

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set figure "$chains chains of $shortest to $longest flops at 200 MHz, $listed of $flops netlist flops in chains"
if {[llength $failed]} { append figure ", chains failing: [join $failed {, }]" }
if {[llength $kept]} { append figure ", [llength $kept] kept off ([join $kept {, }])" }
if {[llength $stitched]} { append figure ", yet on a chain: [join $stitched {, }]" }
append figure "; SRAMs of $macros macros by $words words after $sessions random shifts and resets:\
    $failing sessions changed words"
if {$failing} {
    set parts [list "$changed_total words" "$writes_total macro edges that wrote or had an unknown enable"]
    if {[info exists first_word]} { lappend parts "first word $first_word" }
    if {[info exists first_write]} { lappend parts "first edge $first_write" }
    append figure " ([join $parts {, }])"
}
if {$later} { append figure ", $later words changed after the first passes" }
append figure "; after the last reset $func_errors errors"
if {$func_errors} { append figure " ([string range [lindex $func 0] 5 end])" }
result [expr {[llength $failed] == 0 && $listed == $flops && ![llength $stitched] && $func_errors == 0 && $failing == 0 && $later == 0}] $figure
