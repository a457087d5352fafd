proc fail {reason} {
    puts "FAIL write_layout_views: $reason"
    exit 1
}

foreach name {VIEW_DATABASE VIEW_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set database $::env(VIEW_DATABASE)
set out $::env(VIEW_OUT)
if {![file exists $database]} {
    fail "$database is missing"
}
read_db $database
set block [ord::get_db_block]
set design [$block getName]

# abstract
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# obstructions over the whole die
# The tool obstructs its layers up to the block's bounding box, which ends at the highest pin
# (y = 295.416 um in run r15) and not at the die's edge, and no cut layer at all. Every layer it
# found, and every cut layer between two of them, is obstructed over the die here instead. The
# pins stay inside the obstructions, as the tool writes them, and are reached at the die's edges.
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail "the die does not start at the origin ([$die xMin] [$die yMin])"
}
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

set file [open $out/$design.lef]
set lef [read $file]
close $file
if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $lef -> size_x size_y] || $size_x != $width || $size_y != $height} {
    fail "the abstract's size is not the die's ($width by $height um)"
}
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef section]} {
    fail "the abstract has no obstructions"
}
set found [regexp -all -inline {LAYER (\S+) ;} [string range $lef {*}$section]]
set occupied [dict values $found]
if {[llength $occupied] == 0} {
    fail "the abstract's obstructions name no layer"
}

set tech [[ord::get_db] getTech]
set obstructed {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "CUT"} {
        set below [$layer getLowerLayer]
        set above [$layer getUpperLayer]
        if {$below eq "NULL" || $above eq "NULL"
                || [$below getName] ni $occupied || [$above getName] ni $occupied} {
            continue
        }
    } elseif {$name ni $occupied} {
        continue
    }
    lappend obstructed $name
}

set obstructions "\n  OBS\n"
foreach name $obstructed {
    append obstructions "    LAYER $name ;\n      RECT  0 0 $width $height ;\n"
}
append obstructions "  END\n"
set lef [string replace $lef {*}$section $obstructions]
set file [open $out/$design.lef w]
puts -nonewline $file $lef
close $file
puts "abstract: obstructions over the die (0 0 $width $height) on [llength $obstructed] layers: $obstructed"

# netlists without the physical-only cells (taps, fill, decap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} continue
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${design}_pg.v

# every port of the database must stand in the abstract, the supplies on M9
set lef [read [open $out/$design.lef]]
set missing {}
foreach bterm [$block getBTerms] {
    if {![regexp "\n *PIN [string map {\[ \\\[ \] \\\]} [$bterm getName]]\n" $lef]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    fail "[llength $missing] ports are not in the abstract, such as [lrange $missing 0 4]"
}
foreach {supply use} {VDD POWER VSS GROUND} {
    if {![regexp "\n *PIN $supply\n(.*?)\n *END $supply\n" $lef -> body]} {
        fail "the abstract has no pin $supply"
    }
    if {![regexp "USE $use" $body]} {
        fail "pin $supply of the abstract is not USE $use"
    }
    set layers [lsort -unique [regexp -all -inline {LAYER \S+} $body]]
    set shapes [regexp -all {\n\s+RECT\s} $body]
    if {$layers ne {{LAYER M9}} || $shapes == 0} {
        fail "pin $supply of the abstract is not on M9 alone ($layers, $shapes shapes)"
    }
    puts "abstract: $supply with $shapes shapes on M9"
}
if {![regexp {\n *OBS\n} $lef]} {
    fail "the abstract has no obstructions"
}
puts "abstract: [llength [$block getBTerms]] pins, obstructions present"
puts "netlists: [llength $physical] physical-only masters left out"
puts "PASS write_layout_views"
