proc fail {reason} {
    puts "FAIL write_timing_model: $reason"
    exit 1
}

foreach name {VIEW_DATABASE VIEW_SPEF VIEW_SDC VIEW_LIBERTY VIEW_MODE VIEW_CORNER VIEW_LIB} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach input [list $::env(VIEW_DATABASE) $::env(VIEW_SPEF) $::env(VIEW_SDC) {*}$::env(VIEW_LIBERTY)] {
    if {![file exists $input]} {
        fail "$input is missing"
    }
}
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# one corner in the session
# With a second corner loaded, the clock-to-output arcs of the view take the slowest arrival of
# any corner, which hides hold at the top.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBERTY) {
    read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
set design [[ord::get_db_block] getName]
read_spef $::env(VIEW_SPEF)

# The flow leaves the test pins free, while a view is written with them held as in its mode.
unset -nocomplain ::env(TEST_PINS)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# inputs at the transition of the outside driver, without its delay
# The view's input checks are single values, taken at the transition that the SDC's driving
# cell gives into each pin's own load. Its delay is left out, because the parent times its own
# driver. OpenSTA has no command that takes a driving cell off, so it is cleared through the
# command that set_driving_cell calls.
set inputs [all_inputs -no_clocks]
if {[llength $inputs] == 0} {
    fail "the design has no data inputs"
}
set transitions {}
foreach port $inputs {
    set values {}
    foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
        lappend values [get_property $port $property]
    }
    lappend transitions $port $values
}
foreach {port values} $transitions {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
    foreach {rf minmax} {-rise -min -rise -max -fall -min -fall -max} value $values {
        set_input_transition $rf $minmax $value $port
    }
}
set slowest [tcl::mathfunc::max {*}[concat {*}[dict values $transitions]]]
puts [format "inputs: %d ports at their driver's transition, up to %.1f ps" [llength $inputs] $slowest]

# every register must have a clocked edge, or its port arcs are missing from the view
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[llength [get_property $pin clocks]] == 0 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
    }
}
puts "FIGURE registers_without_clock_edge_${mode}_$corner [llength $unclocked]"
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins have no clock edge in $mode at $corner, such as [lrange $unclocked 0 2]"
}

# write_timing_model sets the SDC's derates aside and writes the same view with or without them.
# They are taken off before it, so that the view does not change with the tool, and the block's
# own variation is given as the margin column of the port budget table.
unset_timing_derate
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $::env(VIEW_LIB)

# arcs in the view
set text [read [open $::env(VIEW_LIB)]]
foreach kind {setup_rising hold_rising rising_edge combinational} {
    set count($kind) [regexp -all "timing_type : $kind;" $text]
}
puts "view $mode $corner: $count(setup_rising) setup, $count(hold_rising) hold, $count(rising_edge) clock-to-output and $count(combinational) combinational arcs"
if {$count(setup_rising) == 0 || $count(hold_rising) == 0 || $count(rising_edge) == 0} {
    fail "the view of $mode at $corner lacks input checks or clock-to-output arcs"
}
puts "PASS write_timing_model $mode $corner"
