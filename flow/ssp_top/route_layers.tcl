# ============================================================================
# route_layers.tcl  --  Global-route layers and legalizer reach of the top
# ============================================================================

# The stock 0.25 on every layer left the columns beside the ring stop
# overflowing. The upper layers carry long, sparse nets, so they keep more
# of their tracks, while M2 and M3 keep room for pin access. With 0.10 on
# M6, the ring wires where they leave the banks for the columns still
# overflowed by about 400 after 30 rounds, so M4 to M7 keep nearly all.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# ---------------------------------------------------------------- clock layers
# The tree stage times clock wires as M5 (cts_pre.tcl). The top's clock nets
# run up to 200 um, and routed on M2 and M3 (36 to 46 ohm/um against M5's 19)
# such a net gains over 100 ps. A gated branch that hold buffers had carried
# at the tree stage (+10.7 ps) read -140.8 ps on global-route parasitics (run
# r012). Clock nets are routed on M4 to M7, whose resistance is at or below
# the tree stage's estimate.
set_routing_layers -clock M4-M7

# ---------------------------------------------------------------- clock rules
# With overflow standing after its rounds, the global router takes the
# double-spacing rule off one clock net and starts its rounds again, which
# ran for an hour at the top without ending (run r016). The rules are taken
# off every clock net here, so the route ends after its rounds.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route layers: non-default rule taken off $ndr_nets nets"

# ---------------------------------------------------------------- legalizer reach
# The repair after global routing puts repeaters on long wires where they
# cross the partitions, up to half a bank's width (52 um) from the nearest
# row, and the legalizer's stock reach of 500 sites and 100 rows (27 um)
# stopped on nine of them (DPL-0036). The flow calls detailed_placement
# without arguments, so the command gets a reach of 60 um for this stage.
rename detailed_placement detailed_placement_stock
proc detailed_placement {args} {
  detailed_placement_stock -max_displacement {60 60} {*}$args
}

# ---------------------------------------------------------------- incremental routes
# After its repairs the flow routes the changed nets with -end_incremental,
# without -allow_congestion or -congestion_iterations, so the global router
# takes its stock 50 rip-up rounds against the top's standing overflow and
# stops on it. The first such route ran 1 h 50 min single-threaded without
# ending (run r011). Each -end_incremental call gets the top's settings.
#
# With overflow standing, one of the later incremental routes left no global
# routes behind (runs r012, r015), and the flow's last parasitic estimate
# stopped with EST-0005. Routing the whole design again undid part of the
# repairs (setup -9.8 to -69.7 ps in r015), so the routes are written out
# after every route that keeps them and read back where one was lost.
set ::route_segments $::env(OBJECTS_DIR)/global_route_segments.txt
file delete -force $::route_segments

proc keep_routes {step} {
  if {[grt::have_routes]} {
    grt::write_segments $::route_segments
    puts "route layers: routes kept after $step"
    return
  }
  if {![file exists $::route_segments]} {
    error "route layers: no global routes after $step and none kept before it"
  }
  puts "route layers: no global routes after $step, the last kept routes are read back"
  grt::read_segments $::route_segments
}

rename global_route global_route_stock
proc global_route {args} {
  if {[lsearch -exact $args -end_incremental] >= 0} {
    if {[lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    if {[lsearch -exact $args -congestion_iterations] < 0} {
      lappend args -congestion_iterations 10
    }
  }
  uplevel 1 [list global_route_stock {*}$args]
  if {[lsearch -exact $args -start_incremental] < 0} {
    keep_routes "global_route $args"
  }
}

rename repair_antennas repair_antennas_stock
proc repair_antennas {args} {
  uplevel 1 [list repair_antennas_stock {*}$args]
  keep_routes repair_antennas
}

# ---------------------------------------------------------------- slews after timing repair
# The hold and setup repairs load nets again after repair_design. In run
# r018, 77 pins stood over the slew limit at the global route's own
# estimate after them, 47 of them on two buffers of 33 and 14 loads, and the
# flow repaired none of them before the detailed route.
rename repair_timing_helper repair_timing_helper_stock
proc repair_timing_helper {args} {
  uplevel 1 [list repair_timing_helper_stock {*}$args]
  repair_design_helper
  puts "route layers: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after the repairs"
}

# ---------------------------------------------------------------- slews after the last routes
# The incremental routes that follow the repairs move nets that the slew
# repair judged on their earlier routes. Long nets past the sensor, along the
# corridor below the ring stop and through the bank channels came out of the
# last route detoured to twice their length, and eight pins stood over the
# slew limit at the end of the stage (worst 582 ps against 320 ps). The slews
# are therefore repaired once more after the power recovery's changes are
# routed, and the flow's last incremental route takes the new buffers.
rename recover_power_helper recover_power_helper_stock
proc recover_power_helper {args} {
  uplevel 1 [list recover_power_helper_stock {*}$args]
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design_helper
  detailed_placement
}
