# ============================================================================
# route_fix.tcl  --  Route again the nets at the detailed router's last markers
# ============================================================================
# The repair round's detailed route can end with a few markers that its later
# passes do not clear (two M2 spacing markers beside macro obstructions on the
# top of run r022). This round keeps every cell, takes the wires off the nets
# that the markers name and the nets of the cells within FIX_HALO of them, and
# routes those nets again from their guides with every other wire in place.
# It moves no cell, so the timing of the database it starts from stays that of
# its layout apart from the rerouted nets.
#
# FIX_DB          routed database (with its .sdc beside it)
# FIX_DRC_REPORT  the router's marker report of that database
# FIX_HALO        microns around each marker whose cells' nets are routed again
# FIX_ACCESS_FILE optional file of pins (instance/pin, one a line) whose nets
#                 are routed again too: a detailed route on a routed database
#                 can stop with DRT-1231 (a pin without access point) on a net
#                 that it had not been given, and stops less once that net's
#                 wires are taken off as well (flow/scripts/fix_attempts.sh)

source $::env(SCRIPTS_DIR)/load.tcl
set start_time [clock seconds]
set source_db  $::env(FIX_DB)
set drc_report $::env(FIX_DRC_REPORT)
set halo       [expr {[env_var_exists_and_non_empty FIX_HALO] ? $::env(FIX_HALO) : 1.0}]
set report_file $::env(REPORTS_DIR)/6_route_fix.rpt
foreach path [list $source_db [file rootname $source_db].sdc $drc_report] {
  if {![file exists $path]} {
    error "route_fix: $path not found"
  }
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_db
read_sdc [file rootname $source_db].sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------- markers
set marker_nets {}
set boxes {}
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend marker_nets [string map {\\ ""} [string range $source 4 end]]
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend boxes [list [microns [expr {$x1 - $halo}]] [microns [expr {$y1 - $halo}]] \
                        [microns [expr {$x2 + $halo}]] [microns [expr {$y2 + $halo}]]]
  } elseif {[regexp {^\s*violation type:} $line] || [string trim $line] eq ""} {
    continue
  } else {
    error "route_fix: unparsed line in $drc_report: $line"
  }
}
close $channel
if {[llength $boxes] == 0} {
  # Nothing to route again: the result is the database it starts from.
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
  set summary [open $report_file w]
  puts $summary "source              $source_db"
  puts $summary "markers             0 in $drc_report, nothing routed again"
  close $summary
  exit 0
}

# ---------------------------------------------------------------- nets to route again
set nets {}
foreach name [lsort -unique $marker_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_fix: marker net $name is not in the database"
  }
  dict set nets $name 1
}
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {[$bbox xMax] > $x1 && [$bbox xMin] < $x2 && [$bbox yMax] > $y1 && [$bbox yMin] < $y2
        && [[$inst getMaster] getType] eq "CORE"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] 1
        }
      }
      break
    }
  }
}
set access_pins {}
if {[env_var_exists_and_non_empty FIX_ACCESS_FILE]} {
  set channel [open $::env(FIX_ACCESS_FILE)]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set split [string last / $line]
    set inst_name [string range $line 0 [expr {$split - 1}]]
    set pin_name [string range $line [expr {$split + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$split < 1 || $inst eq "NULL"} {
      error "route_fix: access pin $line: no such instance"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route_fix: access pin $line: no such pin or no net on it"
    }
    dict set nets [[$iterm getNet] getName] 1
    lappend access_pins $line
  }
  close $channel
}
set unguided {}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength $unguided] > 0} {
  error "route_fix: nets without global route guides: $unguided"
}
puts "route_fix: [llength $boxes] markers, [llength $access_pins] access pins, [dict size $nets] nets routed again: [dict keys $nets]"

# ---------------------------------------------------------------- detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/6_route_fix_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set drc_count [detailed_route_num_drvs]
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/6_route_fix_antennas.log]
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/6_route_fix_unrouted.odb
  error "route_fix: the design has unrouted nets, kept in 6_route_fix_unrouted.odb"
}
global_connect

# ---------------------------------------------------------------- result
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

set summary [open $report_file w]
puts $summary "source              $source_db"
puts $summary "markers             [llength $boxes] in $drc_report"
puts $summary "access pins         [llength $access_pins]: $access_pins"
puts $summary "nets routed again   [dict size $nets]: [dict keys $nets]"
puts $summary "router violations   $drc_count"
puts $summary "antenna violations  $antenna_count"
puts $summary "wall time (min)     [format %.1f [expr {([clock seconds] - $start_time) / 60.0}]]"
close $summary
set summary [open $report_file]
puts [read $summary]
close $summary
if {$drc_count > 0} {
  error "route_fix: $drc_count router violations remain (6_route_fix_drc.rpt)"
}
