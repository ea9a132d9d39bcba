source [file join $::lmap_root constraints/environment.sdc]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set aclk_arrival [at_mean_arrival aclk]
set tck_arrival [at_mean_arrival tck]

# The tester's strobes and the pads outside take a fifth of the period on the scan
# pins. The pins are idle in the functional modes but still reach flops, so they keep
# that share in every mode.
set scan_share 0.2

# clk: sdh lanes
set sdh_inputs [get_ports {
    sdh_in_valid sdh_in_payload sdh_in_start sdh_in_frame sdh_in_data
    sdh_out_request sdh_out_frame
}]
set sdh_outputs [get_ports {sdh_out_valid sdh_out_payload sdh_out_start sdh_out_data}]
set_input_delay {*}$clk_arrival -max 3.0 $sdh_inputs
set_input_delay {*}$clk_arrival -min 0.0 $sdh_inputs
set_output_delay {*}$clk_arrival -max 3.0 $sdh_outputs
set_output_delay {*}$clk_arrival -min 0.0 $sdh_outputs

# clk: tributaries
set trib_inputs [get_ports {trib_in_valid trib_in_channel trib_in_data}]
set trib_outputs [get_ports {trib_out_valid trib_out_channel trib_out_data trib_out_wait}]
set_input_delay {*}$clk_arrival -max 4.1 $trib_inputs
set_input_delay {*}$clk_arrival -min 0.0 $trib_inputs
set_output_delay {*}$clk_arrival -max 4.1 $trib_outputs
set_output_delay {*}$clk_arrival -min 0.0 $trib_outputs

# clk: scan chains, two a partition and the top's two
set scan_inputs [get_ports {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9]
}]
set scan_outputs [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9]
}]
set scan_max [expr {$scan_share * [get_property [get_clocks clk] period]}]
set_input_delay {*}$clk_arrival -max $scan_max $scan_inputs
set_input_delay {*}$clk_arrival -min 0.0 $scan_inputs
set_output_delay {*}$clk_arrival -max $scan_max $scan_outputs
set_output_delay {*}$clk_arrival -min 0.0 $scan_outputs

# aclk: axi4-lite
set axi_inputs [get_ports {
    axi_awaddr axi_awprot axi_awvalid
    axi_wdata axi_wstrb axi_wvalid
    axi_bready
    axi_araddr axi_arprot axi_arvalid
    axi_rready
}]
set axi_outputs [get_ports {
    axi_awready axi_wready
    axi_bresp axi_bvalid
    axi_arready
    axi_rdata axi_rresp axi_rvalid
}]
set_input_delay {*}$aclk_arrival -max 7.5 $axi_inputs
set_input_delay {*}$aclk_arrival -min 0.0 $axi_inputs
set_output_delay {*}$aclk_arrival -max 7.5 $axi_outputs
set_output_delay {*}$aclk_arrival -min 0.0 $axi_outputs

# aclk: scan chain 10
set scan_max [expr {$scan_share * [get_property [get_clocks aclk] period]}]
set_input_delay {*}$aclk_arrival -max $scan_max [get_ports {scan_in[10]}]
set_input_delay {*}$aclk_arrival -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$aclk_arrival -max $scan_max [get_ports {scan_out[10]}]
set_output_delay {*}$aclk_arrival -min 0.0 [get_ports {scan_out[10]}]

# tck: jtag
# The test controller drives TMS and TDI on the falling edge of TCK and samples TDO
# on the rising edge (IEEE 1149.1), and the TAP launches TDO on the falling edge. So
# the inputs count from the falling edge, the outputs end at the rising edge, and
# each half period is split evenly between the chip outside and the block.
set jtag_max [expr {0.25 * [get_property [get_clocks tck] period]}]
set_input_delay {*}$tck_arrival -clock_fall -max $jtag_max [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_arrival -clock_fall -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck_arrival -max $jtag_max [get_ports {jtag_tdo jtag_tdo_enable}]
set_output_delay {*}$tck_arrival -min 0.0 [get_ports {jtag_tdo jtag_tdo_enable}]

# tck: scan chain 11
set scan_max [expr {$scan_share * [get_property [get_clocks tck] period]}]
set_input_delay {*}$tck_arrival -max $scan_max [get_ports {scan_in[11]}]
set_input_delay {*}$tck_arrival -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$tck_arrival -max $scan_max [get_ports {scan_out[11]}]
set_output_delay {*}$tck_arrival -min 0.0 [get_ports {scan_out[11]}]

# asynchronous resets
# Each reset pin takes a plain delay on its own clock so that the timer starts it at an
# edge. A reference pin would add the tree's latency to the bound below.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock aclk [get_ports aresetn]
set_input_delay 0.0 -clock tck [get_ports trst_n]

# rst_n, aresetn and trst_n are asynchronous inputs. rst_n and aresetn are released
# through reset synchronizers, and trst_n is released while TMS holds the TAP in
# Test-Logic-Reset, so removal is dropped. The bound keeps assertion within one clk
# period of every flop, including those that test_mode connects straight to the pins.
set reset_bound [get_property [get_clocks clk] period]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n aresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n aresetn trst_n}]
