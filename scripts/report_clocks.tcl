#!/bin/sh
# restart under openroad, which takes no script arguments, with them in the environment \
exec env REPORT_ARGUMENTS="$*" openroad -no_splash -exit -threads 2 "$0"

array set insertion_limit {core 350 carA 420 carB 420 macros 350}
set skew_limit 80
set crossing_limit 80

proc fail {reason} {
    puts "FAIL report_clocks: $reason"
    exit 1
}

set usage "usage: scripts/report_clocks.tcl DATABASE.odb SDC TABLE.csv \[SLOW_CORNER.spef\]"
if {![info exists ::env(REPORT_ARGUMENTS)]} {
    fail $usage
}
set arguments $::env(REPORT_ARGUMENTS)
if {[llength $arguments] < 3 || [llength $arguments] > 4} {
    fail $usage
}
lassign $arguments database sdc table spef
foreach input [list $database $sdc {*}$spef] {
    if {![file exists $input]} {
        fail "$input is missing"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7

# design
if {[catch {read_db $database} message]} {
    fail "$database cannot be read: $message"
}
set block [ord::get_db_block]

# clock tree cells, walked from each clock port
proc tree_cells {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port is missing or not connected"
    }
    set buffers 0
    set gates 0
    lappend ::tree_drivers $port
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUFx|INVx|CKINVDCx|HB[0-9])} $master]} {
                incr buffers
            } elseif {[regexp {^ICGx} $master]} {
                incr gates
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                    lappend ::tree_drivers "[$inst getName]/[[$output getMTerm] getName]"
                }
            }
        }
    }
    return [list $buffers $gates]
}

set tree_drivers {}
foreach {port name} {clk_core core apb_pclk pclk} {
    lassign [tree_cells $port] buffers gates
    puts "FIGURE clock_buffers_$name $buffers"
    puts "FIGURE clock_gates_$name $gates"
    if {$buffers == 0} {
        fail "$port drives no clock buffer: the clocks are ideal before the tree is built, so insertion delay means nothing"
    }
}

# slow corner Liberty
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach flavour {LVT RVT SLVT} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        if {[llength $files] != 1} {
            fail "no single SS Liberty file for $group $flavour in $platform/lib/NLDM"
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        dict set masters [$master getName] 1
    }
}
set missing {}
foreach master [dict keys $masters] {
    if {[get_lib_cells -quiet */$master] eq ""} {
        lappend missing $master
    }
}
if {[llength $missing] > 0} {
    fail "no Liberty cell for $missing"
}

# functional mode, with the tree propagated
# The project's SDC leaves the test pins free only when TEST_PINS says so; this report is for
# functional mode, where they are held.
unset -nocomplain ::env(TEST_PINS)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc cannot be read: $message"
}
set_propagated_clock [all_clocks]

# The derates are cleared, so that the figures are the tree's own delays as a balance at the top
# expects. This must come before any timing is found, because OpenSTA keeps the first latency
# that it finds for a generated clock.
unset_timing_derate

# parasitics
if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        fail "$spef cannot be read: $message"
    }
    puts "parasitics: $spef"

    # every net of the tree must be annotated
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [dict create]
    foreach line [split [sta::redirect_string_end] "\n"] {
        dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
    set bare {}
    foreach driver $tree_drivers {
        if {[dict exists $unannotated $driver]} {
            lappend bare $driver
        }
    }
    puts "FIGURE clock_nets_without_parasitics [llength $bare]"
    if {[llength $bare] > 0} {
        fail "$spef leaves [llength $bare] clock tree nets without parasitics, such as [lrange $bare 0 2]"
    }
} else {
    source $platform/setRC.tcl
    # clock wires as the tree script estimates them, on M5
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, with the platform's signal wire values and M5 for clock wires"
}
puts "arrivals at SS without derates, from the clock ports and their SDC driving cells"

# register clock pins by domain
sta::find_timing 1
set domain_names {core carA carB pclk macros}
foreach domain $domain_names {
    set latencies($domain) {}
}
set latency [dict create]
set domain_of [dict create]
set pin_of [dict create]
set clock_pin_of [dict create]
set unclocked {}
set no_edge {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        lappend unclocked "$name ([llength $clocks] clocks)"
        continue
    }
    set domain [lindex $clocks 0]
    if {$domain ni {core carA carB pclk}} {
        fail "$name is clocked by $domain, which is not a functional clock of this design"
    }
    set instance [sta::Pin_instance $pin]
    set master [get_property $instance ref_name]
    if {[string match fakeram* $master]} {
        set domain macros
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend no_edge $name
        continue
    }
    dict set latency $name $arrival
    dict set domain_of $name $domain
    dict set pin_of $name $pin
    dict set clock_pin_of [get_full_name $instance] $name
    lappend latencies($domain) $arrival
}
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins have no single clock, such as [lrange $unclocked 0 2]"
}

