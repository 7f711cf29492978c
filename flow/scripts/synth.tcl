# ============================================================================
# synth.tcl  --  Partition synthesis with inferred clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ---------------------------------------------------------------- coarse and fine
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# ---------------------------------------------------------------- clock gates
# Port registers stay on the partition's root clock, so their arrival is
# the mean arrival that the budgets count from. Their enables become
# multiplexers, and every other enabled register group gets a gate.
select -set port_regs o:* %ci2:+\[Q\] i:* %co2:+\[D\] %u
dffunmap -ce-only @port_regs
set gate_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
opt_clean

# ---------------------------------------------------------------- mapping
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ---------------------------------------------------------------- reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
