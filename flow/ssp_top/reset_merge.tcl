# ============================================================================
# reset_merge.tcl  --  Core reset second stages merged on the routed top
# ============================================================================
# The routed top was built from RTL whose core reset synchronizer kept its
# second stage six times behind one first stage. The RTL now has one second
# stage, so this ECO keeps the copy on the branch with the least setup slack,
# gives it the register's RTL name, and drives the other five branches from
# it through one buffer placed beside it. The removed copies' tie cells and
# the hold buffers that fed only them go too. Every other cell keeps its place
# and every other wire stays; the changed nets are routed again.
#
# RESET_DB      routed database (with its .sdc beside it)
# RESET_BUFFER  master of the fan-out buffer

source $::env(SCRIPTS_DIR)/load.tcl
set start_time [clock seconds]
set source_db   $::env(RESET_DB)
set source_stem [file rootname $source_db]
set report_file $::env(REPORTS_DIR)/6_reset_merge.rpt
foreach path [list $source_db $source_stem.sdc $source_stem.spef] {
  if {![file exists $path]} {
    error "reset_merge: $path not found"
  }
}

# ---------------------------------------------------------------- load
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_db
read_sdc $source_stem.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_stem.spef
}

proc ps {value} {
  return [format %.1f [expr {[sta::time_ui_sta $value] * 1e12}]]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc load_terms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ---------------------------------------------------------------- copies
set prefix u_clocking.u_core_reset_sync
set copies {}
foreach inst [$block getInsts] {
  if {[regexp "^[string map {. \\.} $prefix]\\.stage2_n\\\[(\[0-9\]+)\\\]\\\$_DFF_PN0_\$" [plain [$inst getName]] -> index]} {
    dict set copies $index $inst
  }
}
if {[dict size $copies] < 2} {
  error "reset_merge: [dict size $copies] second-stage copies found, nothing to merge"
}

# The copy whose output starts the path of least setup slack keeps its own
# branch undisturbed.
set kept_index ""
foreach index [lsort -integer [dict keys $copies]] {
  set inst [dict get $copies $index]
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    error "reset_merge: no setup slack at the output of [$inst getName]: $slack"
  }
  dict set slacks $index $slack
  puts "reset_merge: copy $index at [$inst getLocation], setup slack [ps $slack] ps"
  if {$kept_index eq "" || $slack < [dict get $slacks $kept_index]} {
    set kept_index $index
  }
}
set kept [dict get $copies $kept_index]
set kept_net [output_net $kept]
puts "reset_merge: copy $kept_index kept, [$kept_net getName] drives its branch"

# ---------------------------------------------------------------- incremental global route
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_step_tcl PRE GLOBAL_ROUTE
if {![grt::have_routes]} {
  error "reset_merge: the database holds no global routes"
}
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- fan-out buffer
set master [[ord::get_db] findMaster $::env(RESET_BUFFER)]
if {$master eq "NULL"} {
  error "reset_merge: no master $::env(RESET_BUFFER)"
}
set buffer [odb::dbInst_create $block $master ${prefix}.fanout_buffer]
set fanout_net [odb::dbNet_create $block ${prefix}.fanout]
lassign [$kept getLocation] kept_x kept_y
$buffer setLocation $kept_x $kept_y
$buffer setPlacementStatus PLACED
foreach mterm [$master getMTerms] {
  set sig [$mterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    continue
  }
  if {[$mterm getIoType] eq "INPUT"} {
    [$buffer findITerm [$mterm getName]] connect $kept_net
  } else {
    [$buffer findITerm [$mterm getName]] connect $fanout_net
  }
}

