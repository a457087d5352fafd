#!/bin/sh
# restart under openroad, which takes no script arguments, with them in the environment \
exec env REPORT_ARGUMENTS="$*" openroad -no_splash -exit -threads 2 "$0"

proc fail {reason} {
    puts "FAIL report_pins: $reason"
    exit 1
}

set usage "usage: scripts/report_pins.tcl DATABASE.odb PINS.csv"
if {![info exists ::env(REPORT_ARGUMENTS)] || [llength $::env(REPORT_ARGUMENTS)] != 2} {
    fail $usage
}
lassign $::env(REPORT_ARGUMENTS) database table
set root [file dirname [file dirname [file normalize [info script]]]]
set interface $root/doc/interface.rst
set integration $root/doc/integration.rst
foreach input [list $database $interface $integration] {
    if {![file exists $input]} {
        fail "$input is missing"
    }
}

# ports of the interface specification: name, direction, width
set ports [dict create]
set section ""
set previous ""
foreach line [split [read [open $interface]] "\n"] {
    if {[regexp {^[-=~]+$} $line]} {
        set section $previous
    }
    set previous $line
    if {$section eq "Ports" && [regexp {^``(\w+)``\s+(in|out)\s+(\d+)\s} $line -> name direction width]} {
        dict set ports $name [list $direction $width]
    }
}
if {[dict size $ports] == 0} {
    fail "no port table found in $interface"
}

# pin edges of the integration manual: ports, edge, span along the edge
set edges {}
foreach line [split [read [open $integration]] "\n"] {
    if {[regexp {^(``\S+``(?:, ``\S+``)*)\s+(west|east|south|north)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> names edge low high]} {
        foreach pattern [regexp -all -inline {``(\S+?)``} $names] {
            if {![string match ``* $pattern]} {
                lappend edges [list $pattern $edge $low $high]
            }
        }
    }
}
if {[llength $edges] == 0} {
    fail "no pin edge table found in $integration"
}

if {[catch {read_db $database} message]} {
    fail "$database cannot be read: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# pin table
set failures {}
set found [dict create]
set csv [open $table w]
puts $csv "pin,direction,edge,layer,x_um,y_um,along_edge"
foreach bterm [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]] {
    lassign $bterm name bterm
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        lappend failures "$name has [llength $pins] pins, not one shape"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set along [expr {($y - [$die yMin]) / [$die dy]}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [expr {($y - [$die yMin]) / [$die dy]}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along [expr {($x - [$die xMin]) / [$die dx]}]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along [expr {($x - [$die xMin]) / [$die dx]}]
    } else {
        set edge none
        set along 0
    }
    set direction [string tolower [$bterm getIoType]]
    set layer [[$box getTechLayer] getName]
    puts $csv [format "%s,%s,%s,%s,%.3f,%.3f,%.4f" $name $direction $edge $layer [um $x] [um $y] $along]

    set rule ""
    foreach entry $edges {
        if {[string match [lindex $entry 0] $name]} {
            set rule $entry
            break
        }
    }
    if {$rule eq ""} {
        lappend failures "$name has no edge in the integration manual"
    } else {
        lassign $rule pattern rule_edge low high
        if {$edge ne $rule_edge || $along < $low || $along > $high} {
            lappend failures [format "%s is on the %s edge at %.3f, not on the %s edge within %s to %s" \
                $name $edge $along $rule_edge $low $high]
        }
    }

    regexp {^([^\[]+)} $name -> base
    dict lappend found $base $direction
}
close $csv

# against the interface specification
dict for {name entry} $ports {
    lassign $entry direction width
    set expected [expr {$direction eq "in" ? "input" : "output"}]
    if {![dict exists $found $name]} {
        lappend failures "$name of the interface specification is not a pin"
        continue
    }
    set directions [dict get $found $name]
    if {[llength $directions] != $width} {
        lappend failures "$name has [llength $directions] pins, the interface specification gives $width"
    }
    if {[lsort -unique $directions] ne $expected} {
        lappend failures "$name is [lsort -unique $directions], the interface specification gives $expected"
    }
}
dict for {name directions} $found {
    if {![dict exists $ports $name]} {
        lappend failures "pin $name is not in the interface specification"
    }
}
puts "FIGURE signal_pins [tcl::mathop::+ {*}[lmap {name directions} $found {llength $directions}]]"

# supply pins and straps
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL"} {
        lappend failures "no supply pin $supply"
        continue
    }
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {$layers ne "M9"} {
        lappend failures "$supply pin shapes lie on $layers, not on M9 alone"
    }
    puts "supply pin $supply: [llength $shapes] shapes on $layers"
    foreach shape [lsort -real -index 1 $shapes] {
        lassign $shape layer x1 y1 x2 y2
        puts [format "  %s x %.3f to %.3f, y %.3f to %.3f" $layer $x1 $x2 $y1 $y2]
    }

    set straps [dict create]
    foreach swire [[$block findNet $supply] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] ni {STRIPE FOLLOWPIN}} continue
            set layer [[$sbox getTechLayer] getName]
            set width [expr {min([$sbox getDX], [$sbox getDY])}]
            set direction [expr {[$sbox getDX] > [$sbox getDY] ? "horizontal" : "vertical"}]
            dict incr straps "$layer [format %.3f [um $width]] $direction"
        }
    }
    puts "straps and rails of $supply (layer, width um, direction: shapes)"
    foreach key [lsort -dictionary [dict keys $straps]] {
        puts "  $key: [dict get $straps $key]"
    }
}

if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 9] {
        puts "  $failure"
    }
    fail "[llength $failures] pins differ from the interface specification or the integration manual"
}
puts "PASS report_pins: [dict size $ports] ports of the interface specification, every pin on its edge"
