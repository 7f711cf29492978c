// ============================================================================
// ssp_pending_table.sv  --  Pending transaction table of one bank
// ============================================================================

module ssp_pending_table
  import ssp_pkg::*;
#(
  parameter  int PT_DEPTH = 32,
  localparam int ENTRY_W  = $clog2(PT_DEPTH)
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // allocation from the decision stage
  input  logic                                alloc_load,
  input  logic                                alloc_accept,
  input  logic [ENTRY_W-1:0]                  alloc_index,
  input  logic                                alloc_write,
  input  logic [LINE_W-1:0]                   alloc_line,
  input  logic [STOP_W-1:0]                   alloc_src,
  input  logic [TID_W-1:0]                    alloc_tid,
  input  logic [SLOT_W-1:0]                   alloc_slot,

  // progress
  input  logic                                way_load,
  input  logic [ENTRY_W-1:0]                  way_index,
  input  logic [3:0]                          way_value,
  input  logic                                data_load,
  input  logic [ENTRY_W-1:0]                  data_index,
  input  logic                                queued_load,
  input  logic [ENTRY_W-1:0]                  queued_index,
  input  logic                                retire_read,
  input  logic [ENTRY_W-1:0]                  retire_read_index,
  input  logic                                retire_write,
  input  logic [ENTRY_W-1:0]                  retire_write_index,
  input  logic [PT_DEPTH-1:0]                 snoop_queue_empty,
  input  logic [PT_DEPTH-1:0]                 snoop_hold,

  // entry state
  output logic [PT_DEPTH-1:0]                 entry_valid,
  output logic [PT_DEPTH-1:0]                 entry_retired,
  output logic [PT_DEPTH-1:0]                 entry_write,
  output logic [PT_DEPTH-1:0][LINE_W-1:0]     entry_line,
  output logic [PT_DEPTH-1:0][STOP_W-1:0]     entry_src,
  output logic [PT_DEPTH-1:0][TID_W-1:0]      entry_tid,
  output logic [PT_DEPTH-1:0][SLOT_W-1:0]     entry_slot,
  output logic [PT_DEPTH-1:0][3:0]            entry_way,
  output logic [PT_DEPTH-1:0]                 entry_way_valid,
  output logic [PT_DEPTH-1:0]                 entry_data_complete,
  output logic [PT_DEPTH-1:0]                 entry_write_queued
);

  for (genvar entry = 0; entry < PT_DEPTH; entry++) begin : g_entry

    logic allocate;
    logic free;

    assign allocate = alloc_load && (alloc_index == ENTRY_W'(entry));

    // An entry stays valid after retire until its snoop queue is empty. A
    // snoop still being matched against the entry also holds it, so that a
    // queued snoop never lands on a freed entry.
    assign free = entry_valid[entry] &&
                  entry_retired[entry] &&
                  snoop_queue_empty[entry] &&
                  !snoop_hold[entry];

    // ---------------------------------------------------------------- state flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry]         <= 1'b0;
        entry_retired[entry]       <= 1'b0;
        entry_way_valid[entry]     <= 1'b0;
        entry_data_complete[entry] <= 1'b0;
        entry_write_queued[entry]  <= 1'b0;
      end else if (allocate) begin
        entry_valid[entry]         <= alloc_accept;
        entry_retired[entry]       <= 1'b0;
        entry_way_valid[entry]     <= 1'b0;
        entry_data_complete[entry] <= 1'b0;
        entry_write_queued[entry]  <= 1'b0;
      end else begin
        if (free) begin
          entry_valid[entry] <= 1'b0;
        end
        if ((retire_read && retire_read_index == ENTRY_W'(entry)) ||
            (retire_write && retire_write_index == ENTRY_W'(entry))) begin
          entry_retired[entry] <= 1'b1;
        end
        if (way_load && way_index == ENTRY_W'(entry)) begin
          entry_way_valid[entry] <= 1'b1;
        end
        if (data_load && data_index == ENTRY_W'(entry)) begin
          entry_data_complete[entry] <= 1'b1;
        end
        if (queued_load && queued_index == ENTRY_W'(entry)) begin
          entry_write_queued[entry] <= 1'b1;
        end
      end
    end

    // ---------------------------------------------------------------- request fields, no reset
    always_ff @(posedge clk) begin
      if (allocate) begin
        entry_write[entry] <= alloc_write;
        entry_line[entry]  <= alloc_line;
        entry_src[entry]   <= alloc_src;
        entry_tid[entry]   <= alloc_tid;
        entry_slot[entry]  <= alloc_slot;
      end
      if (way_load && way_index == ENTRY_W'(entry)) begin
        entry_way[entry] <= way_value;
      end
    end

  end

endmodule
