# Every pin of fakeram_256x128 lies on its west edge in M4, so the orientation alone decides
# which way a macro faces: MY and R180 turn the pins east.

set bank_channel 20.16
set bank_margin 17.28
set min_row_gap 24.0
set weight_inset 20.52
set min_pipeline_gap 16.0
set track_pitch 0.048

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc ::find_macro {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        utl::error FLW 921 "macro $name is missing"
    }
    return $inst
}

# A mirror about the x axis moves the pins by half an M4 pitch, so such rows sit half a pitch up.
proc ::on_tracks {y orientation pitch} {
    set offset [expr {$orientation in {MX R180} ? $pitch / 2 : 0.0}]
    return [expr {floor(($y - $offset) / $pitch) * $pitch + $offset}]
}

proc ::place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set banks {}
for {set n 0} {$n < 8} {incr n} {
    lappend banks [::find_macro $block u_bank_ctrl.u_bank_$n.u_ram]
}
set weight_a [::find_macro $block u_weight_ctrl.u_weight_a.u_ram]
set weight_b [::find_macro $block u_weight_ctrl.u_weight_b.u_ram]

set master [[lindex $banks 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# bank columns, east to west: R0 flush with the core edge, its pair mate across a channel,
# then the second pair back to back with the first
set column_3 [expr {floor(($core_right - $width) / $site_width) * $site_width}]
set column_2 [expr {$column_3 - $bank_channel - $width}]
set column_1 [expr {$column_2 - $width}]
set column_0 [expr {$column_1 - $bank_channel - $width}]
set columns [list $column_0 $column_1 $column_2 $column_3]
set faces_east {1 0 1 0}

# bank rows, centred vertically, the lower one mirrored; the margins keep rows wide enough for taps
set row_gap [expr {$core_top - $core_bottom - 2 * $height - 2 * $bank_margin}]
if {$row_gap < $min_row_gap} {
    utl::error FLW 922 "the bank rows leave a gap of [format %.1f $row_gap] um, less than $min_row_gap"
}
set lower_y [::on_tracks [expr {$core_bottom + $bank_margin}] MX $track_pitch]
set upper_y [::on_tracks [expr {$core_top - $bank_margin - $height}] R0 $track_pitch]

for {set n 0} {$n < 8} {incr n} {
    set column [expr {$n % 4}]
    set x [lindex $columns $column]
    if {$n < 4} {
        set orientation [expr {[lindex $faces_east $column] ? "MY" : "R0"}]
        ::place [lindex $banks $n] $x $upper_y $orientation
    } else {
        set orientation [expr {[lindex $faces_east $column] ? "R180" : "MX"}]
        ::place [lindex $banks $n] $x $lower_y $orientation
    }
}

# weight srams, pins facing east
set weight_x [expr {$core_left + round($weight_inset / $site_width) * $site_width}]
set pipeline_gap [expr {$column_0 - $weight_x - $width}]
if {$pipeline_gap < $min_pipeline_gap} {
    utl::error FLW 924 "the weight SRAMs face the bank array across [format %.1f $pipeline_gap] um, less than $min_pipeline_gap"
}
::place $weight_a $weight_x [::on_tracks [expr {$core_top - $height}] MY $track_pitch] MY
::place $weight_b $weight_x [::on_tracks [expr {$core_bottom + $track_pitch}] R180 $track_pitch] R180

# The placer packs logic into the pin channels and starves their routing, so each channel
# takes only the buffers that repair adds later.
foreach left [list $column_0 $column_2] {
    set channel_left [expr {$left + $width}]
    set channel_right [expr {$channel_left + $bank_channel}]
    foreach y [list $lower_y $upper_y] {
        create_blockage -region [list $channel_left $y $channel_right [expr {$y + $height}]] -soft
    }
}

foreach inst [concat $banks [list $weight_a $weight_b]] {
    set box [$inst getBBox]
    utl::info FLW 923 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
