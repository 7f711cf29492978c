// ============================================================================
// ssp_bank_llc.sv  --  LLC request ordering for one bank
// ============================================================================

module ssp_bank_llc
  import ssp_pkg::*;
#(
  parameter  int PT_DEPTH = 32,
  localparam int ENTRY_W  = $clog2(PT_DEPTH)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // reads with their way chosen
  input  logic                            read_ready,
  input  logic [ENTRY_W-1:0]              read_ready_entry,

  // table state
  input  logic [PT_DEPTH-1:0]             entry_valid,
  input  logic [PT_DEPTH-1:0]             entry_retired,
  input  logic [PT_DEPTH-1:0]             entry_write,
  input  logic [PT_DEPTH-1:0][LINE_W-1:0] entry_line,
  input  logic [PT_DEPTH-1:0][3:0]        entry_way,
  input  logic [PT_DEPTH-1:0]             entry_way_valid,
  input  logic [PT_DEPTH-1:0]             entry_data_complete,
  input  logic [PT_DEPTH-1:0]             entry_write_queued,
  output logic                            queued_load,
  output logic [ENTRY_W-1:0]              queued_index,

  // array request port
  output logic                            llc_req_valid,
  input  logic                            llc_req_ready,
  output logic [LLC_REQ_W-1:0]            llc_req,

  // reads owed by the array, then reads ready to send, oldest first
  output logic                            return_valid,
  output logic [ENTRY_W-1:0]              return_entry,
  input  logic                            return_pop,
  output logic                            send_valid,
  output logic [ENTRY_W-1:0]              send_entry,
  input  logic                            send_pop,

  // writes whose request the array took, oldest first
  output logic                            write_data_valid,
  output logic [ENTRY_W-1:0]              write_data_entry,
  input  logic                            write_data_pop,

  output logic                            busy
);

  // ================================================================ writes with data and way
  logic [PT_DEPTH-1:0] write_ready;

  assign write_ready = entry_valid &
                       ~entry_retired &
                       entry_write &
                       entry_way_valid &
                       entry_data_complete &
                       ~entry_write_queued;

  ssp_first_set #(.WIDTH(PT_DEPTH)) u_write_pick (
    .bits  (write_ready),
    .found (queued_load),
    .index (queued_index)
  );

  // ================================================================ order rings
  // Reads: waiting, in the request register, owed by the array, ready to send.
  // Writes: waiting, in the request register, sending data to the array.
  logic [3:0]                  read_advance;
  logic [3:0][ENTRY_W-1:0]     read_heads;
  logic [3:0]                  read_filled;
  logic [2:0]                  write_advance;
  logic [2:0][ENTRY_W-1:0]     write_heads;
  logic [2:0]                  write_filled;

  logic               read_empty;
  logic [ENTRY_W-1:0] read_head;
  logic               read_pop;
  logic               write_empty;
  logic [ENTRY_W-1:0] write_head;
  logic               write_pop;
  logic               handshake;
  logic               request_write;

  ssp_order_ring #(.DEPTH(PT_DEPTH), .WIDTH(ENTRY_W), .STAGES(4)) u_read_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_ready),
    .push_data (read_ready_entry),
    .advance   (read_advance),
    .head      (read_heads),
    .filled    (read_filled)
  );

  ssp_order_ring #(.DEPTH(PT_DEPTH), .WIDTH(ENTRY_W), .STAGES(3)) u_write_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queued_load),
    .push_data (queued_index),
    .advance   (write_advance),
    .head      (write_heads),
    .filled    (write_filled)
  );

  assign read_advance  = {send_pop, return_pop, handshake && !request_write, read_pop};
  assign write_advance = {write_data_pop, handshake && request_write, write_pop};

  assign read_empty  = !read_filled[0];
  assign read_head   = read_heads[0];
  assign write_empty = !write_filled[0];
  assign write_head  = write_heads[0];

  assign return_valid     = read_filled[2];
  assign return_entry     = read_heads[2];
  assign send_valid       = read_filled[3];
  assign send_entry       = read_heads[3];
  assign write_data_valid = write_filled[2];
  assign write_data_entry = write_heads[2];

  // the entry in the request register is already held there
  logic [ENTRY_W-1:0] read_register_unused;
  logic [ENTRY_W-1:0] write_register_unused;

  assign read_register_unused  = read_heads[1];
  assign write_register_unused = write_heads[1];

  // ================================================================ request register
  // Reads and writes alternate while both queues wait; each queue is in order.
  // The choice does not depend on llc_req_ready, which only loads the register.
  logic               issue_free;
  logic               choose_write;
  logic               favor_write;
  logic [ENTRY_W-1:0] next_entry;

  assign issue_free = !llc_req_valid || llc_req_ready;
  assign choose_write = !write_empty && (read_empty || favor_write);
  assign read_pop     = issue_free && !read_empty && !choose_write;
  assign write_pop    = issue_free && choose_write;
  assign next_entry   = choose_write ? write_head : read_head;
  assign handshake  = llc_req_valid && llc_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llc_req_valid <= 1'b0;
      favor_write   <= 1'b0;
    end else begin
      if (read_pop || write_pop) begin
        llc_req_valid <= 1'b1;
        favor_write   <= read_pop;
      end else if (llc_req_ready) begin
        llc_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pop || write_pop) begin
      request_write <= write_pop;
      llc_req[LQ_OP_LO +: 2]        <= write_pop ? LLC_WRITE : LLC_READ;
      llc_req[LQ_LINE_LO +: LINE_W] <= entry_line[next_entry];
      llc_req[LQ_WAY_LO +: 4]       <= entry_way[next_entry];
    end
  end

  assign busy = llc_req_valid || (|read_filled) || (|write_filled);

endmodule
