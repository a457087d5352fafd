set scan_period 10000
set pclk_period 10000

# clocks
create_clock -name scan -period $scan_period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks scan]
set_clock_uncertainty -hold 8 [get_clocks scan]
create_clock -name pclk -period $pclk_period [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]
set_propagated_clock [all_clocks]

# shift mode: test_mode opens every clock gate
set_case_analysis 1 [get_ports test_mode]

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

# core ports on the scan clock, chains 0 to 14 among them
launch_budget {launch_rst_core_n launch_re_* launch_wl_* launch_dq_ready launch_scan_en launch_scan_in_0
    launch_scan_in_1 launch_scan_in_2 launch_scan_in_3 launch_scan_in_4 launch_scan_in_5 launch_scan_in_6
    launch_scan_in_7 launch_scan_in_8 launch_scan_in_9 launch_scan_in_10 launch_scan_in_11 launch_scan_in_12
    launch_scan_in_13 launch_scan_in_14} [expr {0.3 * $scan_period}]
capture_budget {capture_re_* capture_wl_ready capture_dq_* capture_scan_out_0 capture_scan_out_1 capture_scan_out_2
    capture_scan_out_3 capture_scan_out_4 capture_scan_out_5 capture_scan_out_6 capture_scan_out_7 capture_scan_out_8
    capture_scan_out_9 capture_scan_out_10 capture_scan_out_11 capture_scan_out_12 capture_scan_out_13
    capture_scan_out_14} [expr {0.3 * $scan_period}]

# chain 15 on pclk
launch_budget launch_scan_in_15 [expr {0.3 * $pclk_period}]
capture_budget capture_scan_out_15 [expr {0.3 * $pclk_period}]

# apb, south
launch_budget launch_apb_* 4000
capture_budget capture_apb_* 4000
