// ============================================================================
// ssp_ack_inject.sv  --  Acknowledge queue and inject ring choice
// ============================================================================

module ssp_ack_inject (
  input  logic       clk,
  input  logic       queue_clk,
  input  logic       rst_n,
  input  logic [2:0] stop_id,

  input  logic       lane0_valid,
  input  logic [2:0] lane0_dest,
  input  logic [1:0] lane0_kind,
  input  logic [3:0] lane0_tid,
  input  logic       lane1_valid,
  input  logic [2:0] lane1_dest,
  input  logic [1:0] lane1_kind,
  input  logic [3:0] lane1_tid,

  input  logic       free_cw,
  input  logic       free_ccw,
  output logic       inject_cw,
  output logic [2:0] dest_cw,
  output logic [7:0] payload_cw,
  output logic       inject_ccw,
  output logic [2:0] dest_ccw,
  output logic [7:0] payload_ccw,

  output logic       demand_cw,
  output logic       demand_ccw,
  output logic       queue_empty,
  output logic       busy,
  output logic [1:0] dropped
);

  localparam int DEPTH   = 32;
  localparam int PTR_W   = 5;
  localparam int COUNT_W = 6;

  typedef struct packed {
    logic [2:0] dest;
    logic [1:0] kind;
    logic [3:0] tid;
  } ack_t;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  ack_t               store [DEPTH];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [COUNT_W-1:0] count;

  ack_t queue0;
  ack_t queue1;
  ack_t lane0;
  ack_t lane1;

  assign queue0 = store[read_ptr];
  assign queue1 = store[read_ptr + 1'b1];
  assign lane0  = {lane0_dest, lane0_kind, lane0_tid};
  assign lane1  = {lane1_dest, lane1_kind, lane1_tid};

  logic queued_one;
  logic queued_two;

  assign queued_one = (count != '0);
  assign queued_two = (count > COUNT_W'(1));
  assign busy       = queued_one;

  // --------------------------------------------------------------------------
  // Candidates in age order
  // --------------------------------------------------------------------------

  // The queue holds the oldest acknowledges, then lane 0, then lane 1.
  logic first_valid;
  ack_t first;
  logic second_valid;
  ack_t second;
  logic lane0_first;
  logic lane1_first;
  logic lane0_second;
  logic lane1_second;

  assign lane0_first  = !queued_one && lane0_valid;
  assign lane1_first  = !queued_one && !lane0_valid && lane1_valid;
  assign lane0_second = queued_one && !queued_two && lane0_valid;
  assign lane1_second = (queued_one && !queued_two && !lane0_valid && lane1_valid)
                     || (!queued_one && lane0_valid && lane1_valid);

  assign first_valid  = queued_one || lane0_valid || lane1_valid;
  assign first        = queued_one ? queue0 : (lane0_valid ? lane0 : lane1);
  assign second_valid = queued_two || lane0_second || lane1_second;
  assign second       = queued_two ? queue1 : (lane0_second ? lane0 : lane1);

  // --------------------------------------------------------------------------
  // Ring choice
  // --------------------------------------------------------------------------

  logic first_prefers_cw;
  logic head_prefers_cw;
  logic first_on_cw;
  logic first_on_ccw;
  logic second_on_cw;
  logic second_on_ccw;
  logic first_placed;
  logic second_placed;

  ssp_route_choice u_route_first (
    .stop_id   (stop_id),
    .dest      (first.dest),
    .clockwise (first_prefers_cw)
  );

  ssp_route_choice u_route_head (
    .stop_id   (stop_id),
    .dest      (queue0.dest),
    .clockwise (head_prefers_cw)
  );

  // The oldest candidate takes its preferred ring when that slot is free, else
  // the other ring. The next candidate takes the ring that is left.
  assign first_on_cw   = first_valid && free_cw && (first_prefers_cw || !free_ccw);
  assign first_on_ccw  = first_valid && free_ccw && (!first_prefers_cw || !free_cw);
  assign second_on_cw  = second_valid && first_on_ccw && free_cw;
  assign second_on_ccw = second_valid && first_on_cw && free_ccw;
  assign first_placed  = first_on_cw || first_on_ccw;
  assign second_placed = second_on_cw || second_on_ccw;

  ack_t ack_cw;
  ack_t ack_ccw;

  assign inject_cw   = first_on_cw || second_on_cw;
  assign inject_ccw  = first_on_ccw || second_on_ccw;
  assign ack_cw      = first_on_cw ? first : second;
  assign ack_ccw     = first_on_ccw ? first : second;
  assign dest_cw     = ack_cw.dest;
  assign dest_ccw    = ack_ccw.dest;
  assign payload_cw  = {2'b00, ack_cw.tid, ack_cw.kind};
  assign payload_ccw = {2'b00, ack_ccw.tid, ack_ccw.kind};

  // starvation is judged on the queue head and its preferred ring
  assign demand_cw  = queued_one && head_prefers_cw;
  assign demand_ccw = queued_one && !head_prefers_cw;

  // --------------------------------------------------------------------------
  // Pops and pushes
  // --------------------------------------------------------------------------

  logic               lane0_placed;
  logic               lane1_placed;
  logic               want0;
  logic               want1;
  logic               write0;
  logic               write1;
  logic [1:0]         pops;
  logic [COUNT_W-1:0] space;
  logic [COUNT_W-1:0] count_next;

  assign lane0_placed = (lane0_first && first_placed) || (lane0_second && second_placed);
  assign lane1_placed = (lane1_first && first_placed) || (lane1_second && second_placed);

  assign pops = {1'b0, queued_one && first_placed} + {1'b0, queued_two && second_placed};

  // Room is judged from the occupancy at the start of the cycle, without
  // credit for this cycle's pops, to keep the placement out of the compare.
  assign space  = COUNT_W'(DEPTH) - count;
  assign want0  = lane0_valid && !lane0_placed;
  assign want1  = lane1_valid && !lane1_placed;
  assign write0 = want0 && (space != '0);
  assign write1 = want1 && (space > COUNT_W'(write0));

  assign dropped    = {want1 && !write1, want0 && !write0};
  assign count_next = count - COUNT_W'(pops) + COUNT_W'(write0) + COUNT_W'(write1);

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      read_ptr  <= read_ptr + PTR_W'(pops);
      write_ptr <= write_ptr + PTR_W'(write0) + PTR_W'(write1);
      count     <= count_next;
    end
  end

  // The entries at the write pointer and the one after it are free whenever
  // the space allows, so they are loaded from the lanes without waiting for
  // the ring placement. The placement only picks the word for the first entry
  // and moves the pointer.
  ack_t first_write;
  logic lane_present;

  assign lane_present = lane0_valid || lane1_valid;
  assign first_write  = want0 ? lane0 : lane1;

  always_ff @(posedge queue_clk) begin
    if (lane_present && (space != '0)) begin
      store[write_ptr] <= first_write;
    end
    if (lane1_valid && (space > COUNT_W'(1))) begin
      store[write_ptr + 1'b1] <= lane1;
    end
  end

  // --------------------------------------------------------------------------
  // Queue empty flag
  // --------------------------------------------------------------------------

  // on the free-running clock because it leaves the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_empty <= 1'b1;
    end else begin
      queue_empty <= (count_next == '0);
    end
  end

endmodule
