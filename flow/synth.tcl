source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse and fine synthesis, flat
set synth_args [concat [env_var_or_empty SYNTH_ARGS] "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"]
synth -flatten -run :fine {*}$synth_args

# Registers with the same next state are kept apart until they are mapped, because the RTL
# comparison of the sign-off cannot pair merged ones in this design. Dead registers still go.
setattr -set keep 1 t:\$*dff*
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
setattr -unset keep t:\$_*DFF*
opt_clean
setattr -set keep 1 t:\$_*DFF*

chformal -remove
delete t:\$print
renames -wire
opt -purge

# storage clock gates
# The kit has no enable flop, so a register with an enable costs a flop and a mux. Groups of eight
# or more share an ICG instead. SE is tied low here and joined to test_mode by the scan swap.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# cells
dfflibmap {*}$lib_args {*}$lib_dont_use_args
setattr -unset keep t:*DFF*
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
