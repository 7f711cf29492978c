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

  // ---------------------------------------------------------------- bank SRAM clocks
  // Every SRAM model inside u_bank0 to u_bank3 counts itself and its clock
  // edges under its bank's index. Models outside a bank leave both alone.
  int          sram_models [4]      = '{0, 0, 0, 0};
  int          sram_edges  [4]      = '{0, 0, 0, 0};

  // Index of the bank named in an instance path, or -1. The digit after
  // "u_bank" is taken, so flattened names such as u_bank2.u_u_lbuf1.u_mem
  // and escaped names are found as well.
  function automatic int sram_bank(input string path);
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
        return path[i + 6] - "0";
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------- thermal sensor
  logic [9:0]  tsensor_temp_code    = 10'd0;

endpackage
