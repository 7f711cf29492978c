# ============================================================================
# wire_edit.tcl  --  Replace the routing of named nets on a routed level
# ============================================================================
# A metal-only ECO for a router marker that the detailed router's later passes
# leave and that a new detailed route cannot clear without disturbing the
# rest of the layout (flow/variants.mk). Each net named in WIRE_EDIT_FILE gets
# the routing that the file gives, in the DEF's ROUTED syntax, in place of its
# own; no cell moves and every other wire is kept. The sign-off command's
# routing check and DRC deck judge the result.
#
# WIRE_DB         routed database (with its .sdc beside it)
# WIRE_EDIT_FILE  'net NAME' lines, each followed by that net's routing lines:
#                   LAYER ( X Y [EXT] ) ( X2 Y2 )      a wire, '*' repeats
#                   LAYER ( X Y ) VIA                  a via, LAYER its bottom
#                   LAYER ( X Y ) RECT ( DX1 DY1 DX2 DY2 )
#                 in database units; '#' starts a comment

source $::env(SCRIPTS_DIR)/load.tcl
set source_db $::env(WIRE_DB)
set edit_file $::env(WIRE_EDIT_FILE)
set report_file $::env(REPORTS_DIR)/6_wire_edit.rpt
foreach path [list $source_db [file rootname $source_db].sdc $edit_file] {
  if {![file exists $path]} {
    error "wire_edit: $path not found"
  }
}
read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ---------------------------------------------------------------- parse
set edits [dict create]
set current ""
set channel [open $edit_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  set num {(-?\d+)}
  set xy {(-?\d+|\*)}
  if {[regexp {^net\s+(\S+)$} $line -> name]} {
    set current $name
    dict set edits $current {}
  } elseif {$current eq ""} {
    error "wire_edit: $edit_file:${num}ber: routing before any 'net' line"
  } elseif {[regexp "^(\\S+) \\( ${num} ${num}(?: ${num})? \\) \\( ${xy} ${xy} \\)$" $line -> layer x1 y1 ext x2 y2]} {
    if {$x2 eq "*"} { set x2 $x1 }
    if {$y2 eq "*"} { set y2 $y1 }
    if {$x1 != $x2 && $y1 != $y2} {
      error "wire_edit: $edit_file:${num}ber: a wire is horizontal or vertical"
    }
    dict lappend edits $current [list wire $layer $x1 $y1 $ext $x2 $y2]
  } elseif {[regexp "^(\\S+) \\( ${num} ${num} \\) RECT \\( ${num} ${num} ${num} ${num} \\)$" $line -> layer x y a b c d]} {
    dict lappend edits $current [list rect $layer $x $y $a $b $c $d]
  } elseif {[regexp "^(\\S+) \\( ${num} ${num} \\) (\\S+)$" $line -> layer x y via]} {
    dict lappend edits $current [list via $layer $x $y $via]
  } else {
    error "wire_edit: $edit_file:${num}ber: unparsed line: $line"
  }
}
close $channel
if {[dict size $edits] == 0} {
  error "wire_edit: $edit_file names no net"
}

# ---------------------------------------------------------------- rewrite
proc tech_layer {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "wire_edit: no layer $name"
  }
  return $layer
}

set summary {}
dict for {name items} $edits {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "wire_edit: no net $name"
  }
  set old [$net getWire]
  if {$old ne "NULL"} {
    odb::dbWire_destroy $old
  }
  set drawn 0
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    switch [lindex $item 0] {
      wire {
        lassign $item kind layer x1 y1 ext x2 y2
        $encoder newPath [tech_layer $layer] ROUTED
        if {$ext ne ""} {
          $encoder addPoint $x1 $y1 $ext
        } else {
          $encoder addPoint $x1 $y1
        }
        $encoder addPoint $x2 $y2
        incr drawn [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      }
      via {
        lassign $item kind layer x y via_name
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
          error "wire_edit: no via $via_name"
        }
        $encoder newPath [tech_layer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
      rect {
        lassign $item kind layer x y a b c d
        $encoder newPath [tech_layer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addRect $a $b $c $d
      }
    }
  }
  $encoder end
  lappend summary [format "%s: %d shapes, %.3f um of wire between via centres" $name [llength $items] \
    [expr {$drawn / double([$block getDbUnitsPerMicron])}]]
}

# ---------------------------------------------------------------- result
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $source_db].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force [file rootname $source_db].sdc $::env(RESULTS_DIR)/6_final.sdc
set channel [open $report_file w]
puts $channel "source     $source_db"
puts $channel "edit file  $edit_file"
foreach line $summary {
  puts $channel $line
}
close $channel
puts [join $summary \n]
