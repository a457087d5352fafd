foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PATCH)

remove_fillers

# cells and nets of the frozen database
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

# Names in the database escape the brackets that the netlist's escaped names carry plainly.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
# an instance or net of the database by the netlist's name
proc find_object {kind name} {
    set object [$::block find$kind [db_name $name]]
    if {$object eq "NULL"} {
        set object [$::block find$kind $name]
    }
    if {$object eq "NULL"} {
        utl::error FLW 970 "the patch names the [string tolower $kind] $name, which the database does not hold"
    }
    return $object
}

# the nets that the patch reads and writes
set new_nets [dict create]
proc patch_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block [db_name $name]]
            }
            return [dict get $::new_nets $name]
        }
        net {
            return [find_object Net $name]
        }
        pin {
            set iterm [[find_object Inst $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 971 "$name has no pin $pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "[db_name $name]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                utl::error FLW 972 "the patch reads the port $name, which the database does not have"
            }
            return [$bterm getNet]
        }
    }
    utl::error FLW 973 "unknown reference $reference"
}

# new cones
set added {}
foreach gate $patch_gates {
    lassign $gate name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 974 "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    foreach connection $connections {
        set pin [lindex $connection 0]
        set reference [lrange $connection 1 end]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 975 "$master_name has no pin $pin"
        }
        $iterm connect [patch_net $reference]
    }
    lappend added $inst
}

# the changed registers move to their new cones
set released {}
foreach register $patch_registers {
    lassign $register name connections
    set inst [find_object Inst $name]
    foreach connection $connections {
        set pin [lindex $connection 0]
        set reference [lrange $connection 1 end]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        if {$old ne "NULL"} {
            lappend released $old
        }
        $iterm connect [patch_net $reference]
    }
}

# dead gates
# A gate whose every output has lost its loads is removed, and the nets that fed it are looked at
# in turn. Registers, macros, clock gates and the cells on clock nets stay, whatever they drive.
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]
        || [regexp {^(DFF|SDF|DLL|DHL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            if {[$net getBTermCount] > 0} {
                return 0
            }
            foreach load [$net getITerms] {
                if {$load ne $iterm && [$load isInputSignal]} {
                    return 0
                }
            }
        }
    }
    return 1
}
set removed {}
set work $released
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        if {![removable $inst]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        lappend work {*}$inputs
    }
}
set dead_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
utl::info FLW 976 "[llength $added] cells added, [llength $removed] removed, [llength $patch_registers]\
    registers moved to their new cones, $dead_nets nets without pins removed"
set list [open $::env(ECO_REMOVED) w]
puts $list [join $removed \n]
close $list

# patch loads on frozen nets
# A frozen net that feeds four or more of the patch's pins drives them through a buffer of its
# own, so that release 1.0's paths through that net keep their load. Without it, one inverter of
# carrier A's demapper went from 19 to 73 pins and its path lost 180 ps at placement.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set buffered 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![dict exists $pin_counts [$net getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $before [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] < 4} {
        continue
    }
    set unit [lindex [split [[[lindex $loads 0] getInst] getName] .] 0]
    set buffer [odb::dbInst_create $block $buffer_master "$unit.llr_buffer$buffered"]
    set output [odb::dbNet_create $block "$unit.llr_buffered$buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend added $buffer
    incr buffered
}
utl::info FLW 980 "$buffered frozen nets drive the patch's pins through a buffer of their own"

# placement of the new cells
# Each new cell starts at the mean of the placed cells that it connects to, gates that only meet
# other new gates following in later passes, and the legaliser then moves only the new cells.
set unplaced $added
for {set pass 0} {$pass < 50 && [llength $unplaced]} {incr pass} {
    set left {}
    foreach inst $unplaced {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    set box [$pin getBBox]
                    incr sum_x [$box xMin]
                    incr sum_y [$box yMin]
                    incr count
                }
            }
        }
        if {$count == 0} {
            lappend left $inst
            continue
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced]} {
    utl::error FLW 977 "[llength $unplaced] new cells are connected to nothing placed"
}
# legalization of the new cells, every cell of the frozen database locked where it stands
proc place_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
place_new_cells

