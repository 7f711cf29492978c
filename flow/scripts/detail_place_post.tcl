# ============================================================================
# detail_place_post.tcl  --  Supply pins of cells added since the grid
# ============================================================================

# Port buffers, repair buffers and scan inverters came after the power
# grid; the grid's connection rules, kept in the database, take them in.
global_connect
