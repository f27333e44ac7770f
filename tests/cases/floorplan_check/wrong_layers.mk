# Lane settings with signals routed up to TopMetal1 and one scan chain

include flow/hxe_lane/config.mk
export MAX_ROUTING_LAYER = TopMetal1
export SCAN_CHAINS_BY_CLOCK = clk 1
