set step $::env(ECO_HELD_STEP)
set work $::env(ECO_HELD_WORK)
file mkdir $work
set_thread_count $::env(NUM_CORES)

# wire decoder opcodes by name
# The values are the order of dbWireDecoder's OpCode enum, which the Tcl wrapper does not name.
foreach {name value} {PATH 0 JUNCTION 1 SHORT 2 VWIRE 3 POINT 4 POINT_EXT 5 VIA 6 TECH_VIA 7
    RECT 8 ITERM 9 BTERM 10 RULE 11 END_DECODE 12} {
    set opcode($name) $value
    set opname($value) $name
}
set decoder [odb::new_dbWireDecoder]

# the patched database as DEF, with the guides of its open nets
# A held net named in the list ECO_HELD_RELEASE (written by the release step from an earlier
# round's violations) loses its wires and keeps its guides, so that it is routed again beside the
# patch's nets: where the held wires leave a patch pin no free access track, the router can only
# short the new wire against a held one (run e03). The database with those nets open is written as
# released.odb, which the splice and its check then take in place of the patched database.
if {$step eq "prepare"} {
    read_db $::env(ECO_INPUT)
    set block [ord::get_db_block]
    set release {}
    if {[info exists ::env(ECO_HELD_RELEASE)] && $::env(ECO_HELD_RELEASE) ne ""} {
        set file [open $::env(ECO_HELD_RELEASE)]
        set release [split [string trim [read $file]] "\n"]
        close $file
    }
    set released 0
    foreach name $release {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
            utl::error FLW 936 "the net $name to release is not a held net of the patched database"
        }
        if {[llength [$net getGuides]] == 0} {
            utl::error FLW 937 "the held net $name has no route guides to be routed again"
        }
        odb::dbWire_destroy [$net getWire]
        incr released
    }
    set held 0
    set open 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            incr held
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
        } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
            incr open
            if {[llength [$net getGuides]] == 0} {
                utl::error FLW 930 "the open net [$net getName] has no route guides"
            }
        }
    }
    utl::info FLW 931 "$held nets held with their wires, $open open nets to route ($released of them\
        held nets released)"
    write_guides $work/open.guide
    write_def $work/patched.def
    write_db $work/released.odb
    exit
}

# held nets named in the violations of a round
# Every violation of the router's report must parse, with a box and the nets it names; a net that
# has wires in the patched database is added to the release list, which only grows. A round whose
# violations name no held net that is not already released cannot be helped by another round.
if {$step eq "release"} {
    read_db $::env(ECO_INPUT)
    set block [ord::get_db_block]
    set report $::env(ECO_HELD_REPORT)
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set markers 0
    set boxes 0
    set named {}
    foreach line $lines {
        if {[regexp {^\s*violation type:} $line]} {
            incr markers
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend named $name
                }
            }
        } elseif {[regexp {^\s*bbox = } $line]} {
            incr boxes
        }
    }
    if {$markers == 0 || $boxes != $markers} {
        utl::error FLW 938 "$report: $markers violations with $boxes boxes, which this step cannot read"
    }
    set list $::env(ECO_HELD_RELEASE)
    set release {}
    if {[file exists $list]} {
        set file [open $list]
        set release [split [string trim [read $file]] "\n"]
        close $file
    }
    set added 0
    set power 0
    set open 0
    foreach name [lsort -unique $named] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 939 "$report names the net $name, which the patched database does not have"
        }
        if {[$net isSpecial]} {
            incr power
        } elseif {[$net getWire] eq "NULL"} {
            incr open
        } elseif {[$net getName] ni $release} {
            lappend release [$net getName]
            incr added
        }
    }
    utl::info FLW 929 "$markers violations in $report: $added held nets released in this round,\
        [llength $release] in all; $open open and $power supply nets named"
    if {$added == 0} {
        utl::error FLW 928 "the violations name no held net that is not released already"
    }
    set file [open $list w]
    puts $file [join [lsort $release] "\n"]
    close $file
    exit
}

