// ============================================================================
// ssp_txn_table.sv  --  Write data routing table by source and tid
// ============================================================================

module ssp_txn_table
  import ssp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Write accepts, one per acknowledge lane
  input  logic [1:0]                alloc_valid,
  input  logic [1:0][STOP_W-1:0]    alloc_src,
  input  logic [1:0][TID_W-1:0]     alloc_tid,
  input  logic [1:0][1:0]           alloc_bank,
  input  logic [1:0][SLOT_W-1:0]    alloc_slot,

  // data flit lookup
  input  logic [STOP_W-1:0]         lookup_src,
  input  logic [TID_W-1:0]          lookup_tid,
  input  logic                      lookup_flit,
  output logic                      lookup_hit,
  output logic [1:0]                lookup_bank,
  output logic [SLOT_W-1:0]         lookup_slot,

  // flit handed on to its bank
  input  logic                      deliver
);

  localparam int ENTRIES = STOPS * (1 << TID_W);
  localparam int INDEX_W = STOP_W + TID_W;

  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0][1:0]         entry_taken;
  logic [ENTRIES-1:0][1:0]         entry_bank;
  logic [ENTRIES-1:0][SLOT_W-1:0]  entry_slot;

  logic [ENTRIES-1:0]              select0;
  logic [ENTRIES-1:0]              select1;
  logic [ENTRIES-1:0]              select_deliver;

  logic [INDEX_W-1:0]              lookup_index;
  logic [1:0]                      lookup_taken;
  logic                            last_flit;

  // ---------------------------------------------------------------- decoders
  // The tid rule keeps the two lanes' entries apart.
  assign select0        = alloc_valid[0] ? (ENTRIES'(1) << {alloc_src[0], alloc_tid[0]}) : '0;
  assign select1        = alloc_valid[1] ? (ENTRIES'(1) << {alloc_src[1], alloc_tid[1]}) : '0;
  assign select_deliver = (deliver && lookup_hit) ? (ENTRIES'(1) << lookup_index) : '0;

  // ---------------------------------------------------------------- lookup
  assign lookup_index = {lookup_src, lookup_tid};
  assign lookup_taken = entry_taken[lookup_index];
  assign lookup_hit   = entry_valid[lookup_index] && !lookup_taken[lookup_flit];
  assign lookup_bank  = entry_bank[lookup_index];
  assign lookup_slot  = entry_slot[lookup_index];
  assign last_flit    = lookup_taken[!lookup_flit];

  // ---------------------------------------------------------------- entries
  // An entry opens at the Accept and closes when its second flit is delivered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_taken <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (select0[entry] || select1[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_taken[entry] <= 2'b00;
        end else if (select_deliver[entry]) begin
          if (last_flit) begin
            entry_valid[entry] <= 1'b0;
            entry_taken[entry] <= 2'b00;
          end else begin
            entry_taken[entry] <= entry_taken[entry] | (2'b01 << lookup_flit);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (select0[entry]) begin
        entry_bank[entry] <= alloc_bank[0];
        entry_slot[entry] <= alloc_slot[0];
      end else if (select1[entry]) begin
        entry_bank[entry] <= alloc_bank[1];
        entry_slot[entry] <= alloc_slot[1];
      end
    end
  end

endmodule
