# Every clock pin, tck included, carries the tester's 25 MHz clock in phase, so the
# paths between tck and clk or aclk are timed as paths of one clock. The chip bypasses
# the aclk divider in test_mode, so aclk runs at the same period as clk.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
