# Crossbar tile, scan shift mode

set clk_period 10000.0
set reg_clk_period 10000.0
set scan_en_value 1
set test_mode_value 1

# Set the port budgets
# Every port gets 20% of the test clock period, the least that the port limits allow.
set port_budget [expr {0.2 * $clk_period}]
set row_input $port_budget
set row_output $port_budget
set column_input $port_budget
set column_output $port_budget
set register_input $port_budget
set register_output $port_budget
set core_test_input $port_budget
set core_test_output $port_budget
set register_test_input $port_budget
set register_test_output $port_budget

source [file join [file dirname [info script]] xbar_tile_common.sdc]
