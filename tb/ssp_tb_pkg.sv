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

  // ---------------------------------------------------------------- stall table
  // Cycles of the measurement window by stream and cause. The ring agent
  // fills the rows seen at the ports, and the stall probe, when it is built
  // in, the rows of the streams between the ring stop and the top. Both
  // count rising clock edges from time 0 and count a cycle while that number
  // lies from stall_first to stall_last.
  // Rows of the ring streams take one row per direction, clockwise first.
  localparam int STALL_ROWS     = 11;
  localparam int STALL_CAUSES   = 8;

  localparam int ROW_EJECT      = 0;
  localparam int ROW_INJECT     = 2;
  localparam int ROW_RING_IN    = 4;
  localparam int ROW_RING_OUT   = 6;
  localparam int ROW_LLC_REQ    = 8;
  localparam int ROW_LLC_WR     = 9;
  localparam int ROW_LLC_RD     = 10;

  localparam int CAUSE_MOVED    = 0;
  localparam int CAUSE_HELD     = 1;
  localparam int CAUSE_SLOT     = 2;
  localparam int CAUSE_LAPPED   = 3;
  localparam int CAUSE_PORT     = 4;
  localparam int CAUSE_CREDIT   = 5;
  localparam int CAUSE_FLIGHT   = 6;
  localparam int CAUSE_IDLE     = 7;

  int          stall_first          = 1 << 30;
  int          stall_last           = -1;
  int          stall_count [STALL_ROWS][STALL_CAUSES];
  bit          stall_probe_built    = 0;

  // write flits for this stop that went round the ring and are still on it
  int          flits_lapping        = 0;

  // line-buffer port conflicts of the four banks, from the probe
  int          buffer_write_waits   = 0;
  int          buffer_read_waits    = 0;

  // requests that the banks decided while their pending table had no free
  // entry, so that they were retried for a full table, from the probe over
  // the whole run
  int          table_full_retries   = 0;

  function automatic bit stall_counted(input int cycle);
    return cycle >= stall_first && cycle <= stall_last;
  endfunction

endpackage
