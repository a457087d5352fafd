# Chains are ordered again once the tree exists: each chain takes the registers of one leaf net
# or gate copy in a row, so that a shift path crosses between clock branches only where the
# chain moves on to the next group. Membership follows the placement as in the stitch after
# global placement (15 columns of core and carrier registers, one chain of pclk registers).

# The hook is sourced inside a procedure, so what the procedures below read is global.
set ::order_block [ord::get_db_block]
set ::order_dbu [$::order_block getDbUnitsPerMicron]
set order_block $::order_block
set order_core_chains 15
set order_pclk_chain 15
set order_band_height 20.0

proc ::order_location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::order_dbu}] [expr {double($y) / $::order_dbu}]]
}

# registers by clock, as at the stitch
set order_pclk_names {}
foreach pin [all_registers -clock pclk -clock_pins] {
    dict set order_pclk_names [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}

set order_core {}
set order_pclk {}
foreach inst [$order_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [::order_location $inst] x y
    set entry [list $inst $x $y]
    if {[dict exists $order_pclk_names [$inst getName]]} {
        lappend order_pclk $entry
    } else {
        lappend order_core $entry
    }
}

# groups of registers on one clock net, in serpentine order of their centres, up the left half of
# the column and down the right half; within a group, each register is the nearest to the one before
proc ::order_column {entries band_height} {
    set groups [dict create]
    foreach entry $entries {
        set net [[[lindex $entry 0] findITerm CLK] getNet]
        dict lappend groups [$net getName] $entry
    }
    set centres {}
    dict for {name members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set count [llength $members]
        lappend centres [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set centres [lsort -real -index 1 $centres]
    set half [expr {[llength $centres] / 2}]
    set ordered_groups [concat \
        [::serpentine [lrange $centres 0 [expr {$half - 1}]] $band_height up] \
        [::serpentine [lrange $centres $half end] $band_height down]]

    set chain {}
    set x_last 0.0
    set y_last 0.0
    foreach name $ordered_groups {
        set members [dict get $groups $name]
        while {[llength $members] > 0} {
            set best 0
            set best_distance 1e12
            set index 0
            foreach member $members {
                set distance [expr {abs([lindex $member 1] - $x_last) + abs([lindex $member 2] - $y_last)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set member [lindex $members $best]
            set members [lreplace $members $best $best]
            lappend chain [lindex $member 0]
            set x_last [lindex $member 1]
            set y_last [lindex $member 2]
        }
    }
    return $chain
}

proc ::serpentine {entries band_height direction} {
    set banded {}
    foreach entry $entries {
        lassign $entry item x y
        set band [expr {int(floor($y / $band_height))}]
        if {$direction eq "down"} {
            set band [expr {-$band}]
        }
        set key [expr {($band % 2) ? -$x : $x}]
        lappend banded [list $band $key $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {lindex $entry 2}]
}

# a chain may not end on the first stage of a synchroniser, whose output must feed only the second
proc ::safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![string match *stage1_q* [[lindex $chain $i] getName]]} break
    }
    if {$i < 0} {
        utl::error FLW 951 "every register of a chain is a synchroniser first stage"
    }
    set tail [lindex $chain $i]
    return [concat [lreplace $chain $i $i] [list $tail]]
}

set order_chains {}
set order_core [lsort -real -index 1 $order_core]
set order_count [llength $order_core]
for {set c 0} {$c < $order_core_chains} {incr c} {
    set first [expr {$c * $order_count / $order_core_chains}]
    set last [expr {($c + 1) * $order_count / $order_core_chains - 1}]
    dict set order_chains $c [::safe_end [::order_column [lrange $order_core $first $last] $order_band_height]]
}
dict set order_chains $order_pclk_chain [::safe_end [::order_column $order_pclk $order_band_height]]

# The net into each chain's first register, past any input buffer of the scan-in port.
proc ::chain_head {port_name} {
    set net [[$::order_block findBTerm $port_name] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# Nets that lose their last load, and the buffers that drove only them, are removed.
proc ::remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {$input ne "NULL"} {
                ::remove_unloaded $input
            }
        }
    }
}

# Nets of the test-mode tree, from the port through its buffers. Repair swaps the inputs of
# output gates, so a gate's chain input is the one that test_mode does not drive (scan_out_gate_13
# and 14 had test_mode on A at this stage in run r11, and the chain end went onto it).
set order_test_mode [dict create]
set order_pending [list [[$order_block findBTerm test_mode] getNet]]
while {[llength $order_pending]} {
    set net [lindex $order_pending end]
    set order_pending [lrange $order_pending 0 end-1]
    if {[dict exists $order_test_mode [$net getName]]} {
        continue
    }
    dict set order_test_mode [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend order_pending [[$inst findITerm Y] getNet]
        }
    }
}

# restitch
set order_heads {}
dict for {c chain} $order_chains {
    dict set order_heads $c [::chain_head "scan_in\[$c\]"]
}
set order_old_nets {}
dict for {c chain} $order_chains {
    set previous [dict get $order_heads $c]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        set old [$scan_input getNet]
        if {$old ne "NULL" && $old ne $previous} {
            dict set order_old_nets [$old getName] $old
        }
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set gate [$order_block findInst "scan_out_gate_$c"]
    if {$gate eq "NULL"} {
        utl::error FLW 952 "scan chain $c has no output gate scan_out_gate_$c"
    }
    set gate_inputs {}
    foreach pin {A B} {
        set net [[$gate findITerm $pin] getNet]
        if {$net eq "NULL" || ![dict exists $order_test_mode [$net getName]]} {
            lappend gate_inputs [$gate findITerm $pin]
        }
    }
    if {[llength $gate_inputs] != 1} {
        utl::error FLW 958 "scan_out_gate_$c has [llength $gate_inputs] inputs off the test-mode tree"
    }
    set gate_input [lindex $gate_inputs 0]
    set old [$gate_input getNet]
    if {$old ne "NULL" && $old ne $previous} {
        dict set order_old_nets [$old getName] $old
    }
    $gate_input disconnect
    $gate_input connect $previous
    $gate setLocation {*}[[lindex $chain end] getLocation]
    $gate setPlacementStatus PLACED
}
set order_removed 0
dict for {name net} $order_old_nets {
    if {[$order_block findNet $name] ne "NULL"} {
        ::remove_unloaded $net
        if {[$order_block findNet $name] eq "NULL"} {
            incr order_removed
        }
    }
}

# report
dict for {c chain} $order_chains {
    set branches 1
    set net_before ""
    foreach inst $chain {
        set net [[[$inst findITerm CLK] getNet] getName]
        if {$net_before ne "" && $net ne $net_before} {
            incr branches
        }
        set net_before $net
    }
    utl::info FLW 953 "scan chain $c: [llength $chain] registers on $branches clock net groups in turn, ends on [[lindex $chain end] getName]"
}
utl::info FLW 954 "scan order: $order_removed nets left without loads were removed"
