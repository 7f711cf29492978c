# ============================================================================
# write_views.tcl  --  Timing view and abstract of one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ABSTRACT_SOURCE)
set view_corner $::env(VIEW_CORNER)
set level $::env(DESIGN_NAME)
set script_dir [file dirname [file normalize [info script]]]

# ---------------------------------------------------------------- design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- constraints
# write_timing_model would count the clock port's driving cell into every
# arc, so the views are written from a copy of the constraints without it.
set source [open $::env(PARTITION_SDC)]
set text [read $source]
close $source
set copy $::env(OBJECTS_DIR)/views.sdc
set sink [open $copy w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $sink $line
  }
}
close $sink
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency to the model
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------- views
# One model per input slew, merged into tables of each data input's slew: a
# single model prices every input at one slew, and the top drove llc_rd_data
# with about 240 ps that the flat run found and the top alone did not (r020).
set slews [expr {[info exists ::env(VIEW_INPUT_SLEWS)] ? $::env(VIEW_INPUT_SLEWS) : "0 40 80 160 320"}]
if {[sta::unit_suffix time] ne "s" || abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "write_views: the user time unit is not 1 ps"
}
set model_dir $::env(OBJECTS_DIR)/views_$view_corner
file mkdir $model_dir
set models {}
foreach slew $slews {
  set_input_transition $slew [all_inputs -no_clocks]
  set model $model_dir/${level}_${view_corner}_$slew.lib
  write_timing_model -scene $view_corner $model
  lappend models $model
}
exec python3 $script_dir/view_tables.py --slews [join $slews ,] \
  --out $::env(RESULTS_DIR)/${level}_$view_corner.lib {*}$models >@ stdout 2>@ stderr
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$level.lef
}
