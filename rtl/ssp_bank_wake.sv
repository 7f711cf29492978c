// ============================================================================
// ssp_bank_wake.sv  --  Bank clock wake ahead of and after transfers
// ============================================================================

module ssp_bank_wake
  import ssp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] lane_transfer,
  input  logic [BANKS-1:0] transfer,
  output logic [BANKS-1:0] wake
);

  // The wake is high in the cycle that ends with the transfer edge, so the
  // bank's root gate passes that edge. It stays up three cycles more, until
  // the bank's own registered work flag covers the transfer.
  localparam logic [1:0] HOLD_CYCLES = 2'd3;

  logic [BANKS-1:0][1:0] hold_count;

  // Lane requests arrive late from the ring stop, so every other term is
  // gathered on one kept net and the lane terms join it at the last gate.
  (* keep *) logic [BANKS-1:0] early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (lane_transfer[bank] || transfer[bank]) begin
          hold_count[bank] <= HOLD_CYCLES;
        end else if (hold_count[bank] != 2'd0) begin
          hold_count[bank] <= hold_count[bank] - 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      early[bank] = transfer[bank] || (hold_count[bank] != 2'd0);
      wake[bank]  = lane_transfer[bank] || early[bank];
    end
  end

endmodule
