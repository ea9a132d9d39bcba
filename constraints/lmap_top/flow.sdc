if {![info exists ::lmap_root]} {
    set ::lmap_root [expr {[info exists ::env(LMAP_ROOT)] ? $::env(LMAP_ROOT) : "."}]
}

source [file join $::lmap_root constraints/lmap_top/functional_clocks.sdc]

source [file join $::lmap_root constraints/lmap_top/interfaces.sdc]

# tck crossings
# In shift and capture tck carries the tester clock in phase with clk and aclk, and
# the crossings are held there as paths of one clock against both trees' latencies.
# The flow times the functional clocks only, so a minimum delay of 0 that keeps the
# latencies gives it the same hold check, and setup stays under the crossing bound.
# A hold false path on these clocks would override the minimum delay.
set_min_delay 0.0 -from [get_clocks tck] -to [get_clocks {clk aclk}]
set_min_delay 0.0 -from [get_clocks {clk aclk}] -to [get_clocks tck]

# test pins
# The flow leaves test_mode and scan_enable free, because a net held by case analysis
# gets no buffers and the scan paths would get no hold repair. They take the scan
# pins' share of the period. Sign-off holds them by case analysis in every mode.
set test_max [expr {$scan_share * [get_property [get_clocks clk] period]}]
set_input_delay {*}$clk_arrival -max $test_max [get_ports {test_mode scan_enable}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {test_mode scan_enable}]

# These pins change only between test patterns, at the 40 ns test clock, and are
# held in the functional modes, so the flow bounds their paths by five clk periods
# (37.6 ns) and keeps their ordinary hold checks. A multicycle would move the hold
# check of the paths into aclk and tck by clk periods. Sign-off times them in shift
# and capture at 40 ns.
set_max_delay [expr {5 * [get_property [get_clocks clk] period]}] -from [get_ports {test_mode scan_enable}]

# In the test modes the reset bypass takes rst_n and aresetn straight to the flops,
# at the 40 ns test clock. In the functional modes they reach only their
# synchronizers, which the one-period bound of interfaces.sdc covers easily.
set_max_delay [expr {5 * [get_property [get_clocks clk] period]}] -ignore_clock_latency -from [get_ports {rst_n aresetn}]

# The output ports' budgets count from the mean clk arrival. Flat timing takes that
# mean over the partitions' registers as well, and it lay 0.19 ns after the top's own
# mean at the fast corner in the third signoff pass, where the top's own run, on the
# partition views, read output hold 0.08 ns better than flat timing. The flow asks
# the clk output ports for 0.20 ns more hold than the specification's budget, so that
# flat timing keeps the budget.
set_output_delay {*}$clk_arrival -min -0.20 [concat $sdh_outputs $trib_outputs $scan_outputs]
