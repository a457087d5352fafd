# Tolerance of the view against flat timing, both timed without derates, since write_timing_model
# sets the SDC's derates aside and the view carries none. The 3 ps cover the slew of the outside
# driver at a pin with a short net. Where a long net runs from the pin into the block, the view
# starts it from an ideal edge at the pin, while flat timing counts part of its delay into the
# outside driver: about a sixth of that net's wire delay on this block, so a fifth of it is allowed
# on top.
set tolerance_ps 3.0
set port_wire_share 0.2

proc fail {reason} {
    puts "FAIL check_views: $reason"
    exit 1
}

foreach name {CHECK_ROLE CHECK_MODE CHECK_CORNER CHECK_LIBERTY CHECK_TOP CHECK_SDC CHECK_TABLE} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set role $::env(CHECK_ROLE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set table $::env(CHECK_TABLE)
switch $role {
    flat {set inputs {CHECK_NETLIST CHECK_SPEF CHECK_DERATES CHECK_DERATED_TABLE}}
    view {set inputs {CHECK_VIEW CHECK_FLAT_TABLE CHECK_DERATED_TABLE CHECK_BUDGETS}}
    default {fail "CHECK_ROLE is $role, not flat or view"}
}
set files [list $::env(CHECK_TOP) $::env(CHECK_SDC) {*}$::env(CHECK_LIBERTY)]
foreach name $inputs {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
    if {$name ne "CHECK_DERATED_TABLE" || $role eq "view"} {
        lappend files $::env($name)
    }
}
foreach input $files {
    if {![file exists $input]} {
        fail "$input is missing"
    }
}

# the top, with the block as its netlist and parasitics or as its view
foreach lib $::env(CHECK_LIBERTY) {
    read_liberty $lib
}
if {$role eq "flat"} {
    read_verilog $::env(CHECK_NETLIST)
} else {
    read_liberty $::env(CHECK_VIEW)
}
read_verilog $::env(CHECK_TOP)
if {![link_design views_top]} {
    fail "views_top does not link"
}

# parasitics of the block, with the outside registers and clock buffers on its port nodes
# OpenSTA keeps one parasitic network for each flat net, so a net that crosses into the block
# keeps its wires only when its outside pins stand in the block's own network. The top's nets
# have no wires of their own.
proc stitch_spef {block_spef top_spef} {
    set replace [dict create]
    set extra [dict create]
    foreach pin [get_pins u_block/*] {
        set port [string range [get_full_name $pin] [string length u_block/] end]
        set name [string map {[ _ ] {}} $port]
        if {[get_cells -quiet drive_$name] ne ""} {
            dict set replace $port [list drive_$name:Y O BUFx2_ASAP7_75t_R]
        } elseif {[get_cells -quiet capture_$name] ne ""} {
            dict set replace $port [list capture_$name:D I DFFHQNx1_ASAP7_75t_R]
        }
    }
    foreach buffer [get_cells {core_* pclk_*}] {
        set port [expr {[string match core_* [get_full_name $buffer]] ? "clk_core" : "apb_pclk"}]
        dict lappend extra $port [get_full_name $buffer]:A
    }
    set in [open $block_spef]
    set out [open $top_spef w]
    set section header
    while {[gets $in line] >= 0} {
        set first [lindex [split $line] 0]
        switch -exact -- $first {
            *DESIGN {
                puts $out "*DESIGN \"views_top\""
                continue
            }
            *NAME_MAP {set section names}
            *PORTS {
                set section ports
                puts $out $line
                foreach port {clk_core apb_pclk test_mode seed} {
                    puts $out "$port I"
                }
                continue
            }
            *D_NET {set section net}
            *CONN {set section conn}
            *CAP {set section cap}
            *RES {set section res}
            *END {
                if {[info exists pending]} {
                    foreach pin [dict get $extra $pending] {
                        puts $out "[incr resistors] $pending $pin 0.001"
                    }
                    unset pending
                }
            }
        }
        switch $section {
            names {
                if {[regexp {^(\*\d+) (.+)$} $line -> index name] && ![dict exists $replace $name] &&
                    ![dict exists $extra $name] && $name ne "test_mode"} {
                    set line "$index u_block/$name"
                }
            }
            ports {
                if {$first ne "*PORTS"} continue
            }
            conn {
                if {$first eq "*P"} {
                    set port [lindex $line 1]
                    if {[dict exists $replace $port]} {
                        lassign [dict get $replace $port] pin direction cell
                        set line "*I $pin $direction *D $cell"
                    } elseif {[dict exists $extra $port]} {
                        foreach pin [dict get $extra $port] {
                            puts $out "*I $pin I *D [get_property [get_cells [lindex [split $pin :] 0]] ref_name]"
                        }
                        set pending $port
                        set resistors 0
                    }
                }
            }
            cap - res {
                set words [split $line]
                if {[llength $words] >= 3} {
                    set line [join [lmap word $words {
                        expr {[dict exists $replace $word] ? [lindex [dict get $replace $word] 0] : $word}
                    }]]
                    if {$section eq "res" && [info exists pending]} {
                        set resistors [lindex $words 0]
                    }
                }
            }
        }
        puts $out $line
    }
    close $in
    close $out
}

if {$role eq "flat"} {
    set top_spef [file rootname $table].spef
    set start [clock seconds]
    stitch_spef $::env(CHECK_SPEF) $top_spef
    puts "parasitics: $top_spef, stitched in [expr {[clock seconds] - $start}] s"
    read_spef $top_spef
    file delete $top_spef
    sta::redirect_string_begin
    report_parasitic_annotation
    puts [sta::redirect_string_end]
}
set ::check_role $role
read_sdc $::env(CHECK_SDC)

# clocks of the outside registers
# The port budgets count from the mean arrival of each clock at the block's registers, so the
# outside registers are clocked at that arrival. Flat timing measures it, and the view takes it over.
array set side_clock [list core_ [expr {$mode eq "shift" ? "scan" : "core"}] pclk_ pclk]
array set latency {}
if {$role eq "flat"} {
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match u_block/* $name]} continue
        if {[string match fakeram* [get_property [sta::Pin_instance $pin] ref_name]]} continue
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] != 1} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        lappend arrivals([lindex $clocks 0]) $arrival
    }
    foreach clock [list $side_clock(core_) pclk] {
        if {![info exists arrivals($clock)]} {
            fail "no register of the block is clocked by $clock"
        }
        set latency($clock) [expr {[tcl::mathop::+ {*}$arrivals($clock)] / [llength $arrivals($clock)]}]
        puts [format "FIGURE mean_arrival_%s_%s_%s_ps %.1f (%d registers)" $clock $mode $corner $latency($clock) \
            [llength $arrivals($clock)]]
    }
} else {
    proc read_table {file slack_name} {
        upvar $slack_name slack
        set in [open $file]
        while {[gets $in line] >= 0} {
            lassign [split $line ,] kind name value
            if {$kind eq "latency"} {
                set ::latency($name) $value
            } elseif {$kind in {input output}} {
                set slack($name) [lrange [split $line ,] 2 7]
            }
        }
        close $in
    }
    read_table $::env(CHECK_DERATED_TABLE) derated_slack
    read_table $::env(CHECK_FLAT_TABLE) flat_slack
    foreach clock [list $side_clock(core_) pclk] {
        if {![info exists latency($clock)]} {
            fail "$::env(CHECK_FLAT_TABLE) gives no arrival of $clock"
        }
    }
}
foreach buffer [get_cells {core_* pclk_*}] {
    set name [get_full_name $buffer]
    set clock $side_clock([string range $name 0 [string first _ $name]])
    set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] $latency($clock)
}

# slack at every port, from its outside register
# Two parts of a slack at the top follow from the view's form rather than from its values, and
# are taken out before the view is held to flat timing. At an input, the outside driver sees the
# view's pin as one lumped capacitance where flat timing sees the pin's RC network, so its delay
# differs, and the slack is therefore also referred to the driver's output. At an output, the
# view has one clock-to-output arc, the late one, which hold at the top uses as well, so flat
# timing gives the hold slack that the late arrival would have.
proc value {pin property} {
    set value [get_property [get_pins $pin] $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return untimed
    }
    return $value
}
proc at_driver {pin side} {
    set slack untimed
    set referred untimed
    set wire 0.0
    set clock ""
    foreach rf {rise fall} {
        foreach end [find_timing_paths -path_delay $side -${rf}_through [get_pins $pin] -group_path_count 1 \
            -endpoint_path_count 1] {
            set end_slack [get_property $end slack]
            if {![string is double -strict $end_slack] || abs($end_slack) > 1e6} continue
            set points [get_property $end points]
            set at [lsearch -exact [lmap point $points {get_full_name [get_property $point pin]}] $pin]
            if {$at < 0} continue
            set arrival [get_property [lindex $points $at] arrival]
            set end_referred [expr {$side eq "max" ? $end_slack + $arrival : $end_slack - $arrival}]
            if {$slack eq "untimed" || $end_slack < $slack} {
                set slack $end_slack
                set clock [get_name [get_property $end endpoint_clock]]
            }
            if {$referred eq "untimed" || $end_referred < $referred} {
                set referred $end_referred
                set next [lindex $points [expr {$at + 1}]]
                set wire [expr {$next eq "" ? 0.0 : [get_property $next arrival] - $arrival}]
            }
        }
    }
    return [list $slack $referred $wire $clock]
}
proc late_hold {pin} {
    set slack [value $pin slack_min]
    if {$slack eq "untimed"} {
        return untimed
    }
    set early [expr {min([value $pin arrival_min_rise], [value $pin arrival_min_fall])}]
    set late [expr {min([value $pin arrival_max_rise], [value $pin arrival_max_fall])}]
    return [expr {$slack + $late - $early}]
}
proc ps {value} {
    return [expr {$value eq "untimed" ? $value : [format %.2f $value]}]
}
proc port_rows {} {
    set rows {}
    foreach cell [lsort -dictionary [lmap cell [get_cells {launch_* capture_*}] {get_full_name $cell}]] {
        if {![regexp {^(launch|capture)_(.*?)(?:_(\d+))?$} $cell -> kind port bit]} continue
        set name [string range $cell [string first _ $cell]+1 end]
        set port [expr {$bit eq "" ? $port : "$port\[$bit\]"}]
        if {$kind eq "launch"} {
            set pin drive_$name/Y
            lassign [at_driver $pin max] setup compared_setup setup_wire clock
            lassign [at_driver $pin min] hold compared_hold hold_wire
            set row [list input $port $setup $hold $compared_setup $compared_hold [expr {max($setup_wire, $hold_wire)}]]
        } else {
            set pin $cell/D
            set row [list output $port [value $pin slack_max] [value $pin slack_min] \
                [value $pin slack_max] [late_hold $pin] 0.0]
            set clock ""
        }
        lappend rows [concat [lrange $row 0 1] [lmap item [lrange $row 2 end] {ps $item}] [list $clock]]
    }
    return $rows
}
proc write_table {file rows} {
    set csv [open $file w]
    puts $csv "# kind,port,setup_ps,hold_ps,compared_setup_ps,compared_hold_ps,port_wire_ps,capture_clock"
    foreach clock [array names ::latency] {
        puts $csv "latency,$clock,$::latency($clock)"
    }
    foreach row $rows {
        puts $csv [join $row ,]
    }
    close $csv
}
set rows [port_rows]
write_table $table $rows

set timed 0
foreach row $rows {
    if {[lindex $row 2] ne "untimed"} {
        incr timed
    }
}
puts "FIGURE ports_timed_${role}_${mode}_$corner $timed of [llength $rows]"
if {$timed == 0} {
    fail "no port of the block is timed in $role $mode at $corner"
}
if {$role eq "flat"} {
    # flat timing with sign-off's derates
    # The derates are taken from the block's constraints and set on the block alone. The outside
    # registers, drivers and clock buffers keep 1.0, because their delays are the assigned budgets
    # and latencies, which a derate would scale too. The outside registers stay at the mean arrival
    # without derates, which is the mean of the early and the late arrival that sign-off uses.
    set derates 0
    foreach line [split [read [open $::env(CHECK_DERATES)]] "\n"] {
        if {[regexp {^\s*set_timing_derate\s} $line]} {
            eval $line
            puts "derate: [string trim $line]"
            incr derates
        }
    }
    if {$derates == 0} {
        fail "$::env(CHECK_DERATES) sets no derate"
    }
    set outside [get_cells {launch_* drive_* capture_* core_* pclk_*}]
    foreach side {-early -late} {
        set_timing_derate $side -cell_delay 1.0 $outside
    }
    set derated_rows {}
    foreach row $rows derated [port_rows] {
        if {[lindex $derated 1] ne [lindex $row 1]} {
            fail "the derated ports are not in the order of the others at [lindex $row 1]"
        }
        # The late-arc hold of an output is the derated hold with the late less early arrival of
        # underated timing added, so that it differs from the view by the derate alone.
        if {[lindex $row 0] eq "output"} {
            if {"untimed" in [list [lindex $derated 3] [lindex $row 3] [lindex $row 5]]} {
                lset derated 5 untimed
            } else {
                lset derated 5 [ps [expr {[lindex $derated 3] + [lindex $row 5] - [lindex $row 3]}]]
            }
        }
        lappend derated_rows $derated
    }
    write_table $::env(CHECK_DERATED_TABLE) $derated_rows
    set timed 0
    foreach row $derated_rows {
        if {[lindex $row 2] ne "untimed"} {
            incr timed
        }
    }
    puts "FIGURE ports_timed_derated_${mode}_$corner $timed of [llength $derated_rows]"
    if {$timed != [llength [lsearch -all -index 2 -not $rows untimed]]} {
        fail "derated flat timing times $timed ports, against [llength [lsearch -all -index 2 -not $rows untimed]] without derates"
    }
    puts "PASS check_views flat $mode $corner: tables $table and $::env(CHECK_DERATED_TABLE)"
    exit 0
}

# agreement, port by port, summed up by interface
proc group {port} {
    foreach {pattern name} {re_a_* west_a re_b_* west_b rst_core_n reset wl_* weight dq_* east apb_* apb
                            scan_* test test_mode test} {
        if {[string match $pattern $port]} {
            return $name
        }
    }
    return other
}
set failures {}
set inside {}
array set worst {}
array set top {}
set compared 0
foreach row $rows {
    lassign $row kind port view_setup view_hold view_compared_setup view_compared_hold
    if {![info exists flat_slack($port)]} {
        lappend failures "$port is in the view's top but not in the flat table"
        continue
    }
    lassign $flat_slack($port) flat_setup flat_hold flat_compared_setup flat_compared_hold port_wire flat_clock
    set allowed [expr {$tolerance_ps + $port_wire_share * $port_wire}]
    if {$view_setup eq "untimed" && $flat_setup ne "untimed" && $flat_clock ni [list $side_clock(core_) pclk]} {
        lappend inside "$port ($flat_clock)"
        continue
    }
    set key "[group $port] $kind"
    foreach check {setup hold} view [list $view_compared_setup $view_compared_hold] \
        flat [list $flat_compared_setup $flat_compared_hold] {
        if {$view eq "untimed" && $flat eq "untimed"} continue
        if {$view eq "untimed" || $flat eq "untimed"} {
            lappend failures "$check at $port: flat $flat, view $view"
            continue
        }
        incr compared
        set difference [expr {$view - $flat}]
        if {![info exists worst($key,$check)] || abs($difference) > abs([lindex $worst($key,$check) 0])} {
            set worst($key,$check) [list $difference $port]
        }
        if {abs($difference) > $allowed} {
            lappend failures [format "%s at %s: flat %.2f, view %.2f, %+.2f ps against %.2f allowed" \
                $check $port $flat $view $difference $allowed]
        }
    }
    foreach check {setup hold} view [list $view_setup $view_hold] flat [list $flat_setup $flat_hold] {
        if {$view eq "untimed" || $flat eq "untimed"} continue
        set difference [expr {$view - $flat}]
        if {![info exists top($key,$check)] || abs($difference) > abs([lindex $top($key,$check) 0])} {
            set top($key,$check) [list $difference $port]
        }
    }
}
puts "view less flat, worst port of each interface: the view's own timing, and the slack at the top"
puts [format "%-16s %-6s %9s %-16s %9s %-16s" interface check "view ps" port "top ps" port]
foreach key [lsort [array names worst]] {
    lassign [split $key ,] interface check
    lassign $worst($key) difference port
    lassign $top($key) top_difference top_port
    puts [format "%-16s %-6s %+9.2f %-16s %+9.2f %-16s" $interface $check $difference $port $top_difference $top_port]
    puts [format "FIGURE view_%s_%s_%s_%s_%s_ps %.2f" [string map {" " _} $interface] $check $mode $corner own $difference]
    puts [format "FIGURE view_%s_%s_%s_%s_%s_ps %.2f" [string map {" " _} $interface] $check $mode $corner top $top_difference]
}
puts "FIGURE ports_against_inner_clocks_${mode}_$corner [llength $inside]"
if {[llength $inside] > 0} {
    puts "timed against a clock generated inside the block, which the view cannot carry: [join $inside {, }]"
}

# margin of the port budget table
# The view carries no derate, so the top adds the table's margin to every port check that it
# reads through the view. Each row's margin must cover the view less derated flat timing at every
# port of the row, for setup and hold of the inputs and the late and early clock-to-output.
set budgets {}
foreach line [split [read [open $::env(CHECK_BUDGETS)]] "\n"] {
    if {[regexp {^((?:``[^`]+``(?:, )?)+)\s+[0-9.]+(?: ps| ns|%)\s+[0-9.]+(?: ps| ns|%)\s+\w+\s+([0-9.]+) ps\s*$} \
        $line -> names margin]} {
        lappend budgets [list [lmap {match name} [regexp -all -inline {``([^`]+)``} $names] {set name}] $margin]
    }
}
if {[llength $budgets] == 0} {
    fail "no port budget table with a margin column found in $::env(CHECK_BUDGETS)"
}
proc budget_row {port} {
    set index 0
    foreach budget $::budgets {
        foreach name [lindex $budget 0] {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
                if {[regexp {^(\w+)\[(\d+)\]$} $port -> port_base bit] && $port_base eq $base &&
                    $bit >= min($high, $low) && $bit <= max($high, $low)} {
                    return $index
                }
            } elseif {[string match [string map {[ {\[} ] {\]}} $name] $port]} {
                return $index
            }
        }
        incr index
    }
    return -1
}
set over_margin {}
array set margin_worst {}
array set kind_worst {}
foreach row $rows {
    lassign $row kind port - - view_setup view_hold
    if {![info exists derated_slack($port)]} {
        lappend over_margin "$port is in the view's top but not in the derated table"
        continue
    }
    lassign $derated_slack($port) - - derated_setup derated_hold
    set index [budget_row $port]
    foreach check {setup hold} view [list $view_setup $view_hold] derated [list $derated_setup $derated_hold] {
        if {$view eq "untimed" || $derated eq "untimed"} continue
        if {$index < 0} {
            lappend over_margin "$port has no row in the port budget table"
            break
        }
        set margin [expr {$view - $derated}]
        if {![info exists margin_worst($index,$check)] || $margin > [lindex $margin_worst($index,$check) 0]} {
            set margin_worst($index,$check) [list $margin $port]
        }
        if {![info exists kind_worst($kind,$check)] || $margin > [lindex $kind_worst($kind,$check) 0]} {
            set kind_worst($kind,$check) [list $margin $port]
        }
        set allowed [lindex $budgets $index 1]
        if {$margin > $allowed} {
            lappend over_margin [format "%s %s at %s: view %.2f, derated flat %.2f, %+.2f ps against a margin of %s ps" \
                $kind $check $port $view $derated $margin $allowed]
        }
    }
}
puts "view less derated flat timing, worst port of each row of the port budget table"
puts [format "%-20s %-6s %9s %-16s %9s" row check "view ps" port "margin"]
set index 0
foreach budget $budgets {
    set label [string trim [regsub -all {\W+} [lindex $budget 0 0] _] _]
    foreach check {setup hold} {
        if {![info exists margin_worst($index,$check)]} {
            lappend over_margin "the row of [lindex $budget 0 0] has no $check check in $mode at $corner"
            continue
        }
        lassign $margin_worst($index,$check) margin port
        puts [format "%-20s %-6s %+9.2f %-16s %6s ps" $label $check $margin $port [lindex $budget 1]]
        puts [format "FIGURE derate_margin_%s_%s_%s_%s_ps %.2f" $label $check $mode $corner $margin]
    }
    incr index
}
foreach key [lsort [array names kind_worst]] {
    lassign [split $key ,] kind check
    lassign $kind_worst($key) margin port
    puts [format "FIGURE derate_margin_%s_%s_%s_%s_ps %.2f (%s)" $kind $check $mode $corner $margin $port]
}

puts "FIGURE port_checks_compared_${mode}_$corner $compared"
puts "FIGURE port_checks_over_tolerance_${mode}_$corner [llength $failures]"
puts "FIGURE port_checks_over_margin_${mode}_$corner [llength $over_margin]"
if {$compared == 0} {
    fail "no port check of the view could be compared in $mode at $corner"
}
foreach failure [concat [lrange $failures 0 9] [lrange $over_margin 0 9]] {
    puts "  $failure"
}
if {[llength $failures] > 0} {
    puts "FAIL check_views: [llength $failures] port checks of the view differ from flat timing by more than $tolerance_ps ps and a fifth of the port net's wire delay in $mode at $corner"
}
if {[llength $over_margin] > 0} {
    puts "FAIL check_views: [llength $over_margin] port checks of the view exceed the derate margin of the port budget table against derated flat timing in $mode at $corner"
}
if {[llength $failures] > 0 || [llength $over_margin] > 0} {
    exit 1
}
puts "PASS check_views $mode $corner: $compared port checks within $tolerance_ps ps and a fifth of the port net's wire delay of flat timing, and within the margin of derated flat timing"
