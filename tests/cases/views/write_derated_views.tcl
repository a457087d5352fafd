# The functional view at SS written with the block's derates, with none and with wide ones, in one
# session, to show what write_timing_model does with a derate. The three views must be identical
# but for their library name.
foreach name {VIEW_DATABASE VIEW_SPEF VIEW_SDC VIEW_LIBERTY VIEW_OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL write_derated_views: $name is not set"
        exit 1
    }
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBERTY) {
    read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)

unset -nocomplain ::env(TEST_PINS)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# inputs as scripts/write_timing_model.tcl sets them
foreach port [all_inputs -no_clocks] {
    set values [lmap property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {get_property $port $property}]
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
    foreach {rf minmax} {-rise -min -rise -max -fall -min -fall -max} value $values {
        set_input_transition $rf $minmax $value $port
    }
}

# one view for each derate, with the session's own slack from one input
file mkdir $::env(VIEW_OUT)
set port [get_ports {apb_pwdata[0]}]
foreach case {block none wide} {
    switch $case {
        none {unset_timing_derate}
        wide {
            set_timing_derate -early 0.5
            set_timing_derate -late 1.5
        }
    }
    set setup [get_property [lindex [find_timing_paths -from $port -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from $port -path_delay min] 0] slack]
    puts [format "derate %s: slack from apb_pwdata\[0\] setup %.2f ps, hold %.2f ps" $case $setup $hold]
    write_timing_model -library_name derate_$case -cell_name kahala_demap $::env(VIEW_OUT)/$case.lib
}

# the views, without their library names
foreach case {block none wide} {
    set text [read [open $::env(VIEW_OUT)/$case.lib]]
    set body($case) [regsub {library \(derate_\w+\)} $text {}]
    regexp {pin\("apb_pwdata\[0\]"\).*?hold_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);.*?setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);} \
        $text -> hold_time setup_time
    puts "view $case: apb_pwdata\[0\] setup $setup_time ps, hold $hold_time ps (rise)"
}
if {$body(block) ne $body(none) || $body(wide) ne $body(none)} {
    puts "FAIL write_derated_views: the views differ with the derate"
    exit 1
}
puts "PASS write_derated_views: the three views are identical but for their library name"
