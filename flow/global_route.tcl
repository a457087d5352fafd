# clock trunks on M5 to M7, as the tree script estimated them
# Only nets between tree cells take the clock range; the nets into the registers stay on the
# signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
