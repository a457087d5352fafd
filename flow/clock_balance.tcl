# Delay cells on the early leaf nets of the core and carrier trees, so that no register of those
# domains is clocked before the core tree's target. The tree builder does not see the delay of the
# clock gates below its sinks, so it leaves the free registers early.

set balance_block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
# the core tree's target, 280 to 320 ps
set balance_target 315
if {[info exists ::env(CLOCK_BALANCE_TARGET)]} {
    set balance_target $::env(CLOCK_BALANCE_TARGET)
}
set balance_passes 4
set balance_count 0

proc ::leaf_arrivals {} {
    set nets [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] != 1 || [lindex $clocks 0] ni {core carA carB}} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $nets $net] || [dict get $nets $net] < $arrival} {
            dict set nets $net $arrival
        }
    }
    return $nets
}

# arrivals without derates, as the tree's own delays are reported
unset_timing_derate
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -placement
    set arrivals [::leaf_arrivals]
    set early {}
    dict for {net arrival} $arrivals {
        if {$arrival < $balance_target} {
            lappend early $net
        }
    }
    utl::info FLW 921 "clock balance pass $pass: [llength $early] of [dict size $arrivals] leaf nets reach their registers before $balance_target ps"
    if {[llength $early] == 0} {
        break
    }

    # one delay cell between each early net's driver and its loads
    foreach name $early {
        set net [$balance_block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        incr balance_count
        set inner [odb::dbNet_create $balance_block "clock_balance_net_$balance_count"]
        $inner setSigType CLOCK
        set cell [odb::dbInst_create $balance_block $balance_master "clock_balance_$balance_count"]
        $driver disconnect
        $driver connect $inner
        [$cell findITerm A] connect $inner
        [$cell findITerm Y] connect $net
        $cell setLocation {*}[[$driver getInst] getLocation]
        $cell setPlacementStatus PLACED
    }
    global_connect
    detailed_placement
}
utl::info FLW 922 "clock balance: $balance_count delay cells"
source $::env(FUNC_SDC)
