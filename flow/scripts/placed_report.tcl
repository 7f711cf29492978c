# ============================================================================
# placed_report.tcl  --  Timing, size and picture of a placed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/placed_timing.rpt
set level $::env(DESIGN_NAME)

# ---------------------------------------------------------------- size
set cells 0
set area 0.0
set slvt 0
set flops 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}
set out [open $report w]
puts $out "cells $cells, area [format %.1f $area] um2, scan flops $flops, clock gates $gates"
puts $out "SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% of cells"
close $out

# ---------------------------------------------------------------- slack
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach {label from to} [list \
    "register to register" [all_registers -clock_pins] [all_registers -data_pins] \
    "input to register" [all_inputs] [all_registers -data_pins] \
    "register to output" [all_registers -clock_pins] [all_outputs] \
    "input to output" [all_inputs] [all_outputs]] {
  exec echo "---- $label" >> $report
  report_checks -path_delay max -corner slow -from $from -to $to -format end -group_path_count 3 \
    -digits 1 >> $report
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report
puts [exec head -8 $report]

# ---------------------------------------------------------------- picture
save_image -resolution 0.2 $::env(REPORTS_DIR)/${level}_placed.png
