source [file join [file dirname [info script]] checks_common.tcl]
set check xprop_reset
if {[llength $argv] != 1} { cannot_run "usage: xprop_reset.tcl NETLIST" }
set netlist [lindex $argv 0]
need_file $netlist

# GATE PROBE
# The enables of the lanes' two gates, by their RTL names or by the escaped names of the netlist.
# A gate that the netlist lacks reads as unknown, so the check fails on it.
proc gate_probe {view design} {
    set text [expr {$view eq "rtl" ? "" : [read_text [lindex $design 0]]}]
    set lines [list "module xprop_gate_probe (output logic \[11:0\] enable);"]
    set bit 0
    set missing 0
    foreach gate {u_gate u_datapath_gate} {
        for {set lane 0} {$lane < 6} {incr lane} {
            set instance "g_lane\[$lane\].u_lane.$gate.u_icg"
            if {$view eq "rtl"} {
                set pin "xprop_reset_tb.dut.$instance.ENA"
            } elseif {[string first "\\$instance " $text] >= 0} {
                set pin "xprop_reset_tb.dut.\\$instance .ENA"
            } else {
                set pin "1'bx"
                incr missing
            }
            lappend lines "  assign enable\[$bit\] = $pin;"
            incr bit
        }
    }
    lappend lines "endmodule"
    set path $::check_dir/xprop_gate_probe_$view.sv
    write_text $path "[join $lines \n]\n"
    return [list $path $missing]
}

# Runs the reset bench on one view and returns its verdict and figure.
proc reset_run {view design} {
    lassign [gate_probe $view $design] probe missing
    set log [simulate xprop_reset_$view [concat [cell_models] [sram_models] $design $probe \
        scripts/xprop_reset_tb.sv] xprop_reset_tb {} {} 900]
    set xprop [tagged $log XPROP]
    set traffic [tagged $log TRAFFIC]
    set gates [tagged $log GATES]
    set pattern {^XPROP DONE start (unknown|known), edges (\d+) to (\d+), (\d+) with an unknown output, first after edge (-?\d+)$}
    if {![regexp $pattern [lindex $xprop end] -> start first last unknown first_unknown]} {
        cannot_run "$log has no XPROP summary"
    }
    set pattern {^GATES DONE (\d+) edges with an unknown lane gate enable from edge \d+, (\d+) with one open from edge \d+, (\d+) open before; reset in mid-pass (\d+) unknown, (\d+) open, (\d+) open before$}
    if {![regexp $pattern [lindex $gates end] -> gate_unknown gate_open gate_busy mid_unknown mid_open mid_busy]} {
        cannot_run "$log has no GATES summary"
    }

    # The first pass must open the gates, or the probe does not reach them.
    if {$missing == 0 && ($gate_busy == 0 || $mid_busy == 0)} {
        cannot_run "$view lane gate enables never rose in a pass ($gate_busy and $mid_busy edges)"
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
    append figure ", lane gate enables unknown at $gate_unknown and open in idle at $gate_open edges"
    append figure " (after a reset in mid-pass $mid_unknown and $mid_open)"
    if {$missing} { append figure " ($missing of 12 lane gates not found)" }
    if {$errors} {
        append figure ", first beats wrong: [string range [lindex $traffic 0] 8 end]"
    } else {
        append figure ", first beats taken at r+3"
    }
    set gates_ok [expr {$gate_unknown == 0 && $gate_open == 0 && $mid_unknown == 0 && $mid_open == 0}]
    return [list [expr {$unknown == 0 && $errors == 0 && $gates_ok}] $figure]
}

lassign [reset_run rtl [rtl_files]] rtl_ok rtl_figure
lassign [reset_run netlist [list $netlist]] netlist_ok netlist_figure
result [expr {$rtl_ok && $netlist_ok}] "$rtl_figure; $netlist_figure ([file tail $netlist])"
