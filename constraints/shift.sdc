source /opt/signoff/sdc.tcl

set scan_period 10000
set pclk_period 10000

# scan
create_clock -name scan -period $scan_period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks scan]
set_clock_uncertainty -hold 8 [get_clocks scan]

# apb
create_clock -name pclk -period $pclk_period [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# shift mode: test_mode opens both carrier gates, so core and carrier registers shift on scan
set_case_analysis 1 [get_ports test_mode]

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

set scan_outside [at_mean_arrival scan]
set pclk_outside [at_mean_arrival pclk]
set scan_budget [expr {0.3 * $scan_period}]
set pclk_budget [expr {0.3 * $pclk_period}]

# test, south
# Chains 0 to 14 shift on scan and chain 15 on pclk.
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$scan_outside -max $scan_budget $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max $scan_budget $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs
set_input_delay {*}$pclk_outside -max $pclk_budget [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max $pclk_budget [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# functional ports on the scan clock
set core_inputs [get_ports {rst_core_n re_a_valid re_a_data[*] re_b_valid re_b_data[*] wl_valid wl_carrier wl_first
    wl_addr[*] wl_data[*] dq_ready}]
set core_outputs [get_ports {re_a_ready re_b_ready wl_ready dq_valid dq_llr[*] dq_tag[*]}]
set_input_delay {*}$scan_outside -max $scan_budget $core_inputs
set_input_delay {*}$scan_outside -min 0 $core_inputs
set_output_delay {*}$scan_outside -max $scan_budget $core_outputs
set_output_delay {*}$scan_outside -min 0 $core_outputs

# apb, south
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Both crossings are bounded between registers only, because scan_en reaches the registers of
# both clocks and keeps its own budget on scan.
set pclk_registers [all_registers -clock pclk]
set scan_registers [all_registers -clock scan]

# pclk to scan
# The functional crossings keep their synchronisers and held data in this mode, so the same
# one-core-period bound as in functional mode applies.
set_max_delay 909 -ignore_clock_latency -from $pclk_registers -to $scan_registers
# the synchroniser and the handshake hold these paths, so they have no hold check
set_false_path -hold -from $pclk_registers -to $scan_registers

# scan to pclk
# The functional crossings keep their synchronisers and held data in this mode, so the same
# one-core-period bound as in functional mode applies.
set_max_delay 909 -ignore_clock_latency -from $scan_registers -to $pclk_registers
# the synchroniser and the handshake hold these paths, so they have no hold check
set_false_path -hold -from $scan_registers -to $pclk_registers
