// ============================================================================
// ssp_reset_sync.sv  --  Reset synchronizer with scan bypass
// ============================================================================

module ssp_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst_out_n
);

  logic              stage1_n;
  logic [COPIES-1:0] stage2_n;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
    end
  end

  // Each copy of the second stage drives one group of loads and is placed
  // beside it; keep stops synthesis from merging the copies.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_stage2
    (* keep *)
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage2_n[copy] <= 1'b0;
      end else begin
        stage2_n[copy] <= stage1_n;
      end
    end
  end

  // scan controls the reset directly from the pin
  assign rst_out_n = scan_mode ? {COPIES{rst_in_n}} : stage2_n;

endmodule
