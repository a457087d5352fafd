# A fast view written the wrong way, as a flow that loads both corners writes it: the slow and
# the fast libraries in one session, the view taken at the fast corner. check_views must reject it.
foreach name {VIEW_DATABASE VIEW_SPEF VIEW_SDC VIEW_LIBERTY_SLOW VIEW_LIBERTY_FAST VIEW_LIB} {
    if {![info exists ::env($name)]} {
        puts "FAIL write_two_corner_view: $name is not set"
        exit 1
    }
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(VIEW_LIBERTY_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(VIEW_LIBERTY_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(VIEW_DATABASE)
read_spef -corner slow $::env(VIEW_SPEF)
read_spef -corner fast $::env(VIEW_SPEF)

unset -nocomplain ::env(TEST_PINS)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# inputs as scripts/write_timing_model.tcl sets them, so that the corners are the only difference
foreach port [all_inputs -no_clocks] {
    set values [lmap property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {get_property $port $property}]
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
    foreach {rf minmax} {-rise -min -rise -max -fall -min -fall -max} value $values {
        set_input_transition $rf $minmax $value $port
    }
}
write_timing_model -scene fast -library_name kahala_demap_func_FF -cell_name kahala_demap $::env(VIEW_LIB)
puts "written with both corners loaded: $::env(VIEW_LIB)"
