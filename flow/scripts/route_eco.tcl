# ============================================================================
# route_eco.tcl  --  Post-route repair round on a routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set start_time [clock seconds]

# ---------------------------------------------------------------- inputs
set source_db     [expr {[env_var_exists_and_non_empty ECO_DB] ? $::env(ECO_DB) :
                         "[file dirname $::env(RESULTS_DIR)]/base/6_final.odb"}]
set source_stem   [file rootname $source_db]
set source_spef   [expr {[env_var_exists_and_non_empty ECO_SPEF] ? $::env(ECO_SPEF) : "$source_stem.spef"}]
set setup_margin  [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin   [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set slew_margin   $::env(SLEW_MARGIN)
set cap_margin    [expr {[env_var_exists_and_non_empty CAP_MARGIN] ? $::env(CAP_MARGIN) : 0}]
set port_buffer   BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set report_file   $::env(REPORTS_DIR)/6_route_eco.rpt
set drc_report    [expr {[env_var_exists_and_non_empty ECO_DRC_REPORT] ? $::env(ECO_DRC_REPORT) : ""}]
set drc_halo      [expr {[env_var_exists_and_non_empty ECO_DRC_HALO] ? $::env(ECO_DRC_HALO) : 1.0}]
set keepout       [expr {[env_var_exists_and_non_empty ECO_KEEPOUT] ? $::env(ECO_KEEPOUT) : ""}]
set segments_file [expr {[env_var_exists_and_non_empty ECO_SEGMENTS] ? $::env(ECO_SEGMENTS) : ""}]
set estimate      [expr {[env_var_exists_and_non_empty ECO_ESTIMATE] ? $::env(ECO_ESTIMATE) : "global_routing"}]

foreach path [concat [list $source_db $source_stem.sdc] $drc_report $segments_file] {
  if {![file exists $path]} {
    error "route_eco: $path not found"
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
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ---------------------------------------------------------------- procedures
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_parasitics $spef
}

# An output port counts as buffered when a buffer or inverter drives it and
# nothing else. Ports driven by tie cells never switch and are left alone.
proc unbuffered_outputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver ne ""} {
      set cell [get_lib_cells -of_objects [get_cells [$driver getName]]]
      if {[llength [get_lib_pins -of_objects $cell -filter "direction == input"]] == 0} {
        continue
      }
      if {$loads == 1 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
    }
    lappend ports [$bterm getName]
  }
  return $ports
}

proc figures {} {
  return [dict create \
    setup_wns    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    setup_tns    [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    setup_count  [sta::endpoint_violation_count max] \
    hold_wns     [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    hold_count   [sta::endpoint_violation_count min] \
    slew_count   [sta::max_slew_violation_count] \
    cap_count    [sta::max_capacitance_violation_count] \
    port_count   [llength [unbuffered_outputs]]]
}

# Outline and pin shapes of a master. The threshold flavours of a cell share
# them, so a swap between flavours keeps the cell's place and its wires.
proc footprint {master} {
  set name [$master getName]
  if {![info exists ::footprints($name)]} {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                               [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set ::footprints($name) [list [$master getWidth] [$master getHeight] [lsort $shapes]]
  }
  return $::footprints($name)
}

proc signature {inst} {
  return [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
}

proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# The incremental global route takes up the nets that changed since it
# started. A net is marked by taking one of its pins off and back on.
proc mark_for_global_route {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

# Cells whose footprint, place and orientation are unchanged stay locked, so
# that only new and resized cells move.
proc legalize_changed {{evict 1}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::cell_before($name)]
        && $::cell_before($name) eq [signature $inst] && !($evict && [dict exists $::evicted $name])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {rect box} {
  lassign $box x1 y1 x2 y2
  return [expr {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2}]
}

# Router markers: the nets they name, and their boxes in database units
proc read_markers {path halo} {
  set nets {}
  set boxes {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string map {\\ ""} [string range $source 4 end]]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [microns [expr {$x1 - $halo}]] [microns [expr {$y1 - $halo}]] \
                          [microns [expr {$x2 + $halo}]] [microns [expr {$y2 + $halo}]]]
    } elseif {[regexp {^\s*violation type:} $line] || [string trim $line] eq ""} {
      continue
    } else {
      error "route_eco: unparsed line in $path: $line"
    }
  }
  close $channel
  return [list [lsort -unique $nets] $boxes]
}

# Signal nets of the cells and macro pins inside the boxes
proc nets_in_boxes {boxes} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inside 0
    foreach box $boxes {
      if {[overlaps [$inst getBBox] $box]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    set macro [expr {[[$inst getMaster] getType] eq "BLOCK"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {$macro} {
        set near 0
        foreach box $boxes {
          if {[overlaps [$iterm getBBox] $box]} {
            set near 1
          }
        }
        if {!$near} {
          continue
        }
      }
      lappend nets [$net getName]
    }
  }
  return [lsort -unique $nets]
}

# ---------------------------------------------------------------- global routes
# The routed database keeps the guides of its last global route, from which
# the global router takes its routes. A segments file written by the flow
# after that route (route_layers.tcl on the top) replaces them, but only
# when it names every routed net of the database: read_segments drops the
# routes of the nets it does not name, and a file written before the last
# repairs would route their nets to pins that have since moved (RSZ-0074,
# run r017).
if {$estimate eq "global_routing"} {
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_global_routing_layer_adjustment \
      $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  source_step_tcl PRE GLOBAL_ROUTE
}

# Names are compared without their escapes, which the file and the
# database write differently.
set segments_used 0
if {$estimate eq "global_routing" && $segments_file ne ""} {
  set present {}
  set routed {}
  foreach net [$block getNets] {
    set name [string map {\\ ""} [$net getName]]
    dict set present $name 1
    if {![$net isSpecial] && [llength [pin_names $net]] > 1} {
      dict set routed $name 1
    }
  }
  set listed {}
  set channel [open $segments_file]
  set previous ""
  while {[gets $channel line] >= 0} {
    if {$line eq "("} {
      dict set listed [string map {\\ ""} $previous] 1
    }
    set previous $line
  }
  close $channel
  set unlisted 0
  foreach name [dict keys $routed] {
    if {![dict exists $listed $name]} {
      incr unlisted
    }
  }
  set stale 0
  foreach name [dict keys $listed] {
    if {![dict exists $present $name]} {
      incr stale
    }
  }
  if {$unlisted == 0 && $stale == 0} {
    grt::read_segments $segments_file
    set segments_used 1
    puts "route_eco: global routes of [dict size $listed] nets read from $segments_file"
  } else {
    puts "route_eco: $segments_file does not match the database ($unlisted routed nets\
          missing, $stale nets gone), so the database's own guides are kept"
  }
}
if {$estimate eq "global_routing" && ![grt::have_routes]} {
  error "route_eco: the database holds no global routes, and ECO_SEGMENTS gives none"
}

# ---------------------------------------------------------------- parasitics
# Estimates go in first, so that the resizer re-estimates each net it
# changes. The routed parasitics read over them then time every other net.
# With the SPEF alone the resizer falls back to wire-load models (EST-0027).
# ECO_ESTIMATE = placement serves a database without usable global routes,
# at the cost of a global route of the whole design before the detailed
# route.
define_process_corner -ext_model_index 0 X
remove_fillers
estimate_parasitics -$estimate
if {![file exists $source_spef]} {
  set source_spef $::env(OBJECTS_DIR)/6_route_eco_before.spef
  extract_routed $source_spef
} else {
  read_parasitics $source_spef
}
set before [figures]
set ports [unbuffered_outputs]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/6_route_eco_drv_before.rpt

# ---------------------------------------------------------------- snapshot
array set cell_before {}
array set master_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [signature $inst]
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [pin_names $net]
}

# ---------------------------------------------------------------- keep-out boxes
# Placement blockages where the router could not reach macro pins past the
# cells beside them. Standard cells inside are moved out by the legalizer.
set evicted {}
set keepout_boxes {}
foreach entry [split $keepout ";"] {
  if {[llength $entry] == 0} {
    continue
  }
  if {[llength $entry] != 4} {
    error "route_eco: keep-out box needs four numbers: $entry"
  }
  lassign $entry x1 y1 x2 y2
  set box [list [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
  odb::dbBlockage_create $block {*}$box
  lappend keepout_boxes $box
  foreach inst [$block getInsts] {
    if {![overlaps [$inst getBBox] $box]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
      dict set evicted [$inst getName] 1
    } elseif {[$inst getPlacementStatus] ne "NONE"} {
      error "route_eco: keep-out box $entry covers [$inst getName], which cannot move"
    }
  }
}
puts "route_eco: [dict size $evicted] cells to move out of [llength $keepout_boxes] keep-out boxes"

# ---------------------------------------------------------------- router markers
set marker_nets {}
if {$drc_report ne ""} {
  lassign [read_markers $drc_report $drc_halo] named marker_boxes
  set marker_nets [lsort -unique [concat $named [nets_in_boxes $marker_boxes]]]
  puts "route_eco: [llength $marker_boxes] router markers, [llength $marker_nets] nets around them"
}

# The resizer legalizes every buffer it inserts, which needs the detailed
# placer's grid. One pass with every cell locked builds it and moves nothing.
# The cells of the keep-out boxes move with the repairs' cells, since the
# resizer's estimates follow the kept global routes.
legalize_changed 0

# ---------------------------------------------------------------- port buffers
foreach port $ports {
  set name port_buffer_[string map {[ _ ] ""} $port]_
  insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $port] -buffer_name $name
}

# ---------------------------------------------------------------- repair
# Setup is repaired first by threshold swaps and sizing within the cell's
# outline, which keep every wire, and then by any move. Timing repair can
# size drivers down after repair_design has passed their slews, so slew and
# capacitance are repaired once more at the end.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Buffer removal merges two nets, and the incremental global route lost
# track of a net that repair_design had just made (GRT-0013 on the top of
# run r021), so this round keeps every buffer.
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup,swap -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set repaired [figures]

# ---------------------------------------------------------------- legalize
if {$estimate eq "global_routing"} {
  global_route -start_incremental
}
legalize_changed
check_placement -verbose

set added_cells 0
set resized_cells 0
set swapped_cells 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)]} {
    incr added_cells
  } elseif {$cell_before($name) eq [signature $inst]} {
    if {$master_before($name) ne [[$inst getMaster] getName]} {
      incr swapped_cells
    }
    continue
  } else {
    incr resized_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![info exists pins_before($name)] || $pins_before($name) ne [pin_names $net])} {
    dict set touched $name 1
  }
}

