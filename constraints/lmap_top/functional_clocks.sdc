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

# tck crossings
# tck comes from its own pin and is asynchronous to clk and aclk here, and each
# crossing passes a synchronizer or a handshake whose request is synchronized. The
# bound of one clk period keeps the data settled by the time the synchronizer's
# output is used. func.sdc drops their hold check, and flow.sdc gives them the
# hold check of the test modes.
set crossing_bound [get_property [get_clocks clk] period]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk aclk}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {clk aclk}] -to [get_clocks tck]