# insertion per domain
# A gate whose enable is held passes no rising edge in OpenSTA, which leaves its registers
# without an arrival; they are named and fail the report, and the rest is still measured.
set failures {}
puts "FIGURE registers_without_clock_edge [llength $no_edge]"
if {[llength $no_edge] > 0} {
    puts "no rising clock edge reaches: [join $no_edge {, }]"
    lappend failures "[llength $no_edge] register clock pins have no rising clock edge"
}
set rows {}
foreach domain $domain_names {
    set values $latencies($domain)
    if {[llength $values] == 0} {
        fail "no register is clocked in domain $domain"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set skew [expr {$high - $low}]
    lappend rows [list $domain [llength $values] $low $mean $high $skew]
    foreach {figure value} [list min $low mean $mean max $high] {
        puts [format "FIGURE insertion_%s_%s_ps %.1f" $domain $figure $value]
    }
    puts [format "FIGURE skew_%s_ps %.1f" $domain $skew]
    puts "FIGURE registers_$domain [llength $values]"

    if {[info exists insertion_limit($domain)] && $high > $insertion_limit($domain)} {
        lappend failures [format "%s insertion reaches %.1f ps, over %d" $domain $high $insertion_limit($domain)]
    }
    if {$domain ne "macros" && $skew > $skew_limit} {
        lappend failures [format "%s skew is %.1f ps, over %d" $domain $skew $skew_limit]
    }
}

# hand-off table
set csv [open $table w]
puts $csv "domain,registers,min_ps,mean_ps,max_ps,skew_ps"
puts "domain      registers   min ps  mean ps   max ps  skew ps"
foreach row $rows {
    puts $csv [format "%s,%d,%.1f,%.1f,%.1f,%.1f" {*}$row]
    puts [format "%-10s %10d %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
dict for {name arrival} $latency {
    if {[dict get $domain_of $name] eq "macros"} {
        puts $csv [format "%s,1,%.1f,%.1f,%.1f,0.0" $name $arrival $arrival $arrival]
        puts [format "  %-60s %8.1f" $name $arrival]
    }
}
close $csv

# core-carrier crossings
# Each pair is a core register or macro and a carrier register with a timing path between them,
# found from the carrier side: the startpoints behind its D pin and the endpoints after its QN.
set pairs 0
set over 0
set worst -1.0
set worst_pair ""
set crossing_registers [dict create]
set direction_pairs [dict create core_to_carA 0 carA_to_core 0 core_to_carB 0 carB_to_core 0]
foreach name [dict keys $latency] {
    set domain [dict get $domain_of $name]
    if {$domain ni {carA carB}} continue
    set carrier_latency [dict get $latency $name]
    set instance [sta::Pin_instance [dict get $pin_of $name]]

    set partners [dict create]
    set data [get_pins -of_objects $instance -filter "direction==input && name==D"]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if {[dict exists $domain_of $start_name] && [dict get $domain_of $start_name] in {core macros}} {
            dict set partners $start_name core_to_$domain 1
        }
    }
    set outputs [get_pins -of_objects $instance -filter "direction==output"]
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {[regexp {/SI$} [get_full_name $end]]} continue
        set end_instance [get_full_name [sta::Pin_instance $end]]
        if {![dict exists $clock_pin_of $end_instance]} continue
        set clock_name [dict get $clock_pin_of $end_instance]
        if {[dict get $domain_of $clock_name] in {core macros}} {
            dict set partners $clock_name ${domain}_to_core 1
        }
    }

    dict for {partner directions} $partners {
        set difference [expr {abs($carrier_latency - [dict get $latency $partner])}]
        incr pairs
        foreach direction [dict keys $directions] {
            dict incr direction_pairs $direction
        }
        dict set crossing_registers $name 1
        dict set crossing_registers $partner 1
        if {$difference > $crossing_limit} {
            incr over
        }
        if {$difference > $worst} {
            set worst $difference
            set worst_pair "$partner and $name"
        }
    }
}
puts "FIGURE crossing_pairs $pairs"
dict for {direction count} $direction_pairs {
    puts "FIGURE crossing_pairs_$direction $count"
}
puts "FIGURE crossing_registers [dict size $crossing_registers]"
puts "FIGURE crossing_pairs_over_limit $over"
if {$pairs == 0} {
    fail "no timing path joins a core register and a carrier register"
}
puts [format "FIGURE crossing_skew_worst_ps %.1f" $worst]
puts "worst crossing: $worst_pair"
if {$over > 0} {
    lappend failures [format "%d crossing pairs differ by more than %d ps, the worst by %.1f" $over $crossing_limit $worst]
}

if {[llength $failures] > 0} {
    fail [join $failures "; "]
}
puts "PASS report_clocks"
