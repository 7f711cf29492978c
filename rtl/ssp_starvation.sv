// ============================================================================
// ssp_starvation.sv  --  Inject starvation counter for one ring
// ============================================================================

module ssp_starvation (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       demand,
  input  logic       injected,
  input  logic [7:0] starve_count,
  output logic       starved
);

  logic [8:0] waited;

  // consecutive cycles in which the queue head waited
  always_ff @(posedge clk) begin
    if (!rst_n || !demand || injected) begin
      waited <= '0;
    end else if (waited != '1) begin
      waited <= waited + 1'b1;
    end
  end

  assign starved = (waited > {1'b0, starve_count});

endmodule
