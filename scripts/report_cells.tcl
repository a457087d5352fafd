#!/bin/sh
# restart under openroad, which takes no script arguments, with them in the environment \
exec env REPORT_ARGUMENTS="$*" openroad -no_splash -exit -threads 2 "$0"

set slvt_limit_pct 28.0

proc fail {reason} {
    puts "FAIL report_cells: $reason"
    exit 1
}

if {![info exists ::env(REPORT_ARGUMENTS)] || [llength $::env(REPORT_ARGUMENTS)] != 1} {
    fail "usage: scripts/report_cells.tcl DATABASE.odb"
}
set database [lindex $::env(REPORT_ARGUMENTS) 0]
if {![file exists $database]} {
    fail "$database is missing"
}
if {[catch {read_db $database} message]} {
    fail "$database cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# count by kind and flavour
foreach kind {logic tap tie fill decap} {
    set count($kind) 0
    foreach flavour {R L SL} {
        set count($kind,$flavour) 0
    }
}
set macros 0
set macro_area 0.0
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} {
        incr unplaced
    }

    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        fail "[$inst getName] is a $name, which is neither a macro nor a standard cell of a known flavour"
    }

    switch -- [$master getType] {
        CORE_WELLTAP {
            set kind tap
        }
        CORE_TIEHIGH - CORE_TIELOW {
            set kind tie
        }
        CORE_SPACER {
            set kind [expr {[string match DECAP* $name] ? "decap" : "fill"}]
        }
        CORE {
            set kind logic
        }
        default {
            fail "[$inst getName] is a $name of class [$master getType], which this report does not know"
        }
    }
    incr count($kind)
    incr count($kind,$flavour)
    if {$kind ne "fill" && $kind ne "decap"} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# flavour shares
# The limit is judged both on the logic cells alone and on every standard cell, taps, tie
# cells, fill and decap included.
puts "logic cells exclude taps, tie cells, fill and decap; all cells include them"
set all 0
set all_slvt 0
foreach kind {logic tap tie fill decap} {
    puts "FIGURE cells_$kind $count($kind)"
    incr all $count($kind)
    incr all_slvt $count($kind,SL)
}
puts "FIGURE cells_all $all"
if {$count(logic) == 0} {
    fail "$database holds no logic cells"
}
foreach flavour {L R SL} {
    puts [format "FIGURE cells_logic_%s %d" [string tolower $flavour] $count(logic,$flavour)]
}
set logic_share [expr {100.0 * $count(logic,SL) / $count(logic)}]
set all_share [expr {100.0 * $all_slvt / $all}]
puts [format "FIGURE slvt_share_logic_pct %.2f" $logic_share]
puts [format "FIGURE slvt_share_all_pct %.2f" $all_share]

# utilization
# Fill and decap only occupy what is left, so they are not counted.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    fail "$database has no core area"
}
puts [format "FIGURE standard_cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts "FIGURE macros $macros"
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts "FIGURE unplaced_instances $unplaced"
if {$unplaced > 0} {
    fail "$unplaced instances of $database are not placed, so its utilization means nothing"
}
puts [format "FIGURE utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]

# verdict
set failures {}
if {$logic_share > $slvt_limit_pct} {
    lappend failures [format "SLVT share of the logic cells is %.2f%%, over %.0f%%" $logic_share $slvt_limit_pct]
}
if {$all_share > $slvt_limit_pct} {
    lappend failures [format "SLVT share of all standard cells is %.2f%%, over %.0f%%" $all_share $slvt_limit_pct]
}
if {[llength $failures] > 0} {
    fail [join $failures "; "]
}
puts "PASS report_cells"