# The decoder's rectangle comes back through reference arguments, which Tcl cannot pass, so
# rect_of reads the four offsets from the wire's own opcode data.
proc rect_of {wire} {
    set index [$::decoder getJunctionId]
    return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

proc copy_wire {source target} {
    global opcode opname decoder encoder
    set block [$target getBlock]
    set tech [$block getTech]
    set ids [dict create]
    set rule NULL
    $decoder begin [$source getWire]
    $encoder begin [odb::dbWire_create $target]
    while {[set code [$decoder next]] != $opcode(END_DECODE)} {
        set kind $opname($code)
        switch $kind {
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [$tech findLayer [[$decoder getLayer] getName]]
                set type [$decoder getWireType]
                if {$kind ne "PATH"} {
                    set junction [dict get $ids [$decoder getJunctionValue]]
                }
                set rule NULL
                if {[$decoder peek] == $opcode(RULE)} {
                    $decoder next
                    set source_rule [$decoder getRule]
                    set ndr [$block findNonDefaultRule [[$source_rule getNonDefaultRule] getName]]
                    if {$ndr eq "NULL"} {
                        set ndr [$tech findNonDefaultRule [[$source_rule getNonDefaultRule] getName]]
                    }
                    set rule [$ndr getLayerRule $layer]
                }
                set rest [expr {$rule eq "NULL" ? [list $type] : [list $type $rule]}]
                switch $kind {
                    PATH {
                        $encoder newPath $layer {*}$rest
                    }
                    SHORT {
                        $encoder newPathShort $junction $layer {*}$rest
                    }
                    VWIRE {
                        $encoder newPathVirtualWire $junction $layer {*}$rest
                    }
                    JUNCTION {
                        set code [$decoder next]
                        if {$code == $opcode(POINT_EXT)} {
                            $encoder newPathExt $junction [lindex [$decoder getPoint_ext] 2] {*}$rest
                        } elseif {$code == $opcode(POINT)} {
                            $encoder newPath $junction {*}$rest
                        } else {
                            utl::error FLW 940 "[$source getName]: a branch without a point"
                        }
                    }
                }
            }
            POINT {
                dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
            }
            POINT_EXT {
                dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
            }
            VIA {
                set via [$block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} {
                    utl::error FLW 941 "[$source getName] uses the via [[$decoder getVia] getName],\
                        which the patched database does not have"
                }
                dict set ids [$decoder getJunctionId] [$encoder addVia $via]
            }
            TECH_VIA {
                dict set ids [$decoder getJunctionId] \
                    [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            }
            RECT {
                $encoder addRect {*}[rect_of [$source getWire]]
            }
            ITERM {
                set iterm [$decoder getITerm]
                $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm \
                    [[$iterm getMTerm] getName]]
            }
            BTERM {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            }
            default {
                utl::error FLW 942 "[$source getName]: unexpected wire opcode $kind"
            }
        }
    }
    $encoder end
}

proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

# wires of the routed nets into the patched database
# Only nets without wires in the patched database take wires from the scratch session; every
# other net keeps its own.
if {$step eq "splice"} {
    read_db $::env(ECO_INPUT)
    set db [ord::get_db]
    set block [ord::get_db_block]
    set encoder [odb::new_dbWireEncoder]
    set routed_db [odb::dbDatabase_create]
    if {![info exists ::env(ECO_HELD_ROUTED)]} {
        set ::env(ECO_HELD_ROUTED) $work/routed.odb
    }
    if {![file exists $::env(ECO_HELD_ROUTED)]} {
        utl::error FLW 948 "no routed scratch database $::env(ECO_HELD_ROUTED): run the route step first"
    }
    odb::read_db $routed_db $::env(ECO_HELD_ROUTED)
    set routed [[$routed_db getChip] getBlock]

    # antenna diodes of the scratch route
    set diodes 0
    foreach inst [$routed getInsts] {
        if {[$block findInst [$inst getName]] ne "NULL"} {
            continue
        }
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_ANTENNACELL"} {
            utl::error FLW 943 "the routed database holds [$inst getName] ([$master getName]),\
                which the patched database does not"
        }
        set copy [odb::dbInst_create $block [$db findMaster [$master getName]] [$inst getName]]
        $copy setOrient [$inst getOrient]
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus [$inst getPlacementStatus]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$block findNet [$net getName]]
            }
        }
        incr diodes
    }
    global_connect

    set spliced 0
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"
            || [$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        set source [$routed findNet [$net getName]]
        if {$source eq "NULL" || [$source isSpecial]} {
            utl::error FLW 944 "the routed database has no open net [$net getName]"
        }
        if {[pin_names $source] ne [pin_names $net]} {
            utl::error FLW 945 "[$net getName] has other pins in the routed database"
        }
        if {[$source getWire] eq "NULL"} {
            incr unrouted
            continue
        }
        copy_wire $source $net
        incr spliced
    }
    utl::info FLW 946 "$spliced nets take their wires from the scratch route, $diodes antenna\
        diodes added, $unrouted open nets without wires there"
    odb::dbDatabase_destroy $routed_db

    filler_placement $::env(FILL_CELLS)
    check_placement
    check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_held_antennas.log
    write_db $::env(ECO_OUTPUT)
    source [file join [file dirname [info script]] check_held.tcl]
    exit
}

