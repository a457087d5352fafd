# one corner a session, as sign-off times it
set corner $::env(ECO_CORNER)
set corner_libs [dict create FF BC_NLDM_LIB_FILES SS WC_NLDM_LIB_FILES]
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# parasitics
# On a routed database, nets that an earlier pass rewired have no wires until the ECO's detailed
# route, so every net is estimated from placement first and the parasitics extracted from this
# pass's input (in a session of its own, flow/eco_extract.tcl) then replace the routed ones.
# Before detailed routing, without a SPEF, the global routes are timed.
source $::env(SET_RC_TCL)
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    estimate_parasitics -placement
    read_spef $::env(ECO_SPEF)
} else {
    estimate_parasitics -global_routing
}

# constraints
set ::clock_tree_built 1
if {$::env(ECO_MODE) eq "shift"} {
    source $::env(SHIFT_SDC)
    # Shift mode holds test_mode at 1. With SE held high the stock ICG view passes no clock edge,
    # which leaves every gated register untimed, so the pin is left free here.
    unset_case_analysis [get_ports test_mode]
} else {
    source $::env(FUNC_SDC)
}
# as after the tree: scan_en and test_mode keep their hold checks only
set_false_path -setup -from [get_ports {scan_en test_mode}]

proc report_hold {label} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set short [llength [sta::find_timing_paths -path_delay min -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 5]]
    utl::info FLW 932 "$label: [sta::endpoint_violation_count min] hold endpoints below 0 and $short\
        below 5 ps, worst [format %.1f $worst] ps"
}
report_hold "$::env(ECO_MODE) at $corner"

# check of a routed result
if {![info exists ::env(ECO_OUTPUT)]} {
    if {[sta::endpoint_violation_count min] > 0} {
        report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
        utl::error FLW 933 "hold fails at $corner in $::env(ECO_MODE) mode"
    }
    exit
}

# cells and nets as routed
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pin_counts [dict create]
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [$net getITermCount]
}

# repair
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
est::set_parasitics_src global_routing
# The margin covers the difference between placement estimates and the routed wires of the new
# buffers, and the 4 to 6 ps that flat timing of the block inside a top takes off its hold slack.
repair_timing -hold -hold_margin 10 -verbose
report_hold "$::env(ECO_MODE) at $corner after repair_timing"

# endpoints that repair_timing leaves short (RSZ-0064)
# Each endpoint under 5 ps gets a buffer of its own in front of the pin, one a round.
for {set round 1} {$round <= 8} {incr round} {
    set ends [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 5]
    if {[llength $ends] == 0} {
        break
    }
    foreach end $ends {
        set buffer [insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [$end pin] \
            -buffer_name hold_end -net_name hold_end]
        foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
            }
        }
    }
    utl::info FLW 935 "round $round: [llength $ends] endpoints under 5 ps buffered"
}
report_hold "$::env(ECO_MODE) at $corner after repair"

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
utl::info FLW 934 "$added cells added, [dict size $changed] nets changed, $destroyed wires removed"
global_route -end_incremental

write_db $::env(ECO_OUTPUT)
