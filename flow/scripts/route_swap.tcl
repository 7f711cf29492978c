# ============================================================================
# route_swap.tcl  --  Threshold swaps in place on a routed database
# ============================================================================
# The last repair round of the top: setup, slew and clock slew misses that the
# post-route repair round left are repaired by threshold swaps alone. A swap
# between flavours keeps the cell's outline, place and pin shapes, so every
# wire stays and no net is routed again; the extracted parasitics of the
# routed database stay valid, and the round times on them.
#
# Inputs (environment): SWAP_DB, the routed database (its .sdc and .spef
# beside it); SWAP_SETUP_MARGIN (ps); SWAP_CLOCK_SLEW, the slow-corner slew
# (ns) above which a clock net's driver is swapped; SWAP_VT, the flavour tag
# swapped to.

source $::env(SCRIPTS_DIR)/load.tcl
set start_time [clock seconds]

foreach name {SWAP_DB SWAP_SETUP_MARGIN SWAP_CLOCK_SLEW SWAP_VT} {
  if {![env_var_exists_and_non_empty $name]} {
    error "route_swap: $name is not set"
  }
}
set source_db    $::env(SWAP_DB)
set source_stem  [file rootname $source_db]
set setup_margin $::env(SWAP_SETUP_MARGIN)
set clock_slew   $::env(SWAP_CLOCK_SLEW)
set fast_tag     $::env(SWAP_VT)
set report_file  $::env(REPORTS_DIR)/6_route_swap.rpt
foreach path [list $source_db $source_stem.sdc $source_stem.spef] {
  if {![file exists $path]} {
    error "route_swap: $path not found"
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
# The resizer needs layer resistances to run, though the parasitics read
# below time every net.
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The global router's callbacks on a swap need its routes (without them a
# swap crashed in grt::GlobalRouter::addDirtyNet). The routes come from the
# database's own guides, as in the post-route repair round. The routed
# parasitics time every net: a swap keeps every pin and wire, so they stay
# valid, and the resizer is not used (its setup repair on read parasitics
# stopped on EST-0104, an inconsistent parasitics state).
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
source_step_tcl PRE GLOBAL_ROUTE
if {![grt::have_routes]} {
  error "route_swap: the database holds no global routes"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_stem.spef
}
set db [ord::get_db]

# ---------------------------------------------------------------- procedures
# Outline and pin shapes of a master, which the flavours of a cell share.
proc footprint {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                             [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# The faster flavour of an instance's master with the same footprint, or "".
proc fast_master {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> stem tag] || $tag eq $::fast_tag} {
    return ""
  }
  set fast [$::db findMaster $stem$::fast_tag]
  if {$fast eq "NULL" || [footprint $fast] ne [footprint $master]} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$fast getName]]} {
      return ""
    }
  }
  return $fast
}

set swaps {}
proc swap_inst {inst reason} {
  set fast [fast_master $inst]
  if {$fast eq ""} {
    return 0
  }
  set name [$inst getName]
  set before [[$inst getMaster] getName]
  $inst swapMaster $fast
  if {[[$inst getMaster] getName] ne [$fast getName]} {
    error "route_swap: $name was not swapped to [$fast getName]"
  }
  lappend ::swaps [list $name $before [$fast getName] $reason]
  return 1
}

# Pins over the slew limit, read from the checker's report; a line that is
# neither a header nor a violation stops the round.
proc slew_violators {} {
  set path $::env(REPORTS_DIR)/6_route_swap_slew.rpt
  report_check_types -max_slew -violators > $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin*" $line]
        || [string match "---*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "route_swap: unparsed line of the slew report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc driver_of_pin {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
      return $inst
    }
  }
  return ""
}