if {$step ni {hold route}} {
    utl::error FLW 947 "unknown ECO_HELD_STEP $step (prepare, release, hold, route or splice)"
}

# held nets as special nets
# Each shape becomes a special box of its own extent. The boxes are shaped (COREWIRE) because
# the router extends the ends of an unshaped special wire by half its width, and each box gets
# a direction across an even side, as the router takes the width of a special wire from that side
# and would misplace the centre line of an odd one (pin patches of 19 on M4).
proc hold_net {net} {
    global opcode opname decoder
    set swire [odb::dbSWire_create $net ROUTED]
    set ndr NULL
    $decoder begin [$net getWire]
    while {[set code [$decoder next]] != $opcode(END_DECODE)} {
        switch $opname($code) {
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set ndr NULL
                set first 1
            }
            RULE {
                set half [expr {[[$decoder getRule] getWidth] / 2}]
                set ndr [[$decoder getRule] getNonDefaultRule]
            }
            POINT - POINT_EXT {
                if {$opname($code) eq "POINT_EXT"} {
                    lassign [$decoder getPoint_ext] x y ext
                    set has_ext 1
                } else {
                    lassign [$decoder getPoint] x y
                    set ext $half
                    set has_ext 0
                }
                if {$first} {
                    lassign [list $x $y $ext $has_ext 0] px py pext phas first
                    continue
                }
                if {$x == $px && $y == $py && $has_ext} {
                    set pext $ext
                    set phas 1
                    continue
                }
                set begin [expr {$phas ? $pext : $half}]
                if {$x == $px && $y == $py} {
                    add_box $swire $layer [expr {$x - $half}] [expr {$y - $half}] \
                        [expr {$x + $half}] [expr {$y + $half}]
                } elseif {$x == $px} {
                    lassign [expr {$y > $py ? [list $py $begin $y $ext] : [list $y $ext $py $begin]}] \
                        low low_ext high high_ext
                    add_box $swire $layer [expr {$x - $half}] [expr {$low - $low_ext}] \
                        [expr {$x + $half}] [expr {$high + $high_ext}]
                } else {
                    lassign [expr {$x > $px ? [list $px $begin $x $ext] : [list $x $ext $px $begin]}] \
                        low low_ext high high_ext
                    add_box $swire $layer [expr {$low - $low_ext}] [expr {$y - $half}] \
                        [expr {$high + $high_ext}] [expr {$y + $half}]
                }
                lassign [list $x $y $ext $has_ext] px py pext phas
            }
            VIA - TECH_VIA {
                set via [expr {$opname($code) eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                odb::dbSBox_create $swire $via $px $py COREWIRE
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                if {$ndr ne "NULL" && [$ndr getLayerRule $layer] ne "NULL"} {
                    set half [expr {[[$ndr getLayerRule $layer] getWidth] / 2}]
                }
                set phas 0
            }
            RECT {
                lassign [rect_of [$net getWire]] x1 y1 x2 y2
                add_box $swire $layer [expr {$px + $x1}] [expr {$py + $y1}] \
                    [expr {$px + $x2}] [expr {$py + $y2}]
            }
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

proc add_box {swire layer x1 y1 x2 y2} {
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    if {$dx % 2 && $dy % 2} {
        utl::error FLW 932 "[[$swire getNet] getName] has a shape of odd sides ($dx by $dy) on\
            [$layer getName] at ($x1 $y1), which the router cannot take as a special wire"
    }
    if {$dy % 2 == 0 && ($dx >= $dy || $dx % 2)} {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE 1 $dy
    } else {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE 2 $dx
    }
    incr ::held_boxes
}

# scratch session from the DEF
# The router runs on a database read from DEF: routing the patched .odb itself with special nets
# made in it is reported to crash.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $work/patched.def
set block [ord::get_db_block]
source $::env(PRE_GLOBAL_ROUTE_TCL)

set held 0
set held_boxes 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        hold_net $net
        incr held
    }
}
utl::info FLW 933 "$held nets held as special nets, $held_boxes wire boxes"

read_guides $work/open.guide
set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr open
        if {[llength [$net getGuides]] == 0} {
            utl::error FLW 934 "the open net [$net getName] has no route guides in the scratch session"
        }
    }
}
utl::info FLW 935 "$open nets left to route"

if {$step eq "hold"} {
    write_db $work/held.odb
    exit
}

# detailed routing of the open nets
set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
if {[info exists ::env(ECO_HELD_END_ITERATION)]} {
    set end_iteration $::env(ECO_HELD_END_ITERATION)
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_held_drc.rpt \
    -droute_end_iter $end_iteration -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
write_db $work/routed.odb
