###############################################################################
# Created by write_sdc
###############################################################################
current_design onaway_ldpc
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 941.2000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_clock_uncertainty -setup 28.0000 clk
set_clock_uncertainty -hold 8.0000 clk
create_clock -name pclk -period 5000.0000 [get_ports {pclk}]
set_propagated_clock [get_clocks {pclk}]
set_clock_uncertainty -setup 28.0000 pclk
set_clock_uncertainty -hold 8.0000 pclk
