# Top settings with the aclk chain first and two lane chains swapped

include flow/hxe_top/config.mk
export SCAN_CHAINS_BY_CLOCK = aclk 1 clk 8
export SCAN_TAILS = u_lane0 1 u_lane0 0 u_lane1 0 u_lane1 1 u_lane2 0 u_lane2 1 u_lane3 0 u_lane3 1
