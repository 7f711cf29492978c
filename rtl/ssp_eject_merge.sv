// ============================================================================
// ssp_eject_merge.sv  --  Eject buffers of both directions, merged by age
// ============================================================================

/* verilator lint_off PINCONNECTEMPTY */

module ssp_eject_merge #(
  parameter int WIDTH = 39,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push_cw,
  input  logic [WIDTH-1:0] data_cw,
  output logic             full_cw,
  input  logic             push_ccw,
  input  logic [WIDTH-1:0] data_ccw,
  output logic             full_ccw,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             busy
);

  localparam int ORDER_DEPTH = 2 * DEPTH;
  localparam int ORDER_PTR_W = $clog2(ORDER_DEPTH);

  logic             empty_cw;
  logic             empty_ccw;
  logic [WIDTH-1:0] head_cw;
  logic [WIDTH-1:0] head_ccw;
  logic             pop_cw;
  logic             pop_ccw;
  logic             accept_cw;
  logic             accept_ccw;

  assign accept_cw  = push_cw && !full_cw;
  assign accept_ccw = push_ccw && !full_ccw;

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------

  ssp_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_buffer_cw (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (accept_cw),
    .push_data (data_cw),
    .pop       (pop_cw),
    .head      (head_cw),
    .empty     (empty_cw),
    .full      (full_cw),
    .count     ()
  );

  ssp_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_buffer_ccw (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (accept_ccw),
    .push_data (data_ccw),
    .pop       (pop_ccw),
    .head      (head_ccw),
    .empty     (empty_ccw),
    .full      (full_ccw),
    .count     ()
  );

  // --------------------------------------------------------------------------
  // Arrival order
  // --------------------------------------------------------------------------

  // One bit per buffered entry in arrival order (1 = counter-clockwise buffer).
  // A clockwise and a counter-clockwise eject in the same cycle are entered
  // clockwise first. The pointers wrap naturally, so DEPTH is a power of two.
  logic                   order [ORDER_DEPTH];
  logic [ORDER_PTR_W-1:0] order_read;
  logic [ORDER_PTR_W-1:0] order_write;
  logic                   order_head;

  assign order_head = order[order_read];
  assign out_valid  = !empty_cw || !empty_ccw;
  assign out_data   = order_head ? head_ccw : head_cw;
  assign pop_cw     = out_valid && out_ready && !order_head;
  assign pop_ccw    = out_valid && out_ready && order_head;
  assign busy       = out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read  <= '0;
      order_write <= '0;
    end else begin
      if (out_valid && out_ready) begin
        order_read <= order_read + 1'b1;
      end
      order_write <= order_write + {{(ORDER_PTR_W-1){1'b0}}, accept_cw}
                                 + {{(ORDER_PTR_W-1){1'b0}}, accept_ccw};
    end
  end

  always_ff @(posedge clk) begin
    if (accept_cw) begin
      order[order_write] <= 1'b0;
    end
    if (accept_ccw) begin
      order[accept_cw ? order_write + 1'b1 : order_write] <= 1'b1;
    end
  end

endmodule
