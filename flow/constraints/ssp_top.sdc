# ============================================================================
# ssp_top.sdc  --  Top constraints, func and shift modes (ps, fF)
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clocks
# ============================================================================

# ---------------------------------------------------------------- clk
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]

# ---------------------------------------------------------------- mode
if {$mode eq "shift"} {
  # scan_en opens every clock gate, so aclk and sclk are clk itself. Both
  # resets are held high while the chains shift, since scan_mode takes the
  # synchronizers' outputs from the reset pins.
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports {rst_n rst_axi_n}]
} else {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- aclk, sclk
proc divider_gate {pattern} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" $pattern]
  if {[llength $gates] != 1} {
    error "ssp_top.sdc: [llength $gates] clock gates match $pattern, expected one"
  }
  return [get_pins -of_objects $gates -filter "direction == output"]
}

if {$mode eq "func"} {
  # Each divided clock is the one-cycle pulse of a gate in the clocking block,
  # enabled every 2nd and every 8th clk cycle: high for half a clk period.
  create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
    [divider_gate *u_clocking*aclk*]
  create_generated_clock -name sclk -source [get_ports clk] -edges {1 2 17} \
    [divider_gate *u_clocking*sclk*]
} else {
  # With every gate open, each divided clock is clk itself at its gate's
  # output. Naming it keeps the AXI4-Lite ports' budgets on the AXI
  # registers' own branch, as in the functional mode: that branch reaches
  # its registers 69 ps after the mean of the clk registers at FF (run r019),
  # which a budget counted from the clk registers read as a hold miss.
  create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 \
    [divider_gate *u_clocking*aclk*]
  create_generated_clock -name sclk -source [get_ports clk] -divide_by 1 \
    [divider_gate *u_clocking*sclk*]
}

# ---------------------------------------------------------------- margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The sensor's views give one set of figures at every corner, so its arcs
# take the derate of a typical-only view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */ssp_tsensor]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */ssp_tsensor]

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Budgets count from the register nearest the mean arrival of the top's own
# registers. A flat session of the slice also holds the partitions'
# registers, so it names the register that the top alone chose instead.
proc port_reference {clock} {
  if {[info exists ::top_reference_pins] && [dict exists $::top_reference_pins $clock]} {
    return [list -clock $clock -reference_pin [get_pins [dict get $::top_reference_pins $clock]]]
  }
  return [at_mean_arrival $clock]
}

set core [port_reference clk]

# ---------------------------------------------------------------- ring, west and east
set ring_in  [get_ports {ring_w_i_* ring_e_i_*}]
set ring_out [get_ports {ring_w_o_* ring_e_o_*}]
set_input_delay  {*}$core -max 550 $ring_in
set_input_delay  {*}$core -min 0   $ring_in
set_output_delay {*}$core -max 550 $ring_out
set_output_delay {*}$core -min 0   $ring_out

# ---------------------------------------------------------------- LLC array, south
set llc_in  [get_ports {llc_req_ready llc_wr_ready llc_rd_valid llc_rd_data*}]
set llc_out [get_ports {llc_req_valid llc_req[*] llc_wr_valid llc_wr_data* llc_rd_ready}]
set_input_delay  {*}$core -max 560 $llc_in
set_input_delay  {*}$core -min 0   $llc_in
set_output_delay {*}$core -max 500 $llc_out
set_output_delay {*}$core -min 0   $llc_out

# ---------------------------------------------------------------- AXI4-Lite, north
set axi [port_reference aclk]
set axi_in  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$axi -max 1100 $axi_in
set_input_delay  {*}$axi -min 0    $axi_in
set_output_delay {*}$axi -max 1100 $axi_out
set_output_delay {*}$axi -min 0    $axi_out

# axi_phase marks the aclk edge for the master, so it leaves on clk
set_output_delay {*}$core -max 1100 [get_ports axi_phase]
set_output_delay {*}$core -min 0    [get_ports axi_phase]

# ---------------------------------------------------------------- scan, north
set scan_in  [get_ports {scan_in* scan_en scan_mode}]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$core -max 1100 $scan_in
set_input_delay  {*}$core -min 0    $scan_in
set_output_delay {*}$core -max 1100 $scan_out
set_output_delay {*}$core -min 0    $scan_out

if {$mode eq "func"} {
  # scan_in reaches only the scan inputs of the partitions' flip-flops, and
  # scan_out only leaves their last chain stage, which scan_en = 0 keeps off
  # every functional path. Hold stays checked.
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# ---------------------------------------------------------------- resets
# rst_n and rst_axi_n are asynchronous. They enter through the reset
# synchronizers, so they keep a one-period bound and no hold check. The zero
# input delay only gives the bound a start point.
set resets [get_ports {rst_n rst_axi_n}]
set_input_delay {*}$core 0 $resets
set_max_delay 1250 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
