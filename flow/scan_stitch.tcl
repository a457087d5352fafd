# Chains 0 to 14 take the core and carrier registers and chain 15 the pclk registers, as the
# test budgets in constraints/ assume. Each chain climbs the left half of its column and comes
# down the right half, so both of its ends lie near the test pins on the south edge.

set core_chains 15
set pclk_chain 15
set band_height 10.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers by clock
set pclk_names {}
foreach inst [all_registers -clock pclk] {
    dict set pclk_names [[sta::sta_to_db_inst $inst] getName] 1
}
set clocked_names $pclk_names
foreach clock {core carA carB} {
    foreach inst [all_registers -clock $clock] {
        dict set clocked_names [[sta::sta_to_db_inst $inst] getName] 1
    }
}

set core_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $clocked_names $name]} {
        utl::error FLW 941 "scan register $name has no clock"
    }
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[dict exists $pclk_names $name]} {
        lappend pclk_flops $entry
    } else {
        lappend core_flops $entry
    }
}
if {[llength $pclk_flops] == 0 || [llength $core_flops] == 0} {
    utl::error FLW 942 "scan registers: [llength $core_flops] core, [llength $pclk_flops] pclk"
}

# serpentine order within bands of band_height, up one half of a column and down the other
proc ::serpentine {entries band_height direction} {
    set banded {}
    foreach entry $entries {
        lassign $entry inst x y
        set band [expr {int(floor($y / $band_height))}]
        if {$direction eq "down"} {
            set band [expr {-$band}]
        }
        set key [expr {($band % 2) ? -$x : $x}]
        lappend banded [list $band $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $banded]] {lindex $item 2}]
}

proc ::column_chain {entries band_height} {
    set entries [lsort -real -index 1 $entries]
    set half [expr {[llength $entries] / 2}]
    set up [::serpentine [lrange $entries 0 [expr {$half - 1}]] $band_height up]
    set down [::serpentine [lrange $entries $half end] $band_height down]
    return [concat $up $down]
}

# a chain may not end on the first stage of a synchroniser, whose output must feed only the second
proc ::safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![string match *stage1_q* [[lindex $chain $i] getName]]} break
    }
    if {$i < 0} {
        utl::error FLW 943 "every register of a chain is a synchroniser first stage"
    }
    set tail [lindex $chain $i]
    return [concat [lreplace $chain $i $i] [list $tail]]
}

# chains
set chains {}
set core_flops [lsort -real -index 1 $core_flops]
set count [llength $core_flops]
for {set c 0} {$c < $core_chains} {incr c} {
    set first [expr {$c * $count / $core_chains}]
    set last [expr {($c + 1) * $count / $core_chains - 1}]
    dict set chains $c [::safe_end [::column_chain [lrange $core_flops $first $last] $band_height]]
}
dict set chains $pclk_chain [::safe_end [::column_chain $pclk_flops $band_height]]

# The scan outputs are tied low until now: free each port and remove the tie cells left driving nothing.
proc ::remove_dead_drivers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        return
    }
    if {[llength [$net getBTerms]] > 0} return
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {$input ne "NULL"} {
                ::remove_dead_drivers $input
            }
        }
    }
}

# stitch
set output_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [[$block findBTerm test_mode] getNet]
dict for {c chain} $chains {
    set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$c\]"]
        [$block findBTerm "scan_in\[$c\]"] connect $previous
    }
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Most chains end on a register without reset, so each output is held low outside test mode
    # and is known after reset.
    set port [$block findBTerm "scan_out\[$c\]"]
    set old [$port getNet]
    $port disconnect
    set output_net [odb::dbNet_create $block "scan_out_gated\[$c\]"]
    $port connect $output_net
    set gate [odb::dbInst_create $block $output_gate_master "scan_out_gate_$c"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $output_net
    $gate setLocation {*}[[lindex $chain end] getLocation]
    $gate setPlacementStatus PLACED
    if {$old ne "NULL"} {
        ::remove_dead_drivers $old
    }
    utl::info FLW 944 "scan chain $c: [llength $chain] registers, ends on [[lindex $chain end] getName]"
}