# setup repair of the patch's own cells
# Every other cell is held and every other endpoint is set aside, so that only the new cells are
# sized. The margin covers what run e02 lost on the worst demapper path from the placement's
# estimate (-219.4 ps) to the routed wires (-306.7 ps).
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_false_path -setup -from [get_ports {scan_en test_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
# The timer names instances without the database's escapes.
set patched [dict create]
foreach register $patch_registers {
    dict set patched [string map {\\\[ \[ \\\] \]} [[find_object Inst [lindex $register 0]] getName]] 1
}
set patched_pins {}
set other_endpoints {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
    if {[dict exists $patched [get_full_name [get_cells -of_objects $pin]]]} {
        lappend patched_pins $pin
    } else {
        lappend other_endpoints $pin
    }
}
if {[llength $patched_pins] == 0} {
    utl::error FLW 979 "no input pin of the patched registers found for the setup repair"
}
set_false_path -to $other_endpoints
set_false_path -to [all_outputs]
repair_timing -setup -setup_margin 90 -skip_pin_swap -skip_gate_cloning -skip_buffering
foreach inst $held {
    $inst setDoNotTouch 0
}
# the repair may have removed some of the patch's buffers
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
place_new_cells
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 \
    -to $patched_pins
global_connect

# wires of the changed nets
set changed [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [$net getITermCount])} {
        dict set changed $name $net
    }
}

# held wires on the new cells' shapes
# A new cell stands in a gap of the frozen placement, under wires that were routed before it was
# there, and ASAP7's cells have pins on M2 as well as M1. A held wire that overlaps a pin or
# obstruction of a new cell on a routing or cut layer, or lies closer to it than the layer's
# spacing, is removed too, and its net is routed again from its guides: the held route keeps such a
# wire as it stands and does not report it (run e04: an M2 wire of _012989_ on the M2 pin of
# u_demapper_b.llr1000466, which sign-off found as a short).
# The new cells' shapes go into bins of one micron on each layer.
proc cell_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    switch [$inst getOrient] {
        R0 {}
        MX {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        MY {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        R180 {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}] [expr {$height - $y2}] \
                [expr {$height - $y1}]] x1 x2 y1 y2
        }
        default {
            utl::error FLW 981 "[$inst getName] stands in orientation [$inst getOrient], which\
                the check of held wires does not take"
        }
    }
    return [list [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}] \
        [expr {[$origin xMin] + $x2}] [expr {[$origin yMin] + $y2}]]
}
set bin 1000
set cell_shapes [dict create]
set shape_count 0
foreach inst $added {
    set boxes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
            continue
        }
        set space [$layer getSpacing]
        lassign [cell_box $inst $box] x1 y1 x2 y2
        set shape [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] \
            [expr {$y2 + $space}]]
        for {set bx [expr {($x1 - $space) / $bin}]} {$bx <= ($x2 + $space) / $bin} {incr bx} {
            for {set by [expr {($y1 - $space) / $bin}]} {$by <= ($y2 + $space) / $bin} {incr by} {
                dict lappend cell_shapes [$layer getName],$bx,$by $shape
            }
        }
        incr shape_count
    }
}
proc on_cell_shape {layer x1 y1 x2 y2} {
    for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
        for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
            if {![dict exists $::cell_shapes $layer,$bx,$by]} {
                continue
            }
            foreach shape [dict get $::cell_shapes $layer,$bx,$by] {
                lassign $shape a b c d
                if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
                    return 1
                }
            }
        }
    }
    return 0
}
# A via's boxes are kept from the corner of its bounding box, where the wire's shape gives it.
proc via_boxes {via} {
    if {![dict exists $::via_boxes [$via getName]]} {
        set boxes [$via getBoxes]
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        dict set ::via_boxes [$via getName] [lmap box $boxes {list [[$box getTechLayer] getName] \
            [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] \
            [expr {[$box yMax] - $y0}]}]
    }
    return [dict get $::via_boxes [$via getName]]
}
set via_boxes [dict create]
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set on_cells 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
        continue
    }
    set hit 0
    $path_iterator begin [$net getWire]
    while {!$hit && [$path_iterator getNextPath $path]} {
        while {!$hit && [$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [via_boxes $via] {
                    lassign $box layer x1 y1 x2 y2
                    if {[on_cell_shape $layer [expr {[$shape xMin] + $x1}] [expr {[$shape yMin] + $y1}] \
                        [expr {[$shape xMin] + $x2}] [expr {[$shape yMin] + $y2}]]} {
                        set hit 1
                    }
                }
            } elseif {[on_cell_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax]]} {
                set hit 1
            }
        }
    }
    if {$hit} {
        dict set changed [$net getName] $net
        incr on_cells
        utl::info FLW 982 "[$net getName]: a held wire on a new cell's shape, routed again"
    }
}
utl::info FLW 983 "$shape_count shapes of [llength $added] new cells: $on_cells held nets have wires on them"

set destroyed 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::info FLW 978 "[dict size $changed] nets changed, $destroyed wires removed"
global_route -end_incremental

write_db $::env(ECO_OUTPUT)
