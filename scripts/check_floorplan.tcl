set planned_utilization 0.52
set aspect_ratio 1.5
set placed_utilization_limit 0.70
set halo 2.16
set min_bank_channel 18.0
set chain_count 16
set top_signal_layer M7

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "pass $message"
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline
set ratio [expr {$core_height / $core_width}]
if {abs($ratio - $aspect_ratio) > 0.01} {
    fail [format "core is %.2f x %.2f um, height over width %.3f, not %.2f" $core_width $core_height $ratio $aspect_ratio]
} else {
    pass [format "core %.2f x %.2f um, height over width %.3f" $core_width $core_height $ratio]
}

set outline [read [open $::env(OUTLINE_REPORT)]]
if {![regexp {cells ([0-9.]+) um2, (\d+) macros ([0-9.]+) um2} $outline -> synth_cells macro_count synth_macros]} {
    fail "no outline line in $::env(OUTLINE_REPORT)"
} else {
    set sized [expr {($synth_cells + $synth_macros) / $core_area}]
    if {abs($sized - $planned_utilization) > 0.005} {
        fail [format "the core holds the synthesized cells and macros at %.3f, not %.2f" $sized $planned_utilization]
    } else {
        pass [format "core sized at %.3f of the synthesized cells (%.0f um2) and %d macros (%.0f um2)" \
            $sized $synth_cells $macro_count $synth_macros]
    }
}

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$utilization > $placed_utilization_limit} {
    fail [format "placed utilization %.3f is over %.2f" $utilization $placed_utilization_limit]
} else {
    pass [format "placed utilization %.3f (cells and taps %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
}

# macros: legal, inside the core, apart
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# macros: pin edges
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set east 0
    set west 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] + [$pin xMax] > 2 * $middle} {incr east} else {incr west}
    }
    if {$east > 0 && $west > 0} {
        return mixed
    }
    return [expr {$east > 0 ? "east" : "west"}]
}

set banks {}
set weights {}
foreach inst $macros {
    if {[string match u_bank_ctrl.u_bank_*.u_ram [$inst getName]]} {lappend banks $inst}
    if {[string match u_weight_ctrl.u_weight_*.u_ram [$inst getName]]} {lappend weights $inst}
}
if {[llength $banks] != 8 || [llength $weights] != 2} {
    fail "found [llength $banks] banks and [llength $weights] weight SRAMs, not 8 and 2"
}

set failures_before $failures
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst $weights {
    set side [pin_side $inst]
    if {$side ne "east"} {
        fail "[$inst getName] has its pins on the $side edge, not facing east"
    }
    set box [$inst getBBox]
    if {[$box xMax] > $core_middle_x} {
        fail "[$inst getName] is not in the west half"
    }
    set north [expr {[$box yMin] > $core_middle_y}]
    if {[string match *weight_a* [$inst getName]] != $north} {
        fail "[$inst getName] is in the wrong corner"
    }
}

set bank_top 0
set bank_bottom [$core yMax]
foreach inst $banks {
    set box [$inst getBBox]
    set name [$inst getName]
    set bank_top [expr {max($bank_top, [$box yMax])}]
    set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
    if {[$box xMin] < $core_middle_x - 0.2 * [$core dx]} {
        fail "$name is not in the east part of the core"
    }
    set side [pin_side $inst]
    if {$side eq "mixed"} {
        fail "$name has pins on both edges"
        continue
    }
    # the facing bank: across the pin edge, within a channel, with its own pins facing back
    set mate ""
    set channel 0
    foreach other $banks {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] != [$box yMin]} continue
        set gap [um [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]]
        if {$gap > 0 && ($mate eq "" || $gap < $channel)} {
            set mate $other
            set channel $gap
        }
    }
    if {$mate eq ""} {
        fail "$name faces no bank across its $side pin edge"
    } elseif {[pin_side $mate] eq $side} {
        fail "$name and [$mate getName] are not a mirrored pair"
    } elseif {$channel < $min_bank_channel} {
        fail [format "%s faces %s across %.2f um, less than %.1f" $name [$mate getName] $channel $min_bank_channel]
    }
}
set above [um [expr {[$core yMax] - $bank_top}]]
set below [um [expr {$bank_bottom - [$core yMin]}]]
if {abs($above - $below) > 0.5} {
    fail [format "bank array is off centre: %.2f um above, %.2f below" $above $below]
}
foreach upper $banks {
    foreach lower $banks {
        set u [$upper getBBox]
        set l [$lower getBBox]
        if {[$u xMin] == [$l xMin] && [$u yMin] > [$l yMin]} {
            if {[dict get {R0 MX MX R0 MY R180 R180 MY} [$upper getOrient]] ne [$lower getOrient]} {
                fail "[$upper getName] ([$upper getOrient]) and [$lower getName] ([$lower getOrient]) are not mirrored rows"
            }
        }
    }
}
if {$failures == $failures_before} {
    pass "weight SRAMs face east, banks stand in mirrored pairs across channels, rows mirrored and centred"
}

