if {![info exists ::lmap_root]} {
    set ::lmap_root [expr {[info exists ::env(LMAP_ROOT)] ? $::env(LMAP_ROOT) : "."}]
}

source [file join $::lmap_root constraints/lmap_top/functional_clocks.sdc]

# Scan is off in the functional modes: the flops take their functional data, the
# reset synchronizers drive the resets and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source [file join $::lmap_root constraints/lmap_top/interfaces.sdc]

# tck crossings
# Hold is dropped on the crossings, because the edges of tck and of clk or aclk have
# no fixed relation in the functional modes.
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk aclk}]
set_false_path -hold -from [get_clocks {clk aclk}] -to [get_clocks tck]
