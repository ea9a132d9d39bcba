create_clock -name clk -period 7.518 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# aclk is clk divided by two outside the block, rising with every other edge of clk,
# so the two are timed as one synchronous pair. The divider's phase error lies
# between them, so paths within aclk and either way between the two take aclk's
# uncertainty for setup and for hold.
create_clock -name aclk -period 15.036 -waveform {0 7.518} [get_ports aclk]
set_clock_uncertainty 0.45 [get_clocks aclk]
set_clock_uncertainty 0.45 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty 0.45 -from [get_clocks aclk] -to [get_clocks clk]

create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.225 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
