# The abstract as release 1.0 wrote it, from write_abstract_lef alone: its obstructions end at the
# highest pin and leave out the cut layers. check_abstract must reject it.
read_db $::env(VIEW_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
