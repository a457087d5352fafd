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
# The outline is fixed at the figures that 52% gave on the synthesis of the RTL freeze, so that a
# later synthesis does not move it. The utilization that it leaves is printed as a check.
set core_width 194.454
set core_height 291.870
set utilization_start [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization_start - $utilization) > 0.02} {
    utl::warn FLW 902 [format "starting utilization %.3f is off the planned %.2f" $utilization_start $utilization]
}

set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]]

set line [format "outline: cells %.1f um2, %d macros %.1f um2, utilization %.3f, core %.3f x %.3f um (%.1f um2)" \
    $cell_area $macro_count $macro_area $utilization_start $core_width $core_height [expr {$core_width * $core_height}]]
puts $line
set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $report $line
close $report