# keep-outs
# Rows stop short of every macro by the halo; once cells are legal none may sit in a halo.
set halo_dbu [expr {round($halo * $dbu) - 1}]
proc in_keepout {left bottom right top macro} {
    set keepout [$macro getBBox]
    return [expr {$right > [$keepout xMin] - $::halo_dbu && $left < [$keepout xMax] + $::halo_dbu &&
        $top > [$keepout yMin] - $::halo_dbu && $bottom < [$keepout yMax] + $::halo_dbu}]
}
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro]} {
            if {[incr intruders] <= 5} {
                fail "row [$row getName] runs within $halo um of [$macro getName]"
            }
        }
    }
}
set legal [expr {![catch {check_placement} message]}]
if {$legal} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro]} {
                if {[incr intruders] <= 5} {
                    fail "[$inst getName] lies within $halo um of [$macro getName]"
                }
            }
        }
    }
}
if {$intruders == 0} {
    pass [expr {$legal ? "no row or cell within $halo um of a macro" : "no row within $halo um of a macro (cells not yet legal)"}]
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {incr soft}
}
if {$soft < 4} {
    fail "$soft soft blockages over the bank pin channels, not 4"
}

# pin sides
set rules {
    re_a_*       left   0.6667 1.0
    wl_*         left   0.3333 0.6667
    re_b_*       left   0.0    0.3333
    dq_*         right  0.3333 0.6667
    apb_*        bottom 0.0    1.0
    rst_core_n   bottom 0.0    1.0
    test_mode    bottom 0.0    1.0
    scan_*       bottom 0.0    1.0
    clk_core     bottom 0.49   0.51
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    foreach {pattern side low high} $rules {
        if {[string match $pattern $name]} {
            set rule [list $side $low $high]
            break
        }
    }
    if {$rule eq ""} {
        fail "port $name has no side"
        continue
    }
    lassign $rule side low high
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$die dy]}]
    switch $side {
        left   {set ok [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}]}
        right  {set ok [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}]}
        bottom {set ok [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}]}
    }
    incr counted
    if {!$ok} {
        incr misplaced
        if {$misplaced <= 5} {
            fail [format "port %s at (%.2f, %.2f) of the die is not on the %s edge within %.2f to %.2f" $name $x $y $side $low $high]
        }
    }
}
if {$misplaced == 0} {
    pass "$counted ports on their edges"
}

# routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [$tech findLayer $::env($variable)]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
        fail "$variable is $::env($variable), above $top_signal_layer"
    }
}
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {incr high_pins}
        }
    }
}
if {$high_pins > 0} {
    fail "$high_pins signal pin shapes above $top_signal_layer"
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {incr high_wires}
    }
}
if {$high_wires > 0} {
    fail "$high_wires signal wires above $top_signal_layer"
}
pass "signal routing from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), pins and wires at most $top_signal_layer"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
# the grid reaches the cells' rails only once they are legal
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        fail "$name has no grid"
    } elseif {$legal && [catch {check_power_grid -net $name} message]} {
        fail "check_power_grid on $name: $message"
    }
}
if {$unconnected == 0} {
    pass "every supply pin is on its net"
} else {
    fail "$unconnected supply pins in all are off their nets"
}

# scan chains
# Each scan flop's QN leads, through buffers and inverters only, to the next SI or to a scan_out
# port, the last one through an AND gate whose other input is test_mode.
proc carries_test_mode {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "test_mode"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {set driver [$iterm getInst]}
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc scan_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {lappend found [list port [$bterm getName]]}
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {lappend nets [$output getNet]}
                }
            } elseif {[string match AND2x* $master]} {
                set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
                if {[carries_test_mode [$other getNet]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    return $found
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {set driver [$iterm getInst]}
        }
        if {$driver eq ""} break
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {set input $iterm}
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return unknown
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {incr scan_flops}
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        fail "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
    }
}
set chained 0
set visited {}
for {set c 0} {$c < $chain_count} {incr c} {
    set port [$block findBTerm "scan_in\[$c\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$c\] drives nothing"
        continue
    }
    set step [scan_successors [$port getNet]]
    set sources {}
    set length 0
    set last ""
    while {1} {
        if {[llength $step] != 1} {
            fail "chain $c branches or breaks after $length registers ([llength $step] successors)"
            break
        }
        lassign [lindex $step 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$c\]"} {
                fail "chain $c ends on $item"
            }
            break
        }
        if {[dict exists $visited [$item getId]]} {
            fail "chain $c reaches [$item getName] a second time"
            break
        }
        dict set visited [$item getId] 1
        dict set sources [clock_source $item] 1
        set last $item
        incr length
        set step [scan_successors [[$item findITerm QN] getNet]]
    }
    incr chained $length
    set expected [expr {$c == $chain_count - 1 ? "apb_pclk" : "clk_core"}]
    if {[dict size $sources] != 1} {
        fail "chain $c mixes clocks: [dict keys $sources]"
    } elseif {[dict keys $sources] ne $expected} {
        fail "chain $c is clocked from [dict keys $sources], not $expected"
    }
    if {$last ne "" && [string match *stage1_q* [$last getName]]} {
        fail "chain $c ends on the synchroniser first stage [$last getName]"
    }
    puts [format "chain %2d: %5d registers on %s" $c $length [join [dict keys $sources]]]
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan registers are on the chains"
} else {
    pass "$chain_count chains hold all $scan_flops scan registers"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
