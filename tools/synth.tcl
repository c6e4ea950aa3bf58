# gatesyn tools/synth.tcl OUT_DIR TOP FILE..
lassign $argv out_dir top
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
set_thread_count 8

# LIBRARIES
# Slow corner only. RVT comes first and sets the units (ps, fF); the SRAM views come last.
set groups {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
            SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib}
foreach vt {RVT LVT SLVT} {
    foreach group $groups {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# CELLS
# Every flop must be a DFFHQN, whose SDFH twin of the same size replaces it at scan insertion.
# DFFHQx4 has no such twin, and the scan cells themselves are left to that step.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# DESIGN
read_rtl -top $top {*}$sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Units are built in place, each with the timing of the whole block, and keep their instance path
# in every cell name for the floorplan and the cell count.
set_keep_hierarchy -in_place {sic_cfg sic_beam_lut sic_switch sic_cache sic_txref sic_lane sic_accum sic_rxpath sic_sync}

# A unit's ports stay as written, so a constant output that its parent never reads would keep a
# buffer behind the unit's tie cell. Such outputs share the tie cell's net instead.
set_port_buffer -none

# CONSTRAINTS
# The functional constraints, with scan_en held low.
read_sdc -read_dir /opt/signoff constraints/func.sdc

# SYNTHESIS
# The stages and hints guide the equivalence check of this netlist and of the layout's.
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/natore_sic.v
write_hints $out_dir/hints
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# CELLS BY UNIT
# Kept units lead every cell name with their instance path.
foreach cell [get_cells *] {
    if {![regexp {^(g_lane\[\d+\]\.u_lane|u_[a-z]+)[./]} [get_full_name $cell] -> unit]} {
        set unit natore_sic
    }
    if {![info exists count($unit)]} {
        set count($unit) 0
        set area($unit) 0.0
    }
    incr count($unit)
    set area($unit) [expr {$area($unit) + [get_property [get_lib_cells -of_objects $cell] area]}]
}
set report [open $out_dir/units.rpt w]
puts $report [format "%-18s %8s %10s" unit cells area_um2]
set total_count 0
set total_area 0.0
foreach unit [lsort [array names count]] {
    puts $report [format "%-18s %8d %10.1f" $unit $count($unit) $area($unit)]
    incr total_count $count($unit)
    set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-18s %8d %10.1f" total $total_count $total_area]
close $report
