# Column pair, functional mode

set clk_period 941.18
set scan_en_value 0
set test_mode_value 0

# Set the row bus budget
# The row bus leaves a top register beside the row buffers and crosses up to 1,050 um of the north strip with repeaters,
# about 550 ps with the clock-to-output, so the top keeps 600 ps and the entry register at the north edge gets the rest.
set row_bus_input 600

# Set the configuration budget
# Masks and limits come from registers in the north strip, at most about 650 um from this edge, and reach the output
# schedulers and, at read-ahead depth 1, the RAM address in the same cycle. The top keeps 300 ps for them. The reset
# only feeds the reset stage at the edge, so the top keeps 450 ps for it.
set config_input 300
set reset_input 450

# Set the credit budgets
# xp_credit leaves a register at the north edge and runs about 1,000 um to the register beside the input schedulers,
# so the top keeps 600 ps of the cycle. col_credit_error goes to the error counter in the north strip, as near as
# the configuration registers, and gets the same 450 ps.
set credit_output 600
set error_output 450

# Set the column budget
# The column link keeps the top's 375 ps beyond the die edge, and the 10 um to that edge with its port buffer
# takes about 25 ps more.
set column_input 400
set column_output 400

# Set the test port budget
# Scan and test ports get 20% of the period, the least that the port limits allow.
set test_input [expr {0.2 * $clk_period}]
set test_output [expr {0.2 * $clk_period}]

source [file join [file dirname [info script]] column_pair_common.sdc]
