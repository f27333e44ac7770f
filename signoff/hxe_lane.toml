include = "signoff/hxe_lane.limits.toml"
design = "designs/hxe_lane.json"

# The routed lane is judged after its two closing rounds (variant eco2);
# each round reads the parasitics of the variant before it.
[vars]
variant = "eco2"

[files]
synth = "build/flow/results/ihp-sg13g2/hxe_lane/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hxe_lane/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hxe_lane/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hxe_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hxe_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["in_line_start"]
reason = "the line marker is part of the pixel receiver's stream and is passed to every lane, but no lane computation uses it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets at the lane boundary. Registered ports keep 2.0 ns inside the
# lane in both modes; the reset and scan data keep half the period outside,
# and the mode ports arrive with the edge.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 6.695]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 6.695]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 6.695]
output_ns = [0.0, 6.695]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 6.695]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 38.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 38.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 38.0]
output_ns = [0.0, 38.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "stat_*"
modes = ["shift"]
output_ns = [0.0, 38.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"
load_ff = 10
