// ============================================================================
// ssp_reset_sync.sv  --  Reset synchronizer with scan bypass
// ============================================================================

module ssp_reset_sync #(
  parameter int OUTPUTS = 1
) (
  input  logic               clk,
  input  logic               rst_in_n,
  input  logic               scan_mode,
  output logic [OUTPUTS-1:0] rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // One second stage serves every output, so that all of them release at
  // the same edge.
  assign rst_out_n = scan_mode ? {OUTPUTS{rst_in_n}} : {OUTPUTS{stage2_n}};

endmodule
