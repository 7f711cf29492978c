# ============================================================================
# scan_stitch.tcl  --  Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band [expr {[$block micronsToDbu 5.4]}]

# ---------------------------------------------------------------- port nets
# Port buffers stand between the ports and the logic after global
# placement: a chain starts on the input buffer's output and ends on the
# output buffer's input.
proc inner_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc inner_output {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return $input
        }
      }
    }
  }
  return $net
}

# ---------------------------------------------------------------- order
# The flops are cut into one strip per chain, perpendicular to the edge
# that holds the scan outputs. Each strip is swept in columns of 5.4 um
# from its far end towards that edge, up and down in turn, so every chain
# ends next to its scan_out pin.
set die [$block getDieArea]
set pin_box [[lindex [[$block findBTerm scan_out\[0\]] getBPins] 0] getBBox]
set distances [list \
  west [expr {[$pin_box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$pin_box xMax]}] \
  south [expr {[$pin_box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$pin_box yMax]}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
set across [expr {$edge in {west east} ? 1 : 0}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set along [expr {$across ? $y : $x}]
  set depth [expr {$across ? $x : $y}]
  if {$edge in {west south}} {
    set depth [expr {-$depth}]
  }
  lappend flops [list $along $depth $inst]
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan: $total flops for $chain_count chains"
}
set flops [lsort -integer -index 0 $flops]

# Within a strip, the flops of one clock branch (root or a clock gate's
# output) are kept together: the sweep follows the strip's largest branch,
# and the first flop that it meets of any other branch brings in all of
# that branch's flops, in sweep order. Each change of branch costs a lockup
# latch, so this keeps them to about two per branch and strip.
proc branch_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

set strips {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set swept {}
  foreach entry [lrange $flops $first $last] {
    lassign $entry along depth inst
    set column [expr {-$depth / $band}]
    set key [expr {$column % 2 ? -$along : $along}]
    lappend swept [list $column $key $inst]
  }
  set swept [lsort -integer -index 1 $swept]
  set swept [lsort -integer -decreasing -index 0 $swept]

  set members [dict create]
  foreach entry $swept {
    set inst [lindex $entry 2]
    dict lappend members [branch_of $inst] $inst
  }
  set main ""
  dict for {branch list} $members {
    if {$main eq "" || [llength $list] > [llength [dict get $members $main]]} {
      set main $branch
    }
  }
  set ordered {}
  set taken [dict create]
  foreach entry $swept {
    set inst [lindex $entry 2]
    set branch [branch_of $inst]
    if {$branch eq $main} {
      lappend ordered $inst
    } elseif {![dict exists $taken $branch]} {
      dict set taken $branch 1
      lappend ordered {*}[dict get $members $branch]
    }
  }
  lappend strips $ordered
}

# ---------------------------------------------------------------- stitch
# The chain list gives, from scan_in to scan_out, one line per cell:
#   flop     INSTANCE  inverted|true  BRANCH
#   lockup   INSTANCE  -              BRANCH
#   inverter INSTANCE  -              -
# A flop is "inverted" when it holds the complement of the bit shifted in
# through scan_in. A lockup latch is transparent while its clock is low, so
# it adds no shift cycle. BRANCH is the clock net at placement.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $strips $chain]
  set previous [inner_input scan_in\[$chain\]]
  set lines {}
  set stage 0
  set lockups 0
  set previous_inst ""
  foreach inst $members {
    set branch [branch_of $inst]

    # A lockup latch on the launching flop's clock holds the bit for half a
    # cycle where the chain passes to another branch, so skew between the
    # branches can't break shift hold.
    if {$previous_inst ne "" && [branch_of $previous_inst] ne $branch} {
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
      lassign [$previous_inst getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$lockup findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_${chain}_$lockups]
      [$lockup findITerm Q] connect $previous
      lappend lines "  lockup   [$lockup getName] - [branch_of $previous_inst]"
      incr lockups
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]

    # Each SDFH inverts, so stage k holds the scan input inverted k+1 times.
    lappend lines "  flop     [$inst getName] [expr {$stage % 2 ? "true" : "inverted"}] $branch"
    set previous_inst $inst
    incr stage
  }

  # An odd chain gets an inverter at its end, so scan_out repeats scan_in.
  if {$stage % 2} {
    set inverter [odb::dbInst_create $block $inverter_master scan_end_$chain]
    lassign [$inst getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block scan_end_$chain]
    [$inverter findITerm Y] connect $previous
    lappend lines "  inverter [$inverter getName] - -"
  }
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] $stage flops $lockups lockups"
  puts $report [join $lines \n]
  incr lockup_total $lockups

  set ending [inner_output scan_out\[$chain\]]
  if {[string match *dbITerm* $ending]} {
    set old [$ending getNet]
    $ending disconnect
    $ending connect $previous
  } else {
    # No buffer: one is put in at the port, on a net of the port's own, so
    # that the chain's last cell, often a functional port register, drives
    # no port and its load. Synthesis may have tied several scan outputs
    # to one net, which the other ports keep.
    set old $ending
    set port [$block findBTerm scan_out\[$chain\]]
    $port disconnect
    set port_net_name [$port getName]
    if {[$block findNet $port_net_name] ne "NULL"} {
      set port_net_name scan_out_port_$chain
    }
    set port_net [odb::dbNet_create $block $port_net_name]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
  }

  # Remove the tie cell that held the port low in RTL, once no port is
  # left on its net.
  foreach iterm [$old getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1
        && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
      break
    }
  }
}
close $report
puts "scan: $total flops and $lockup_total lockup latches in $chain_count chains, see [file tail $::env(RESULTS_DIR)]/scan_chains.txt"
