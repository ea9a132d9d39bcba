include = "signoff/lmap_part.limits.toml"
design = "designs/lmap_part.json"

# the layout is the ECO stage's (variant eco); -D variant=base reads the
# routed database that the ECO starts from
[vars]
variant = "eco"

[files]
synth = "build/lmap_part/results/ihp-sg13g2/lmap_part/base/1_2_yosys.v"
odb = "build/lmap_part/results/ihp-sg13g2/lmap_part/$variant/6_final.odb"
gds = "build/lmap_part/results/ihp-sg13g2/lmap_part/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/lmap_part/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lmap_part/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmap_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lmap_part/capture.sdc"]

# every pin keeps 0.8 ns of hold against the top's side, except bist_pass_in, whose
# driver's bist_pass_out budget already holds that skew
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [-0.8, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_pass_*"
input_ns = [0.0, 4.7]
output_ns = [-0.8, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "trib_*"
input_ns = [-0.8, 3.0]
output_ns = [-0.8, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sdh_*"
input_ns = [-0.8, 3.0]
output_ns = [-0.8, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
input_ns = [-0.8, 3.0]
output_ns = [-0.8, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "part_id"
input_ns = [-0.8, 3.0]
output_ns = [-0.8, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_mode"
input_ns = [-0.8, 3.0]
output_ns = [-0.8, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_command"
input_ns = [-0.8, 3.0]
output_ns = [-0.8, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_fail"
input_ns = [-0.8, 3.0]
output_ns = [-0.8, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "evt_*"
input_ns = [-0.8, 3.0]
output_ns = [-0.8, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]
output_ns = [-0.8, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
input_ns = [-0.8, 3.0]
output_ns = [-0.8, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [-0.8, 10.6]
output_ns = [-0.8, 10.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [-0.8, 4.1]
output_ns = [-0.8, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

# scan flops are swapped in after the floorplan and stitched after global
# placement, so the RTL has the scan ports but not the chains
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the specification's partition utilization, measured on the routed partition
[[goal]]
figure = "utilisation_pct"
min = 50.0
max = 54.0

# the kit's extra rules run on one core for most of an hour at this size; a release
# of over 10,000 cells leaves them out as well
[decks]
extra_rules = false
