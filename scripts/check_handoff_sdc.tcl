# Tolerance of the hand-off SDC against the project's SDC, on every slack. The hand-off SDC names
# for each clock the register nearest the mean arrival at every corner at once, where a session of
# the project's SDC at one corner picks the nearest at that corner. A slack that counts from a port
# budget therefore moves by the difference of the two registers' clock arrivals, which is measured
# here and must stay under 2 ps, less than 1% of any port budget. Slacks are written at 0.001 ps,
# so 0.002 ps is allowed on top for rounding.
set reference_limit_ps 2.0
set rounding_ps 0.002

proc fail {reason} {
    puts "FAIL check_handoff_sdc: $reason"
    exit 1
}

foreach name {CHECK_ROLE CHECK_MODE CHECK_CORNER CHECK_LIBERTY CHECK_SPEF CHECK_SDC CHECK_TABLE} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set role $::env(CHECK_ROLE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
switch $role {
    project {set inputs {CHECK_DATABASE}}
    handoff {set inputs {CHECK_NETLIST CHECK_PROJECT_TABLE}}
    default {fail "CHECK_ROLE is $role, not project or handoff"}
}
set files [list $::env(CHECK_SPEF) $::env(CHECK_SDC) {*}$::env(CHECK_LIBERTY)]
foreach name $inputs {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
    lappend files $::env($name)
}
foreach input $files {
    if {![file exists $input]} {
        fail "$input is missing"
    }
}

# one corner in the session
# The project's SDC is read as sign-off reads it, in openroad on the final database after the
# clock tree. The hand-off SDC is read in OpenSTA on the final netlist alone, with no variable set.
if {$role eq "project"} {
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
}
foreach lib $::env(CHECK_LIBERTY) {
    read_liberty $lib
}
if {$role eq "project"} {
    read_db $::env(CHECK_DATABASE)
} else {
    read_verilog $::env(CHECK_NETLIST)
    if {![link_design kahala_demap]} {
        fail "kahala_demap does not link"
    }
}
read_spef $::env(CHECK_SPEF)
if {$role eq "project"} {
    unset -nocomplain ::env(TEST_PINS)
    set ::clock_tree_built 1
}

# Every warning while the SDC is read fails the check, since OpenSTA drops a constraint whose
# object it can't find with a warning alone.
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set read_report [sta::redirect_string_end]
puts -nonewline $read_report
if {$read_error} {
    fail "$::env(CHECK_SDC) can't be read: $message"
}
if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $read_report line]} {
    fail "$::env(CHECK_SDC) is read with a warning: $line"
}

# reference registers of the port budgets
set references {}
if {$role eq "project"} {
    foreach key [array names ::clock_arrival::chosen] {
        regexp {^([^,]+),(.*)$} $key -> clock pin
        dict set references $clock $pin
    }
} else {
    set text [read [open $::env(CHECK_SDC)]]
    foreach {-> clock braced bare} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins (?:\{([^{}]+)\}|([^\s\]]+))\]} $text] {
        dict set references $clock [expr {$braced ne "" ? $braced : $bare}]
    }
}
if {[dict size $references] == 0} {
    fail "$::env(CHECK_SDC) refers no port budget to a register"
}

# worst setup and hold slack at every port and register endpoint
proc value {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return untimed
    }
    return [format %.3f $value]
}
set rows {}
foreach {kind objects} [list input [all_inputs] output [all_outputs] register [all_registers -data_pins]] {
    foreach object $objects {
        lappend rows [list $kind [get_full_name $object] [value $object slack_max] [value $object slack_min]]
    }
}
set csv [open $::env(CHECK_TABLE) w]
puts $csv "# kind,name,setup_ps,hold_ps"
dict for {clock pin} $references {
    puts $csv "reference,$clock,$pin"
}
foreach row $rows {
    puts $csv [join $row ,]
}
close $csv

