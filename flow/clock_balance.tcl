# Delay cells on the early leaf nets of the core and carrier trees, so that no register of those
# domains is clocked before the core tree's target. The tree builder does not see the delay of the
# clock gates below its sinks, so it leaves the free registers early.

set balance_block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set ::balance_block $balance_block
set ::balance_master $balance_master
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

# south strip delay line
# The strip's tree starts at the clock pin and is far shorter than the main tree, so delay cells
# go ahead of its driver until its registers arrive, on average, when those of the same domain
# in the main tree do. The padding below then treats both trees alike.
proc ::south_registers {} {
    set registers [dict create]
    set pending [list [[$::balance_block findNet clk_core_south] getName]]
    while {[llength $pending] > 0} {
        set net [$::balance_block findNet [lindex $pending end]]
        set pending [lreplace $pending end end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUFx|ICGx)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [[$output getNet] getName]
                    }
                }
            } else {
                dict set registers "[$inst getName]/[[$iterm getMTerm] getName]" 1
            }
        }
    }
    return $registers
}

proc ::south_lag {} {
    set south [::south_registers]
    set arrivals {}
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
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend arrivals [list [lindex $clocks 0] [dict exists $south $name] $arrival]
    }
    foreach domain {core carA carB} {
        set sum($domain) 0.0
        set count($domain) 0
    }
    foreach entry $arrivals {
        lassign $entry domain in_south arrival
        if {!$in_south} {
            set sum($domain) [expr {$sum($domain) + $arrival}]
            incr count($domain)
        }
    }
    set lag 0.0
    set south_count 0
    foreach entry $arrivals {
        lassign $entry domain in_south arrival
        if {$in_south && $count($domain) > 0} {
            set lag [expr {$lag + $sum($domain) / $count($domain) - $arrival}]
            incr south_count
        }
    }
    if {$south_count == 0} {
        utl::error FLW 923 "no register with a clock edge below clk_core_south"
    }
    return [expr {$lag / $south_count}]
}

proc ::south_delay_cells {count} {
    set driver [$::balance_block findInst clk_core_south_input]
    set input [$driver findITerm A]
    set box [$driver getBBox]
    for {set cell_index 0} {$cell_index < $count} {incr cell_index} {
        incr ::south_delay_count
        set upstream [$input getNet]
        set net [odb::dbNet_create $::balance_block "clock_south_delay_net_$::south_delay_count"]
        $net setSigType CLOCK
        set cell [odb::dbInst_create $::balance_block $::balance_master "clock_south_delay_$::south_delay_count"]
        [$cell findITerm A] connect $upstream
        [$cell findITerm Y] connect $net
        $input disconnect
        $input connect $net
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        set input [$cell findITerm A]
    }
    global_connect
    detailed_placement
}

# The strip's driver was left on the port net, where the tree builder did not count it as a
# sink of the main tree. It moves behind the input buffer, since the port's weak driver slowed
# the whole main tree by about 8 ps with the second load.
set south_driver [$::balance_block findInst clk_core_south_input]
set trunk [[[$::balance_block findInst clk_core_input] findITerm Y] getNet]
[$south_driver findITerm A] disconnect
[$south_driver findITerm A] connect $trunk

set ::south_delay_count 0
estimate_parasitics -placement
set south_lag [::south_lag]
utl::info FLW 924 [format "south strip registers %.1f ps ahead of the main tree" $south_lag]
if {$south_lag > 0} {
    ::south_delay_cells 1
    estimate_parasitics -placement
    set lag_after [::south_lag]
    set cell_delay [expr {$south_lag - $lag_after}]
    if {$cell_delay > 1.0 && $lag_after > $cell_delay / 2} {
        ::south_delay_cells [expr {int(round($lag_after / $cell_delay))}]
        estimate_parasitics -placement
        set lag_after [::south_lag]
    }
    utl::info FLW 925 [format "south strip delay line: %d cells, %.1f ps ahead after it" $::south_delay_count $lag_after]
}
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
