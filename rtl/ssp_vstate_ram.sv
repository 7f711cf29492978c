// ============================================================================
// ssp_vstate_ram.sv  --  Victim-state RAM wrapper
// ============================================================================

module ssp_vstate_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  fakeram7_256x34 u_mem (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
