// ============================================================================
// ssp_eject_merge.sv  --  Eject buffers of both directions, merged by age
// ============================================================================

module ssp_eject_merge #(
  parameter int WIDTH = 39,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             queue_clk,
  input  logic             rst_n,

  input  logic             capture_cw,
  input  logic             push_cw,
  input  logic [WIDTH-1:0] data_cw,
  output logic             full_cw,
  input  logic             capture_ccw,
  input  logic             push_ccw,
  input  logic [WIDTH-1:0] data_ccw,
  output logic             full_ccw,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             busy
);

  localparam int PTR_W       = $clog2(DEPTH);
  localparam int COUNT_W     = $clog2(DEPTH + 1);
  localparam int ORDER_DEPTH = 2 * DEPTH;
  localparam int ORDER_PTR_W = $clog2(ORDER_DEPTH);

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0]   store_cw  [DEPTH];
  logic [WIDTH-1:0]   store_ccw [DEPTH];
  logic [PTR_W-1:0]   write_cw;
  logic [PTR_W-1:0]   write_ccw;
  logic [PTR_W-1:0]   read_cw;
  logic [PTR_W-1:0]   read_ccw;
  logic [COUNT_W-1:0] count_cw;
  logic [COUNT_W-1:0] count_ccw;
  logic               empty_cw;
  logic               empty_ccw;

  logic accept_cw;
  logic accept_ccw;
  logic bypass_cw;
  logic bypass_ccw;
  logic enter_cw;
  logic enter_ccw;
  logic pop_cw;
  logic pop_ccw;

  // An accepted eject enters its buffer unless it goes straight to the
  // output register.
  assign accept_cw  = push_cw && !full_cw;
  assign accept_ccw = push_ccw && !full_ccw;
  assign enter_cw   = accept_cw && !bypass_cw;
  assign enter_ccw  = accept_ccw && !bypass_ccw;

  // The free entry at the write pointer is loaded whenever a slot for this
  // stop is in the ring-in register, so the write enable does not wait for
  // the eject decision. Only an accepted eject moves the pointer.
  always_ff @(posedge queue_clk) begin
    if (capture_cw && !full_cw) begin
      store_cw[write_cw] <= data_cw;
    end
    if (capture_ccw && !full_ccw) begin
      store_ccw[write_ccw] <= data_ccw;
    end
  end

  // pointers and buffer occupancy
  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      write_cw  <= '0;
      write_ccw <= '0;
      read_cw   <= '0;
      read_ccw  <= '0;
      count_cw  <= '0;
      count_ccw <= '0;
      empty_cw  <= 1'b1;
      empty_ccw <= 1'b1;
    end else begin
      write_cw  <= write_cw + PTR_W'(enter_cw);
      write_ccw <= write_ccw + PTR_W'(enter_ccw);
      read_cw   <= read_cw + PTR_W'(pop_cw);
      read_ccw  <= read_ccw + PTR_W'(pop_ccw);
      count_cw  <= count_cw + COUNT_W'(enter_cw) - COUNT_W'(pop_cw);
      count_ccw <= count_ccw + COUNT_W'(enter_ccw) - COUNT_W'(pop_ccw);
      empty_cw  <= (count_cw == COUNT_W'(1)) && pop_cw && !enter_cw
                || empty_cw && !enter_cw;
      empty_ccw <= (count_ccw == COUNT_W'(1)) && pop_ccw && !enter_ccw
                || empty_ccw && !enter_ccw;
    end
  end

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
  logic                   buffered;
  logic                   load;
  logic                   pop;

  assign order_head = order[order_read];
  assign buffered   = !empty_cw || !empty_ccw;
  assign pop        = load && buffered;
  assign pop_cw     = pop && !order_head;
  assign pop_ccw    = pop && order_head;
  assign busy       = buffered;

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      order_read  <= '0;
      order_write <= '0;
    end else begin
      order_read  <= order_read + ORDER_PTR_W'(pop);
      order_write <= order_write + ORDER_PTR_W'(enter_cw) + ORDER_PTR_W'(enter_ccw);
    end
  end

  always_ff @(posedge queue_clk) begin
    if (enter_cw) begin
      order[order_write] <= 1'b0;
    end
    if (enter_ccw) begin
      order[enter_cw ? order_write + 1'b1 : order_write] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The port word comes straight from this register. It is loaded whenever
  // it is empty or being taken, with the oldest buffer head or, when both
  // buffers are empty, with this cycle's eject (clockwise first). The bypass
  // lets an eject reach the port in the next cycle, as it did from the buffer
  // head. The register is on the root clock because it drives the ports.
  logic             arriving;
  logic             out_ccw;
  logic [WIDTH-1:0] next_word;

  assign load       = !out_valid || out_ready;
  assign arriving   = accept_cw || accept_ccw;
  assign bypass_cw  = load && !buffered && accept_cw;
  assign bypass_ccw = load && !buffered && !accept_cw && accept_ccw;

  always_comb begin
    if (buffered) begin
      next_word = order_head ? store_ccw[read_ccw] : store_cw[read_cw];
    end else if (accept_cw) begin
      next_word = data_cw;
    end else begin
      next_word = data_ccw;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_ccw   <= 1'b0;
    end else if (load) begin
      out_valid <= buffered || arriving;
      out_ccw   <= buffered ? order_head : !accept_cw;
    end
  end

  always_ff @(posedge clk) begin
    if (load && (buffered || arriving)) begin
      out_data <= next_word;
    end
  end

  // --------------------------------------------------------------------------
  // Room per direction
  // --------------------------------------------------------------------------

  // A direction holds DEPTH words in all, counting the output register when
  // the word there came from it. The counts are on the root clock because the
  // output register can be taken while the buffer clock is stopped.
  logic [COUNT_W-1:0] held_cw;
  logic [COUNT_W-1:0] held_ccw;
  logic               taken;
  logic               taken_cw;
  logic               taken_ccw;

  assign taken     = out_valid && out_ready;
  assign taken_cw  = taken && !out_ccw;
  assign taken_ccw = taken && out_ccw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_cw  <= '0;
      held_ccw <= '0;
      full_cw  <= 1'b0;
      full_ccw <= 1'b0;
    end else begin
      held_cw  <= held_cw + COUNT_W'(accept_cw) - COUNT_W'(taken_cw);
      held_ccw <= held_ccw + COUNT_W'(accept_ccw) - COUNT_W'(taken_ccw);
      full_cw  <= (held_cw == COUNT_W'(DEPTH - 1)) && accept_cw && !taken_cw
               || full_cw && !taken_cw;
      full_ccw <= (held_ccw == COUNT_W'(DEPTH - 1)) && accept_ccw && !taken_ccw
               || full_ccw && !taken_ccw;
    end
  end

endmodule
