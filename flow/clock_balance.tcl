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
        set iterm [sta::sta_to_db_pin $pin]
        set net [[$iterm getNet] getName]
        if {![dict exists $nets $net]} {
            dict set nets $net [list $arrival [list $iterm]]
        } else {
            lassign [dict get $nets $net] latest iterms
            dict set nets $net [list [expr {max($latest, $arrival)}] [lappend iterms $iterm]]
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
    dict for {net entry} $arrivals {
        if {[lindex $entry 0] < $balance_target} {
            lappend early $net
        }
    }
    utl::info FLW 921 "clock balance pass $pass: [llength $early] of [dict size $arrivals] leaf nets reach their registers before $balance_target ps"
    if {[llength $early] == 0} {
        break
    }

    # one delay cell ahead of the registers of each early net
    # Other loads of the net, such as buffers of the tree below it, keep their arrival.
    foreach name $early {
        set net [$balance_block findNet $name]
        set registers [lindex [dict get $arrivals $name] 1]
        incr balance_count
        set inner [odb::dbNet_create $balance_block "clock_balance_net_$balance_count"]
        $inner setSigType CLOCK
        set cell [odb::dbInst_create $balance_block $balance_master "clock_balance_$balance_count"]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $inner
        set x 0
        set y 0
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $inner
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $cell setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
        $cell setPlacementStatus PLACED
    }
    global_connect
    detailed_placement
}
utl::info FLW 922 "clock balance: $balance_count delay cells"
source $::env(FUNC_SDC)
