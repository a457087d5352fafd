# Threshold-voltage swaps on the routed database: one corner and one mode a session.
# ASAP7's RVT, LVT and SLVT twins of a cell share their pins and outline and differ only in the
# implant layer, so a swap changes no wire and needs no new route.
#   ECO_VT_STEP=hold  (FF): cells on paths below the hold margin move one step slower (SL to L to R)
#   ECO_VT_STEP=setup (SS): cells on paths below 0 ps of setup move one step faster (R to L to SL)
#   ECO_VT_STEP=slack (SS): writes the setup slack at each register's output to ECO_VT_TABLE
#   ECO_VT_STEP=slew  (FF, SS): the drivers of nets with a pin over its slew limit on the routed
#                     wires move one step faster (R to L to SL)
#   ECO_VT_STEP=check: hold at the corner, and setup at SS, must be met; nothing is written
# A hold session reads the slack tables of both modes (ECO_VT_TABLES), so that a launching
# register moves to its slower twin only with setup room measured at the slow corner.
set corner $::env(ECO_CORNER)
set step $::env(ECO_VT_STEP)
set corner_libs [dict create FF BC_NLDM_LIB_FILES SS WC_NLDM_LIB_FILES]
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# parasitics of the routed wires
# A swap changes no wire, so every session reads the SPEF extracted once from the routed database.
read_spef $::env(ECO_SPEF)

# constraints, as in flow/eco_hold.tcl
set ::clock_tree_built 1
if {$::env(ECO_MODE) eq "shift"} {
    source $::env(SHIFT_SDC)
    # With SE held high the stock ICG view passes no clock edge, which leaves every gated
    # register untimed, so the pin is left free here.
    unset_case_analysis [get_ports test_mode]
} else {
    source $::env(FUNC_SDC)
}
set_false_path -setup -from [get_ports {scan_en test_mode}]

# The hold margin is the ECO's: flat timing of the block inside a top reads its hold 4 to 6 ps
# worse than the block alone.
set hold_margin 5
# A cell on a hold path is made slower only where its setup slack at this corner leaves room for
# the slow corner: FF delays are a little over half of SS delays here, so a pin with 450 ps of
# setup slack at FF keeps more than 150 ps at SS in the core domain's 909 ps.
set setup_guard_ff 450
# A launching register is made slower only where its output keeps 30 ps of setup slack at SS in
# both modes; one step of Vt adds a few ps to its clock-to-output there.
set launch_guard_ss 30
# A cell on a setup path is made faster only where its hold slack at SS is 30 ps or more; the
# check at FF follows.
set hold_guard_ss 30
# SLVT share: the specification allows 28% of the cells; the swaps stop at 27%.
set slvt_cap 0.27

# The worst slack is taken from the worst path of each group. After four hold swaps in one session
# (run r15, func at FF) the tool's running worst slack read -504.3 ps, where every path and a fresh
# session read +219.0 ps, and the pin slacks that guard the swaps equalled a fresh session's.
proc worst {min_max} {
    set worst 1e30
    foreach path [sta::find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}
proc short_ends {min_max limit} {
    return [sta::find_timing_paths -path_delay $min_max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit]
}
proc report_state {label} {
    set hold [llength [short_ends min 0]]
    set hold_short [llength [short_ends min $::hold_margin]]
    set setup [llength [short_ends max 0]]
    utl::info FLW 950 "$::env(ECO_MODE) at $::corner, $label: hold worst [format %.1f [worst min]] ps\
        ($hold endpoints below 0, $hold_short below $::hold_margin ps), setup worst\
        [format %.1f [worst max]] ps ($setup below 0)"
}
report_state "before"

if {$step eq "slack"} {
    set table [open $::env(ECO_VT_TABLE) w]
    set count 0
    foreach pattern {*/QN */Q} {
        foreach pin [get_pins -hierarchical $pattern] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                continue
            }
            puts $table "[get_property $pin slack_max] [$inst getName]"
            incr count
        }
    }
    close $table
    utl::info FLW 955 "setup slack of $count register outputs written"
    exit
}
set launch_slack [dict create]
if {$step eq "hold"} {
    foreach path $::env(ECO_VT_TABLES) {
        set table [open $path]
        while {[gets $table line] >= 0} {
            if {![regexp {^(\S+) (\S+)$} $line -> slack name] || ![string is double -strict $slack]} {
                utl::error FLW 956 "unreadable line in $path: $line"
            }
            if {![dict exists $launch_slack $name] || $slack < [dict get $launch_slack $name]} {
                dict set launch_slack $name $slack
            }
        }
        close $table
    }
    utl::info FLW 957 "setup slack at SS of [dict size $launch_slack] registers read"
}

if {$step eq "check"} {
    # slew is judged by the sign-off; the count is printed here for the run's record
    utl::info FLW 962 "$::env(ECO_MODE) at $corner: [sta::max_slew_violation_count] slew and\
        [sta::max_capacitance_violation_count] capacitance violations"
    set failed 0
    if {[llength [short_ends min 0]] > 0} {
        report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
        set failed 1
    }
    if {$corner eq "SS" && [llength [short_ends max 0]] > 0} {
        report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
        set failed 1
    }
    if {$failed} {
        utl::error FLW 951 "timing fails at $corner in $::env(ECO_MODE) mode"
    }
    exit
}

# the twins of a master
proc vt_of {name} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} {
        return [list $stem $vt]
    }
    return {}
}
proc is_register {inst} {
    return [expr {[[$inst getMaster] isBlock]
        || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]}]
}
# A register is swapped only as the launching register of a hold path (its clock-to-output
# grows); clock gates and the cells of the clock trees never are.
proc swappable {inst launch} {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [llength [vt_of $master]] == 0} {
        return 0
    }
    if {[regexp {^ICG} $master] || ([is_register $inst] && !$launch)} {
        return 0
    }
    # nor do the cells of the clock trees; a register's own clock pin is on a clock net
    if {$launch} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}
