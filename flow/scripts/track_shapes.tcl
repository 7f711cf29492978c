# ============================================================================
# track_shapes.tcl  --  Routing shapes of a window of a routed level
# ============================================================================
# Input of flow/scripts/track_search.py, which searches the free tracks for
# one net's route in a metal-only ECO (flow/scripts/wire_edit.tcl). Writes one
# line per shape whose box meets the window: every net's wires and vias, the
# supply nets' special wires, the ports, and each instance's placement with
# its master's obstructions and pin shapes (in the master's coordinates).
#
# TRACK_DB   routed database
# TRACK_BOX  window "x0 y0 x1 y1" in database units
# TRACK_OUT  output file
#
# Lines (tab-separated, database units):
#   units N
#   shape LAYER X0 Y0 X1 Y1 OWNER        OWNER a net, #supply or #port:NAME
#   via NAME X Y OWNER                   a via of a net's wire at its centre
#   viadef NAME LAYER X0 Y0 X1 Y1 ...    the via's shapes about its centre
#   master NAME obs|pin:TERM LAYER X0 Y0 X1 Y1 ...
#   inst NAME MASTER ORIENT OX OY PIN NET ...   origin of the transform

foreach name {TRACK_DB TRACK_BOX TRACK_OUT} {
  if {![info exists ::env($name)]} {
    error "track_shapes: $name is not set"
  }
}
read_db $::env(TRACK_DB)
set block [ord::get_db_block]
lassign $::env(TRACK_BOX) wx0 wy0 wx1 wy1
set out [open $::env(TRACK_OUT) w]
puts $out "units\t[$block getDbUnitsPerMicron]"

proc meets {x0 y0 x1 y1} {
  expr {$x1 >= $::wx0 && $x0 <= $::wx1 && $y1 >= $::wy0 && $y0 <= $::wy1}
}
proc boxes_of {boxes} {
  join [lmap b $boxes {
    list [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]
  }]
}

set vias_seen [dict create]
proc via_def {via} {
  set name [$via getName]
  if {![dict exists $::vias_seen $name]} {
    dict set ::vias_seen $name 1
    puts $::out "viadef\t$name\t[boxes_of [$via getBoxes]]"
  }
  return $name
}

# ---------------------------------------------------------------- nets
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set itr [odb::dbWirePathItr]
set nets 0
set shapes 0
foreach net [$block getNets] {
  set owner [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    set owner "#supply"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set s [$path_shape cget -shape]
        if {![meets [$s xMin] [$s yMin] [$s xMax] [$s yMax]]} {
          continue
        }
        incr shapes
        if {[$s isVia]} {
          set via [$s getTechVia]
          if {$via eq "NULL"} {
            error "track_shapes: a block via on net $owner"
          }
          # the shape is the via's bounding box; its origin is offset by the
          # lower left of the via's own shapes
          set x0 [tcl::mathfunc::min {*}[lmap b [$via getBoxes] {$b xMin}]]
          set y0 [tcl::mathfunc::min {*}[lmap b [$via getBoxes] {$b yMin}]]
          set x [expr {[$s xMin] - $x0}]
          set y [expr {[$s yMin] - $y0}]
          puts $out "via\t[via_def $via]\t$x\t$y\t$owner"
        } else {
          puts $out "shape\t[[$s getTechLayer] getName]\t[$s xMin]\t[$s yMin]\t[$s xMax]\t[$s yMax]\t$owner"
        }
      }
    }
    incr nets
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![meets [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
      }
      incr shapes
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        puts $out "via\t[via_def $via]\t$x\t$y\t$owner"
      } else {
        puts $out "shape\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t$owner"
      }
    }
  }
}

# ---------------------------------------------------------------- ports
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[meets [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        puts $out "shape\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t#port:[$bterm getName]"
      }
    }
  }
}

# ---------------------------------------------------------------- instances
set masters [dict create]
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {![meets [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
    continue
  }
  set master [$inst getMaster]
  set mname [$master getName]
  if {![dict exists $masters $mname]} {
    dict set masters $mname 1
    set line [list]
    foreach box [$master getObstructions] {
      if {![$box isVia]} {
        lappend line "obs [boxes_of [list $box]]"
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {![$box isVia]} {
            lappend line "pin:[$mterm getName] [boxes_of [list $box]]"
          }
        }
      }
    }
    puts $out "master\t$mname\t[join $line \t]"
  }
  lassign [$inst getOrigin] ox oy
  set pins [list]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "#none" : [$net getName]}]
  }
  puts $out "inst\t[$inst getName]\t$mname\t[$inst getOrient]\t$ox\t$oy\t[join $pins \t]"
}
close $out
puts "track_shapes: $nets routed nets read, $shapes shapes in the window"
