// ============================================================================
// ssp_event_counters.sv  --  Saturating event counters with write clear
// ============================================================================

module ssp_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk_phase,

  input  logic [3:0]  inc_accept,
  input  logic [3:0]  inc_retry,
  input  logic [3:0]  inc_parity,
  input  logic [3:0]  inc_protocol,
  input  logic [1:0]  inc_reservation,
  input  logic [4:0]  clear,

  output logic [31:0] count_accept,
  output logic [31:0] count_retry,
  output logic [31:0] count_parity,
  output logic [31:0] count_protocol,
  output logic [31:0] count_reservation
);

  localparam int COUNTERS = 5;

  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][3:0]  increment_q;
  logic [COUNTERS-1:0][3:0]  increment_last;
  logic [COUNTERS-1:0][4:0]  kept;
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][31:0] sum;
  logic [COUNTERS-1:0]       carry;
  logic [COUNTERS-1:0]       clear_now;

  assign increment[0] = inc_accept;
  assign increment[1] = inc_retry;
  assign increment[2] = inc_parity;
  assign increment[3] = inc_protocol;
  assign increment[4] = {2'b00, inc_reservation};

  // ---------------------------------------------------------------- event stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q    <= '0;
      increment_last <= '0;
    end else begin
      increment_q    <= increment;
      increment_last <= increment_q;
    end
  end

  // ---------------------------------------------------------------- counters
  // A clear request is an aclk register held for a whole aclk period. It acts
  // in the first clk cycle of that period only, so a counter clears once.
  // That is one clk edge after the aclk edge at which a read samples the
  // count, so the cleared counter keeps the increments of both edges.
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      {carry[index], sum[index]} = {1'b0, count[index]} + {29'd0, increment_q[index]};
      kept[index]      = {1'b0, increment_last[index]} + {1'b0, increment_q[index]};
      clear_now[index] = clear[index] && !aclk_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (clear_now[index]) begin
          count[index] <= {27'd0, kept[index]};
        end else if (increment_q[index] != 4'd0) begin
          count[index] <= carry[index] ? 32'hFFFF_FFFF : sum[index];
        end
      end
    end
  end

  assign count_accept      = count[0];
  assign count_retry       = count[1];
  assign count_parity      = count[2];
  assign count_protocol    = count[3];
  assign count_reservation = count[4];

endmodule
