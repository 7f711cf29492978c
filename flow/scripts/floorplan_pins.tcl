# ============================================================================
# floorplan_pins.tcl  --  Pins from the level's floorplan generator
# ============================================================================

# The generator reads a copy of the database and writes plain place_pin and
# place_macro commands, which stay in the build folder for review.
set plan_dir $::env(OBJECTS_DIR)/floorplan
file mkdir $plan_dir
write_db $plan_dir/die.odb
exec openroad -python -exit $::env(FLOORPLAN_PLAN) $plan_dir/die.odb $plan_dir >@ stdout 2>@ stderr
source $plan_dir/pins.tcl
