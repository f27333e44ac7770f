include = "signoff/hxe_top.limits.toml"
design = "design.json"

# The top holds four lane copies and about 46,000 cells of its own, so every
# tool gets three times its usual time.
patience = 3

# The routed top is judged after its fourth closing round (variant eco4).
# Each round reads the parasitics of the database before it (variants base,
# eco, eco2 and eco3).
[vars]
variant = "eco4"

[files]
synth = "build/flow/results/ihp-sg13g2/hxe_top/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hxe_top/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hxe_top/$variant/6_final.gds"

# The extra rules of the kit's deck took 106 minutes on the top's 9.6 mm2
# (clean on top-route-5), and a release leaves them out above 10,000 cells.
# The lanes' own runs check their layout with them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/hxe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hxe_top_shift.sdc"]

# The top is fed at both ends of every TopMetal2 strap, on the west and east
# die edges: 3 um in from the west edge and 3.96 um in from the east edge of
# the 3,518.88 um die. Straps alternate every 30 um from the core's foot: VSS
# at 52.68 um and VDD at 82.68 um, then every 60 um.
[power]
sources.VDD = [
  ["TopMetal2", 3.0, 82.68], ["TopMetal2", 3514.92, 82.68], ["TopMetal2", 3.0, 142.68], ["TopMetal2", 3514.92, 142.68],
  ["TopMetal2", 3.0, 202.68], ["TopMetal2", 3514.92, 202.68], ["TopMetal2", 3.0, 262.68], ["TopMetal2", 3514.92, 262.68],
  ["TopMetal2", 3.0, 322.68], ["TopMetal2", 3514.92, 322.68], ["TopMetal2", 3.0, 382.68], ["TopMetal2", 3514.92, 382.68],
  ["TopMetal2", 3.0, 442.68], ["TopMetal2", 3514.92, 442.68], ["TopMetal2", 3.0, 502.68], ["TopMetal2", 3514.92, 502.68],
  ["TopMetal2", 3.0, 562.68], ["TopMetal2", 3514.92, 562.68], ["TopMetal2", 3.0, 622.68], ["TopMetal2", 3514.92, 622.68],
  ["TopMetal2", 3.0, 682.68], ["TopMetal2", 3514.92, 682.68], ["TopMetal2", 3.0, 742.68], ["TopMetal2", 3514.92, 742.68],
  ["TopMetal2", 3.0, 802.68], ["TopMetal2", 3514.92, 802.68], ["TopMetal2", 3.0, 862.68], ["TopMetal2", 3514.92, 862.68],
  ["TopMetal2", 3.0, 922.68], ["TopMetal2", 3514.92, 922.68], ["TopMetal2", 3.0, 982.68], ["TopMetal2", 3514.92, 982.68],
  ["TopMetal2", 3.0, 1042.68], ["TopMetal2", 3514.92, 1042.68], ["TopMetal2", 3.0, 1102.68], ["TopMetal2", 3514.92, 1102.68],
  ["TopMetal2", 3.0, 1162.68], ["TopMetal2", 3514.92, 1162.68], ["TopMetal2", 3.0, 1222.68], ["TopMetal2", 3514.92, 1222.68],
  ["TopMetal2", 3.0, 1282.68], ["TopMetal2", 3514.92, 1282.68], ["TopMetal2", 3.0, 1342.68], ["TopMetal2", 3514.92, 1342.68],
  ["TopMetal2", 3.0, 1402.68], ["TopMetal2", 3514.92, 1402.68], ["TopMetal2", 3.0, 1462.68], ["TopMetal2", 3514.92, 1462.68],
  ["TopMetal2", 3.0, 1522.68], ["TopMetal2", 3514.92, 1522.68], ["TopMetal2", 3.0, 1582.68], ["TopMetal2", 3514.92, 1582.68],
  ["TopMetal2", 3.0, 1642.68], ["TopMetal2", 3514.92, 1642.68], ["TopMetal2", 3.0, 1702.68], ["TopMetal2", 3514.92, 1702.68],
  ["TopMetal2", 3.0, 1762.68], ["TopMetal2", 3514.92, 1762.68], ["TopMetal2", 3.0, 1822.68], ["TopMetal2", 3514.92, 1822.68],
  ["TopMetal2", 3.0, 1882.68], ["TopMetal2", 3514.92, 1882.68], ["TopMetal2", 3.0, 1942.68], ["TopMetal2", 3514.92, 1942.68],
  ["TopMetal2", 3.0, 2002.68], ["TopMetal2", 3514.92, 2002.68], ["TopMetal2", 3.0, 2062.68], ["TopMetal2", 3514.92, 2062.68],
  ["TopMetal2", 3.0, 2122.68], ["TopMetal2", 3514.92, 2122.68], ["TopMetal2", 3.0, 2182.68], ["TopMetal2", 3514.92, 2182.68],
  ["TopMetal2", 3.0, 2242.68], ["TopMetal2", 3514.92, 2242.68], ["TopMetal2", 3.0, 2302.68], ["TopMetal2", 3514.92, 2302.68],
  ["TopMetal2", 3.0, 2362.68], ["TopMetal2", 3514.92, 2362.68], ["TopMetal2", 3.0, 2422.68], ["TopMetal2", 3514.92, 2422.68],
  ["TopMetal2", 3.0, 2482.68], ["TopMetal2", 3514.92, 2482.68], ["TopMetal2", 3.0, 2542.68], ["TopMetal2", 3514.92, 2542.68],
  ["TopMetal2", 3.0, 2602.68], ["TopMetal2", 3514.92, 2602.68]
]
sources.VSS = [
  ["TopMetal2", 3.0, 52.68], ["TopMetal2", 3514.92, 52.68], ["TopMetal2", 3.0, 112.68], ["TopMetal2", 3514.92, 112.68],
  ["TopMetal2", 3.0, 172.68], ["TopMetal2", 3514.92, 172.68], ["TopMetal2", 3.0, 232.68], ["TopMetal2", 3514.92, 232.68],
  ["TopMetal2", 3.0, 292.68], ["TopMetal2", 3514.92, 292.68], ["TopMetal2", 3.0, 352.68], ["TopMetal2", 3514.92, 352.68],
  ["TopMetal2", 3.0, 412.68], ["TopMetal2", 3514.92, 412.68], ["TopMetal2", 3.0, 472.68], ["TopMetal2", 3514.92, 472.68],
  ["TopMetal2", 3.0, 532.68], ["TopMetal2", 3514.92, 532.68], ["TopMetal2", 3.0, 592.68], ["TopMetal2", 3514.92, 592.68],
  ["TopMetal2", 3.0, 652.68], ["TopMetal2", 3514.92, 652.68], ["TopMetal2", 3.0, 712.68], ["TopMetal2", 3514.92, 712.68],
  ["TopMetal2", 3.0, 772.68], ["TopMetal2", 3514.92, 772.68], ["TopMetal2", 3.0, 832.68], ["TopMetal2", 3514.92, 832.68],
  ["TopMetal2", 3.0, 892.68], ["TopMetal2", 3514.92, 892.68], ["TopMetal2", 3.0, 952.68], ["TopMetal2", 3514.92, 952.68],
  ["TopMetal2", 3.0, 1012.68], ["TopMetal2", 3514.92, 1012.68], ["TopMetal2", 3.0, 1072.68], ["TopMetal2", 3514.92, 1072.68],
  ["TopMetal2", 3.0, 1132.68], ["TopMetal2", 3514.92, 1132.68], ["TopMetal2", 3.0, 1192.68], ["TopMetal2", 3514.92, 1192.68],
  ["TopMetal2", 3.0, 1252.68], ["TopMetal2", 3514.92, 1252.68], ["TopMetal2", 3.0, 1312.68], ["TopMetal2", 3514.92, 1312.68],
  ["TopMetal2", 3.0, 1372.68], ["TopMetal2", 3514.92, 1372.68], ["TopMetal2", 3.0, 1432.68], ["TopMetal2", 3514.92, 1432.68],
  ["TopMetal2", 3.0, 1492.68], ["TopMetal2", 3514.92, 1492.68], ["TopMetal2", 3.0, 1552.68], ["TopMetal2", 3514.92, 1552.68],
  ["TopMetal2", 3.0, 1612.68], ["TopMetal2", 3514.92, 1612.68], ["TopMetal2", 3.0, 1672.68], ["TopMetal2", 3514.92, 1672.68],
  ["TopMetal2", 3.0, 1732.68], ["TopMetal2", 3514.92, 1732.68], ["TopMetal2", 3.0, 1792.68], ["TopMetal2", 3514.92, 1792.68],
  ["TopMetal2", 3.0, 1852.68], ["TopMetal2", 3514.92, 1852.68], ["TopMetal2", 3.0, 1912.68], ["TopMetal2", 3514.92, 1912.68],
  ["TopMetal2", 3.0, 1972.68], ["TopMetal2", 3514.92, 1972.68], ["TopMetal2", 3.0, 2032.68], ["TopMetal2", 3514.92, 2032.68],
  ["TopMetal2", 3.0, 2092.68], ["TopMetal2", 3514.92, 2092.68], ["TopMetal2", 3.0, 2152.68], ["TopMetal2", 3514.92, 2152.68],
  ["TopMetal2", 3.0, 2212.68], ["TopMetal2", 3514.92, 2212.68], ["TopMetal2", 3.0, 2272.68], ["TopMetal2", 3514.92, 2272.68],
  ["TopMetal2", 3.0, 2332.68], ["TopMetal2", 3514.92, 2332.68], ["TopMetal2", 3.0, 2392.68], ["TopMetal2", 3514.92, 2392.68],
  ["TopMetal2", 3.0, 2452.68], ["TopMetal2", 3514.92, 2452.68], ["TopMetal2", 3.0, 2512.68], ["TopMetal2", 3514.92, 2512.68],
  ["TopMetal2", 3.0, 2572.68], ["TopMetal2", 3514.92, 2572.68], ["TopMetal2", 3.0, 2632.68], ["TopMetal2", 3514.92, 2632.68]
]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "hxe_lane"
lef = "build/flow/results/ihp-sg13g2/hxe_lane/eco2/hxe_lane.lef"
gds = "build/flow/results/ihp-sg13g2/hxe_lane/eco2/6_final.gds"
lib = { slow = "build/flow/results/ihp-sg13g2/hxe_lane/eco2/hxe_lane_slow.lib", typical = "build/flow/results/ihp-sg13g2/hxe_lane/eco2/hxe_lane_typ.lib", fast = "build/flow/results/ihp-sg13g2/hxe_lane/eco2/hxe_lane_fast.lib" }

