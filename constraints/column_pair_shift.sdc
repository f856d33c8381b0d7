# Column pair, scan shift mode

set clk_period 10000.0
set scan_en_value 1
set test_mode_value 1

# Set the port budgets
# Every port gets 20% of the test clock period, the least that the port limits allow.
set port_budget [expr {0.2 * $clk_period}]
set row_bus_input $port_budget
set config_input $port_budget
set reset_input $port_budget
set credit_output $port_budget
set error_output $port_budget
set column_input $port_budget
set column_output $port_budget
set test_input $port_budget
set test_output $port_budget

source [file join [file dirname [info script]] column_pair_common.sdc]
