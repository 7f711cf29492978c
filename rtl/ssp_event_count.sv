// ============================================================================
// ssp_event_count.sv  --  Event pulses folded into a per-cycle count
// ============================================================================

module ssp_event_count #(
  parameter int EVENTS = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EVENTS-1:0] events,
  output logic [1:0]        count
);

  logic [EVENTS-1:0] events_q;
  logic [3:0]        backlog;
  logic [4:0]        total;
  logic [1:0]        count_next;
  logic [4:0]        rest;

  // events are registered first to keep the adder out of the slot decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  // events beyond three in one cycle are carried into later cycles
  always_comb begin
    total = {1'b0, backlog};
    for (int index = 0; index < EVENTS; index++) begin
      total = total + {4'd0, events_q[index]};
    end
  end

  assign count_next = (total > 5'd3) ? 2'd3 : total[1:0];
  assign rest       = total - {3'd0, count_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
      count   <= '0;
    end else begin
      backlog <= (rest > 5'd15) ? 4'd15 : rest[3:0];
      count   <= count_next;
    end
  end

endmodule