# The top bench again, with a checker bound to every lane. It holds the lane ports to their
# rules: the outputs that read 0 in reset, and the frame, cosine, sine and first-frame flag of
# every beat. The design's own bench may not reach inside the design, so these checks run here,
# on the RTL in coverage. Mutants are simulated as one flat module, where the checkers find no
# lane and the bench checks the top's ports alone.
[[extra_bench]]
top = "hxe_top_tb"
files = ["tb/hxe_bench_pkg.sv", "tb/hxe_lane_check.sv", "tb/hxe_axi_master.sv", "tb/hxe_top_tb.sv", "tb/hxe_lane_bind.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=core_reset", "+test=random +seed=5"]

# Result back-pressure: res_ready held low for 1, 2, 8 and 20 cycles, one stall in each drain. At N = 16 the
# stall starts at every offset from 20 cycles before the first result to the last result, at N = 1,024 at every
# offset of the first, a middle and the last round of the four lanes. Each drain is compared with the model's
# results in order.
[[extra_bench]]
top = "hxe_top_stall_tb"
files = ["tb/hxe_bench_pkg.sv", "tb/hxe_axi_master.sv", "tb/hxe_top_stall_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=n16", "+test=n1024_short", "+test=n1024_long"]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot*", "s_axi_arprot*"]
reason = "the register file grants every access whatever its protection type, as the interface table states"

[[inserted]]
hold = { scan_en = 0, "u_lane0/scan_in[0]" = 0, "u_lane0/scan_in[1]" = 0, "u_lane1/scan_in[0]" = 0, "u_lane1/scan_in[1]" = 0, "u_lane2/scan_in[0]" = 0, "u_lane2/scan_in[1]" = 0, "u_lane3/scan_in[0]" = 0, "u_lane3/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, through each lane's own chains. The stitch joins each lane's scan inputs to the end of a top segment, and with scan_en low a lane ignores them, so they are held at 0 in both netlists; the scan shift simulation covers the chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset is asynchronous at its pin and reaches only its own two-flop synchronizer"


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
