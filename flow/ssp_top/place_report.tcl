# ============================================================================
# place_report.tcl  --  Placed timing at the slow corner and a picture
# ============================================================================

# The committed SDC is read afresh, as sign-off reads it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_FILE)
set out $::env(REPORTS_DIR)

# ---------------------------------------------------------------- timing
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_clock_properties

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -format full > $out/place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 \
  -fields {slew capacitance} > $out/place_hold_fast.rpt
foreach group {clk aclk sclk} {
  puts "worst $group path:"
  report_checks -path_delay max -scenes slow -to [all_registers -clock $group] -format end
}
# ---------------------------------------------------------------- ports
# The top's share of each port budget: the run between the port and the block pin.
foreach {name from to} {
  ring_west_in  {ring_w_i_*} {}
  ring_east_in  {ring_e_i_*} {}
  ring_west_out {}           {ring_w_o_*}
  ring_east_out {}           {ring_e_o_*}
  llc_in        {llc_rd_*}   {}
  llc_out       {}           {llc_wr_*}
  axi_phase     {}           {axi_phase}
} {
  puts "port group $name:"
  if {$from ne ""} {
    report_checks -path_delay max -scenes slow -from [get_ports $from] -fields {fanout capacitance} -format full
  } else {
    report_checks -path_delay max -scenes slow -to [get_ports $to] -fields {fanout capacitance} -format full
  }
}
check_setup -verbose

# ---------------------------------------------------------------- picture
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible true
set die [[ord::get_db_block] getDieArea]
save_image -resolution 0.25 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
  $out/place.png
puts "picture: $out/place.png"
