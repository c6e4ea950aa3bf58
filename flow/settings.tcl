# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/synth/natore_sic.v"}]
set top natore_sic
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x32.lef

set lib_files {}
foreach lib_vt {RVT LVT SLVT} {
    foreach lib_group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                       SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend lib_files $platform/lib/NLDM/asap7sc7p5t_[format $lib_group $lib_vt]
    }
}
lappend lib_files $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib

# From the clock tree on, the slow and the fast corner are timed and repaired in one session. The
# SRAM views are typical only and serve both.
set fast_lib_files [lmap file $lib_files { string map {_SS_ _FF_} $file }]

# Small cells are kept out for routability; flops stay DFFHQN until the scan swap, which makes them
# SDFH, and no later step may pick a flop without a scan twin.
set dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL* SDFHx4* ICG*}

# The layout times the functional mode with scan_en left open (see constraints/func.sdc).
set sdc_file constraints/func.sdc

# FLOORPLAN
set site asap7sc7p5t
# The outline is fixed, 3:2 at 62% of the frozen RTL (derived in the specification, Floorplan), in
# steps of 8 sites and 9 M5 tracks across and 8 rows and 45 M4 tracks up.
set core_width 246.672           ;# 571 steps of 0.432 um
set core_height 164.160          ;# 76 steps of 2.16 um
set core_margin 2.16             ;# die edge to core, 8 rows
set utilization 0.62             ;# placed cells, taps and macros over the core, before the tree and repair
set tap_pitch 25.0               ;# tap distance of tapcell
set tap_cell TAPCELL_ASAP7_75t_R

# Units by column, west to east. Lanes take their own bank macros and a sixth of the cache logic.
set west_units {u_txref}
set centre_units {u_cfg u_switch u_lut u_sync}
set east_units {u_accum u_rxpath}
set lanes 6

# MACROS
set lane_macro fakeram_256x64
set lookup_macro fakeram7_256x32
set macro_halo_x 1.08            ;# row ends clear of the macro edges, the pin side open
set macro_halo_y 1.08
set min_row_piece 14.0           ;# row pieces beside a macro are this long or absent

# PINS
set pin_layer_x M4               ;# west and east edges
set pin_layer_y M5               ;# north and south edges
set pin_pitch_min 0.192          ;# 4 M4 tracks, 4 M5 tracks

# POWER GRID
set grid_top_pins M9

# SCAN
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set clock_gate_pattern ICGx*
# The SRAM hold flop stays a plain flop off the chains. Shifted data must never clear it, since it
# keeps every macro off from the shift until the synchronised reset has cleared the macros' requests.
set scan_hold_flop {u_scan_hold.shifted$*}

# SPARES
# Groups of spare gates for metal-only ECOs, set in after global placement: one at each share of
# the core height in every column, and one at the port registers of each interface. Every group
# holds the same mix (gate and count) with a tie-high and a tie-low cell. There is no MUX2 in the
# kit, so AO22 with a spare inverter on the select serves as one.
set spare_columns {west lane0 lane1 lane2 centre lane3 lane4 lane5 east}
set spare_heights {0.167 0.5 0.833}
set spare_ports {tx_* rx_* cx_*}
set spare_mix {INVx2 6 BUFx4 4 NAND2x1 6 NOR2x1 6 AOI21x1 2 OAI21x1 2 AOI22x1 2 OAI22x1 2 AO22x1 2 XOR2x2 2}
set spare_flavour R              ;# RVT, which leaks least while a spare waits
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
# Inputs of NOR and OAI gates are tied high and all others low, which turns off each gate's series
# stack and so leaks least.
set spare_high_inputs {NOR* OAI*}
set spare_row_length 5.0         ;# um of row per line of a group, before legalisation
set spare_reach 50.0             ;# um, longest Manhattan distance from a free point of the core to a group

# PLACEMENT
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
set signal_layers M2-M7          ;# M1 holds the cell pins and rails; M8 and M9 carry power only
set clock_layers M4-M7

# CLOCK TREE
set clock_wire_layer M5          ;# clock wires are estimated on the layer they mostly take
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_slew 62                ;# aim at SS, so that the typical corner stays under 60 ps: targets of
set clock_sink_slew 66           ;# 70 and 75 ps left 63.5 ps at TT on 7 pins (first whole sign-off run)
set clock_skew 50                ;# ps at SS, the skew target of the specification
set clock_gate_sizes {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set gate_merge_sinks 20          ;# registers behind one merged clock gate, at most
set gate_merge_span 25           ;# um, the longer side of a merged gate's registers, at most
set port_clock_limit 30         ;# port registers within this of the mean arrival, every corner
set port_clock_window 22         ;# what the tree stage aims at, for routing to come
set port_clock_buffer BUFx2_ASAP7_75t_L
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_clock_step 50.0         ;# um between repeaters on an SRAM clock wire
set sram_clock_delay {50 0.63}   ;# ps for such a chain and ps per um of it at SS, to choose where it taps the tree

# TIMING REPAIR
set setup_margin 10
set hold_margin 3
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
set route_adjustment 0.25        ;# share of each layer's tracks that global routing leaves free
set fill_cells {}                ;# each threshold voltage's own, for its implant
foreach tag {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
