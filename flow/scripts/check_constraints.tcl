# ============================================================================
# check_constraints.tcl  --  Unmatched constraints and unconstrained endpoints
# ============================================================================

# ---------------------------------------------------------------- matching
# The SDC is read again with object queries that stop on an empty match,
# because the timer itself only warns.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "constraints: QUERY $args matches nothing"
    }
    return $found
  }]
}
set status [catch {read_sdc $::env(FLOW_SDC)} message]
foreach query $queries {
  rename $query {}
  rename checked_$query $query
}
if {$status} {
  error $message
}

# ---------------------------------------------------------------- endpoints
# check_setup lists unconstrained endpoints, unclocked registers, ports
# without delays and loops, and returns 0 if it found any.
if {![check_setup -verbose]} {
  error "constraints: check_setup found unconstrained or unclocked logic"
}
puts "constraints: every query matches, every endpoint is constrained"
