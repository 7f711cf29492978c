# ============================================================================
# global_place_post.tcl  --  Scan stitching and constraint checks after placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/scripts/check_constraints.tcl
