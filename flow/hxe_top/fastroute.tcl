# Top global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep room for pin access on the lower layers, less than in the lane
# The spine's rows are the only routing room between the lanes, and at the
# lane's adjustments (0.65, 0.5) global routing kept over 1,000 overflowed
# cells over the result queue, almost all vertical. Metal4 keeps only 5%,
# because the vertical overflow that remained sat in one row of cells along
# the queue's lower edge, where every signal between the foot and the middle
# of the spine crosses, and Metal4 carries no pin access.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
