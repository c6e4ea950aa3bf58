source [file join [file dirname [info script]] checks_common.tcl]
set check scan_shift
if {[llength $argv] != 2} { cannot_run "usage: scan_shift.tcl NETLIST CHAIN_LIST" }
lassign $argv netlist chain_list
need_file $netlist
set chains 16

# CHAIN LIST
# One line a flop: chain, position and instance, positions counted from scan_in.
set lengths [lrepeat $chains 0]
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
}
if {0 in $lengths} { cannot_run "$chain_list lists no flop for chain [lsearch $lengths 0]" }
set listed [tcl::mathop::+ {*}$lengths]
write_text $check_dir/scan_lengths.hex "[join [lmap length $lengths { format %x $length }] \n]\n"

# FLOPS IN THE NETLIST
set flops 0
foreach line [split [read_text $netlist] \n] {
    if {[regexp {^\s*(SDF|DFF)\w*_ASAP7_75t_\w+\s} $line]} { incr flops }
}

# SHIFT
set log [simulate scan_shift [concat [cell_models] [sram_models] [list $netlist scripts/scan_shift_tb.sv]] \
    scan_shift_tb {} [list +lengths=$check_dir/scan_lengths.hex] 1200]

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

# RESET AFTER A SHIFT
# A random shift, then scan_en low and a reset of eight edges: the outputs, a first pass and a
# cache word written before the shift.
set func [tagged $log FUNC]
if {![regexp {^FUNC DONE (\d+) errors, (\d+) cx beats, (\d+) replies$} [lindex $func end] -> func_errors]} {
    cannot_run "$log has no FUNC summary"
}
if {$failures != [llength $failed]} { cannot_run "$log counts $failures failures but lists [llength $failed]" }

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set figure "$chains chains of $shortest to $longest flops at 200 MHz, $listed of $flops netlist flops in chains"
if {[llength $failed]} { append figure ", chains failing: [join $failed {, }]" }
append figure "; after a random shift and reset $func_errors errors"
if {$func_errors} { append figure " ([string range [lindex $func 0] 5 end])" }
result [expr {[llength $failed] == 0 && $listed == $flops && $func_errors == 0}] $figure
