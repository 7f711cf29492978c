# ============================================================================
# cts_post.tcl  --  Partition and gate branches, balance, budgets and repair
# ============================================================================

set block [ord::get_db_block]
set vt $::env(PRIMARY_VT_TAG)
set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]

# The constraints are read again once the branches below are final, so the
# arrivals until then need the clocks propagated.
set_propagated_clock [all_clocks]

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

proc delay_ahead {master iterm name x y} {
  set delayed [clock_buffer $master $name $x $y [$iterm getNet]]
  $iterm disconnect
  $iterm connect $delayed
}

proc delay_after {master net name x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set delayed [clock_buffer $master $name $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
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
# The tree builder left the partitions on the register tree, so their internal
# trees (about 400 ps at the slow corner) came on top of the top's. Each
# partition's clock pin therefore moves to a separate branch, made of a
# buffer beside the clk port, one halfway to the pin and, for a distant pin,
# one beside it.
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

# ---------------------------------------------------------------- wide clock nets
# Nets of the gated trees drove registers spread along the south edge over up
# to 130 um, which broke the clock slew limit at TT (78.6 ps at the LLC
# request FIFO, run r018). The driver of each such net is cloned, and each
# copy drives the half of the sinks on its side, so no stage is added.
set wide_span [$block micronsToDbu 60.0]
set clones 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 4} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $wide_span} {
    continue
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  set points {}
  foreach group $halves {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    lappend points [off_blocks $x $y]
  }
  set input [[$driver findITerm A] getNet]
  lassign [lindex $points 1] x y
  set copy [clock_buffer [$driver getMaster] [$driver getName]_split $x $y $input]
  foreach sink [lindex $halves 1] {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $copy
  }
  lassign [lindex $points 0] x y
  $driver setLocation $x $y
  incr clones
}
puts "clock tree: $clones wide clock nets split between a driver and its copy"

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

  # The halfway buffers stood 50 to 100 um from the banks' clock pins, whose
  # slews at the slow corner reached 198 ps against the bank view's limit of
  # 160 ps, and the root gate's setup on wake rose with them (206 ps, against
  # 177 ps at 31 ps of slew). A pin more than 40 um away gets a buffer beside it.
  if {abs($x - $pin_x) + abs($y - $pin_y) > [$block micronsToDbu 40.0]} {
    lassign [off_blocks $pin_x $pin_y] near_x near_y
    set net [clock_buffer $root_master clk_partition_pin_[$inst getName] $near_x $near_y $net]
  }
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
# pin plus its internal tree, come within half a buffer of the latest one's.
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
    set tag [string map {/ _} $name]
    delay_ahead $delay_master [$buffer findITerm A] clk_partition_delay_${tag}_$round $x $y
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

# ---------------------------------------------------------------- gate branches
# The tree builder hangs each clock gate at the end of a leaf and builds the
# gate's tree below it, so gated registers came 60 to 120 ps after the
# others at the slow corner, and the snoop route's input registers 361 ps
# after the ring stop's clock pin (run r015). Each gate, and the north
# registers' root (cts_pre.tcl), moves to a separate branch that starts at
# the register tree's root, behind the same balance buffers, so that paths
# between gated and other registers keep that common part: a buffer there,
# one halfway to the gates of its side of the ring stop, a trunk buffer amid
# them and one buffer beside each gate.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL"} {
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
        continue
      }
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

# aclk and sclk are defined on their gates' outputs. With both corners in one
# session the timer gives a divided clock the slow corner's latency up to its
# gate at the fast corner too, and hold repair then pads every path between
# the divided domains and clk. These gates therefore take a buffer at the
# clk port, and their delay buffers go after them.
set divider_gates {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach pin [get_property $clock sources] {
      lappend divider_gates [get_full_name [get_cells -of_objects $pin]]
    }
  }
}

