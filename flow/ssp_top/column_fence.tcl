# ============================================================================
# column_fence.tcl  --  Column fences beside the ring stop for placement
# ============================================================================

# Over the ring stop only M6 runs east to west, so a net between the two
# columns beside it needs a long M6 wire. Placed freely, 1,260 top nets
# spanned the ring stop, and the worst slews of run r014 lay on such nets.
# During global placement each column band takes only the cells that drive
# an input of its upper bank and no bank of the other side. All other cells
# go south or north of the ring stop. The fences are removed once placed
# (place_post.tcl).
#
# Cells that read a bank's outputs are left out of the fences. Fenced, the
# read data multiplexers of the inject streams sat in the west column, and
# their 544 outputs crossed between the sensor and the ring stop's lower
# corner to the inject registers, where the global route overflowed by
# 3,222; with drivers alone fenced it ended at 12 (run r017).

set block [ord::get_db_block]

# ---------------------------------------------------------------- banks by cell
set side_of {0 west 1 east 2 west 3 east}
set touch [dict create]
foreach bank {0 1 2 3} {
  set inst [$block findInst u_bank$bank]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      if {![$iterm isInputSignal] || ![$other isOutputSignal]} {
        continue
      }
      dict set touch [$cell getName] $bank 1
    }
  }
}

# ---------------------------------------------------------------- column bands
set ring [[$block findInst u_ring_stop] getBBox]
set west_bank [[$block findInst u_bank0] getBBox]
set east_bank [[$block findInst u_bank1] getBBox]
# The bands leave out the macro halos (2 um, MACRO_ROWS_HALO_X, which this
# stage does not see). Global placement counts the rowless
# area inside a region as fixed and, in the 9 um columns beside the ring
# stop, found no free area left and diverged (GPL-0305).
set halo [$block micronsToDbu 2.0]
set bands [dict create \
  west [list [expr {[$west_bank xMax] + $halo}] [$ring yMin] [expr {[$ring xMin] - $halo}] [$ring yMax]] \
  east [list [expr {[$ring xMax] + $halo}] [$ring yMin] [expr {[$east_bank xMin] - $halo}] [$ring yMax]]]
set upper_bank {west 0 east 1}

# ---------------------------------------------------------------- members
# A cell joins its side's band if its banks are the side's upper bank and
# possibly its lower one. Two such cells of opposite sides that share a net
# would span the ring stop, so both stay out.
set upper_bank {west 0 east 1}
set members {west {} east {}}
dict for {name banks} $touch {
  set sides {}
  foreach bank [dict keys $banks] {
    lappend sides [dict get $side_of $bank]
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] == 1 && [dict exists $banks [dict get $upper_bank $sides]]} {
    dict set members $sides $name 1
  }
}
set split {}
dict for {name unused} [dict get $members west] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {[dict exists $members east $other_name]} {
        lappend split $name $other_name
      }
    }
  }
}
foreach name $split {
  dict unset members west $name
  dict unset members east $name
}

# ---------------------------------------------------------------- fences
foreach side {west east} {
  set region [odb::dbRegion_create $block column_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[dict get $bands $side]
  set group [odb::dbGroup_create $region column_$side]
  foreach name [dict keys [dict get $members $side]] {
    $group addInst [$block findInst $name]
  }
  puts "column fence: $side band [dict get $bands $side], [dict size [dict get $members $side]] cells"
}
puts "column fence: [llength [lsort -unique $split]] cells left out for nets across the ring stop"

# ---------------------------------------------------------------- arbiters
# Three arbiters grant among the banks combinationally, from every bank's
# outputs to every bank's ready: the acknowledge merge's done entries, the
# read data streams and the LLC requests. Placed freely, the done arbiter went
# to the east strip (530 um of wire between banks 0 and 2, -260 ps flat, run
# r017), and in r018 the read data arbiter and the LLC request arbiter
# spread over the south region (-74.6 ps and -62.4 ps at sign-off). The cells
# between those pins are fenced below the ring stop's middle, within about
# 80 um of every bank's pins.
proc clocked {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc bank_nets {block patterns} {
  set nets {}
  foreach bank {0 1 2 3} {
    foreach iterm [[$block findInst u_bank$bank] getITerms] {
      foreach pattern $patterns {
        if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return $nets
}

proc arbiter_cells {block outputs readies} {
  set forward [dict create]
  set nets [bank_nets $block $outputs]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [clocked $inst]
          || [dict exists $forward [$inst getName]]} {
        continue
      }
      dict set forward [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set arbiter [dict create]
  set nets [bank_nets $block $readies]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [clocked $inst]
          || [dict exists $arbiter [$inst getName]] || ![dict exists $forward [$inst getName]]} {
        continue
      }
      dict set arbiter [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $arbiter]
}

set middle_x [expr {([$ring xMin] + [$ring xMax]) / 2}]
set top [expr {[$ring yMin] - $halo}]
set width [$block micronsToDbu 16.0]
set height [$block micronsToDbu 8.0]
set gap [$block micronsToDbu 2.0]
set arbiters [list \
  done_arbiter {done_valid} {done_ready} [expr {$middle_x - $width / 2}] [expr {$top - $height}] \
  read_arbiter {dat_out_valid dat_out_dest*} {dat_out_ready} \
    [expr {$middle_x - $width / 2}] [expr {$top - 2 * $height - $gap}] \
  request_arbiter {llc_req_valid llc_req*} {llc_req_ready} \
    [expr {$middle_x + $width / 2 + $gap}] [expr {$top - $height}]]
foreach {name outputs readies x y} $arbiters {
  set cells [arbiter_cells $block $outputs $readies]
  if {[llength $cells] == 0} {
    error "column fence: no cells between the banks' $outputs and $readies"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x $y [expr {$x + $width}] [expr {$y + $height}]
  set group [odb::dbGroup_create $region $name]
  set fenced 0
  foreach cell $cells {
    set inst [$block findInst $cell]
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr fenced
    }
  }
  puts "column fence: $name, $fenced of [llength $cells] cells below the ring stop"
}
