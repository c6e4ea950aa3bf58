# SPEED GRADE
# One layout is timed at two grades, picked by GRADE in the environment (MHz): 1500, which the layout
# is built for, and 1350. The faster grade keeps each interface's share of the 1,350 MHz budgets,
# since the SoC's own paths to the block close at its clock too.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1500}]
switch -- $grade {
    1350 {
        set period 740.7
        set rx_budget 480
        set tx_budget 370
        set cfg_budget 300
    }
    1500 {
        set period 666.6
        set rx_budget 433.3
        set tx_budget 333.0
        set cfg_budget 270.0
    }
    default {
        error "GRADE $grade is not a speed grade of the block (1350 or 1500)"
    }
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en is held low in functional mode, so the scan muxes and the test enables of the clock gates
# carry no functional path. The layout flow sets scan_en_free to 1 and leaves the pin open, so that
# shift paths through the same cells get hold repair at the functional clock.
if {!([info exists scan_en_free] && $scan_en_free)} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en only changes with the shift clock, where it has a whole shift period; at the functional
    # clock its paths are kept for hold repair alone.
    set_false_path -setup -from [get_ports scan_en]
}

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
# Counted from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# receive and cancelled streams
set_input_delay {*}$outside -max $rx_budget [get_ports {rx_tvalid rx_tdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_tvalid rx_tdata[*]}]
set_output_delay {*}$outside -max $rx_budget [get_ports {cx_tvalid cx_tdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cx_tvalid cx_tdata[*]}]

# transmit reference
set_input_delay {*}$outside -max $tx_budget [get_ports {tx_tvalid tx_tdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tx_tvalid tx_tdata[*]}]

# configuration and status
set_input_delay {*}$outside -max $cfg_budget [get_ports {cfg_tvalid cfg_tlast cfg_tdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_tvalid cfg_tlast cfg_tdata[*]}]
set_output_delay {*}$outside -max $cfg_budget [get_ports {sts_tvalid sts_tlast sts_tdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sts_tvalid sts_tlast sts_tdata[*]}]

# scan and reset
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_en scan_in[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*] rst_n}]
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESET
# rst_n has no phase relation to clk and reaches only the first stage of the reset synchroniser,
# so it has no hold check. Its arrival is bounded to two periods: the budget's reference pin brings
# the tree's mean arrival into the path, which a bound of one period would count against the bare
# period.
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