proc pin_slack {pin min_max} {
    return [get_property $pin [expr {$min_max eq "min" ? "slack_min" : "slack_max"}]]
}
# one step along next, within the SLVT cap; 0 where no step is left
proc swap_vt {sta_inst inst next note} {
    lassign [vt_of [[$inst getMaster] getName]] stem vt
    if {![dict exists $next $vt]} {
        return 0
    }
    set to [dict get $next $vt]
    if {$to eq "SL" && ($::slvt + 1) > $::slvt_cap * $::cells} {
        return 0
    }
    replace_cell $sta_inst $stem$to
    utl::info FLW 954 "[$inst getName]: $stem$vt to $stem$to$note"
    dict set ::tried [$inst getName] 1
    if {$to eq "SL"} {
        incr ::slvt
    } elseif {$vt eq "SL"} {
        incr ::slvt -1
    }
    incr ::swapped
    return 1
}

set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set vt [vt_of [[$inst getMaster] getName]]
    if {[llength $vt] == 0 || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[lindex $vt 1] eq "SL"} {
        incr slvt
    }
}

set swapped 0
set tried [dict create]

# slew
# The ECO's electrical repair rebuilds nets on estimates, and the route that follows can still
# leave a few pins over the limit: run r14 left 19 test-enable pins of clock gate copies at 348 ps
# (SS) and 366 ps (FF) against 320. A faster twin of the net's driver lowers its output slew with
# the wires as routed, and one swap serves every pin of its net.
proc slew_violators {} {
    set report [file join $::env(REPORTS_DIR) "5_6_eco_vt_slew_$::corner.rpt"]
    report_check_types -max_slew -violators -max_count 100000 -no_line_splits > $report
    set file [open $report]
    set pins {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {VIOLATED} $line]} {
            utl::error FLW 958 "unparsed line in $report: $line"
        }
    }
    close $file
    return $pins
}
if {$step eq "slew"} {
    # a swapped cell's own input can push the net ahead of it over, so the violators are read again
    for {set round 1} {$round <= 3} {incr round} {
        set before $swapped
        set pins [slew_violators]
        foreach pin $pins {
            # brackets in a name are literal, not a pattern
            set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]
            if {[llength $net] == 0} {
                utl::warn FLW 959 "no net found for the slew pin $pin"
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set sta_inst [get_cells -of_objects $driver]
                set inst [sta::sta_to_db_inst $sta_inst]
                if {![dict exists $tried [$inst getName]] && [swappable $inst 0]} {
                    swap_vt $sta_inst $inst [dict create R L L SL] " (slew at $pin)"
                }
            }
        }
        utl::info FLW 960 "slew round $round: [llength $pins] pins over their limit at $corner,\
            [expr {$swapped - $before}] drivers swapped"
        if {$swapped == $before} {
            break
        }
    }
    utl::info FLW 961 "[llength [slew_violators]] pins over their slew limit at $corner after $swapped swaps"
} else {
    for {set round 1} {$round <= 6} {incr round} {
        if {$step eq "hold"} {
            set ends [short_ends min $hold_margin]
            set next [dict create SL L L R]
        } else {
            set ends [short_ends max 0]
            set next [dict create R L L SL]
        }
        if {[llength $ends] == 0} {
            break
        }
        # The path's pins run from the endpoint back to the launching register and through the
        # clock network; the endpoint is left out, and the cell nearest the endpoint comes first.
        # The pins are collected before the first swap, since a swap updates the timing under the
        # paths.
        set paths {}
        foreach end $ends {
            lappend paths [lrange [[$end path] pins] 1 end]
        }
        set round_swaps 0
        foreach path_pins $paths {
            foreach pin $path_pins {
                # The walk ends at the launching register or input port; the clock network
                # behind them is never touched.
                if {[catch {get_cells -of_objects $pin} sta_inst] || [llength $sta_inst] == 0} {
                    break
                }
                if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
                    set inst [sta::sta_to_db_inst $sta_inst]
                    set name [$inst getName]
                    set launch [is_register $inst]
                    if {$launch && $step ne "hold"} {
                        break
                    }
                    set ok [expr {![dict exists $tried $name] && [swappable $inst $launch]}]
                    if {$ok && $step eq "hold" && $launch} {
                        # a register without a figure at SS is left alone
                        set ok [expr {[dict exists $launch_slack $name]
                            && [dict get $launch_slack $name] >= $launch_guard_ss}]
                    } elseif {$ok && $step eq "hold" && [pin_slack $pin max] < $setup_guard_ff} {
                        set ok 0
                    }
                    if {$ok && $step eq "setup" && [pin_slack $pin min] < $hold_guard_ss} {
                        set ok 0
                    }
                    if {!$ok || ![swap_vt $sta_inst $inst $next ""]} {
                        if {$launch} {
                            break
                        }
                        continue
                    }
                    incr round_swaps
                    # one cell an endpoint a round, so that each swap is timed before the next
                    break
                }
            }
        }
        utl::info FLW 952 "round $round: [llength $ends] endpoints, $round_swaps cells swapped"
        if {$round_swaps == 0} {
            break
        }
    }
}
report_state "after $swapped swaps"
utl::info FLW 953 "SLVT share [format %.2f [expr {100.0 * $slvt / $cells}]]% of $cells cells"
write_db $::env(ECO_OUTPUT)
