source [file join [file dirname [info script]] checks_common.tcl]
set check xprop_reset
if {[llength $argv] != 1} { cannot_run "usage: xprop_reset.tcl NETLIST" }
set netlist [lindex $argv 0]
need_file $netlist

# Runs the reset bench on one view and returns its verdict and figure.
proc reset_run {view design} {
    set log [simulate xprop_reset_$view [concat [cell_models] [sram_models] $design scripts/xprop_reset_tb.sv] \
        xprop_reset_tb {} {} 900]
    set xprop [tagged $log XPROP]
    set traffic [tagged $log TRAFFIC]
    set pattern {^XPROP DONE start (unknown|known), edges (\d+) to (\d+), (\d+) with an unknown output, first after edge (-?\d+)$}
    if {![regexp $pattern [lindex $xprop end] -> start first last unknown first_unknown]} {
        cannot_run "$log has no XPROP summary"
    }
    set pattern {^TRAFFIC DONE release at edge (\d+), (\d+) cx beats, (\d+) replies, (\d+) errors$}
    if {![regexp $pattern [lindex $traffic end] -> release beats replies errors]} {
        cannot_run "$log has no TRAFFIC summary"
    }

    # The outputs must be unknown before the reset, or the run did not start from an unknown state.
    if {$start ne "unknown"} { cannot_run "$view outputs were known before the reset" }

    set edges [expr {$last - $first + 1}]
    set figure "$view $unknown of $edges edges with an unknown output"
    if {$unknown} { append figure " (first after edge $first_unknown, reset low from edge [expr {$first - 2}])" }
    if {$errors} {
        append figure ", first beats wrong: [string range [lindex $traffic 0] 8 end]"
    } else {
        append figure ", first beats taken at r+3"
    }
    return [list [expr {$unknown == 0 && $errors == 0}] $figure]
}

lassign [reset_run rtl [rtl_files]] rtl_ok rtl_figure
lassign [reset_run netlist [list $netlist]] netlist_ok netlist_figure
result [expr {$rtl_ok && $netlist_ok}] "$rtl_figure; $netlist_figure ([file tail $netlist])"
