# ============================================================================
# floorplan_macros.tcl  --  Macro placement from the floorplan generator
# ============================================================================

source $::env(OBJECTS_DIR)/floorplan/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
