source [file join $::lmap_root constraints/environment.sdc]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# budgets at the partition pins
# Each pin but the scan pins meets a register of the top, placed in the strip or a
# channel beside the pin, and u_part3 has the longest wires (3.4 mm). At the slow
# corner, from sta on 3.4 mm of signal wire repeated by sg13g2_buf_8 every 850 um:
#   skew across levels                 0.80
#   sg13g2_dfrbp_1 clock to output     0.33
#   wire                               1.28
#   sg13g2_dfrbp_1 setup               0.20
# An input arrives 2.41 ns after the edge and an output has 2.28 ns to go outside.
# Both are given 3.0, which leaves about 0.6 ns for detours.
set outside_max 3.0

# bist_pass_out drives the next partition's bist_pass_in with no register between,
# so the two pins share one period less uncertainty, plus the wire and the skew:
# (7.293 + 1.28 + 0.80) / 2 = 4.7 each.
set pass_max 4.7

# The scan pins run straight to the top's ports, which keep a fifth of the period
# outside. They add the skew and the wire (2.08 ns) and are given 2.6, which again
# leaves about 0.5 ns for detours.
set scan_max [expr {0.2 * [get_property [get_clocks clk] period] + 2.6}]

# For hold, the top's side of a pin can be clocked 0.8 ns before the partition's flop
# on an input or after it on an output, and the wire of the nearest copy is short.
set outside_min -0.8

# bist_pass_in comes from the previous partition's bist_pass_out, whose own -0.8 ns
# output budget already holds the data past that skew, so it is not counted again.
set pass_min 0.0

# rst_n comes only from the top's core reset register through the top's reset tree,
# which brings it about 0.8 ns after the partitions' mean clk arrival at the fast
# corner. Its removal budget is therefore the top's side at the mean arrival, not
# 0.8 ns ahead of it, so the flow's hold repair puts no delay cells on the reset
# branches, which would only lengthen recovery.
set reset_min 0.0

# clk
set inputs [get_ports {
    trib_in_valid trib_in_channel trib_in_data
    sdh_in_valid sdh_in_payload sdh_in_start sdh_in_frame sdh_in_data
    sdh_out_request sdh_out_frame
    cfg_write cfg_partition cfg_address cfg_data part_id
    bist_mode bist_command
}]
set outputs [get_ports {
    trib_out_valid trib_out_channel trib_out_data trib_out_wait
    sdh_out_valid sdh_out_payload sdh_out_start sdh_out_data
    evt_map_valid evt_map_channel evt_map_kind
    evt_demap_valid evt_demap_channel evt_demap_kind
    bist_fail
}]
set_input_delay {*}$clk_arrival -max $outside_max $inputs
set_input_delay {*}$clk_arrival -min $outside_min $inputs
set_output_delay {*}$clk_arrival -max $outside_max $outputs
set_output_delay {*}$clk_arrival -min $outside_min $outputs

# reset
set_input_delay {*}$clk_arrival -max $outside_max [get_ports rst_n]
set_input_delay {*}$clk_arrival -min $reset_min [get_ports rst_n]

# memory bist pass chain
set_input_delay {*}$clk_arrival -max $pass_max [get_ports bist_pass_in]
set_input_delay {*}$clk_arrival -min $pass_min [get_ports bist_pass_in]
set_output_delay {*}$clk_arrival -max $pass_max [get_ports bist_pass_out]
set_output_delay {*}$clk_arrival -min $outside_min [get_ports bist_pass_out]

# scan chains
set_input_delay {*}$clk_arrival -max $scan_max [get_ports scan_in]
set_input_delay {*}$clk_arrival -min $outside_min [get_ports scan_in]
set_output_delay {*}$clk_arrival -max $scan_max [get_ports scan_out]
set_output_delay {*}$clk_arrival -min $outside_min [get_ports scan_out]
