// ============================================================================
// ssp_head_fifo.sv  --  FIFO with a registered head
// ============================================================================

module ssp_head_fifo #(
  parameter  int WIDTH   = 8,
  parameter  int DEPTH   = 3,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               valid,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  // The head is a register, so its readers see clock-to-output only and pop
  // reaches no more than the load enables. The caller never pushes into a
  // full FIFO unless it pops in the same cycle.
  localparam int TAIL    = DEPTH - 1;
  localparam int PTR_W   = (TAIL > 1) ? $clog2(TAIL) : 1;
  localparam int TAIL_W  = $clog2(TAIL + 1);

  logic [WIDTH-1:0]  store [TAIL];
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W-1:0]  write_ptr;
  logic [TAIL_W-1:0] tail_count;

  logic head_free;
  logic tail_empty;
  logic tail_push;
  logic tail_pop;

  assign head_free  = !valid || pop;
  assign tail_empty = (tail_count == '0);
  assign tail_push  = push && !(head_free && tail_empty);
  assign tail_pop   = head_free && !tail_empty;

  // ---------------------------------------------------------------- head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (head_free) begin
      valid <= push || !tail_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (!tail_empty) begin
        head <= store[read_ptr];
      end else if (push) begin
        head <= push_data;
      end
    end
  end

  // ---------------------------------------------------------------- tail places
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr   <= '0;
      write_ptr  <= '0;
      tail_count <= '0;
    end else begin
      if (tail_push) begin
        write_ptr <= (write_ptr == PTR_W'(TAIL - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (tail_pop) begin
        read_ptr <= (read_ptr == PTR_W'(TAIL - 1)) ? '0 : read_ptr + 1'b1;
      end
      tail_count <= tail_count + TAIL_W'(tail_push) - TAIL_W'(tail_pop);
    end
  end

  // The place at write_ptr is free whenever push is allowed, so it is written
  // on every push and only the pointer waits for pop.
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= push_data;
    end
  end

  // ---------------------------------------------------------------- occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(valid && pop);
    end
  end

endmodule
