# ============================================================================
# place_post.tcl  --  Column fences released, then scan stitching
# ============================================================================

set block [ord::get_db_block]

# Taps stay where the row pattern put them.
set row_cells {CORE_WELLTAP CORE_SPACER}

# ---------------------------------------------------------------- stragglers
# The placer leaves a few cells of other groups on a fence's edge or on the
# bank's edge beside it, from where the legalizer would take them into the
# band. They go to the nearer end of the band, which is where their nets
# leave it.
set reach [$block micronsToDbu 8.0]
set moved 0
foreach side {west east} {
  set region [$block findRegion column_$side]
  set band [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"
        || [[$inst getMaster] getType] in $row_cells} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$band xMin] - $reach || [$box xMin] >= [$band xMax] + $reach
        || [$box yMax] <= [$band yMin] || [$box yMin] >= [$band yMax]} {
      continue
    }
    if {[$box yMin] - [$band yMin] < [$band yMax] - [$box yMax]} {
      set shift [expr {[$band yMin] - [$box yMax]}]
    } else {
      set shift [expr {[$band yMax] - [$box yMin]}]
    }
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $shift}]
    incr moved
  }
}
puts "column fence: $moved cells of other groups moved out of the bands"

# ---------------------------------------------------------------- keep-outs
# The placer leaves some ring port buffers over the banks and in the
# channels between them, far from any row. Each goes to the nearer end of
# the block or keep-out along its row, the edge strip or the column.
set areas {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend areas [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend areas [$inst getBBox]
  }
}
set moved 0
foreach area $areas {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] in $row_cells} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]
        || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
      continue
    }
    if {[$box xMin] - [$area xMin] < [$area xMax] - [$box xMax]} {
      set shift [expr {[$area xMin] - [$box xMax]}]
    } else {
      set shift [expr {[$area xMax] - [$box xMin]}]
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    incr moved
  }
}
puts "keep-outs: $moved cells moved out"

# ---------------------------------------------------------------- release
# Cells added by repair and the tree go where their nets run.
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]
