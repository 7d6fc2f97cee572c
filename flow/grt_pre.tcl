source $::env(FLOW_DIR)/place_clear.tcl

# clock nets on the upper signal layers, as the tree was estimated
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
