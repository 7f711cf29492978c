// ============================================================================
// ssp_ack_merge.sv  --  Acknowledge lanes, decision queue and Done queue
// ============================================================================

module ssp_ack_merge
  import ssp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // dispatch record, taken in the dispatch cycle
  input  logic                          record_held_valid,
  input  logic [1:0]                    record_held_bank,
  input  logic [1:0][1:0]               record_outcome,
  input  logic [1:0][1:0]               record_bank,
  input  logic [1:0][STOP_W-1:0]        record_src,
  input  logic [1:0][TID_W-1:0]         record_tid,

  // bank decisions
  input  logic [BANKS-1:0]              dec_valid,
  input  logic [BANKS-1:0]              dec_accept,
  input  logic [BANKS-1:0][STOP_W-1:0]  dec_src,
  input  logic [BANKS-1:0][TID_W-1:0]   dec_tid,
  input  logic [BANKS-1:0]              dec_write,
  input  logic [BANKS-1:0][SLOT_W-1:0]  dec_slot,

  // Done acknowledges
  input  logic [BANKS-1:0]              done_valid,
  output logic [BANKS-1:0]              done_ready,
  input  logic [BANKS-1:0][STOP_W-1:0]  done_src,
  input  logic [BANKS-1:0][TID_W-1:0]   done_tid,

  // acknowledge lanes to the ring stop
  input  logic                          ack_queue_empty,
  output logic                          ack_lane0_valid,
  output logic [STOP_W-1:0]             ack_lane0_dest,
  output logic [1:0]                    ack_lane0_kind,
  output logic [TID_W-1:0]              ack_lane0_tid,
  output logic                          ack_lane1_valid,
  output logic [STOP_W-1:0]             ack_lane1_dest,
  output logic [1:0]                    ack_lane1_kind,
  output logic [TID_W-1:0]              ack_lane1_tid,

  // Write accepts for the routing table, one per lane
  output logic [1:0]                    table_write,
  output logic [1:0][1:0]               table_bank,
  output logic [1:0][SLOT_W-1:0]        table_slot,

  output logic                          evt_overflow
);

  // Bank decisions appear three cycles after the dispatch cycle (bank input,
  // match and decision registers), so the record is delayed to meet them.
  localparam int DECISION_DELAY = 3;
  localparam int QUEUE_DEPTH    = 4;
  localparam int MERGE_SLOTS    = QUEUE_DEPTH + 3;

  localparam logic [1:0] OUT_ENTER = 2'd1;
  localparam logic [1:0] OUT_RETRY = 2'd3;

  // An accepted Write carries its bank and buffer slot to the lane, where
  // the routing table takes them before the Accept can reach the core.
  typedef struct packed {
    logic [STOP_W-1:0] dest;
    logic [1:0]        kind;
    logic [TID_W-1:0]  tid;
    logic              write;
    logic [1:0]        bank;
    logic [SLOT_W-1:0] slot;
  } ack_t;

  typedef struct packed {
    logic                   held_valid;
    logic [1:0]             held_bank;
    logic [1:0][1:0]        outcome;
    logic [1:0][1:0]        bank;
    logic [1:0][STOP_W-1:0] src;
    logic [1:0][TID_W-1:0]  tid;
  } record_t;

  record_t                 record_in;
  record_t [DECISION_DELAY-1:0] record_pipe;
  record_t                 record_now;
  ack_t [BANKS-1:0]        decision;
  logic [1:0][1:0]         now_outcome;
  logic [1:0][1:0]         now_bank;
  logic [1:0][STOP_W-1:0]  now_src;
  logic [1:0][TID_W-1:0]   now_tid;

  logic [2:0]              candidate_valid;
  ack_t [2:0]              candidate;
  logic [2:0]              fresh_valid;
  ack_t [2:0]              fresh;
  logic [1:0]              fresh_count;

  ack_t [QUEUE_DEPTH-1:0]  queue;
  logic [2:0]              queue_count;
  logic [MERGE_SLOTS-1:0]  merged_valid;
  ack_t [MERGE_SLOTS-1:0]  merged;
  logic [3:0]              total_count;

  logic [1:0]              done_pointer;
  logic [BANKS-1:0]        done_grant;
  logic                    done_push;
  logic [STOP_W+TID_W-1:0] done_push_word;
  logic                    done_pop;
  logic [STOP_W+TID_W-1:0] done_head_word;
  ack_t                    done_head;
  logic                    done_empty;
  logic                    done_full;
  logic                    done_to_lane0;
  logic                    done_to_lane1;

  logic                    lane0_valid_next;
  ack_t                    lane0_next;
  logic                    lane1_valid_next;
  ack_t                    lane1_next;

  // ---------------------------------------------------------------- record delay line
  assign record_in = {record_held_valid, record_held_bank, record_outcome,
                      record_bank, record_src, record_tid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pipe <= '0;
    end else begin
      record_pipe <= {record_pipe[DECISION_DELAY-2:0], record_in};
    end
  end

  assign record_now   = record_pipe[DECISION_DELAY-1];
  assign now_outcome  = record_now.outcome;
  assign now_bank     = record_now.bank;
  assign now_src      = record_now.src;
  assign now_tid      = record_now.tid;

  // ---------------------------------------------------------------- candidates in age order
  // Order: the held request's decision (one cycle older), then the two lane
  // requests of one dispatch cycle in their dispatch priority.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      decision[bank] = {dec_src[bank],
                        dec_accept[bank] ? ACK_ACCEPT : ACK_RETRY,
                        dec_tid[bank],
                        dec_accept[bank] && dec_write[bank],
                        2'(bank),
                        dec_slot[bank]};
    end
  end

  always_comb begin
    candidate_valid    = '0;
    candidate          = '0;
    candidate_valid[0] = record_now.held_valid && dec_valid[record_now.held_bank];
    candidate[0]       = decision[record_now.held_bank];
    for (int lane = 0; lane < 2; lane++) begin
      if (now_outcome[lane] == OUT_ENTER) begin
        candidate_valid[lane+1] = dec_valid[now_bank[lane]];
        candidate[lane+1]       = decision[now_bank[lane]];
      end else if (now_outcome[lane] == OUT_RETRY) begin
        candidate_valid[lane+1] = 1'b1;
        candidate[lane+1]       = {now_src[lane], ACK_RETRY, now_tid[lane], 1'b0, 2'd0, {SLOT_W{1'b0}}};
      end
    end
  end

  // compact
  always_comb begin
    fresh_valid = '0;
    fresh       = '0;
    fresh_count = 2'd0;
    for (int index = 0; index < 3; index++) begin
      if (candidate_valid[index]) begin
        fresh_valid[fresh_count] = 1'b1;
        fresh[fresh_count]       = candidate[index];
        fresh_count              = fresh_count + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- queue then fresh decisions
  always_comb begin
    merged_valid = '0;
    merged       = '0;
    for (int index = 0; index < MERGE_SLOTS; index++) begin
      if (index < 32'(queue_count)) begin
        merged_valid[index] = 1'b1;
        merged[index]       = queue[index];
      end else if ((index - 32'(queue_count)) < 3) begin
        merged_valid[index] = fresh_valid[index - 32'(queue_count)];
        merged[index]       = fresh[index - 32'(queue_count)];
      end
    end
  end

  assign total_count = 4'(queue_count) + 4'(fresh_count);

  // The two oldest take the lanes and the rest shift down in the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else if (total_count > 4'd2 + 4'(QUEUE_DEPTH)) begin
      queue_count <= 3'(QUEUE_DEPTH);
    end else if (total_count > 4'd2) begin
      queue_count <= 3'(total_count - 4'd2);
    end else begin
      queue_count <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (merged_valid[index+2]) begin
        queue[index] <= merged[index+2];
      end
    end
  end

  assign evt_overflow = (total_count > 4'd2 + 4'(QUEUE_DEPTH));

  // ---------------------------------------------------------------- Done queue
  always_comb begin
    done_grant = '0;
    for (int offset = 0; offset < BANKS; offset++) begin
      if (done_valid[2'(done_pointer + 2'(offset))] && (done_grant == '0)) begin
        done_grant[2'(done_pointer + 2'(offset))] = 1'b1;
      end
    end
  end

  assign done_push  = (done_grant != '0) && !done_full;
  assign done_ready = done_full ? '0 : done_grant;

  always_comb begin
    done_push_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (done_grant[bank]) begin
        done_push_word = {done_src[bank], done_tid[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pointer <= 2'd0;
    end else if (done_push) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (done_grant[bank]) begin
          done_pointer <= 2'(bank + 1);
        end
      end
    end
  end

  // FIFO occupancy counts are not needed here.
  // verilator lint_off PINCONNECTEMPTY
  ssp_fifo #(
    .WIDTH (STOP_W + TID_W),
    .DEPTH (16)
  ) u_done_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (done_push),
    .push_data (done_push_word),
    .pop       (done_pop),
    .head      (done_head_word),
    .empty     (done_empty),
    .full      (done_full),
    .count     ()
  );

  always_comb begin
    done_head      = '0;
    done_head.dest = done_head_word[TID_W +: STOP_W];
    done_head.kind = ACK_DONE;
    done_head.tid  = done_head_word[TID_W-1:0];
  end

  // A Done takes a lane only when no request acknowledge needs it and the
  // ring stop's acknowledge queue is empty, so Done traffic never fills it.
  assign done_to_lane0 = !done_empty && ack_queue_empty && (total_count == 4'd0);
  assign done_to_lane1 = !done_empty && ack_queue_empty && (total_count == 4'd1);
  assign done_pop      = done_to_lane0 || done_to_lane1;

  // ---------------------------------------------------------------- lane registers
  always_comb begin
    lane0_valid_next = merged_valid[0] || done_to_lane0;
    lane0_next       = done_to_lane0 ? done_head : merged[0];
    lane1_valid_next = merged_valid[1] || done_to_lane1;
    lane1_next       = done_to_lane1 ? done_head : merged[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_lane0_valid <= 1'b0;
      ack_lane1_valid <= 1'b0;
    end else begin
      ack_lane0_valid <= lane0_valid_next;
      ack_lane1_valid <= lane1_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 2'b00;
    end else begin
      table_write[0] <= lane0_valid_next && lane0_next.write;
      table_write[1] <= lane1_valid_next && lane1_next.write;
    end
  end

  always_ff @(posedge clk) begin
    if (lane0_valid_next) begin
      ack_lane0_dest <= lane0_next.dest;
      ack_lane0_kind <= lane0_next.kind;
      ack_lane0_tid  <= lane0_next.tid;
      table_bank[0]  <= lane0_next.bank;
      table_slot[0]  <= lane0_next.slot;
    end
    if (lane1_valid_next) begin
      ack_lane1_dest <= lane1_next.dest;
      ack_lane1_kind <= lane1_next.kind;
      ack_lane1_tid  <= lane1_next.tid;
      table_bank[1]  <= lane1_next.bank;
      table_slot[1]  <= lane1_next.slot;
    end
  end

endmodule
