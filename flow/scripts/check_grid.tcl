# ============================================================================
# check_grid.tcl  --  Supply connections and macro legality after the grid
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- supplies
# Tie cells that floorplan repair placed ahead of the rows sit off the
# rails until legalization, so the grid is checked with taps and macros.
set early {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  lappend early [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus UNPLACED
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "grid: $net has unconnected shapes or instances"
  }
}
foreach entry $early {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# ---------------------------------------------------------------- macros
# Every macro is fixed inside the core, off its neighbours, in an
# orientation that its LEF allows.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro: $name leaves the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    error "macro: $name is [$inst getOrient], which turns its M4 supply bars off the track direction"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "grid: supplies connected, [llength $macros] macros legal"
