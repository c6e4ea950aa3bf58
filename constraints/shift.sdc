# CLOCK
set period 5000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en carries no case analysis here, so that its paths to the flops' scan enables, the clock
# gates' test enables and the SRAM enable gates are timed against its port budget below.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they carry twice the on-chip variation of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# PORT BUDGETS
# Every port gets 40% of the shift period, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]
set inputs [get_ports {rst_n tx_* rx_* cfg_* scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# ASYNCHRONOUS RESET
# rst_n has no phase relation to clk and reaches only the first stage of the reset synchroniser,
# so it has no hold check. Its arrival is bounded to two periods: the budget's reference pin brings
# the tree's mean arrival into the path, which a bound of one period would count against the bare
# period.
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
