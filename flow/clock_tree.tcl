# The platform estimates clock wires at 51 ohm/um, while trunks run on M5 at about 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc sink_centre {net} {
    set count 0
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 911 "[$net getName] has no sinks"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

# carrier gates at the centre of their carrier's flops
# Each divided tree starts one gate later than the core tree, so its gate sits in the carrier's
# own region and the carrier's branch is balanced below it instead of running back from the pin.
foreach carrier {a b} {
    set gate [$block findInst u_clock_reset.u_gate_${carrier}.u_icg]
    if {$gate eq "NULL"} {
        utl::error FLW 912 "carrier gate $carrier not found"
    }
    lassign [sink_centre [[$gate findITerm GCLK] getNet]] x y count
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 913 "carrier $carrier gate moved to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) among $count sinks"
}

# macro gates beside the macro clock pins
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_net [[$inst findITerm clk] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 914 "[$inst getName] clock is not driven"
    }
    set gate [$driver getInst]
    set pin_box [[$inst findITerm clk] getBBox]
    set halo [ord::microns_to_dbu 3]
    set x [expr {[$inst getOrient] eq "R0" || [$inst getOrient] eq "MX" ? [$pin_box xMin] - $halo : [$pin_box xMax] + $halo}]
    $gate setLocation $x [$pin_box yMin]
    $gate setPlacementStatus PLACED
}
detailed_placement
