// ============================================================================
// ssp_tb_pkg.sv  --  Bench variables read by the memory and sensor models
// ============================================================================

package ssp_tb_pkg;

  // ---------------------------------------------------------------- victim-state parity injection
  // A read of vstate_corrupt_addr by a model instance whose path contains the
  // match string returns the word with vstate_corrupt_bit flipped, once. The
  // model sets the match string back to "" after it has flipped the bit.
  string       vstate_corrupt_match = "";
  int          vstate_corrupt_addr  = 0;
  int          vstate_corrupt_bit   = 0;

  // ---------------------------------------------------------------- thermal sensor
  logic [9:0]  tsensor_temp_code    = 10'd0;

endpackage
