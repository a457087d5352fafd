set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach corner {slow fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(DATABASE)

# object queries that come back empty
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers} {
    rename $command ::sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::sdc_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}

if {[catch {source $::env(SDC)} message]} {
    fail "reading $::env(SDC): $message"
}
foreach query $::empty_queries {
    fail "matches nothing: $query"
}

# exceptions, each of which must cover a path
# OpenSTA's exception commands can't be wrapped, so they are read back from write_sdc.
set written [file join [file dirname $::env(DATABASE)] check_constraints.[pid].sdc]
write_sdc -no_timestamp $written
set ::exceptions {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename $command ::sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND $args]
    }]
}
set file [open $written]
set lines [split [read $file] "\n"]
close $file
file delete $written
foreach line $lines {
    if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line]} {
        eval $line
    }
}

foreach exception $::exceptions {
    lassign $exception command arguments
    set search {}
    foreach key {-from -to -through} {
        set index [lsearch -exact $arguments $key]
        if {$index >= 0} {
            lappend search $key [lindex $arguments [expr {$index + 1}]]
        }
    }
    if {[llength [find_timing_paths {*}$search -path_delay max -unconstrained -group_path_count 1]] == 0} {
        fail "$command covers no path: [string range $arguments 0 120]"
    }
}
puts "[llength $::exceptions] exceptions read back"

# port budgets: every data port other than a clock or a case-analysis pin has a -max and a -min delay
set budgets {}
set exempt {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set exempt [get_full_name $source] 1
    }
}
foreach line $lines {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $line -> port]} {
        dict set exempt $port 1
    }
    if {[regexp {^set_(input|output)_delay .* -(min|max) .*\[get_ports \{(\S+)\}\]} $line -> kind side port]} {
        dict set budgets $port $side 1
    }
}
set missing 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $exempt $name]} continue
    foreach side {max min} {
        if {![dict exists $budgets $name $side]} {
            if {[incr missing] <= 10} {
                fail "port $name has no -$side delay"
            }
        }
    }
}

# setup checks
# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at 1, which leaves the
# registers behind the carrier gates unclocked in shift mode. LIFT_CASE names the ports whose case
# analysis is lifted for this check only; the port and the endpoints it reaches directly are excused.
set excused {}
foreach port [expr {[info exists ::env(LIFT_CASE)] ? $::env(LIFT_CASE) : {}}] {
    unset_case_analysis [::sdc_get_ports $port]
    dict set excused $port 1
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {lappend nets [$output getNet]}
                }
            } else {
                dict set excused [$inst getName]/[[$iterm getMTerm] getName] 1
            }
        }
    }
    puts "note: case analysis on $port lifted for the endpoint check"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -loops -generated_clocks
set report [sta::redirect_string_end]
set reported 0
set shown 0
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    incr reported
    if {[dict exists $excused $name]} continue
    if {[incr shown] <= 20} {
        fail $name
    } else {
        incr ::failures
    }
}
if {$reported == 0 && [string trim $report] ne ""} {
    fail [string trim $report]
}

if {$failures > 0} {
    puts "check_constraints [file tail $::env(SDC)]: $failures failures"
    exit 1
}
puts "check_constraints [file tail $::env(SDC)]: all passed"