# ---------------------------------------------------------------- remove the other copies
set touched [dict create [$kept_net getName] 1 [$fanout_net getName] 1]
set moved_loads {}
set worklist {}
dict for {index inst} $copies {
  if {$index == $kept_index} {
    continue
  }
  set net [output_net $inst]
  foreach iterm [load_terms $net] {
    $iterm disconnect
    $iterm connect $fanout_net
    lappend moved_loads [plain [$iterm getName]]
  }
  if {[llength [$net getBTerms]] > 0} {
    error "reset_merge: [$net getName] reaches a port"
  }
  foreach iterm [$inst getITerms] {
    set in_net [$iterm getNet]
    if {$in_net ne "NULL" && ![$in_net isSpecial] && [$iterm isInputSignal]} {
      lappend worklist [$in_net getName]
    }
  }
  puts "reset_merge: [plain [$inst getName]] removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Nets left without a load lose their driver when it is a tie, buffer or
# inverter, and so on back through the hold buffers that fed the copies.
# Nets that keep other loads, the clock leaves among them, are routed again
# without the stubs to the removed pins.
set removed_cells {}
while {[llength $worklist] > 0} {
  set name [lindex $worklist 0]
  set worklist [lrange $worklist 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [load_terms $net]] > 0 || [llength [$net getBTerms]] > 0} {
    dict set touched $name 1
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach driver $drivers {
    set cell [get_lib_cells -of_objects [get_cells [$driver getName]]]
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match TIE* [[$driver getMaster] getName]])} {
      error "reset_merge: [$driver getName] drives the unloaded net $name and is no buffer, inverter or tie"
    }
    foreach iterm [$driver getITerms] {
      set in_net [$iterm getNet]
      if {$in_net ne "NULL" && ![$in_net isSpecial] && [$iterm isInputSignal]} {
        lappend worklist [$in_net getName]
      }
    }
    lappend removed_cells [plain [$driver getName]]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  dict unset touched $name
}

$kept rename ${prefix}.stage2_n\$_DFF_PN0_
puts "reset_merge: [llength $moved_loads] loads moved to the fan-out buffer: $moved_loads"
puts "reset_merge: [llength $removed_cells] cells removed behind the copies: $removed_cells"

# ---------------------------------------------------------------- legalize the buffer
foreach inst [$block getInsts] {
  if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "reset_merge: fan-out buffer placed at [$buffer getLocation]"
if {[env_var_exists_and_non_empty RESET_DRY_RUN] && $::env(RESET_DRY_RUN)} {
  puts "reset_merge: stopped before the route, as RESET_DRY_RUN asks"
  exit 0
}

# ---------------------------------------------------------------- global route
global_route -end_incremental -allow_congestion
set unguided {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reset_merge: touched net $name is gone"
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength $unguided] > 0} {
  error "reset_merge: nets without global route guides: $unguided"
}
puts "reset_merge: [dict size $touched] nets routed again: [dict keys $touched]"

# ---------------------------------------------------------------- detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/6_reset_merge_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
set drc_count [detailed_route_num_drvs]
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/6_reset_merge_antennas.log]
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/6_reset_merge_unrouted.odb
  error "reset_merge: the design has unrouted nets, kept in 6_reset_merge_unrouted.odb"
}

# ---------------------------------------------------------------- fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------- result
# The database is written ahead of the extraction, which drops the router's
# patches from the wires.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# ---------------------------------------------------------------- timing on the extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_reset_merge.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_reset_merge.spef
}
set kept_pin [get_pins -of_objects [get_cells [$kept getName]] -filter "direction == output"]
set buffer_pin [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]

set summary [open $report_file w]
puts $summary "source              $source_db"
puts $summary "copy kept           $kept_index (setup slack before [ps [dict get $slacks $kept_index]] ps), renamed [$kept getName]"
puts $summary "fan-out buffer      [$buffer getName] ([$master getName]) at [$buffer getLocation]"
puts $summary "loads moved         [llength $moved_loads]: $moved_loads"
puts $summary "cells removed       [llength $removed_cells]: $removed_cells"
puts $summary "nets routed again   [dict size $touched]"
puts $summary "router violations   $drc_count"
puts $summary "antenna violations  $antenna_count"
puts $summary "setup WNS (ps)      [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "hold WNS (ps)       [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "setup slack (ps)    [ps [get_property $kept_pin slack_max]] from the kept stage,\
 [ps [get_property $buffer_pin slack_max]] through the fan-out buffer"
puts $summary "hold slack (ps)     [ps [get_property $kept_pin slack_min]] from the kept stage,\
 [ps [get_property $buffer_pin slack_min]] through the fan-out buffer"
puts $summary "wall time (min)     [format %.1f [expr {([clock seconds] - $start_time) / 60.0}]]"
close $summary
set summary [open $report_file]
puts [read $summary]
close $summary
report_checks -from [get_cells [$kept getName]] -path_delay max -fields {fanout cap slew} -format full_clock_expanded
if {$drc_count > 0} {
  error "reset_merge: $drc_count router violations remain (6_reset_merge_drc.rpt)"
}
