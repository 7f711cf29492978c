// ============================================================================
// ssp_inject_queues.sv  --  Inject queues steered by shortest path
// ============================================================================

module ssp_inject_queues #(
  parameter int WIDTH = 39,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             queue_clk,
  input  logic             rst_n,
  input  logic             cfg_enable,
  input  logic [2:0]       stop_id,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [2:0]       in_dest,
  input  logic [WIDTH-1:0] in_data,

  input  logic             pop_cw,
  output logic             waiting_cw,
  output logic [WIDTH-1:0] head_cw,
  input  logic             pop_ccw,
  output logic             waiting_ccw,
  output logic [WIDTH-1:0] head_ccw,

  output logic             busy
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic clockwise;
  logic accept;
  logic push_cw;
  logic push_ccw;

  ssp_route_choice u_route (
    .stop_id   (stop_id),
    .dest      (in_dest),
    .clockwise (clockwise)
  );

  assign accept   = in_valid && in_ready;
  assign push_cw  = accept && clockwise;
  assign push_ccw = accept && !clockwise;

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0]   store_cw  [DEPTH];
  logic [WIDTH-1:0]   store_ccw [DEPTH];
  logic [PTR_W-1:0]   write_cw;
  logic [PTR_W-1:0]   write_ccw;
  logic [PTR_W-1:0]   read_cw;
  logic [PTR_W-1:0]   read_ccw;
  logic [COUNT_W-1:0] count_cw;
  logic [COUNT_W-1:0] count_ccw;
  logic               full_cw_next;
  logic               full_ccw_next;

  // An accepted word is written into both queues and only the chosen one
  // moves its write pointer. The other copy lands in a free entry and is
  // never read, which keeps the destination out of the write enables.
  always_ff @(posedge queue_clk) begin
    if (accept) begin
      store_cw[write_cw]   <= in_data;
      store_ccw[write_ccw] <= in_data;
    end
  end

  assign full_cw_next  = (count_cw == COUNT_W'(DEPTH - 1)) && push_cw && !pop_cw
                      || (count_cw == COUNT_W'(DEPTH)) && !pop_cw;
  assign full_ccw_next = (count_ccw == COUNT_W'(DEPTH - 1)) && push_ccw && !pop_ccw
                      || (count_ccw == COUNT_W'(DEPTH)) && !pop_ccw;

  // pointers, occupancy and waiting flags
  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      write_cw    <= '0;
      write_ccw   <= '0;
      read_cw     <= '0;
      read_ccw    <= '0;
      count_cw    <= '0;
      count_ccw   <= '0;
      waiting_cw  <= 1'b0;
      waiting_ccw <= 1'b0;
    end else begin
      write_cw    <= write_cw + PTR_W'(push_cw);
      write_ccw   <= write_ccw + PTR_W'(push_ccw);
      read_cw     <= read_cw + PTR_W'(pop_cw);
      read_ccw    <= read_ccw + PTR_W'(pop_ccw);
      count_cw    <= count_cw + COUNT_W'(push_cw) - COUNT_W'(pop_cw);
      count_ccw   <= count_ccw + COUNT_W'(push_ccw) - COUNT_W'(pop_ccw);
      waiting_cw  <= push_cw || waiting_cw && !((count_cw == COUNT_W'(1)) && pop_cw);
      waiting_ccw <= push_ccw || waiting_ccw && !((count_ccw == COUNT_W'(1)) && pop_ccw);
    end
  end

  assign head_cw  = store_cw[read_cw];
  assign head_ccw = store_ccw[read_ccw];
  assign busy     = waiting_cw || waiting_ccw;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is high only while both queues have room, so it never waits on the
  // destination, and only while the stop is enabled, because the stop number
  // may be in change and would steer a flit away from the others of its
  // stream. It is registered from next cycle's occupancy on the root clock,
  // and low in reset so that nothing is taken while the queues are cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= cfg_enable && !full_cw_next && !full_ccw_next;
    end
  end

endmodule
