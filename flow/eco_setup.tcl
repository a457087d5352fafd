foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# parasitics, as in flow/eco_hold.tcl
source $::env(SET_RC_TCL)
set extracted [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""}]
if {$extracted} {
    estimate_parasitics -placement
    read_spef $::env(ECO_SPEF)
} else {
    estimate_parasitics -global_routing
}

# constraints
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_false_path -setup -from [get_ports {scan_en test_mode}]

proc report_setup {label} {
    utl::info FLW 942 "$label: [sta::endpoint_violation_count max] setup endpoints below 0,\
        worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
}
# Fanout has no limit in Liberty or the SDC, and its count stops the tool (signal 11 in
# sta::CheckFanouts), so only slew and capacitance are counted.
proc report_electrical {label} {
    utl::info FLW 948 "$label: [sta::max_slew_violation_count] slew and\
        [sta::max_capacitance_violation_count] capacitance violations"
}
report_setup "func at SS after hold repair"
report_electrical "func at SS after hold repair"

# cells and nets before repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pin_counts [dict create]
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [$net getITermCount]
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# slew and capacitance
# The flow's repair after global routing leaves none by its estimates, but the extracted wires of
# the long test-enable and carrier-enable nets put 302 pins over the 320 ps limit at SS in run
# r11, and 323 at FF. Estimates read less than half of the extracted slew on those nets (198
# against 439 ps at wire17681/A), so on a routed database the nets that the repair rebuilds are
# estimated from placement with the platform's signal wire resistance doubled and its capacitance
# a quarter higher. Global-route trees of a routed database are incomplete (RSZ-0074), so they
# serve neither repair there. Before detailed routing the global routes are used as they are.
# With a slew margin of 15% the ECO route of run r14 still left 19 test-enable pins at 348 ps (SS)
# and 366 ps (FF), up to 14% over the limit, so the margin is 30%; the threshold-voltage step on
# the routed wires (flow/eco_vt.tcl) takes what is left.
if {$extracted} {
    est::set_parasitics_src placement
    set_wire_rc -signal -resistance [expr {2.0 * 3.23151e-02}] -capacitance [expr {1.25 * 1.73323e-01}]
    repair_design -slew_margin 30 -cap_margin 10 -verbose
    source $::env(SET_RC_TCL)
} else {
    repair_design -verbose
}
report_electrical "func at SS after electrical repair"
report_setup "func at SS after electrical repair"

# setup
# Hold buffers are kept as they are: removing or resizing one would reopen a hold miss at FF,
# which this session does not see. The electrical repair above may still buffer their nets,
# since it stops on a load that it must not touch (RSZ-3006).
set hold_buffers [get_cells -quiet hold*]
if {[llength $hold_buffers]} {
    set_dont_touch $hold_buffers
}
repair_timing -setup -skip_buffer_removal -verbose
# The mark is this repair's alone. Left on the database, it stopped the next hold repair on
# RSZ-3009 in run r14: a port net (scan_in[11]) whose one load was such a buffer could not be
# buffered.
if {[llength $hold_buffers]} {
    unset_dont_touch $hold_buffers
}
report_setup "func at SS after setup repair"
report_electrical "func at SS after setup repair"

# placement of new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of changed nets
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [$net getITermCount]} {
        dict set changed $name $net
    }
}
set destroyed 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
utl::info FLW 943 "$added cells added, [dict size $changed] nets changed, $destroyed wires removed"
global_route -end_incremental

# detailed route in a session of its own, as in the route stage
write_db $::env(ECO_OUTPUT)
