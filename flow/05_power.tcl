source flow/stage.tcl
open_stage 04_taps

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows, straps run on M5 to M9, and the M9 straps are the block's supply
# pins, where the SoC grid lands. Each pair of layers is joined over the whole crossing.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The V6 cuts that pdngen stacks by default stand closer than the deck's V6 spacing, and the V8
# cuts break its wire rules, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# The SRAM supplies are M4 bars across the full width; the core's M5 straps pass over them and
# take vias down to every bar.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 05_power
