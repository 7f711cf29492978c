// ============================================================================
// ssp_snoop_pool.sv  --  Bounced snoop pool, per-line queues, replay
// ============================================================================

module ssp_snoop_pool
  import ssp_pkg::*;
#(
  parameter  int PT_DEPTH = 32,
  localparam int ENTRY_W  = $clog2(PT_DEPTH),
  localparam int POOL     = 16,
  localparam int POOL_W   = $clog2(POOL)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // bounced snoops in, replays out
  input  logic                            snp_in_valid,
  output logic                            snp_in_ready,
  input  logic [SW_W-1:0]                 snp_in,
  output logic                            snp_out_valid,
  input  logic                            snp_out_ready,
  output logic [SW_W-1:0]                 snp_out,

  // table state
  input  logic [PT_DEPTH-1:0]             entry_valid,
  input  logic [PT_DEPTH-1:0]             entry_retired,
  input  logic [PT_DEPTH-1:0][LINE_W-1:0] entry_line,
  output logic [PT_DEPTH-1:0]             queue_empty,
  output logic [PT_DEPTH-1:0]             snoop_hold,

  output logic                            busy
);

  // ================================================================ storage
  logic [POOL-1:0]             pool_used;
  logic [POOL-1:0][SW_W-1:0]   pool_word;
  logic [POOL-1:0][POOL_W-1:0] pool_next;
  logic [POOL_W:0]             free_count;

  logic [PT_DEPTH-1:0]              queue_filled;
  logic [PT_DEPTH-1:0][POOL_W-1:0]  queue_head;
  logic [PT_DEPTH-1:0][POOL_W-1:0]  queue_tail;

  // ================================================================ arrival
  logic              take;
  logic              alloc_found;
  logic [POOL_W-1:0] alloc_index;

  ssp_first_set #(.WIDTH(POOL)) u_alloc (
    .bits  (~pool_used),
    .found (alloc_found),
    .index (alloc_index)
  );

  assign take = snp_in_valid && snp_in_ready && alloc_found;

  // ================================================================ match stage A
  logic              a_valid;
  logic [POOL_W-1:0] a_index;
  logic [LINE_W-1:0] a_line;
  logic [PT_DEPTH-1:0] a_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    a_index <= alloc_index;
    a_line  <= snp_in[SW_LINE_LO +: LINE_W];
  end

  for (genvar entry = 0; entry < PT_DEPTH; entry++) begin : g_match
    assign a_match[entry] = a_valid && entry_valid[entry] && (entry_line[entry] == a_line);
  end

  // ================================================================ queue stage B
  logic                b_valid;
  logic [POOL_W-1:0]   b_index;
  logic [PT_DEPTH-1:0] b_match;
  logic                b_queue;
  logic                b_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_match <= '0;
    end else begin
      b_valid <= a_valid;
      b_match <= a_match;
    end
  end

  always_ff @(posedge clk) begin
    b_index <= a_index;
  end

  assign b_queue  = b_valid && (|b_match);
  assign b_replay = b_valid && !(|b_match);

  assign snoop_hold  = a_match | b_match;
  assign queue_empty = ~queue_filled;

  // tail of the matching entry, for the link write
  logic [POOL_W-1:0] b_tail;
  logic              b_tail_linked;

  always_comb begin
    b_tail        = '0;
    b_tail_linked = 1'b0;
    for (int entry = 0; entry < PT_DEPTH; entry++) begin
      if (b_match[entry]) begin
        b_tail        = b_tail | queue_tail[entry];
        b_tail_linked = b_tail_linked | queue_filled[entry];
      end
    end
  end

  // ================================================================ drain after retire
  // One retired entry gives up its oldest snoop per cycle. An entry that is
  // taking a new snoop this cycle waits, so head and tail never move together.
  logic [PT_DEPTH-1:0] drain_ready;
  logic                drain_found;
  logic [ENTRY_W-1:0]  drain_entry;
  logic                drain;
  logic [POOL_W-1:0]   drain_index;
  logic [POOL_W-1:0]   drain_next;
  logic                drain_last;

  assign drain_ready = entry_valid & entry_retired & queue_filled & ~b_match;

  ssp_first_set #(.WIDTH(PT_DEPTH)) u_drain (
    .bits  (drain_ready),
    .found (drain_found),
    .index (drain_entry)
  );

  assign drain       = drain_found && !b_replay;
  assign drain_index = queue_head[drain_entry];
  assign drain_next  = pool_next[drain_index];
  assign drain_last  = (queue_head[drain_entry] == queue_tail[drain_entry]);

  // ================================================================ per-entry queues
  for (genvar entry = 0; entry < PT_DEPTH; entry++) begin : g_queue
    logic append;
    logic remove;

    assign append = b_valid && b_match[entry];
    assign remove = drain && (drain_entry == ENTRY_W'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_filled[entry] <= 1'b0;
      end else if (append) begin
        queue_filled[entry] <= 1'b1;
      end else if (remove && drain_last) begin
        queue_filled[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (append) begin
        queue_tail[entry] <= b_index;
        if (!queue_filled[entry]) begin
          queue_head[entry] <= b_index;
        end
      end else if (remove) begin
        queue_head[entry] <= drain_next;
      end
    end
  end

  // ================================================================ replay order
  logic              replay_push;
  logic [POOL_W-1:0] replay_push_index;
  logic              replay_pop;
  logic [POOL_W-1:0] replay_head;
  logic              replay_empty;
  logic              replay_full_unused;
  logic [POOL_W:0]   replay_count_unused;

  assign replay_push       = b_replay || drain;
  assign replay_push_index = b_replay ? b_index : drain_index;

  ssp_fifo #(.WIDTH(POOL_W), .DEPTH(POOL)) u_replay (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (replay_push),
    .push_data (replay_push_index),
    .pop       (replay_pop),
    .head      (replay_head),
    .empty     (replay_empty),
    .full      (replay_full_unused),
    .count     (replay_count_unused)
  );

  // ================================================================ replay output register
  assign replay_pop = !replay_empty && (!snp_out_valid || snp_out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_out_valid <= 1'b0;
    end else if (replay_pop) begin
      snp_out_valid <= 1'b1;
    end else if (snp_out_ready) begin
      snp_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_pop) begin
      snp_out <= pool_word[replay_head];
    end
  end

  // ================================================================ pool
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_used <= '0;
    end else begin
      if (take) begin
        pool_used[alloc_index] <= 1'b1;
      end
      if (replay_pop) begin
        pool_used[replay_head] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pool_word[alloc_index] <= snp_in;
    end
    if (b_queue && b_tail_linked) begin
      pool_next[b_tail] <= b_index;
    end
  end

  // ready is registered, from the count of free places after this edge
  logic [POOL_W:0] free_count_next;

  assign free_count_next = free_count - (POOL_W+1)'(take) + (POOL_W+1)'(replay_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count   <= (POOL_W+1)'(POOL);
      snp_in_ready <= 1'b0;
    end else begin
      free_count   <= free_count_next;
      snp_in_ready <= (free_count_next != '0);
    end
  end

  assign busy = a_valid || b_valid || snp_out_valid || (|pool_used);

endmodule
