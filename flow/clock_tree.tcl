# The platform estimates clock wires at 51 ohm/um, while trunks run on M5 at about 19.
set_wire_rc -clock -layer M5

set ::block [ord::get_db_block]
set gate_load_limit 24
if {[info exists ::env(CLOCK_GATE_LOAD)]} {
    set gate_load_limit $::env(CLOCK_GATE_LOAD)
}
# half perimeter of the loads of one gate
set ::gate_span [ord::microns_to_dbu 16]
if {[info exists ::env(CLOCK_GATE_SPAN)]} {
    set ::gate_span [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN)]
}

proc load_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc gate_loads {gate} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A clock gate's clock pin loads its driver about as much as five register clock pins.
proc load_weight {iterms} {
    set weight 0
    foreach iterm $iterms {
        incr weight [expr {[string match ICGx* [[[$iterm getInst] getMaster] getName]] ? 5 : 1}]
    }
    return $weight
}

# halves by position along the wider side until each group fits one gate and one small area
proc split_loads {iterms limit} {
    set points {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [$box xMin] [$box yMin]]
    }
    set weight [load_weight $iterms]
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$weight <= $limit && $width + $height <= $::gate_span || [llength $iterms] == 1} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]

    # halves of whole groups, so that no gate is left with a handful of loads
    set groups [expr {max(2, ($weight + $limit - 1) / $limit)}]
    set first [expr {(($groups + 1) / 2) * [llength $iterms] / $groups}]
    return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $limit] \
                [split_loads [lrange $sorted $first end] $limit]]
}

# Each copy takes the same clock, enable and test enable, and drives one group of loads from
# the group's centre. A gate that drives its registers directly keeps its branch one cell deep,
# so gated and free registers sit at the same depth of the tree.
proc gate_master {loads} {
    set weight [load_weight $loads]
    if {$weight <= 4} {
        set size 1
    } elseif {$weight <= 10} {
        set size 2
    } elseif {$weight <= 16} {
        set size 3
    } else {
        set size 4
    }
    return [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_SL]
}

proc clone_gate {gate limit} {
    set loads [gate_loads $gate]
    set groups [split_loads $loads $limit]
    set output_net [[$gate findITerm GCLK] getNet]
    set copy 0
    foreach group $groups {
        set master [gate_master $group]
        if {$copy == 0} {
            set driver $gate
            $driver swapMaster $master
        } else {
            set driver [odb::dbInst_create $::block $master "[$gate getName]_copy$copy"]
            set net [odb::dbNet_create $::block "[$output_net getName]_copy$copy"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$driver findITerm GCLK] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
        }
        lassign [load_centre $group] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr copy
    }
    return [llength $groups]
}

# storage gates first, then the carrier gates, whose loads then include the storage copies
set storage_gates {}
set carrier_gates {}
set macro_gates {}
foreach inst [$::block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} {
        continue
    }
    set loads [gate_loads $inst]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        lappend macro_gates $inst
    } elseif {[string match u_clock_reset.u_gate_?.u_icg [$inst getName]]} {
        lappend carrier_gates $inst
    } else {
        lappend storage_gates $inst
    }
}
if {[llength $carrier_gates] != 2 || [llength $macro_gates] != 10} {
    utl::error FLW 912 "expected 2 carrier gates and 10 macro gates, found [llength $carrier_gates] and [llength $macro_gates]"
}

set copies 0
foreach gate $storage_gates {
    incr copies [expr {[clone_gate $gate $gate_load_limit] - 1}]
}
utl::info FLW 913 "[llength $storage_gates] storage clock gates split into [expr {[llength $storage_gates] + $copies}] of at most $gate_load_limit loads"
set carrier_load_limit [expr {$gate_load_limit * 2 / 3}]
foreach gate $carrier_gates {
    set count [clone_gate $gate $carrier_load_limit]
    utl::info FLW 914 "[$gate getName] split into $count gates of at most $carrier_load_limit loads"
}

# macro gates beside the macro clock pins
# Each drives a 25 fF clock pin.
foreach gate $macro_gates {
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    set ram [[lindex [gate_loads $gate] 0] getInst]
    set pin_box [[$ram findITerm clk] getBBox]
    set halo [ord::microns_to_dbu 3]
    set x [expr {[$ram getOrient] eq "R0" || [$ram getOrient] eq "MX" ? [$pin_box xMin] - $halo : [$pin_box xMax] + $halo}]
    $gate setLocation $x [$pin_box yMin]
    $gate setPlacementStatus PLACED
}

# clock input buffer at the pin
# The pin sits at the middle of the south edge, about 150 um from the centre of the registers,
# and the port's driver is weak. A strong buffer beside the pin drives the wire to the root.
set clock_port [$::block findBTerm clk_core]
set port_net [$clock_port getNet]
set root_net [odb::dbNet_create $::block clk_core_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set input_buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clk_core_input]
[$input_buffer findITerm A] connect $port_net
[$input_buffer findITerm Y] connect $root_net
set pin_box [$clock_port getBBox]
$input_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [ord::microns_to_dbu 3]}]
$input_buffer setPlacementStatus PLACED

# south strip
# The bottom row of banks has its clock and data pins on the south side, so their gates and
# many carrier B registers sit in the strip between the banks and the die edge. The trees reach
# that strip only across the banks, from buffers on the banks' north edge about 90 um away,
# which cost a long-wire buffer and up to 50 ps over the other leaves in run r11. The strip
# gets a tree of its own from the clock pin beside it, whose delay line is sized once both
# trees exist (CLOCK_BALANCE_TCL).
set core_box [$::block getCoreArea]
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set edge_gap [ord::microns_to_dbu 5]
set strip_top ""
foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$core_box yMin] + $edge_gap || [$box yMax] > $core_middle} {
        continue
    }
    if {$strip_top eq ""} {
        set strip_top [$box yMin]
        set strip_left [$box xMin]
        set strip_right [$box xMax]
    } else {
        set strip_top [expr {min($strip_top, [$box yMin])}]
        set strip_left [expr {min($strip_left, [$box xMin])}]
        set strip_right [expr {max($strip_right, [$box xMax])}]
    }
}
if {$strip_top eq ""} {
    utl::error FLW 915 "no macro row above the south edge"
}
set halo [ord::microns_to_dbu 3]
set strip_top [expr {$strip_top + $halo}]
set strip_left [expr {$strip_left - $halo}]
set strip_right [expr {$strip_right + $halo}]

set south_net [odb::dbNet_create $::block clk_core_south]
$south_net setSigType CLOCK
set south_loads 0
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $strip_top && $x > $strip_left && $x < $strip_right} {
        $iterm disconnect
        $iterm connect $south_net
        incr south_loads
    }
}
if {$south_loads == 0} {
    utl::error FLW 916 "no clock load in the south strip"
}
set south_driver [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clk_core_south_input]
[$south_driver findITerm A] connect $port_net
[$south_driver findITerm Y] connect $south_net
$south_driver setLocation [expr {[$pin_box xMin] + [ord::microns_to_dbu 6]}] [expr {[$pin_box yMax] + [ord::microns_to_dbu 3]}]
$south_driver setPlacementStatus PLACED
utl::info FLW 917 "$south_loads clock loads below [format %.1f [expr {[ord::dbu_to_microns $strip_top]}]] um moved to clk_core_south"

# The enables and test enable of the copies were one pin each until now.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design

global_connect
detailed_placement

# The tree builder would otherwise move the input buffers to the roots of their trees.
$input_buffer setPlacementStatus FIRM
$south_driver setPlacementStatus FIRM
