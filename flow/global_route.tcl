# clock trunks on M5 to M7, as the tree script estimated them
# Only nets between tree cells take the clock range; the nets into the registers stay on the
# signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7

# layer capacity
# The platform's adjustment stands. A derating of M2 to 0.5, M3 to 0.4 and M4 to M7 to 0.2
# (run r13) moved demand from M2 and M3 to M4 and M5, but its detailed route counted 25,053
# violations at 30% of the first pass and held 43 GB there, where run r11 with the platform's
# figures counted 7,498 at 31 GB and ended with none.
