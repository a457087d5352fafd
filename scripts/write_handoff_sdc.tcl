proc fail {reason} {
    puts "FAIL write_handoff_sdc: $reason"
    exit 1
}

foreach name {HANDOFF_DATABASE HANDOFF_SDC HANDOFF_MODE HANDOFF_CORNERS HANDOFF_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set inputs [list $::env(HANDOFF_DATABASE) $::env(HANDOFF_SDC)]
foreach corner $::env(HANDOFF_CORNERS) {
    foreach name [list HANDOFF_LIBERTY_$corner HANDOFF_SPEF_$corner] {
        if {![info exists ::env($name)]} {
            fail "$name is not set"
        }
    }
    lappend inputs {*}$::env(HANDOFF_LIBERTY_$corner) $::env(HANDOFF_SPEF_$corner)
}
foreach input $inputs {
    if {![file exists $input]} {
        fail "$input is missing"
    }
}

# every corner of the views in one session
# at_mean_arrival then picks the register nearest the mean arrival at every corner at once. In a
# session of one corner it picks the nearest at that corner alone, and on run r15 the register
# picked at SS was 5.3 ps off the mean core arrival at FF.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
    foreach lib $::env(HANDOFF_LIBERTY_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_DATABASE)
foreach corner $::env(HANDOFF_CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# queries, kept as written
# An object list that a query returned is written back as that query, so that port groups and
# register sets stay readable. Any other object, such as the register pin that at_mean_arrival
# returns, is written by its full name. OpenSTA parses the command lines of the calling frames
# as lists to name an SDC line, so the wrappers pass their arguments by linsert rather than {*}.
namespace eval handoff {
    variable queries {}
    variable commands {}
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    all_inputs all_outputs all_clocks all_registers}
foreach command $query_commands {
    rename ::$command ::handoff::query_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set result [uplevel 1 [linsert $args 0 ::handoff::query_COMMAND]]
        if {$result ne "" && ![regexp {_p_[A-Za-z]+\M} $args]} {
            dict set ::handoff::queries $result [::handoff::command_text COMMAND $args]
        }
        return $result
    }]
}

proc handoff::word {text} {
    set text [string trim [regsub -all {\s+} $text " "]]
    if {[regexp {^[-A-Za-z0-9_.*]+$} $text]} {
        return $text
    }
    if {[regexp {[\\{}]} $text]} {
        fail "the argument '$text' can't be written in braces"
    }
    return "{$text}"
}

proc handoff::command_text {command arguments} {
    return [join [concat [list $command] [lmap argument $arguments {word $argument}]]]
}

proc handoff::objects {value} {
    variable queries
    if {[dict exists $queries $value]} {
        return "\[[dict get $queries $value]\]"
    }
    set kinds [lsort -unique [lmap item $value {
        expr {[regexp {_p_([A-Za-z]+)$} $item -> kind] ? $kind : ""}
    }]]
    switch $kinds {
        Pin {set query get_pins}
        Port {set query get_ports}
        Instance {set query get_cells}
        Net {set query get_nets}
        Clock {set query get_clocks}
        LibertyCell {set query get_lib_cells}
        default {fail "objects of kind '$kinds' in an SDC command can't be written"}
    }
    set names [lmap item $value {
        expr {$query in {get_clocks get_lib_cells} ? [get_name $item] : [get_full_name $item]}
    }]
    return "\[$query [word [join $names]]\]"
}

# SDC commands, recorded in order as the session runs them
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_case_analysis set_driving_cell
    set_input_transition set_load set_timing_derate set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
    set_max_capacitance set_max_fanout group_path set_sense set_ideal_network set_logic_zero
    set_logic_one set_units}
foreach command $sdc_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::handoff::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set words [lmap argument $args {
            expr {[regexp {_p_[A-Za-z]+$} [lindex $argument 0]] ? [::handoff::objects $argument] :
                  [::handoff::word $argument]}
        }]
        lappend ::handoff::commands [list COMMAND [join [concat COMMAND $words]]]
        return [uplevel 1 [linsert $args 0 ::handoff::sdc_COMMAND]]
    }]
}

# the project's constraints as sign-off reads them, after the clock tree
unset -nocomplain ::env(TEST_PINS)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
if {[llength $::handoff::commands] == 0} {
    fail "$::env(HANDOFF_SDC) set no constraint"
}

# hand-off SDC, in the units of the libraries
if {abs([sta::time_sta_ui 1e-12] - 1) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1) > 1e-6} {
    fail "the libraries are not in ps and fF"
}
array set section {
    create_clock clocks create_generated_clock clocks set_clock_uncertainty clocks
    set_clock_latency clocks set_clock_transition clocks set_propagated_clock clocks
    set_clock_groups clocks set_case_analysis {case analysis} set_logic_zero {case analysis}
    set_logic_one {case analysis} set_driving_cell {drivers and loads}
    set_input_transition {drivers and loads} set_load {drivers and loads}
    set_timing_derate {on-chip variation} set_input_delay {port budgets}
    set_output_delay {port budgets} set_max_transition {design rules}
    set_max_capacitance {design rules} set_max_fanout {design rules} set_units units
}
set text "# written by scripts/write_handoff_sdc.tcl from constraints/[file tail $::env(HANDOFF_SDC)] and the final database\n"
append text "\nset_units -time ps -capacitance fF\n"
set last ""
foreach entry $::handoff::commands {
    lassign $entry command line
    set label [expr {[info exists section($command)] ? $section($command) : "exceptions"}]
    if {$label ne $last} {
        append text "\n# $label\n"
        set last $label
    }
    append text $line \n
}

# nothing of the sign-off installation may remain
foreach {pattern what} {{(^|\n)\s*source\M} "a source command" {at_mean_arrival|clock_arrival} "a sign-off procedure"
                        {/(opt|var|work|home|tmp)/} "a path of this machine" {\$} "a variable"} {
    if {$what eq "a variable"} {
        set stripped [regsub -all {\{[^{}]*\}} $text {}]
        if {[regexp {\$} $stripped]} {
            fail "the hand-off SDC would hold $what"
        }
    } elseif {[regexp $pattern $text]} {
        fail "the hand-off SDC would hold $what"
    }
}
set out [open $::env(HANDOFF_OUT) w]
puts -nonewline $out $text
close $out

puts "FIGURE handoff_sdc_commands_$::env(HANDOFF_MODE) [llength $::handoff::commands]"
set references {}
foreach {-> clock braced bare} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins (?:\{([^{}]+)\}|([^\s\]]+))\]} $text] {
    dict set references $clock [expr {$braced ne "" ? $braced : $bare}]
}
dict for {clock pin} $references {
    puts "reference of $clock: $pin"
}
puts "PASS write_handoff_sdc $::env(HANDOFF_MODE): $::env(HANDOFF_OUT), [llength $::handoff::commands] commands"
