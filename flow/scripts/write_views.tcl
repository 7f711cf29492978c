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
# arc and the output load on top of its own load index (10 fF, about 11 ps
# on a bank output), so the views are written from a copy of the
# constraints without either.
set source [open $::env(PARTITION_SDC)]
set text [read $source]
close $source
set copy $::env(OBJECTS_DIR)/views.sdc
set sink [open $copy w]
foreach line [split $text \n] {
  if {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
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
# One model per clock pin slew and data input slew, merged into tables of
# those slews: a single model prices every pin at one slew, and the top drove
# llc_rd_data with about 240 ps that the flat run found and the top alone did
# not (r020).
set slews [expr {[info exists ::env(VIEW_INPUT_SLEWS)] ? $::env(VIEW_INPUT_SLEWS) : "0 40 80 160 320"}]
set clock_slews [expr {[info exists ::env(VIEW_CLOCK_SLEWS)] ? $::env(VIEW_CLOCK_SLEWS) : "0 40 80 160"}]
if {[sta::unit_suffix time] ne "s" || abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "write_views: the user time unit is not 1 ps"
}
set model_dir $::env(OBJECTS_DIR)/views_$view_corner
file mkdir $model_dir
set data_ports [all_inputs -no_clocks]
set data_names [lmap port $data_ports {get_full_name $port}]
set clock_ports [lmap port [all_inputs] {
  if {[get_full_name $port] in $data_names} continue
  set port
}]

set models {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach slew $slews {
    set_input_transition $slew $data_ports
    set model $model_dir/${level}_${view_corner}_${clock_slew}_$slew.lib
    write_timing_model -scene $view_corner $model
    lappend models $model
  }
}

# write_timing_model leaves out the level's derates, which the top applies
# to the view's delays but cannot apply to its setup and hold. Each input's
# constraint takes the change of its slack that the derates make instead.
# The budgets count from a register's clock arrival, which the derates move
# too, so the slacks are taken from the clock edge itself.
proc input_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend slacks [get_property $port $property]
    }
  }
  return $slacks
}

# Each input keeps the clock of its budget. An input delay that names a
# register's clock pin can be replaced only with the same clock, so the
# clocks are tried in turn; an input without a budget takes the first clock.
foreach port $data_ports {
  set placed 0
  foreach clock [all_clocks] {
    if {![catch {set_input_delay 0 -clock $clock $port}]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "write_views: no clock takes the input delay of [get_full_name $port]"
  }
}
set derated {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach slew $slews {
    set_input_transition $slew $data_ports
    lappend derated [input_slacks $data_ports]
  }
}
unset_timing_derate
set offset_file $model_dir/${level}_${view_corner}_derates.csv
set sink [open $offset_file w]
puts $sink "pin,edge,check,clock_slew,slew,offset"
set run 0
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach slew $slews {
    set_input_transition $slew $data_ports
    set nominal [input_slacks $data_ports]
    set slacks [lindex $derated $run]
    incr run
    set index 0
    foreach port $data_ports {
      foreach {check edge} {setup rise setup fall hold rise hold fall} {
        set before [lindex $nominal $index]
        set after [lindex $slacks $index]
        incr index
        if {[string is double -strict $before] && [string is double -strict $after] && abs($before) < 1e20} {
          puts $sink "[get_full_name $port],$edge,$check,$clock_slew,$slew,[expr {$before - $after}]"
        }
      }
    }
  }
}
close $sink

# write_timing_model gives the latest clock-to-output arrival. The fast view
# serves hold, so its arcs take the earliest one from the registers instead,
# at every clock slew and load of the tables, without the level's derates.
set early_args {}
if {$view_corner eq "fast"} {
  set source [open [lindex $models 0]]
  set loads {}
  foreach {match index} [regexp -all -inline {index_1\("([^"]*)"\)} [read $source]] {
    foreach load [split $index ,] {
      lappend loads [format %.2f [string trim $load]]
    }
  }
  close $source
  set early_file $model_dir/${level}_fast_early.csv
  set sink [open $early_file w]
  puts $sink "pin,edge,clock_slew,load,arrival,slew"
  set_input_transition 0 $data_ports
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach load [lsort -real -unique $loads] {
      set_load $load [all_outputs]
      foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          foreach path [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 4 -endpoint_path_count 4] {
            if {[llength [get_ports -quiet [get_full_name [[[$path path] start_path] pin]]]] == 0} {
              set arrival [sta::time_sta_ui [$path data_arrival_time]]
              puts $sink "$name,$edge,$clock_slew,$load,$arrival,[get_property $port slew_min_$edge]"
              break
            }
          }
        }
      }
    }
  }
  close $sink
  set early_args [list --early $early_file]
}
exec python3 $script_dir/view_tables.py --clock-slews [join $clock_slews ,] --slews [join $slews ,] \
  --derates $offset_file {*}$early_args --out $::env(RESULTS_DIR)/${level}_$view_corner.lib \
  {*}$models >@ stdout 2>@ stderr
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$level.lef
}
