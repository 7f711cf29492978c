# ============================================================================
# flat_timing.tcl  --  Timing of the whole slice, one corner a session
# ============================================================================
# Run as: sta -exit scripts/flat_timing.tcl, with FLAT_CORNER (slow: setup,
# fast: hold), FLAT_ROLE, FLAT_WORK and the FLAT_* netlists and SPEF files.
# FLAT_ROLE = reference reads the top alone and writes the registers from
# which its SDC counts the port budgets. FLAT_ROLE = flat then times every
# level from its netlist with the budgets counted from those registers.
# FLAT_ROLE = top times the top alone on the partitions' Liberty views, over
# the same boundary pins as the flat session's worst paths, and writes the
# verdict.

source [file dirname [info script]]/flat_design.tcl

proc stop {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_ROLE FLAT_WORK} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set role $::env(FLAT_ROLE)
array set check_of {slow max fast min}
array set check_name {max setup min hold}
if {![info exists check_of($corner)] || $role ni {reference flat top}} {
  stop "FLAT_CORNER must be slow or fast and FLAT_ROLE reference, flat or top"
}
set check $check_of($corner)
set path_count 10
set pairs_file $::env(FLAT_WORK)/pairs_$corner.txt
set flat_file $::env(FLAT_WORK)/flat_$corner.txt
set reference_file $::env(FLAT_WORK)/reference_$corner.txt
file mkdir $::env(FLAT_WORK)

# ---------------------------------------------------------------- design
if {[catch {
  read_corner_libs $corner
  if {$role eq "flat"} {
    link_flat_design
    read_flat_parasitics
  } else {
    read_liberty [require_file FLAT_BANK_LIB]
    read_liberty [require_file FLAT_RING_LIB]
    read_verilog [require_file FLAT_TOP_NETLIST]
    link_design ssp_top
    read_spef [require_file FLAT_TOP_SPEF]
  }
} message]} {
  stop $message
}

# Clocks are propagated through every level's tree. FLAT_IDEAL_CLOCKS = 1
# keeps them ideal, for placed databases that have no tree yet.
set ::clock_tree_built [expr {!([info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS))}]
set sdc $::analysis_project/flow/constraints/ssp_top.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
# The SDC counts the port budgets from the register nearest the mean clock
# arrival of the design it reads. In the flat netlist that mean takes in the
# partitions' registers too, so the flat session counts from the registers
# that the top alone chose (run r027: 25 ps earlier launch at the fast
# corner otherwise).
if {$role eq "flat"} {
  if {![file exists $reference_file]} {
    stop "the reference session of the $corner corner wrote no result"
  }
  set handle [open $reference_file]
  set ::top_reference_pins [string trim [read $handle]]
  close $handle
  if {[dict size $::top_reference_pins] == 0} {
    stop "$reference_file names no register"
  }
}
if {[catch {read_sdc $sdc} message]} {
  stop "$sdc: $message"
}
if {$role eq "reference"} {
  set chosen {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set split [string first , $key]
    dict set chosen [string range $key 0 [expr {$split - 1}]] [string range $key [expr {$split + 1}] end]
  }
  if {[dict size $chosen] == 0} {
    stop "the SDC chose no reference register"
  }
  set handle [open $reference_file w]
  dict for {clock pin} $chosen {
    puts $handle [list $clock $pin]
    puts "flat_timing: port budgets of $clock count from $pin"
  }
  close $handle
  exit 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The SRAMs inside the banks have typical timing only, so in the flat view
# they take the 10% derate of the bank's constraints.
if {$role eq "flat"} {
  set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x34}]
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# ---------------------------------------------------------------- path procedures
proc level_of {pin_name} {
  set parts [split $pin_name /]
  return [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}]
}

# The port of a partition on the net that joins two pins of a path.
proc boundary_pin {level first second} {
  foreach pin [list $first $second] {
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      set name [get_full_name $candidate]
      if {[string match "$level/*" $name] && [llength [split $name /]] == 2} {
        return $name
      }
    }
  }
  return ""
}

# Slack, startpoint, endpoint and the partition ports that a path crosses,
# in path order. The pins of a path run from its end back to the clock
# source, so they are reversed and cut at the data startpoint.
proc path_summary {path_end} {
  set path [$path_end path]
  set start_pin [[$path start_path] pin]
  set pins [lreverse [$path pins]]
  set pins [lrange $pins [lsearch -exact $pins $start_pin] end]
  set crossings {}
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set previous [lindex $pins [expr {$index - 1}]]
    set current [lindex $pins $index]
    if {[level_of [get_full_name $previous]] eq [level_of [get_full_name $current]]} {
      continue
    }
    foreach pin [list $previous $current] {
      set level [level_of [get_full_name $pin]]
      if {$level ne "top"} {
        lappend crossings [boundary_pin $level $previous $current]
      }
    }
  }
  return [list [$path_end slack] [get_full_name $start_pin] [get_full_name [lindex $pins end]] $crossings]
}

