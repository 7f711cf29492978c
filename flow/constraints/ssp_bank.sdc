# ============================================================================
# ssp_bank.sdc  --  Bank partition constraints, func and shift modes
# ============================================================================

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow runs with the scan controls free, so
# that shift paths get hold repair next to the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ---------------------------------------------------------------- clock
set period [expr {$mode eq "shift" ? 10000 : 1250}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros come with a typical view only, so their own delays take
# a 10% derate in place of the 5% on kit cells.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x34}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# ---------------------------------------------------------------- modes
# Functional mode: scan multiplexers and clock-gate test pins closed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Shift mode: every scan flop takes its scan input, every clock gate open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# ---------------------------------------------------------------- port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- budgets
# Every delay counts from the mean clock arrival at the bank's registers
# (ps, period 1250, setup uncertainty 30). The bank's share is what is
# left of the cycle inside the partition.
#
#   group       direction  delay  bank  source or sink outside the bank
#   request     in           800   420  lane register (220) and dispatch in the top (580)
#   wake        in          1070   180  lane decode in the top, into the root clock gate;
#                                         from the clock at the pin, which the gate takes
#   transfer    in           600   620  snoop, data and LLC read words steered by the top
#   ready       in           700   520  top arbitration of the bank's outputs
#   reset       in           400   820  the top's reset register beside the bank, and
#                                         through the bank to the readies
#   control     in           250   970  scan enable, mode and input in the top
#   decision    out         1030   220  edge-5 registers into the top's acknowledge lanes
#   registered  out         1030   220  other output registers (done, snoop, data, LLC)
#   accept      out          700   520  ready back to the top's steering
set outside [at_mean_arrival clk]

proc input_budget {delay ports} {
  upvar outside outside
  set_input_delay {*}$outside -max $delay $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc output_budget {delay ports} {
  upvar outside outside
  set_output_delay {*}$outside -max $delay $ports
  set_output_delay {*}$outside -min 0 $ports
}

# requests from dispatch
input_budget 800 [get_ports {req_valid req[*]}]

# root clock gate: the gate takes the clock at the pin, the bank's tree ahead
# of the registers that the other budgets count from, so wake is timed from
# the pin. On the placed bank its arc and the gate's setup took 288 ps under
# a budget that left 540 (an inverter driving the gate's enable at 239 ps of
# slew); the top's worst path of run r022 ended here. At 1,100 ps the tree
# stage left -4.5 ps, most of it the gate's setup at the slew of the clock
# wire from the pin. The earliest arrival is a register of the top, whose
# clock comes with the registers' mean.
set_input_delay -clock clk -max 1070 [get_ports wake]
set_input_delay -clock clk -min 300 [get_ports wake]

# snoop, data and LLC read transfers
input_budget 600 [get_ports {snp_in_valid snp_in[*] dat_in_valid dat_in_slot[*] dat_in_flit dat_in_data[*]}]
input_budget 600 [get_ports {llc_rd_valid llc_rd_data[*]}]

# readies from the top
input_budget 700 [get_ports {done_ready snp_out_ready dat_out_ready llc_req_ready llc_wr_ready}]

# reset: 400 ps outside leave 120 ps for the arc to each ready (run r022: the
# reset through dat_in_ready into the ring stop missed at the top)
input_budget 400 [get_ports rst_n]

# scan
input_budget 250 [get_ports {scan_en scan_mode scan_in[*]}]

# decisions
output_budget 1030 [get_ports {dec_valid dec_accept dec_write dec_src[*] dec_tid[*] dec_slot[*]}]

# registered transfers and events
output_budget 1030 [get_ports {done_valid done_src[*] done_tid[*] snp_out_valid snp_out[*]}]
output_budget 1030 [get_ports {dat_out_valid dat_out_dest[*] dat_out_tid[*] dat_out_flit dat_out_data[*]}]
output_budget 1030 [get_ports {llc_req_valid llc_req[*] llc_wr_valid llc_wr_data[*]}]
output_budget 1030 [get_ports {clearing evt_accept evt_retry evt_parity_error scan_out[*]}]

# readies to the top
output_budget 700 [get_ports {snp_in_ready dat_in_ready llc_rd_ready}]
