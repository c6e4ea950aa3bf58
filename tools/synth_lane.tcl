# gatesyn tools/synth_lane.tcl OUT_DIR INDEX THREADS REBUILD FILE..
# REBUILD is none or a comma-separated list of set_design_rules -rebuild kinds.
lassign $argv out_dir index threads rebuild
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# As the block's synthesis: slow corner, RVT first for the units, every threshold voltage.
set groups {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
            SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib}
foreach vt {RVT LVT SLVT} {
    foreach group $groups {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# CELLS
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# DESIGN
read_rtl -top sic_lane -parameter LANES=6 -parameter INDEX=$index {*}$sources
set_design_rules -same_polarity
if {$rebuild ne "none"} {
    set_design_rules -rebuild [split $rebuild ,]
}
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R
set_port_buffer -none

# The lane's ports are nets inside the block, so layout puts no buffers on them.
set_layout_estimate -no_port_buffers

# CONSTRAINTS
read_sdc constraints/lane_trial.sdc

# SYNTHESIS
synthesize
write_netlist -flat $out_dir/sic_lane.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_choices > $out_dir/choices.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_tns -max > $out_dir/slack.rpt
report_worst_slack -max >> $out_dir/slack.rpt

# THRESHOLD VOLTAGES
set report [open $out_dir/flavours.rpt w]
foreach flavour {R L SL} {
    set count($flavour) 0
    set area($flavour) 0.0
}
set cells 0
foreach cell [get_cells *] {
    set master [get_lib_cells -of_objects $cell]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_name $master] -> flavour]} continue
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + [get_property $master area]}]
    incr cells
}
foreach flavour {R L SL} {
    puts $report [format "%-3s %7d cells %5.1f%% %9.1f um2" $flavour $count($flavour) \
        [expr {100.0 * $count($flavour) / $cells}] $area($flavour)]
}
close $report
