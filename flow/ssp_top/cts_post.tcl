# ============================================================================
# cts_post.tcl  --  Partition clock branch, balance, budgets and repair
# ============================================================================

set block [ord::get_db_block]
set vt $::env(PRIMARY_VT_TAG)
set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]

# ---------------------------------------------------------------- budgets
# The constraints are read again with the tree in place, so that every port
# delay counts from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(TOP_SDC)

proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Mean of the rising minimum and maximum clock tree paths of a view's clk
# pin, in ps.
proc tree_delay {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set sum 0.0
  foreach kind {min max} {
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
      error "clock tree: no ${kind}_clock_tree_path in $path"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / 2}]
}

proc view_of {master corner} {
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    if {[file tail $path] eq "${master}_$corner.lib"} {
      return $path
    }
  }
  error "clock tree: no $corner view of $master"
}

# ---------------------------------------------------------------- partition branch
# The tree builder left the partitions on the register tree, so their own
# trees (about 400 ps at the slow corner) came on top of the top's. Each
# partition's clock pin therefore moves to a branch of its own, a buffer
# beside the clk port and one halfway to the pin.
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [$port_box xMin]
set port_y [expr {[$port_box yMin] - [$block micronsToDbu 4.0]}]
set tree_inputs {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_inputs $iterm
  }
}

# A point over a partition or the sensor moves sideways out of it, so the
# legalizer finds a row close by.
proc off_blocks {x y} {
  set halo [[ord::get_db_block] micronsToDbu 3.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] && $y < [$box yMax]} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $halo}]
      } else {
        set x [expr {[$box xMax] + $halo}]
      }
    }
  }
  return [list $x $y]
}

set branch [clock_buffer $root_master clk_partition_root $port_x $port_y $port_net]
set partitions {}
set partition_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} {
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [off_blocks [expr {($port_x + $pin_x) / 2}] [expr {($port_y + $pin_y) / 2}]] x y
  set net [clock_buffer $root_master clk_partition_[$inst getName] $x $y $branch]
  $pin disconnect
  $pin connect $net
  set master [[$inst getMaster] getName]
  lappend partitions [list [$inst getName]/clk [tree_delay [view_of $master slow]] [tree_delay [view_of $master fast]]]
  lappend partition_buffers [list [$inst getName]/clk [$block findInst clk_partition_[$inst getName]] $x $y]
}

# ---------------------------------------------------------------- partitions among themselves
# The branches differ in length, and the partitions' registers came 130 to
# 217 ps after the clk port at the slow corner, which flat timing showed as
# hold misses between the banks and the top (run r011). Delay buffers go in
# front of each early partition's branch buffer until its registers, at the
# pin plus its own tree, come within half a buffer of the latest partition's.
proc partition_arrivals {partitions} {
  estimate_parasitics -placement
  set arrivals {}
  foreach entry $partitions {
    lassign $entry name slow fast
    lappend arrivals [expr {[get_property [get_pins $name] arrival_max_rise] + $slow}]
  }
  return $arrivals
}

# The latest partition is the fixed target: measured anew each round, it
# would ratchet up with every buffer that overshoots it.
set partition_delays 0
set target [tcl::mathfunc::max {*}[partition_arrivals $partitions]]
for {set round 0} {$round < 16} {incr round} {
  set arrivals [partition_arrivals $partitions]
  set inserted 0
  foreach entry $partition_buffers arrival $arrivals {
    lassign $entry name buffer x y
    if {$arrival > $target - 12.0} {
      continue
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set tag [string map {/ _} $name]
    set delayed [clock_buffer $delay_master clk_partition_delay_${tag}_$round $x $y $feed]
    $input disconnect
    $input connect $delayed
    incr inserted
    incr partition_delays
  }
  if {$inserted == 0} {
    break
  }
}
puts [format "clock tree: partition target %.1f ps (slow)" $target]
foreach entry $partitions arrival [partition_arrivals $partitions] {
  puts [format "clock tree: partition %s registers at %.1f ps (slow)" [lindex $entry 0] $arrival]
}
puts "clock tree: $partition_delays delay buffers on the partition branches"

# ---------------------------------------------------------------- balance
# The top's registers must be clocked with the partitions' registers, at
# the partition pin plus its own tree. Buffers go in front of the register
# tree's root until the late arrivals at the slow corner agree within half
# a buffer. The early arrivals at the fast corner are printed beside them.
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match ssp_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}

proc balance {registers partitions} {
  estimate_parasitics -placement
  set top_late 0.0
  set top_early 0.0
  foreach pin $registers {
    set top_late [expr {$top_late + [get_property $pin arrival_max_rise]}]
    set top_early [expr {$top_early + [get_property $pin arrival_min_rise]}]
  }
  set inner_late 0.0
  set inner_early 0.0
  foreach entry $partitions {
    lassign $entry name slow fast
    set inner_late [expr {$inner_late + [get_property [get_pins $name] arrival_max_rise] + $slow}]
    set inner_early [expr {$inner_early + [get_property [get_pins $name] arrival_min_rise] + $fast}]
  }
  set count [llength $registers]
  set blocks [llength $partitions]
  return [list [expr {$top_late / $count - $inner_late / $blocks}] [expr {$top_early / $count - $inner_early / $blocks}]]
}

set chain_end $port_net
set added 0
while {1} {
  lassign [balance $registers $partitions] late early
  puts [format "clock tree: %d delay buffers, top minus partitions %.1f ps late (slow), %.1f ps early (fast)" \
    $added $late $early]
  if {$late > -12.0 || $added >= 24} {
    break
  }
  set chain_end [clock_buffer $delay_master clk_delay_$added $port_x $port_y $chain_end]
  foreach iterm $tree_inputs {
    $iterm disconnect
    $iterm connect $chain_end
  }
  incr added
}

# ---------------------------------------------------------------- tree figures
foreach corner {slow fast} {
  puts "mean clk arrival at the top's registers, $corner: [format %.1f [mean_clock_arrival clk $corner]] ps"
}
foreach entry $partitions {
  set name [lindex $entry 0]
  puts [format "clock pin %s: %.1f ps late, %.1f ps early" $name \
    [get_property [get_pins $name] arrival_max_rise] [get_property [get_pins $name] arrival_min_rise]]
}

# ---------------------------------------------------------------- repair
# With scan_en left free the shift paths are timed too, so they get hold
# repair with the functional paths. The enable's own path to every scan flop
# has its budget in shift mode alone, so it is left out of this repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
