source flow/stage.tcl
open_stage 09_repair
set_routing_layers -signal $signal_layers -clock $clock_layers

# REGION MEMBERS
# Repair adds buffers that belong to no group, and moves some drivers of long nets out of their
# column; the legaliser would push either kind back across the die.
join_regions

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose

# PLACED TIMING
# Ideal clocks, wires estimated from placement, at the slow corner.
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max > $reports/10_timing.rpt
report_tns >> $reports/10_timing.rpt
report_worst_slack -min >> $reports/10_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/10_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/10_paths.rpt
report_design_area

# GATING AND THRESHOLDS
# Flops whose clock comes straight from a clock gate, and the share of each threshold voltage among
# the standard cells, taps left out.
set flops 0
set gated 0
foreach inst [find_instances SDFH*] {
    incr flops
    set net [[$inst findITerm CLK] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match $clock_gate_pattern [[[$pin getInst] getMaster] getName]]} {
            incr gated
        }
    }
}
foreach flavour {R L SL} { set flavour_count($flavour) 0 }
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master eq $tap_cell} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { incr flavour_count($flavour) }
    incr cells
}
set summary [open $reports/10_summary.rpt w]
puts $summary [format "flops %d, behind clock gates %d (%.1f%%)" $flops $gated [expr {100.0 * $gated / $flops}]]
puts $summary [format "cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * $flavour_count(R) / $cells}] [expr {100.0 * $flavour_count(L) / $cells}] [expr {100.0 * $flavour_count(SL) / $cells}]]
close $summary

save_stage 10_detail_place