array set count {input 0 output 0 register 0}
set timed 0
foreach row $rows {
    incr count([lindex $row 0])
    if {[lindex $row 2] ne "untimed" || [lindex $row 3] ne "untimed"} {
        incr timed
    }
}
puts "FIGURE handoff_endpoints_${role}_${mode}_$corner $count(input) inputs, $count(output) outputs, $count(register) register pins, $timed timed"
if {$count(register) == 0 || $timed == 0} {
    fail "nothing is timed in $role $mode at $corner"
}
if {$role eq "project"} {
    puts "PASS check_handoff_sdc project $mode $corner: table $::env(CHECK_TABLE)"
    exit 0
}

# reference registers, as this session times them
set project_rows [dict create]
set project_references [dict create]
set table [open $::env(CHECK_PROJECT_TABLE)]
while {[gets $table line] >= 0} {
    if {[string match #* $line]} continue
    set fields [split $line ,]
    if {[lindex $fields 0] eq "reference"} {
        dict set project_references [lindex $fields 1] [join [lrange $fields 2 end] ,]
    } else {
        dict set project_rows [lindex $fields 1] $fields
    }
}
close $table
set reference_offset 0.0
dict for {clock pin} $project_references {
    if {![dict exists $references $clock]} {
        fail "the project's SDC refers budgets to $clock, the hand-off SDC does not"
    }
    set ours [dict get $references $clock]
    foreach property {arrival_max_rise arrival_min_rise} side {late early} {
        set offset [expr {[get_property [get_pins $ours] $property] - [get_property [get_pins $pin] $property]}]
        puts [format "FIGURE handoff_reference_%s_%s_%s_%s_ps %.3f (%s against %s)" $clock $side $mode $corner \
            $offset $ours $pin]
        set reference_offset [expr {max($reference_offset, abs($offset))}]
    }
}
if {$reference_offset > $reference_limit_ps} {
    fail [format "the reference registers differ by %.3f ps in clock arrival, more than %.1f ps, in %s at %s" \
        $reference_offset $reference_limit_ps $mode $corner]
}
set tolerance_ps [format %.3f [expr {$reference_offset + $rounding_ps}]]

# agreement, endpoint by endpoint
set failures {}
set compared 0
set equal 0
set worst {0.0 none}
foreach row $rows {
    lassign $row kind name setup hold
    if {![dict exists $project_rows $name]} {
        lappend failures "$kind $name is not in the project's table"
        continue
    }
    lassign [dict get $project_rows $name] project_kind - project_setup project_hold
    dict unset project_rows $name
    foreach check {setup hold} ours [list $setup $hold] theirs [list $project_setup $project_hold] {
        if {$ours eq "untimed" && $theirs eq "untimed"} continue
        if {$ours eq "untimed" || $theirs eq "untimed"} {
            lappend failures "$check at $name: project $theirs, hand-off $ours"
            continue
        }
        incr compared
        set difference [expr {$ours - $theirs}]
        if {abs($difference) <= $rounding_ps} {
            incr equal
        }
        if {abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference "$check at $name"]
        }
        if {abs($difference) > $tolerance_ps} {
            lappend failures [format "%s at %s: project %.3f, hand-off %.3f, %+.3f ps" $check $name $theirs $ours \
                $difference]
        }
    }
}
dict for {name fields} $project_rows {
    lappend failures "[lindex $fields 0] $name is not in the hand-off session"
}
puts [format "FIGURE handoff_slacks_compared_%s_%s %d, %d equal within %.3f ps" $mode $corner $compared $equal \
    $rounding_ps]
puts [format "FIGURE handoff_largest_difference_%s_%s_ps %+.3f (%s)" $mode $corner {*}$worst]
puts "FIGURE handoff_slacks_over_tolerance_${mode}_$corner [llength $failures]"
if {$compared == 0} {
    fail "no slack could be compared in $mode at $corner"
}
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 9] {
        puts "  $failure"
    }
    fail "[llength $failures] slacks of the hand-off SDC differ from the project's SDC by more than $tolerance_ps ps in $mode at $corner"
}
puts "PASS check_handoff_sdc $mode $corner: $compared slacks within $tolerance_ps ps of the project's SDC"