proc ps {seconds} {
  return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# ============================================================================
# Flat session
# ============================================================================
if {$role eq "flat"} {
  set worst [format "%.1f" [worst_slack -$check]]
  set total [format "%.1f" [total_negative_slack -$check]]
  # The worst paths over all groups, and the worst of those that cross a
  # partition's boundary, which only the flat view times whole.
  set ports {}
  foreach level {ssp_bank ssp_ring_stop} {
    foreach copy [partition_copies $level] {
      set ports [concat $ports [get_pins $copy/*]]
    }
  }
  set summaries {}
  foreach through [list {} [list -through $ports]] {
    set found {}
    foreach path_end [find_timing_paths -path_delay $check {*}$through -group_path_count $path_count -sort_by_slack] {
      lappend found [path_summary $path_end]
    }
    set summaries [concat $summaries [lrange [lsort -real -index 0 $found] 0 [expr {$path_count - 1}]]]
  }
  if {[llength $summaries] == 0} {
    stop "no constrained path at the $corner corner"
  }
  set summaries [lsort -real -index 0 [lsort -unique $summaries]]

  set flat [open $flat_file w]
  set pairs [open $pairs_file w]
  puts $flat "wns_ps $worst"
  puts $flat "tns_ps $total"
  foreach summary $summaries {
    lassign $summary slack start end crossings
    puts $flat "path [ps $slack] $start $end [join $crossings ,]"
    puts $pairs [list $start $end $crossings]
  }
  close $flat
  close $pairs

  report_checks -path_delay $check -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
    > $::env(FLAT_WORK)/flat_paths_$corner.rpt
  puts "flat_timing: $check_name($check) WNS $worst ps, TNS $total ps"
  exit 0
}

# ============================================================================
# Top session: the same paths as the top sees them
# ============================================================================
if {![file exists $flat_file] || ![file exists $pairs_file]} {
  stop "the flat session of the $corner corner wrote no result"
}

# The top sees a partition's path only from its output pin or up to its
# input pin, through the Liberty view's arcs.
proc top_slack {check start end crossings} {
  set through {}
  foreach pin $crossings {
    if {$pin ne ""} {
      lappend through -through [get_pins $pin]
    }
  }
  set from {}
  set to {}
  if {[level_of $start] eq "top"} {
    set port [get_ports -quiet $start]
    set from [list -from [expr {[llength $port] ? $port : [get_cells -of_objects [get_pins $start]]}]]
  }
  if {[level_of $end] eq "top"} {
    set to [list -to [get_pins -quiet $end]]
    if {[llength [lindex $to 1]] == 0} {
      set to [list -to [get_ports -quiet $end]]
    }
  } elseif {[llength $through] > 0} {
    set to [list -to [lindex $through end]]
    set through [lrange $through 0 end-2]
  }
  if {$from eq "" && $to eq "" && $through eq ""} {
    return "inside"
  }
  set ends [find_timing_paths -path_delay $check {*}$from {*}$through {*}$to -group_path_count 1]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [ps [[lindex $ends 0] slack]]
}

set handle [open $flat_file]
set flat_lines [split [string trim [read $handle]] \n]
close $handle
set handle [open $pairs_file]
set pair_lines [split [string trim [read $handle]] \n]
close $handle

set lines {}
set wns [lindex [lsearch -inline $flat_lines "wns_ps *"] 1]
set tns [lindex [lsearch -inline $flat_lines "tns_ps *"] 1]
set top_wns [format "%.1f" [worst_slack -$check]]
set top_tns [format "%.1f" [total_negative_slack -$check]]
lappend lines [format "%s at the %s corner: flat WNS %s ps, TNS %s ps; top alone WNS %s ps, TNS %s ps" \
  $check_name($check) $corner $wns $tns $top_wns $top_tns]
lappend lines [format "%9s %9s  %s" "flat ps" "top ps" "startpoint -> endpoint (partition pins crossed)"]
foreach flat_line [lsearch -all -inline $flat_lines "path *"] pair $pair_lines {
  lassign $pair start end crossings
  set slack [lindex $flat_line 1]
  if {[catch {top_slack $check $start $end $crossings} top]} {
    set top "error"
  }
  set crossed [expr {[llength $crossings] ? [join $crossings {, }] : "none"}]
  lappend lines [format "%9s %9s  %s -> %s (%s)" $slack $top $start $end $crossed]
}
foreach name {FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_RING_SPEF} {
  set note $::env($name).source
  set how [expr {[file exists $note] ? [string trim [read [open $note]]] : "SPEF of unknown origin"}]
  lappend lines "database [file normalize $::env($name)] ($how)"
}
if {!$::clock_tree_built} {
  lappend lines "clocks ideal"
}
set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
lappend lines "FLAT TIMING $verdict: $check_name($check) at $corner WNS $wns ps, TNS $tns ps"

set out [open $::env(FLAT_WORK)/flat_timing_$corner.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
