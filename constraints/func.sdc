source /opt/signoff/sdc.tcl

set core_period 909
set pclk_period 10000

# core
create_clock -name core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27.3 [get_clocks core]
set_clock_uncertainty -hold 8 [get_clocks core]

# carrier clocks
# Each carrier clock is the core clock behind one clock gate that is enabled on every second
# (carA) or fourth (carB) core edge, so every core-carrier path is timed at one core period.
# The clock-tree script splits each gate into copies beside their loads, and the clock is
# defined on every copy.
create_generated_clock -name carA -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_clock_reset.u_gate_a.u_icg*/GCLK]
create_generated_clock -name carB -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins u_clock_reset.u_gate_b.u_icg*/GCLK]
set_clock_uncertainty -setup 54.6 [get_clocks carA]
set_clock_uncertainty -hold 8 [get_clocks carA]
set_clock_uncertainty -setup 109.1 [get_clocks carB]
set_clock_uncertainty -hold 8 [get_clocks carB]

# apb
create_clock -name pclk -period $pclk_period [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# The implementation flow sets TEST_PINS to free, so that the scan shift paths it builds are
# timed and hold-repaired in this mode; every other reader holds functional mode.
if {![info exists ::env(TEST_PINS)] || $::env(TEST_PINS) ne "free"} {
    # functional mode: clock gates follow their enables
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the soft-bit and weight SRAMs have a typical view only, so their arcs and their
# setup and hold times take 10% in the pessimistic direction of each
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

set core_outside [at_mean_arrival core]
set pclk_outside [at_mean_arrival pclk]

# reset and re input, west
set re_inputs [get_ports {rst_core_n re_a_valid re_a_data[*] re_b_valid re_b_data[*]}]
set_input_delay {*}$core_outside -max 360 $re_inputs
set_input_delay {*}$core_outside -min 0 $re_inputs
set_output_delay {*}$core_outside -max 360 [get_ports {re_a_ready re_b_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {re_a_ready re_b_ready}]

# weight load, west
set weight_inputs [get_ports {wl_valid wl_carrier wl_first wl_addr[*] wl_data[*]}]
set_input_delay {*}$core_outside -max 450 $weight_inputs
set_input_delay {*}$core_outside -min 0 $weight_inputs
set_output_delay {*}$core_outside -max 450 [get_ports wl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wl_ready]

# decoder queue, east
set queue_outputs [get_ports {dq_valid dq_llr[*] dq_tag[*]}]
set_input_delay {*}$core_outside -max 410 [get_ports dq_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dq_ready]
set_output_delay {*}$core_outside -max 410 $queue_outputs
set_output_delay {*}$core_outside -min 0 $queue_outputs

# apb, south
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# test, south
# Chains 0 to 14 hold the core and carrier registers and chain 15 the pclk registers.
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$pclk_outside -max [expr {0.3 * $pclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max [expr {0.3 * $pclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# pclk to core
# Commit and soft-reset toggles enter core through two-flop synchronisers, and the shadow
# configuration is held until its synchronised commit loads it, so one core period bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core]
# the synchroniser and the handshake hold these paths, so they have no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core]

# core to pclk
# Acknowledge toggles enter pclk through two-flop synchronisers, and the status snapshot is
# held until its synchronised toggle samples it, so one core period bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core] -to [get_clocks pclk]
# the synchroniser and the handshake hold these paths, so they have no hold check
set_false_path -hold -from [get_clocks core] -to [get_clocks pclk]
