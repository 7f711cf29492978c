// ============================================================================
// fakeregfile_64x64.v  --  Behavioural model, 64x64 two-clock register file
// ============================================================================

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  // Icarus takes a package variable as an assignment target only when it is
  // imported.
  import ssp_tb_pkg::*;

  reg [63:0] mem [0:63];

  // ---------------------------------------------------------------- clock edge count
  // Both clocks come from the bank's gated clock, so the read clock alone is
  // counted.
  int bank;

  initial begin
    bank = sram_bank($sformatf("%m"));
    if (bank >= 0) begin
      sram_models[bank] = sram_models[bank] + 1;
    end
  end

  always @(posedge rclk) begin
    if (bank >= 0) begin
      sram_edges[bank] = sram_edges[bank] + 1;
    end
  end

  // ---------------------------------------------------------------- ports
  // read port, data one cycle after the enable is sampled
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // write port, bit mask high = write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