# axi_phase leaves 150 ps after the clock edge that launches it (1,100 ps of
# output delay), while its hold at the port had 60 ps to spare at the fast
# corner. Its register therefore takes a branch like a gate's, balanced to
# 20 ps ahead of the other registers.
set axi_phase_register NULL
set net [[$block findBTerm axi_phase] getNet]
for {set step 0} {$step < 4 && $axi_phase_register eq "NULL"} {incr step} {
  set driver [[$net getFirstOutput] getInst]
  if {[$driver findITerm CLK] ne "NULL"} {
    set axi_phase_register $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
if {$axi_phase_register eq "NULL"} {
  error "clock tree: no register found behind axi_phase"
}
set axi_phase_pin [get_pins [$axi_phase_register getName]/CLK]
lassign [$axi_phase_register getLocation] x y
set gates [list [list [$axi_phase_register getName] north CLK $axi_phase_pin $x $y 20.0]]

set ring_box [[$block findInst u_ring_stop] getBBox]
set middle [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign {CLK GCLK} input output
  } elseif {[$inst getName] eq "clk_north"} {
    lassign {A Y} input output
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  set side [expr {$y > $middle ? "north" : "south"}]
  if {[$inst getName] in $divider_gates} {
    set side divider
  }
  set sinks {}
  foreach pin [tree_sinks [[$inst findITerm $output] getNet]] {
    if {$pin ne $axi_phase_pin} {
      lappend sinks $pin
    }
  }
  lappend gates [list [$inst getName] $side $input $sinks $x $y 0.0]
}

set roots [dict create divider [clock_buffer $root_master clk_divider_root $port_x $port_y $port_net]]
set gate_root [clock_buffer $root_master clk_gate_root $port_x $port_y $port_net]
lappend tree_inputs [[$block findInst clk_gate_root] findITerm A]
set trunks {}
foreach side {north south} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach entry $gates {
    lassign $entry name gate_side input sinks x y
    if {$gate_side eq $side} {
      incr count
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$count == 0} {
    continue
  }
  lassign [off_blocks [expr {$sum_x / $count}] [expr {$sum_y / $count}]] trunk_x trunk_y
  lassign [off_blocks [expr {($port_x + $trunk_x) / 2}] [expr {($port_y + $trunk_y) / 2}]] x y
  set halfway [clock_buffer $root_master clk_gate_halfway_$side $x $y $gate_root]
  dict set roots $side [clock_buffer $root_master clk_gate_trunk_$side $trunk_x $trunk_y $halfway]
  dict set trunks $side [list [$block findInst clk_gate_trunk_$side] $trunk_x $trunk_y]
}

set groups {}
foreach entry $gates {
  lassign $entry name side input sinks x y lead
  set inst [$block findInst $name]
  set tag [string map {\\ {} [ {} ] {} $ {} . _} $name]
  set net [clock_buffer $delay_master clk_gate_$tag $x $y [dict get $roots $side]]
  [$inst findITerm $input] disconnect
  [$inst findITerm $input] connect $net
  if {$side eq "divider"} {
    set point [[$inst findITerm GCLK] getNet]
  } else {
    set point [[$block findInst clk_gate_$tag] findITerm A]
  }
  lappend groups [list $name $side $sinks $lead $point $tag $x $y]
}

# ---------------------------------------------------------------- balance
# The registers left on the register tree must be clocked with the
# partitions' registers, at the partition pin plus its internal tree. Buffers go
# in front of the register tree's root until the late arrivals at the slow
# corner agree within half a buffer. The early arrivals at the fast corner
# are printed beside them.
set gated {}
foreach entry $groups {
  foreach pin [lindex $entry 2] {
    dict set gated [get_full_name $pin] 1
  }
}
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match ssp_* [get_property [get_cells -of_objects $pin] ref_name]]
      && ![dict exists $gated [get_full_name $pin]]} {
    lappend registers $pin
  }
}

proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc balance {registers partitions} {
  estimate_parasitics -placement
  set inner_late 0.0
  set inner_early 0.0
  foreach entry $partitions {
    lassign $entry name slow fast
    set inner_late [expr {$inner_late + [get_property [get_pins $name] arrival_max_rise] + $slow}]
    set inner_early [expr {$inner_early + [get_property [get_pins $name] arrival_min_rise] + $fast}]
  }
  set blocks [llength $partitions]
  return [list [expr {[mean_arrival $registers arrival_max_rise] - $inner_late / $blocks}] \
    [expr {[mean_arrival $registers arrival_min_rise] - $inner_early / $blocks}]]
}

set chain_end $port_net
set chain [list $port_net]
set added 0
while {1} {
  lassign [balance $registers $partitions] late early
  puts [format "clock tree: %d delay buffers, top minus partitions %.1f ps late (slow), %.1f ps early (fast)" \
    $added $late $early]
  if {$late > -12.0 || $added >= 24} {
    break
  }
  set chain_end [clock_buffer $delay_master clk_delay_$added $port_x $port_y $chain_end]
  lappend chain $chain_end
  foreach iterm $tree_inputs {
    $iterm disconnect
    $iterm connect $chain_end
  }
  incr added
}