foreach name $marker_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name 1
  }
}
set still_inside 0
foreach box $keepout_boxes {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [overlaps [$inst getBBox] $box]} {
      incr still_inside
    }
  }
}
if {$still_inside > 0} {
  error "route_eco: $still_inside cells still inside the keep-out boxes"
}

# ---------------------------------------------------------------- unroute touched nets
# Every touched net gets a fresh global route and guides, and loses its
# wires. Nets that the resizer edited were routed by its own incremental
# route, but the guides of a net whose cells the legalizer moved afterwards
# would not follow them.
if {$estimate eq "global_routing"} {
  foreach name [dict keys $touched] {
    mark_for_global_route [$block findNet $name]
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [pin_names $net]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "route_eco: [llength $unrouted] nets to route: $unrouted"

# A gcell left full by the original route must not stop the incremental
# route of a few nets. On placement estimates the global router holds no
# routes of the database, and its incremental route took up only the nets
# changed after it started (run r018), so the whole design is routed
# globally, which leaves the detailed wires in place.
if {$estimate eq "global_routing"} {
  global_route -end_incremental -allow_congestion
} else {
  global_route -allow_congestion
}
set unguided {}
foreach name $unrouted {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "route_eco: [llength $unguided] nets to route have no global route guides: $unguided"
}

# ---------------------------------------------------------------- detailed route
# The router reads the kept wires as routed. Its first three passes connect
# only the unrouted nets, and later passes repair what they disturb.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_route_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The database before the detailed route, so that the route can be judged
# or started again without the repairs (ECO_STOP_BEFORE_ROUTE = 1 stops here).
write_db $::env(RESULTS_DIR)/6_route_eco_pre.odb
if {[env_var_exists_and_non_empty ECO_STOP_BEFORE_ROUTE] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  puts "route_eco: stopped before the detailed route, as ECO_STOP_BEFORE_ROUTE asks"
  exit 0
}

# ECO_ROUTE_ALL = 1 routes every net again from its guides: the kept nets'
# guides are those of the routed database's own global route and the touched
# nets' those of the incremental route above. On run r019 the router, started
# with the kept wires in place, stopped in its first pass on a kept net's pin
# that its incremental pin access left without an access point (DRT-1231 at
# u_data_route.head_data[99] SE, with 30,909 markers at 90% of the pass).
if {[env_var_exists_and_non_empty ECO_ROUTE_ALL] && $::env(ECO_ROUTE_ALL)} {
  set unguided {}
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [pin_names $net]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend unrouted [$net getName]
  }
  if {[llength $unguided] > 0} {
    error "route_eco: [llength $unguided] nets have no global route guides: [lrange $unguided 0 19]"
  }
  puts "route_eco: every net's wires taken off, [llength $unrouted] nets to route from their guides"
}

# The router still analyzes the pin access of every cell and visits every
# gcell in each pass, so this costs about as much as the original route.
detailed_route {*}$route_args

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
set drc_count [detailed_route_num_drvs]
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/6_route_eco_antennas.log]
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/6_route_eco_unrouted.odb
  error "route_eco: the design has unrouted nets, kept in 6_route_eco_unrouted.odb"
}

