# Column pair constraints shared by the modes

# Create the core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en and test_mode at the values of the mode, which select the scan path and the reset bypass.
set_case_analysis $scan_en_value [get_ports scan_en]
set_case_analysis $test_mode_value [get_ports test_mode]

# Set port drivers and loads
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The RAM has a typical view only, so its arcs take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Count budgets from the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Time the row bus
set row_bus [get_ports {row_data[*] row_write[*]}]
set_input_delay {*}$outside -max $row_bus_input $row_bus
set_input_delay {*}$outside -min 0 $row_bus

# Time configuration and reset
set config [get_ports {cfg_row_mask[*] cfg_col_limit[*]}]
set_input_delay {*}$outside -max $config_input $config
set_input_delay {*}$outside -min 0 $config
set_input_delay {*}$outside -max $reset_input [get_ports reset]
set_input_delay {*}$outside -min 0 [get_ports reset]

# Time the credit return
set_output_delay {*}$outside -max $credit_output [get_ports {xp_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xp_credit[*]}]

# Time the credit errors
set_output_delay {*}$outside -max $error_output [get_ports {col_credit_error[*]}]
set_output_delay {*}$outside -min 0 [get_ports {col_credit_error[*]}]

# Time the column link
set_input_delay {*}$outside -max $column_input [get_ports {col_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {col_credit[*]}]
set column_out [get_ports {col_data[*] col_valid[*]}]
set_output_delay {*}$outside -max $column_output $column_out
set_output_delay {*}$outside -min 0 $column_out

# Time scan and test ports
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_input $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $test_output [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
