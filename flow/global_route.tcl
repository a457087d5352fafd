# clock trunks on M5 to M7, as the tree script estimated them
# Only nets between tree cells take the clock range; the nets into the registers stay on the
# signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7

# layer capacity
# With the platform's 0.25 on every layer, run r11's global route used M3 at 47% and M6 and M7
# at under 5%, and its detailed route met 37,908 violations in the first pass, nearly all on M2
# and M3 (end-of-line keep-out, shorts, spacing), which took 155 minutes at 40 GB. The lower
# layers, which also carry pin access and the M2 rails, are derated further so that long
# wires go up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
