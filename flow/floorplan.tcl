set utilization 0.52
set aspect_ratio 1.5
set core_margin 2.16
set macro_count_planned 10

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$macro_count != $macro_count_planned} {
    utl::error FLW 901 "the netlist holds $macro_count macros, the floorplan is drawn for $macro_count_planned"
}

# outline
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($aspect_ratio * $core_width / $row_height) * $row_height}]

set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]]

set line [format "outline: cells %.1f um2, %d macros %.1f um2, utilization %.2f, core %.3f x %.3f um (%.1f um2)" \
    $cell_area $macro_count $macro_area $utilization $core_width $core_height [expr {$core_width * $core_height}]]
puts $line
set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $report $line
close $report