# ---------------------------------------------------------------- gates among the registers
# Each gate's registers must reach the mean of those on the register tree,
# and the axi_phase register must come 20 ps ahead of that mean. The gate
# branches are longer than the register tree above a leaf, so their root first moves up the balance
# chain, one buffer at a time, until no gate is later than that mean by more
# than half a buffer at the slow corner. Delay buffers then go in front of a
# side's trunk until its latest gate is within half a buffer, and in front
# of each gate's buffer (after it for the divider gates) until every gate
# is.
proc gate_arrivals {groups reference} {
  estimate_parasitics -placement
  set arrivals {}
  foreach entry $groups {
    lassign $entry name side sinks lead
    lappend arrivals [expr {[mean_arrival $sinks arrival_max_rise] - $reference + $lead}]
  }
  return $arrivals
}

set main_late [mean_arrival $registers arrival_max_rise]
set tap [expr {[llength $chain] - 1}]
while {$tap > 0} {
  set latest -1e9
  foreach entry $groups arrival [gate_arrivals $groups $main_late] {
    if {[lindex $entry 1] ne "divider"} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  if {$latest < 12.0} {
    break
  }
  incr tap -1
  set input [[$block findInst clk_gate_root] findITerm A]
  $input disconnect
  $input connect [lindex $chain $tap]
}
puts "clock tree: gate branches start after $tap of the [expr {[llength $chain] - 1}] balance buffers"

set delays {}
for {set round 0} {$round < 40} {incr round} {
  set arrivals [gate_arrivals $groups $main_late]
  set latest {}
  foreach entry $groups arrival $arrivals {
    set side [lindex $entry 1]
    if {![dict exists $latest $side] || $arrival > [dict get $latest $side]} {
      dict set latest $side $arrival
    }
  }
  set inserted 0
  set delayed_trunks {}
  dict for {side trunk} $trunks {
    if {[dict get $latest $side] < -12.0} {
      lassign $trunk buffer x y
      delay_ahead $delay_master [$buffer findITerm A] clk_gate_delay_${side}_$round $x $y
      dict incr delays $side
      lappend delayed_trunks $side
      incr inserted
    }
  }
  foreach entry $groups arrival $arrivals {
    lassign $entry name side sinks lead point tag x y
    if {$side in $delayed_trunks || $arrival > -12.0} {
      continue
    }
    if {$side eq "divider"} {
      delay_after $delay_master $point clk_gate_delay_${tag}_$round $x $y
    } else {
      delay_ahead $delay_master $point clk_gate_delay_${tag}_$round $x $y
    }
    dict incr delays $name
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}

estimate_parasitics -placement
set main_late [mean_arrival $registers arrival_max_rise]
set main_early [mean_arrival $registers arrival_min_rise]
puts [format "clock tree: register tree at %.1f ps late (slow), %.1f ps early (fast)" $main_late $main_early]
foreach side [dict keys $trunks] {
  puts "clock tree: $side trunk, [expr {[dict exists $delays $side] ? [dict get $delays $side] : 0}] delay buffers"
}
foreach entry $groups {
  lassign $entry name side sinks lead
  puts [format "clock tree: %s (%s, %d registers, %d delay buffers) %+.1f ps late (slow), %+.1f ps early (fast)" \
    $name $side [llength $sinks] [expr {[dict exists $delays $name] ? [dict get $delays $name] : 0}] \
    [expr {[mean_arrival $sinks arrival_max_rise] - $main_late}] \
    [expr {[mean_arrival $sinks arrival_min_rise] - $main_early}]]
}

# ---------------------------------------------------------------- sensor clock pin
# The sensor's CLK pin is on M7 at the north edge of its routing obstruction,
# and it shared a leaf with the sensor interface's registers east and south
# of the sensor. The global router keeps a net that clocks registers on the
# signal layers, and it took that leaf round the sensor on M2 and M3 (98 um
# of wire for 47 um between its pins, 83 ps of slew at the pin at the slow
# corner). The pin gets a buffer of its own just north of the keep-out.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ssp_tsensor"} {
    continue
  }
  set pin [$inst findITerm CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set y [expr {[[$inst getBBox] yMax] + [$block micronsToDbu 5.5]}]
  set net [clock_buffer $delay_master clk_sensor $pin_x $y [$pin getNet]]
  $pin disconnect
  $pin connect $net
}

# ---------------------------------------------------------------- budgets
# The constraints are read again with the tree in place, so that every port
# delay counts from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(TOP_SDC)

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
# repair with the functional paths. The path of scan_en itself to each scan flop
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
