# ============================================================================
# grid_edit.tcl  --  Added M7 ground straps over the south banks
# ============================================================================
# The static drop on VSS at the south banks is over the top's budget. Of the
# top's own layers, a sweep of the layer resistances in the power grid solver
# showed M9 and M7 to carry most of it (run r027). M8 and M9 are full, but the
# top's signals leave M7 over the banks almost free. This metal-only ECO adds one ground strap in
# the middle of each gap between the M7 pairs over the banks named, with the
# grid's own via arrays down to the bank's M6 ground straps and up to the M8
# ground straps. A strap is left out where it would come within GRID_CLEARANCE
# of a signal wire on M7. No cell or signal wire changes.
#
# GRID_DB         routed database
# GRID_BANKS      bank instances that get the straps
# GRID_CLEARANCE  um between a new strap and any signal shape on M7

source $::env(SCRIPTS_DIR)/load.tcl
set source_db $::env(GRID_DB)
set report_file $::env(REPORTS_DIR)/6_grid_edit.rpt
foreach path [list $source_db [file rootname $source_db].sdc] {
  if {![file exists $path]} {
    error "grid_edit: $path not found"
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set clearance [$block micronsToDbu $::env(GRID_CLEARANCE)]

set net [$block findNet VSS]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]

proc via_named {name} {
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    error "grid_edit: the grid has no via $name"
  }
  return $via
}

# ---------------------------------------------------------------- ground straps and vias of the grid
set straps {M6 {} M7 {} M8 {}}
set via67 ""
set via78 ""
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      if {[string match via6_7_544_288_* [$via getName]]} {
        set via67 [$via getName]
      } elseif {[string match via7_8_544_2000_* [$via getName]]} {
        set via78 [$via getName]
      }
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {[dict exists $straps $layer]} {
      dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {$via67 eq "" || $via78 eq ""} {
  error "grid_edit: no M6-M7 or M7-M8 via array on the M7 ground straps"
}
set via67 [via_named $via67]
set via78 [via_named $via78]

# ---------------------------------------------------------------- signal shapes on M7
set signal_boxes {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set itr [odb::dbWirePathItr]
foreach signal [$block getNets] {
  set wire [$signal getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ([[$via getBottomLayer] getName] ne "M7" && [[$via getTopLayer] getName] ne "M7")} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      lappend signal_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

proc clear_of_signals {x1 y1 x2 y2} {
  foreach box $::signal_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 > $x1 - $::clearance && $bx1 < $x2 + $::clearance
        && $by2 > $y1 - $::clearance && $by1 < $y2 + $::clearance} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------- new straps
set swire [odb::dbSWire_create $net ROUTED]
set added {}
set skipped {}
set via_count 0
foreach name $::env(GRID_BANKS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "grid_edit: no instance $name"
  }
  set bank [$inst getBBox]

  # M6 ground straps over the bank set the strap's length
  set rows {}
  foreach box [dict get $straps M6] {
    lassign $box x1 y1 x2 y2
    if {$y1 >= [$bank yMin] && $y2 <= [$bank yMax] && $x1 < [$bank xMax] && $x2 > [$bank xMin]} {
      lappend rows $box
    }
  }
  if {[llength $rows] == 0} {
    error "grid_edit: no M6 ground strap over $name"
  }
  set bottom [tcl::mathfunc::min {*}[lmap box $rows {lindex $box 1}]]
  set top [tcl::mathfunc::max {*}[lmap box $rows {lindex $box 3}]]

  # the middle of each gap between an M7 pair over the bank
  set pairs {}
  foreach box [dict get $straps M7] {
    lassign $box x1 y1 x2 y2
    if {$x1 > [$bank xMin] && $x2 < [$bank xMax] && $y1 <= $bottom && $y2 >= $top} {
      lappend pairs $box
    }
  }
  set pitch [$block micronsToDbu 5.4]
  foreach box [lsort -integer -index 0 $pairs] {
    lassign $box x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    set center [expr {($x1 + $x2) / 2 - $pitch / 2}]
    set left [expr {$center - $width / 2}]
    set right [expr {$left + $width}]
    if {$left < [$bank xMin] || $right > [$bank xMax]} {
      continue
    }
    if {![clear_of_signals $left $bottom $right $top]} {
      lappend skipped [format %.3f [expr {$center / 1000.0}]]
      continue
    }
    odb::dbSBox_create $swire $m7 $left $bottom $right $top STRIPE
    foreach row $rows {
      lassign $row rx1 ry1 rx2 ry2
      if {$rx1 <= $left && $rx2 >= $right} {
        odb::dbSBox_create $swire $via67 $center [expr {($ry1 + $ry2) / 2}] STRIPE
        incr via_count
      }
    }
    foreach row [dict get $straps M8] {
      lassign $row rx1 ry1 rx2 ry2
      if {$rx1 <= $left && $rx2 >= $right && $ry1 >= $bottom && $ry2 <= $top} {
        odb::dbSBox_create $swire $via78 $center [expr {($ry1 + $ry2) / 2}] STRIPE
        incr via_count
      }
    }
    lappend added "$name [format %.3f [expr {$center / 1000.0}]]"
  }
}

# ---------------------------------------------------------------- result
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $source_db].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force [file rootname $source_db].sdc $::env(RESULTS_DIR)/6_final.sdc

set summary [open $report_file w]
puts $summary "source              $source_db"
puts $summary "straps added        [llength $added] on M7, [format %.3f [expr {($top - $bottom) / 1000.0}]] um long, $via_count via arrays"
puts $summary "left out            [llength $skipped] within $::env(GRID_CLEARANCE) um of a signal on M7, at x = $skipped"
puts $summary "straps              $added"
close $summary
set summary [open $report_file]
puts [read $summary]
close $summary
