// ============================================================================
// ssp_bank_decision.sv  --  Bank request pipeline, match and decision
// ============================================================================

module ssp_bank_decision
  import ssp_pkg::*;
#(
  parameter  int PT_DEPTH = 32,
  localparam int ENTRY_W  = $clog2(PT_DEPTH)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // request from the top
  input  logic                            req_valid,
  input  logic [RW_W-1:0]                 req,

  // table state
  input  logic [PT_DEPTH-1:0]             entry_valid,
  input  logic [PT_DEPTH-1:0]             entry_retired,
  input  logic [PT_DEPTH-1:0][LINE_W-1:0] entry_line,
  input  logic                            clearing,
  input  logic [1:0]                      writeback_full,

  // buffer slots returned at retire
  input  logic                            slot_release_read,
  input  logic [SLOT_W-1:0]               slot_release_read_index,
  input  logic                            slot_release_write,
  input  logic [SLOT_W-1:0]               slot_release_write_index,

  // allocation into the table, same edge as the decision register
  output logic                            alloc_load,
  output logic                            alloc_accept,
  output logic [ENTRY_W-1:0]              alloc_index,
  output logic                            alloc_write,
  output logic [LINE_W-1:0]               alloc_line,
  output logic [STOP_W-1:0]               alloc_src,
  output logic [TID_W-1:0]                alloc_tid,
  output logic [SLOT_W-1:0]               alloc_slot,

  // decision register
  output logic                            dec_valid,
  output logic                            dec_accept,
  output logic                            dec_write,
  output logic [STOP_W-1:0]               dec_src,
  output logic [TID_W-1:0]                dec_tid,
  output logic [SLOT_W-1:0]               dec_slot,
  output logic [ENTRY_W-1:0]              dec_entry,
  output logic [8:0]                      dec_set,
  output logic                            evt_accept,
  output logic                            evt_retry,

  output logic                            busy
);

  localparam int SET_BITS = 9;
  localparam int GROUPS   = (PT_DEPTH + 7) / 8;

  // ================================================================ input register (edge 3)
  logic              in_valid;
  logic [RW_W-1:0]   in_req;
  logic [LINE_W-1:0] in_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_req <= req;
  end

  assign in_line = in_req[RW_LINE_LO +: LINE_W];

  // ================================================================ match stage (edge 4)
  logic                   s4_valid;
  logic [RW_W-1:0]        s4_req;
  logic [LINE_W-1:0]      s4_line;
  logic [PT_DEPTH-1:0]    s4_line_match;
  logic [GROUPS-1:0][3:0] s4_set_count;
  logic                   s4_prev_line_equal;
  logic                   s4_prev_set_equal;
  logic [ENTRY_W-1:0]     s4_entry_first;
  logic                   s4_entry_first_found;
  logic [ENTRY_W-1:0]     s4_entry_previous;
  logic                   s4_entry_previous_found;
  logic [SLOT_W-1:0]      s4_slot_first;
  logic                   s4_slot_first_found;
  logic [SLOT_W-1:0]      s4_slot_previous;
  logic                   s4_slot_previous_found;

  logic [PT_DEPTH-1:0]    line_match;
  logic [PT_DEPTH-1:0]    set_held;
  logic [GROUPS-1:0][3:0] set_count;
  logic                   prev_line_equal;
  logic                   prev_set_equal;

  logic [SLOTS-1:0]       slot_busy;

  logic [ENTRY_W-1:0]     entry_choice;
  logic                   entry_ok;
  logic [SLOT_W-1:0]      slot_choice;
  logic                   slot_ok;

  assign s4_line = s4_req[RW_LINE_LO +: LINE_W];

  // compare against every entry
  for (genvar entry = 0; entry < PT_DEPTH; entry++) begin : g_compare
    logic set_equal;
    logic tag_equal;

    assign set_equal = (entry_line[entry][SET_BITS-1:0] == in_line[SET_BITS-1:0]);
    assign tag_equal = (entry_line[entry][LINE_W-1:SET_BITS] == in_line[LINE_W-1:SET_BITS]);

    assign line_match[entry] = entry_valid[entry] && set_equal && tag_equal;
    assign set_held[entry]   = entry_valid[entry] && !entry_retired[entry] && set_equal;
  end

  // set occupancy in groups of eight, summed in the decision stage
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      set_count[group] = '0;
      for (int member = 0; member < 8; member++) begin
        if (group * 8 + member < PT_DEPTH) begin
          set_count[group] = set_count[group] + 4'(set_held[group * 8 + member]);
        end
      end
    end
  end

  // against the request now in the decision stage
  assign prev_line_equal = s4_valid && (s4_line == in_line);
  assign prev_set_equal  = s4_valid && (s4_line[SET_BITS-1:0] == in_line[SET_BITS-1:0]);

  // Free entry and slot candidates. The decision stage may take its own
  // candidate at the next edge, so it is left out here and kept as the
  // second choice for the case where that request is retried.
  logic [PT_DEPTH-1:0] entry_free;
  logic [ENTRY_W-1:0]  entry_first;
  logic                entry_first_found;
  logic [SLOTS-1:0]    slot_free;
  logic [SLOT_W-1:0]   slot_first;
  logic                slot_first_found;

  always_comb begin
    entry_free = ~entry_valid;
    if (s4_valid && entry_ok) begin
      entry_free[entry_choice] = 1'b0;
    end
    slot_free = ~slot_busy;
    if (s4_valid && slot_ok) begin
      slot_free[slot_choice] = 1'b0;
    end
  end

  ssp_first_set #(.WIDTH(PT_DEPTH)) u_entry_first (
    .bits  (entry_free),
    .found (entry_first_found),
    .index (entry_first)
  );

  ssp_first_set #(.WIDTH(SLOTS)) u_slot_first (
    .bits  (slot_free),
    .found (slot_first_found),
    .index (slot_first)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_req                  <= in_req;
    s4_line_match           <= line_match;
    s4_set_count            <= set_count;
    s4_prev_line_equal      <= prev_line_equal;
    s4_prev_set_equal       <= prev_set_equal;
    s4_entry_first          <= entry_first;
    s4_entry_first_found    <= entry_first_found;
    s4_entry_previous       <= entry_choice;
    s4_entry_previous_found <= s4_valid && entry_ok;
    s4_slot_first           <= slot_first;
    s4_slot_first_found     <= slot_first_found;
    s4_slot_previous        <= slot_choice;
    s4_slot_previous_found  <= s4_valid && slot_ok;
  end

  // ================================================================ decision (edge 5)
  logic       prev_accepted;
  logic       line_pending;
  logic [6:0] set_total;
  logic       set_full;
  logic       opcode_reserved;
  logic       accept;

  assign prev_accepted = dec_valid && dec_accept;

  // entry and slot
  assign entry_ok     = s4_entry_first_found || (s4_entry_previous_found && !prev_accepted);
  assign entry_choice = s4_entry_first_found ? s4_entry_first : s4_entry_previous;
  assign slot_ok      = s4_slot_first_found || (s4_slot_previous_found && !prev_accepted);
  assign slot_choice  = s4_slot_first_found ? s4_slot_first : s4_slot_previous;

  // line and set
  assign line_pending = (|s4_line_match) || (s4_prev_line_equal && prev_accepted);

  always_comb begin
    set_total = 7'(s4_prev_set_equal && prev_accepted);
    for (int group = 0; group < GROUPS; group++) begin
      set_total = set_total + 7'(s4_set_count[group]);
    end
  end

  assign set_full        = (set_total >= 7'(WAYS));
  assign opcode_reserved = s4_req[RW_OP_LO + 1];

  assign accept = s4_valid &&
                  !opcode_reserved &&
                  !clearing &&
                  !line_pending &&
                  !set_full &&
                  entry_ok &&
                  slot_ok &&
                  !writeback_full[s4_line[0]];

  // table write
  assign alloc_load   = s4_valid && entry_ok;
  assign alloc_accept = accept;
  assign alloc_index  = entry_choice;
  assign alloc_write  = (s4_req[RW_OP_LO +: 2] == OP_WRITE);
  assign alloc_line   = s4_line;
  assign alloc_src    = s4_req[RW_SRC_LO +: STOP_W];
  assign alloc_tid    = s4_req[RW_TID_LO +: TID_W];
  assign alloc_slot   = slot_choice;

  // decision register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid  <= 1'b0;
      dec_accept <= 1'b0;
      dec_write  <= 1'b0;
      evt_accept <= 1'b0;
      evt_retry  <= 1'b0;
    end else begin
      dec_valid  <= s4_valid;
      dec_accept <= accept;
      dec_write  <= s4_valid && alloc_write;
      evt_accept <= accept;
      evt_retry  <= s4_valid && !accept;
    end
  end

  always_ff @(posedge clk) begin
    dec_src   <= alloc_src;
    dec_tid   <= alloc_tid;
    dec_slot  <= slot_choice;
    dec_entry <= entry_choice;
    dec_set   <= s4_line[SET_BITS-1:0];
  end

  // ================================================================ buffer slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      if (accept) begin
        slot_busy[slot_choice] <= 1'b1;
      end
      if (slot_release_read) begin
        slot_busy[slot_release_read_index] <= 1'b0;
      end
      if (slot_release_write) begin
        slot_busy[slot_release_write_index] <= 1'b0;
      end
    end
  end

  assign busy = in_valid || s4_valid || dec_valid;

endmodule
