# CLOCK
# One lane alone at the 1,500 MHz grade. Every clock is ideal, as in the block's placement stages.
set period 666.6
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Both ends of every port path are registers on the block's one tree, so port delays count from
# the registers' own edge and no tree depth is added at the ports.
set_clock_latency 0 [get_clocks clk]

# MODE
# scan_en reaches only the test enables of the lane's two clock gates.
if {!([info exists scan_en_free] && $scan_en_free)} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DELAYS
# The ports stand for registers and logic of the block around the lane. An input delay is the
# arrival at the column's edge (clock-to-Q of the outside register under the late derate, its
# logic and wire). An output delay is what the outside path needs after the edge (wire, logic and
# the capturing register's setup). Derivations are in the speed grade's run notes.

# west neighbour: lane i-1's token, history and chain registers
set neighbour_in 180
set_input_delay -clock clk -max $neighbour_in [get_ports {token_in_* history_in[*] sum_in_*}]

# east neighbour
# The path behind the edge is lane i+1's own copy of this lane's input paths, which the input
# delays above already time, so the output side is left the rest of the period.
set neighbour_out [expr {$period - 22 - $neighbour_in}]
set_output_delay -clock clk -max $neighbour_out [get_ports {token_out_* history_out[*] sum_out_*}]

# accumulator error bank, selected by its pass parity and sent across the die
set_input_delay -clock clk -max 480 [get_ports {error_in[*]}]

# cache row port: control registers in, lane row register out to both bank macros' write data
set_input_delay -clock clk -max 170 [get_ports {row_req row_base[*] row_bank}]
set_output_delay -clock clk -max 310 [get_ports {row_data[*]}]

# reload from the switch engine's step decode and from the lane's own bank macros
set_input_delay -clock clk -max 320 [get_ports {reload_valid_a reload_valid_b}]
set_input_delay -clock clk -max 510 [get_ports {reload_slot_a[*] reload_slot_b[*] reload_bank reload_weight[*]}]
set_input_delay -clock clk -max 250 [get_ports {reload_even_* reload_odd_*}]

# wake-ups and reset
set_input_delay -clock clk -max 370 [get_ports wake]
set_input_delay -clock clk -max 390 [get_ports switch_wake]
set_input_delay -clock clk -max 220 [get_ports rst]
set_input_delay -clock clk -max [expr {0.4 * $period}] [get_ports scan_en]

set_input_delay -clock clk -min 0 [get_ports {token_in_* history_in[*] sum_in_* error_in[*] row_req row_base[*] row_bank
    reload_* wake switch_wake rst scan_en}]
set_output_delay -clock clk -min 0 [all_outputs]
