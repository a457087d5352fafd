set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc ::ports {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {[llength $names] == 0} {
        utl::error FLW 931 "no port matches $patterns"
    }
    return [lsort -dictionary $names]
}

proc ::span {low high} {
    return [format "%.3f-%.3f" $low $high]
}

# west edge
# Each region stops 1 um short of the thirds, because the placer may centre a pin on a region's
# end and the pin would then lie on the boundary between two interfaces.
set_io_pin_constraint -region left:[::span [expr {2 * $height / 3 + 1}] $height] \
    -pin_names [::ports $block {re_a_*}]
set_io_pin_constraint -region left:[::span [expr {$height / 3 + 1}] [expr {2 * $height / 3 - 1}]] \
    -pin_names [::ports $block {wl_*}]
set_io_pin_constraint -region left:[::span 0 [expr {$height / 3 - 1}]] \
    -pin_names [::ports $block {re_b_*}]

# east edge, middle third, within the gap between the bank rows
set gap_low [expr {$height / 3}]
set gap_high [expr {2 * $height / 3}]
set lower_top 0
set upper_bottom $height
foreach inst [$block getInsts] {
    if {![string match u_bank_ctrl.u_bank_*.u_ram [$inst getName]]} continue
    set box [$inst getBBox]
    set top [expr {double([$box yMax]) / $dbu}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    if {$top < $height / 2} {
        set lower_top [expr {max($lower_top, $top)}]
    } else {
        set upper_bottom [expr {min($upper_bottom, $bottom)}]
    }
}
set gap_low [expr {max($gap_low, $lower_top)}]
set gap_high [expr {min($gap_high, $upper_bottom)}]
set_io_pin_constraint -region right:[::span $gap_low $gap_high] -pin_names [::ports $block {dq_*}]

# south edge: apb to the west of the clock, test to the east
set middle [expr {$width / 2}]
set_io_pin_constraint -region bottom:[::span [expr {0.1 * $width}] [expr {$middle - 4}]] \
    -pin_names [::ports $block {apb_*}]
set_io_pin_constraint -region bottom:[::span [expr {$middle - 4}] [expr {$middle + 4}]] \
    -pin_names [::ports $block {rst_core_n}]
set_io_pin_constraint -region bottom:[::span [expr {$middle + 4}] [expr {0.9 * $width}]] \
    -pin_names [::ports $block {test_mode scan_*}]

# the clock pin is fixed at the middle of the south edge
place_pin -pin_name clk_core -layer $::env(IO_PLACER_V) -location [list $middle 0] \
    -pin_size {0.024 0.288} -force_to_die_boundary