# ---------------------------------------------------------------- fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------- result
# The database is written ahead of the extraction, which drops the router's
# patches from the wires and so leaves minimum-area and spacing errors in a
# database written after it.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

extract_routed $::env(OBJECTS_DIR)/6_route_eco_after.spef
set after [figures]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/6_route_eco_drv_after.rpt

# ---------------------------------------------------------------- report
set labels {
  setup_wns   "setup WNS (ps)"
  setup_tns   "setup TNS (ps)"
  setup_count "setup violating endpoints"
  hold_wns    "hold WNS (ps)"
  hold_count  "hold violating endpoints"
  slew_count  "max slew violations"
  cap_count   "max capacitance violations"
  port_count  "unbuffered output ports"
}
set summary [open $report_file w]
puts $summary "source        $source_db"
puts $summary "parasitics    $source_spef (before), extracted (after)"
puts $summary "global routes [expr {$estimate ne "global_routing" ? "placement estimates, whole design routed again" :
                                     $segments_used ? "read from $segments_file" : "guides of the database"}]"
puts $summary "margins       setup $setup_margin ps, hold $hold_margin ps, slew $slew_margin %, capacitance $cap_margin %"
puts $summary ""
puts $summary [format "%-28s %10s %10s %10s" "" before repaired after]
foreach {key label} $labels {
  puts $summary [format "%-28s %10s %10s %10s" $label [dict get $before $key] [dict get $repaired $key] [dict get $after $key]]
}
puts $summary ""
puts $summary [format "%-28s %10s" "port buffers added" [llength $ports]]
puts $summary [format "%-28s %10s" "cells added" $added_cells]
puts $summary [format "%-28s %10s" "cells resized or moved" $resized_cells]
puts $summary [format "%-28s %10s" "threshold swaps in place" $swapped_cells]
puts $summary [format "%-28s %10s" "cells out of keep-out boxes" [dict size $evicted]]
puts $summary [format "%-28s %10s" "nets at router markers" [llength $marker_nets]]
puts $summary [format "%-28s %10s" "nets routed again" [llength $unrouted]]
puts $summary [format "%-28s %10s" "router violations" $drc_count]
puts $summary [format "%-28s %10s" "antenna violations" $antenna_count]
puts $summary [format "%-28s %10s" "antenna repair rounds" $antenna_rounds]
puts $summary [format "%-28s %10s" "wall time (min)" [format %.1f [expr {([clock seconds] - $start_time) / 60.0}]]]
puts $summary ""
puts $summary "buffered ports: $ports"
close $summary
set summary [open $report_file]
puts [read $summary]
close $summary