proc figures {} {
  return [dict create \
    setup_wns   [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    setup_count [sta::endpoint_violation_count max] \
    hold_wns    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    hold_count  [sta::endpoint_violation_count min] \
    slew_count  [sta::max_slew_violation_count]]
}

set before [figures]
set geometry_before {}
foreach inst [$block getInsts] {
  dict set geometry_before [$inst getName] [list [$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getWidth] [[$inst getMaster] getHeight] [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------- slews
# The driver of each pin over the limit (the pin's own cell where it drives
# the net) takes the fast flavour; three rounds, since a swap moves slews on.
for {set round 0} {$round < 3} {incr round} {
  set count 0
  foreach pin [slew_violators] {
    set inst [driver_of_pin $pin]
    if {$inst ne ""} {
      incr count [swap_inst $inst "slew at $pin"]
    }
  }
  if {$count == 0} {
    break
  }
}

# ---------------------------------------------------------------- clock slews
# Sign-off judges the clock pins' slew at the typical corner; the slow
# corner's slew is the tighter reading here.
set clock_drivers {}
set clock_slews {}
foreach pin [get_pins -quiet -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "route_swap: no slew at [get_full_name $pin]: $slew"
  }
  # get_property gives the session's time unit (ps on this kit)
  set slew [expr {[sta::time_ui_sta $slew] * 1e9}]
  lappend clock_slews [list $slew [get_full_name $pin]]
  if {$slew > $clock_slew} {
    set inst [driver_of_pin [get_full_name $pin]]
    if {$inst ne ""} {
      dict set clock_drivers [$inst getName] [get_full_name $pin]
    }
  }
}
set clock_slews [lrange [lsort -real -decreasing -index 0 $clock_slews] 0 9]
foreach entry $clock_slews {
  puts "route_swap: clock pin slew at the slow corner [format %.4f [lindex $entry 0]] ns at [lindex $entry 1]"
}
dict for {name pin} $clock_drivers {
  swap_inst [$block findInst $name] "clock slew at $pin"
}

# ---------------------------------------------------------------- setup
# Last, on the clock and slews that the swaps above left: each cell of the
# data path of every endpoint within the margin takes the fast flavour,
# round by round while any endpoint stays within it.
for {set round 0} {$round < 6} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
              -slack_max [sta::time_sta_ui [expr {$setup_margin * 1e-12}]]]
  if {[llength $ends] == 0} {
    break
  }
  set count 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 0} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
        incr count [swap_inst $inst "setup to [get_full_name [get_property $end endpoint]]"]
      }
    }
  }
  puts "route_swap: setup round $round, [llength $ends] endpoints within the margin, $count swaps"
  if {$count == 0} {
    break
  }
}

set after [figures]

# ---------------------------------------------------------------- geometry kept
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $geometry_before $name]} {
    error "route_swap: $name was added, which a round of swaps in place may not do"
  }
  set master_before [$::db findMaster [lindex [dict get $geometry_before $name] 4]]
  if {[$master_before getName] ne [[$inst getMaster] getName]
      && [footprint $master_before] ne [footprint [$inst getMaster]]} {
    error "route_swap: $name changed its pin shapes"
  }
  if {[lrange [dict get $geometry_before $name] 0 3] ne [list [$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]} {
    error "route_swap: $name moved or changed its outline"
  }
}
if {[dict size $geometry_before] != [llength [$block getInsts]]} {
  error "route_swap: cells were removed"
}

# ---------------------------------------------------------------- result
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

set all_swaps 0
foreach inst [$block getInsts] {
  if {[lindex [dict get $geometry_before [$inst getName]] 4] ne [[$inst getMaster] getName]} {
    incr all_swaps
  }
}
set summary [open $report_file w]
puts $summary "source        $source_db"
puts $summary "parasitics    $source_stem.spef (every wire kept)"
puts $summary "margins       setup $setup_margin ps; clock pins over $clock_slew ns at the slow corner"
puts $summary ""
puts $summary [format "%-28s %10s %10s" "" before after]
foreach {key label} {setup_wns "setup WNS (ps)" setup_count "setup violating endpoints"
                     hold_wns "hold WNS (ps)" hold_count "hold violating endpoints"
                     slew_count "max slew violations"} {
  puts $summary [format "%-28s %10s %10s" $label [dict get $before $key] [dict get $after $key]]
}
puts $summary ""
puts $summary "threshold swaps in all: $all_swaps, of them for slew and clock slew: [llength $swaps]"
foreach swap $swaps {
  puts $summary "  [join $swap {  }]"
}
puts $summary [format "wall time (min) %.1f" [expr {([clock seconds] - $start_time) / 60.0}]]
close $summary
set summary [open $report_file]
puts [read $summary]
close $summary
