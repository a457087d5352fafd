set core_period 909
set pclk_period 10000

# clocks
create_clock -name core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27.3 [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]
create_clock -name pclk -period $pclk_period [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# The carrier clocks are defined inside the block only in flat timing, since the view carries the
# ports' timing against clk_core alone.
if {$::check_role eq "flat"} {
    create_generated_clock -name carA -source [get_ports clk_core] -edges {1 2 5} \
        [get_pins u_block/u_clock_reset.u_gate_a.u_icg*/GCLK]
    create_generated_clock -name carB -source [get_ports clk_core] -edges {1 2 9} \
        [get_pins u_block/u_clock_reset.u_gate_b.u_icg*/GCLK]
    set_clock_uncertainty -setup 54.6 [get_clocks carA]
    set_clock_uncertainty -hold 8 [get_clocks carA]
    set_clock_uncertainty -setup 109.1 [get_clocks carB]
    set_clock_uncertainty -hold 8 [get_clocks carB]

    # The crossings between pclk and core inside the block pass through synchronisers and held
    # data, so they are bounded as the block's own constraints bound them, with no hold check.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks core]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks core] -to [get_clocks pclk]
}
set_propagated_clock [all_clocks]

# functional mode: clock gates follow their enables, no scan shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins launch_scan_en/QN]

# outside registers at the port budgets
proc launch_budget {pattern budget} {
    foreach cell [get_cells $pattern] {
        set name [get_full_name $cell]
        set_assigned_delay -cell -max -from [get_pins $name/CLK] -to [get_pins $name/QN] $budget
        set_assigned_delay -cell -min -from [get_pins $name/CLK] -to [get_pins $name/QN] 0
    }
}
proc capture_budget {pattern budget} {
    foreach cell [get_cells $pattern] {
        set name [get_full_name $cell]
        set_assigned_check -setup -from [get_pins $name/CLK] -to [get_pins $name/D] $budget
        set_assigned_check -hold -from [get_pins $name/CLK] -to [get_pins $name/D] 0
    }
}

# reset and re input, west
launch_budget {launch_rst_core_n launch_re_a_* launch_re_b_*} 360
capture_budget {capture_re_a_ready capture_re_b_ready} 360

# weight load, west
launch_budget launch_wl_* 450
capture_budget capture_wl_ready 450

# decoder queue, east
launch_budget launch_dq_ready 410
capture_budget capture_dq_* 410

# apb, south
launch_budget launch_apb_* 4000
capture_budget capture_apb_* 4000

# test, south: chains 0 to 14 on core, chain 15 on pclk
launch_budget {launch_scan_in_0 launch_scan_in_1 launch_scan_in_2 launch_scan_in_3 launch_scan_in_4 launch_scan_in_5
    launch_scan_in_6 launch_scan_in_7 launch_scan_in_8 launch_scan_in_9 launch_scan_in_10 launch_scan_in_11
    launch_scan_in_12 launch_scan_in_13 launch_scan_in_14} [expr {0.3 * $core_period}]
capture_budget {capture_scan_out_0 capture_scan_out_1 capture_scan_out_2 capture_scan_out_3 capture_scan_out_4
    capture_scan_out_5 capture_scan_out_6 capture_scan_out_7 capture_scan_out_8 capture_scan_out_9 capture_scan_out_10
    capture_scan_out_11 capture_scan_out_12 capture_scan_out_13 capture_scan_out_14} [expr {0.3 * $core_period}]
launch_budget launch_scan_in_15 [expr {0.3 * $pclk_period}]
capture_budget capture_scan_out_15 [expr {0.3 * $pclk_period}]
