include = "signoff/hxe_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/hxe_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hxe_top/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hxe_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hxe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hxe_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "hxe_lane"
lef = "build/flow/results/ihp-sg13g2/hxe_lane/base/hxe_lane.lef"
gds = "build/flow/results/ihp-sg13g2/hxe_lane/base/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/hxe_lane/base/hxe_lane_slow.lib", typical = "build/flow/results/ihp-sg13g2/hxe_lane/base/hxe_lane_typ.lib", fast = "build/flow/results/ihp-sg13g2/hxe_lane/base/hxe_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, through each lane's own chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset is asynchronous at its pin and reaches only its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive, so in shift the raw resets reach only the synchronizers' scan muxes"

# Port budgets of the scan shift mode and of the ports that the specification's
# table leaves out. The functional budgets hold in shift too; scan data keeps
# half its clock's period outside, mode ports and resets arrive with the edge.
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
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
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "aresetn"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_4"
load_ff = 10
