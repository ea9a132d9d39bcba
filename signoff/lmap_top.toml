include = "signoff/lmap_top.limits.toml"
design = "design.json"

# clk and aclk come from one source, aclk at half the rate with coinciding
# rising edges, and the SDC times them as a synchronous pair
related_clocks = [["clk", "aclk"]]

# the layout is the ECO stage's (variant eco); -D variant=base reads the
# routed database that the ECO starts from
[vars]
variant = "eco"

[files]
synth = "build/lmap_top/results/ihp-sg13g2/lmap_top/base/1_2_yosys.v"
odb = "build/lmap_top/results/ihp-sg13g2/lmap_top/$variant/6_final.odb"
gds = "build/lmap_top/results/ihp-sg13g2/lmap_top/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/lmap_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lmap_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmap_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lmap_top/capture.sdc"]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "sdh_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "trib_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["shift", "capture"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "jtag_*"
modes = ["func", "mbist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "jtag_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# the chip feeds the block at five taps a supply: on the north ring at 1/6,
# 1/2 and 5/6 of the die width and on the south ring at 1/4 and 3/4
[power]
sources.VDD = [["TopMetal2", 498.56, 2023.76], ["TopMetal2", 1495.68, 2023.76], ["TopMetal2", 2492.8, 2023.76], ["TopMetal2", 747.84, 17.0], ["TopMetal2", 2243.52, 17.0]]
sources.VSS = [["TopMetal2", 498.56, 2036.76], ["TopMetal2", 1495.68, 2036.76], ["TopMetal2", 2492.8, 2036.76], ["TopMetal2", 747.84, 4.0], ["TopMetal2", 2243.52, 4.0]]

# the hardened partition, from its own routed run
[[macro]]
name = "lmap_part"
lef = "build/lmap_part/results/ihp-sg13g2/lmap_part/eco/lmap_part.lef"
gds = "build/lmap_part/results/ihp-sg13g2/lmap_part/eco/6_final.gds"
lib = { slow = "build/lmap_part/results/ihp-sg13g2/lmap_part/eco/lmap_part_slow.lib", typical = "build/lmap_part/results/ihp-sg13g2/lmap_part/eco/lmap_part_typ.lib", fast = "build/lmap_part/results/ihp-sg13g2/lmap_part/eco/lmap_part_fast.lib" }

# the kit's extra rules run on one core for most of an hour at this size; a release
# of over 10,000 cells leaves them out as well
[decks]
extra_rules = false

# scan flops are swapped in after the floorplan and stitched by location after
# global placement, as in the partition
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are 32-bit and word aligned, protection is not decoded, and no register holds more than the low byte of a write"

# crossings between clocks and from asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_sync.held", "u_reset_control.u_core_sync.meta"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_reset_control.u_axi_sync.held", "u_reset_control.u_axi_sync.meta"]
modes = ["func", "mbist"]
reason = "aresetn is asserted asynchronously and released through the two-flop reset synchronizer on aclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_request"]
modes = ["func", "mbist"]
reason = "the MBIST start request of the TAP (tck) is held until its acknowledge returns and enters clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_sequencer.u_request_sync.data_out"]
modes = ["func", "mbist"]
reason = "the request as seen on clk returns to tck through two flops as the acknowledge of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_sequencer.done", "u_mbist_sequencer.pass", "u_mbist_sequencer.fail"]
modes = ["func", "mbist"]
reason = "MBIST status bits change once per run and stay stable for thousands of tck periods before Capture-DR reads them through two flops on tck"

[[crossing]]
scheme = "other"
from = ["u_tap.run_request", "u_mbist_sequencer.u_request_sync.data_out", "u_mbist_sequencer.done", "u_mbist_sequencer.pass", "u_mbist_sequencer.fail"]
modes = ["shift", "capture"]
reason = "in scan test tck carries the tester clock in phase with clk, so the SDC times the handshake and the status bits as paths of one clock, hold included"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously as IEEE 1149.1 allows; TMS is held at 1 while it is released, so the state machine stays in Test-Logic-Reset at any tck phase"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["capture", "shift"]
reason = "in scan test the reset synchronizers pass rst_n and aresetn straight through, and the tester holds them steady through each pattern"
