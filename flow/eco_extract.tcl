read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)

# Extraction orders every wire of the database again and leaves out the router's patches (the M2
# rectangles beside stacked vias), so it runs in a session of its own that writes only the SPEF.
# In run r11 the routed database held 216,228 patches before extraction and 585 after.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
