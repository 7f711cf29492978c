// ============================================================================
// ssp_bank_wake.sv  --  Bank clock wake ahead of and after transfers
// ============================================================================

module ssp_bank_wake
  import ssp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] transfer_now,
  input  logic [BANKS-1:0] transfer_next,
  output logic [BANKS-1:0] wake
);

  // The wake stays up for three cycles after the last transfer, until the
  // bank's own registered work flag covers the transfer.
  localparam logic [1:0] HOLD_CYCLES = 2'd3;

  logic [BANKS-1:0][1:0] hold_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (transfer_now[bank]) begin
          hold_count[bank] <= HOLD_CYCLES;
        end else if (hold_count[bank] != 2'd0) begin
          hold_count[bank] <= hold_count[bank] - 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      wake[bank] = transfer_now[bank] || transfer_next[bank] || (hold_count[bank] != 2'd0);
    end
  end

endmodule
