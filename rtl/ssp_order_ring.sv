// ============================================================================
// ssp_order_ring.sv  --  In-order ring with one pointer per stage
// ============================================================================

// Items pass every stage in push order, so one store serves all stages.
// Stage 0 holds items from its pointer up to the tail, stage k those from its
// pointer up to the pointer of stage k-1. Advancing a stage moves its oldest
// item to the next stage; advancing the last stage frees the place.

module ssp_order_ring #(
  parameter  int DEPTH   = 32,
  parameter  int WIDTH   = 5,
  parameter  int STAGES  = 3,
  localparam int INDEX_W = $clog2(DEPTH)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic [STAGES-1:0]            advance,
  output logic [STAGES-1:0][WIDTH-1:0] head,
  output logic [STAGES-1:0]            filled
);

  // pointer = {lap, index}; equal pointers mean an empty stage
  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [INDEX_W:0]            tail;
  logic [STAGES-1:0][INDEX_W:0] stage_pointer;

  function automatic logic [INDEX_W:0] next_pointer(input logic [INDEX_W:0] pointer);
    if (pointer[INDEX_W-1:0] == INDEX_W'(DEPTH - 1)) begin
      return {!pointer[INDEX_W], INDEX_W'(0)};
    end
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (push) begin
      tail <= next_pointer(tail);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[tail[INDEX_W-1:0]] <= push_data;
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [INDEX_W:0] upper;

    if (stage == 0) begin : g_first
      assign upper = tail;
    end else begin : g_next
      assign upper = stage_pointer[stage-1];
    end

    assign filled[stage] = (stage_pointer[stage] != upper);
    assign head[stage]   = store[stage_pointer[stage][INDEX_W-1:0]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_pointer[stage] <= '0;
      end else if (advance[stage]) begin
        stage_pointer[stage] <= next_pointer(stage_pointer[stage]);
      end
    end
  end

endmodule
