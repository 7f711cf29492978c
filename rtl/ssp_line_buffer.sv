// ============================================================================
// ssp_line_buffer.sv  --  Line buffer ports, data movement and retire
// ============================================================================

module ssp_line_buffer
  import ssp_pkg::*;
#(
  parameter  int PT_DEPTH = 32,
  localparam int ENTRY_W  = $clog2(PT_DEPTH)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // accepted request from the decision register
  input  logic                            alloc_valid,
  input  logic                            alloc_write,
  input  logic [SLOT_W-1:0]               alloc_slot,
  input  logic [ENTRY_W-1:0]              alloc_entry,

  // table fields
  input  logic [PT_DEPTH-1:0][SLOT_W-1:0] entry_slot,
  input  logic [PT_DEPTH-1:0][STOP_W-1:0] entry_src,
  input  logic [PT_DEPTH-1:0][TID_W-1:0]  entry_tid,

  // order of array reads and writes
  input  logic                            return_valid,
  input  logic [ENTRY_W-1:0]              return_entry,
  output logic                            return_pop,
  input  logic                            send_valid,
  input  logic [ENTRY_W-1:0]              send_entry,
  output logic                            send_pop,
  input  logic                            write_data_valid,
  input  logic [ENTRY_W-1:0]              write_data_entry,
  output logic                            write_data_pop,

  // line buffer RAMs, address {slot, flit}
  output logic                            buffer_read_enable,
  output logic [5:0]                      buffer_read_address,
  input  logic [FLIT_W-1:0]               buffer_read_data,
  output logic                            buffer_write_enable,
  output logic [5:0]                      buffer_write_address,
  output logic [FLIT_W-1:0]               buffer_write_data,

  // write data from cores
  input  logic                            dat_in_valid,
  output logic                            dat_in_ready,
  input  logic [SLOT_W-1:0]               dat_in_slot,
  input  logic                            dat_in_flit,
  input  logic [FLIT_W-1:0]               dat_in_data,

  // read data to cores
  output logic                            dat_out_valid,
  input  logic                            dat_out_ready,
  output logic [STOP_W-1:0]               dat_out_dest,
  output logic [TID_W-1:0]                dat_out_tid,
  output logic                            dat_out_flit,
  output logic [FLIT_W-1:0]               dat_out_data,

  // array data
  output logic                            llc_wr_valid,
  input  logic                            llc_wr_ready,
  output logic [FLIT_W-1:0]               llc_wr_data,
  input  logic                            llc_rd_valid,
  output logic                            llc_rd_ready,
  input  logic [FLIT_W-1:0]               llc_rd_data,

  // Done acknowledges
  output logic                            done_valid,
  input  logic                            done_ready,
  output logic [STOP_W-1:0]               done_src,
  output logic [TID_W-1:0]                done_tid,

  // progress back to the table
  output logic                            data_load,
  output logic [ENTRY_W-1:0]              data_index,
  output logic                            retire_read,
  output logic [ENTRY_W-1:0]              retire_read_index,
  output logic [SLOT_W-1:0]               retire_read_slot,
  output logic                            retire_write,
  output logic [ENTRY_W-1:0]              retire_write_index,
  output logic [SLOT_W-1:0]               retire_write_slot,

  output logic                            busy
);

  localparam int DONE_DEPTH = 8;
  localparam int OUT_W      = FLIT_W + 1 + STOP_W + TID_W + ENTRY_W + SLOT_W;

  // ================================================================ slots waiting for write data
  logic [SLOTS-1:0]              slot_expect;
  logic [SLOTS-1:0][1:0]         slot_flits;
  logic [SLOTS-1:0][ENTRY_W-1:0] slot_owner;

  // ================================================================ array read data register
  logic              read_flit_valid;
  logic [FLIT_W-1:0] read_flit_data;
  logic              read_flit_number;
  logic              read_flit_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llc_rd_ready    <= 1'b0;
      read_flit_valid <= 1'b0;
    end else begin
      llc_rd_ready    <= 1'b1;
      read_flit_valid <= llc_rd_valid && llc_rd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (llc_rd_valid && llc_rd_ready) begin
      read_flit_data <= llc_rd_data;
    end
  end

  // flits follow the array's read order; a flit with no read owed is dropped
  assign read_flit_write = read_flit_valid && return_valid;
  assign return_pop      = read_flit_write && read_flit_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flit_number <= 1'b0;
    end else if (read_flit_write) begin
      read_flit_number <= !read_flit_number;
    end
  end

  // ================================================================ write data from cores
  // A two-place queue takes core flits while array read data holds the write
  // port, so that one busy bank does not stall the ring's single eject stream.
  // Each flit is judged against its slot at the take and carries the result,
  // because the slot can pass to a new Write while the flit waits.
  localparam int CORE_W = 2 + SLOT_W + 1 + FLIT_W;

  logic              take;
  logic              take_keep;
  logic              take_load;
  logic              core_empty;
  logic              core_full;
  logic [CORE_W-1:0] core_head;
  logic              core_keep;
  logic              core_load;
  logic [SLOT_W-1:0] core_slot;
  logic              core_flit;
  logic [FLIT_W-1:0] core_data;
  logic              core_pop;
  logic              core_flit_write;
  logic [1:0]        core_count_unused;

  assign dat_in_ready = rst_n && !core_full;

  assign take      = dat_in_valid && dat_in_ready;
  assign take_keep = slot_expect[dat_in_slot];
  assign take_load = take_keep && slot_flits[dat_in_slot][!dat_in_flit];

  ssp_fifo #(.WIDTH(CORE_W), .DEPTH(2)) u_core_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (take),
    .push_data ({take_keep, take_load, dat_in_slot, dat_in_flit, dat_in_data}),
    .pop       (core_pop),
    .head      (core_head),
    .empty     (core_empty),
    .full      (core_full),
    .count     (core_count_unused)
  );

  assign core_keep = core_head[CORE_W-1];
  assign core_load = core_head[CORE_W-2];
  assign core_slot = core_head[FLIT_W + 1 +: SLOT_W];
  assign core_flit = core_head[FLIT_W];
  assign core_data = core_head[FLIT_W-1:0];

  // ================================================================ buffer write port
  // Array read data always has the port; a queued core flit takes it otherwise.
  assign core_pop        = !core_empty && !read_flit_valid;
  assign core_flit_write = core_pop && core_keep;

  always_comb begin
    buffer_write_enable = read_flit_write || core_flit_write;
    if (read_flit_valid) begin
      buffer_write_address = {entry_slot[return_entry], read_flit_number};
      buffer_write_data    = read_flit_data;
    end else begin
      buffer_write_address = {core_slot, core_flit};
      buffer_write_data    = core_data;
    end
  end

  // ================================================================ write data arrival
  // The slot stops waiting at the take of its last flit. The table hears of
  // the data once that flit is in the buffer.
  assign data_load  = core_pop && core_load;
  assign data_index = slot_owner[core_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_expect <= '0;
      slot_flits  <= '0;
    end else begin
      if (take && take_keep) begin
        slot_flits[dat_in_slot][dat_in_flit] <= 1'b1;
        if (take_load) begin
          slot_expect[dat_in_slot] <= 1'b0;
        end
      end
      if (alloc_valid) begin
        slot_expect[alloc_slot] <= alloc_write;
        slot_flits[alloc_slot]  <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot_owner[alloc_slot] <= alloc_entry;
    end
  end

  // ================================================================ buffer read port
  // Each output has a FIFO with a registered head, three places toward the
  // cores and five toward the array. A read is started when its FIFO has
  // room for it, counting the read in flight but no pop in this cycle, so
  // that the grant and the read address never depend on the ready inputs.
  // Three places keep one flit a cycle on each output; the array's five let
  // a bank fetch ahead through a run of its Writes while other banks own the
  // LLC port's write queue.
  logic               send_flit;
  logic               write_flit;
  logic               favor_write;
  logic [3:0]         done_credit;

  logic               flight_valid;
  logic               flight_to_array;
  logic               flight_flit;
  logic [ENTRY_W-1:0] flight_entry;
  logic [SLOT_W-1:0]  flight_slot;
  logic [STOP_W-1:0]  flight_src;
  logic [TID_W-1:0]   flight_tid;

  logic [1:0]         out_count;
  logic [OUT_W-1:0]   out_head;
  logic [2:0]         wr_count;
  logic [OUT_W-1:0]   wr_head;

  logic               out_room;
  logic               wr_room;
  logic               want_send;
  logic               want_write;
  logic               grant_send;
  logic               grant_write;
  logic [ENTRY_W-1:0] read_entry;
  logic               read_flit;
  logic [5:0]         send_address;
  logic [5:0]         write_address;

  assign out_room = (3'(out_count) + 3'(flight_valid && !flight_to_array)) <= 3'd2;
  assign wr_room  = (4'(wr_count) + 4'(flight_valid && flight_to_array)) <= 4'd4;

  // a write starts only with a Done place reserved for it
  assign want_send  = send_valid && out_room;
  assign want_write = write_data_valid && wr_room && (write_flit || done_credit != '0);

  // The third place only covers the ready that is not looked at. An output
  // that already holds two flits yields the port to the other one.
  logic send_low;
  logic write_low;

  assign send_low  = (3'(out_count) + 3'(flight_valid && !flight_to_array)) <= 3'd1;
  assign write_low = (4'(wr_count) + 4'(flight_valid && flight_to_array)) <= 4'd1;

  assign grant_write = want_write && (!want_send || (write_low && !send_low) || (favor_write && (write_low == send_low)));
  assign grant_send  = want_send && !grant_write;

  assign read_entry = grant_write ? write_data_entry : send_entry;
  assign read_flit  = grant_write ? write_flit : send_flit;

  // both addresses are formed beside the grant, which only selects one
  assign send_address  = {entry_slot[send_entry], send_flit};
  assign write_address = {entry_slot[write_data_entry], write_flit};

  assign buffer_read_enable  = grant_send || grant_write;
  assign buffer_read_address = grant_write ? write_address : send_address;

  assign send_pop       = grant_send && send_flit;
  assign write_data_pop = grant_write && write_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_flit    <= 1'b0;
      write_flit   <= 1'b0;
      favor_write  <= 1'b0;
      flight_valid <= 1'b0;
    end else begin
      if (grant_send) begin
        send_flit <= !send_flit;
      end
      if (grant_write) begin
        write_flit <= !write_flit;
      end
      if (want_send && want_write) begin
        favor_write <= grant_send;
      end
      flight_valid <= grant_send || grant_write;
    end
  end

  always_ff @(posedge clk) begin
    flight_to_array <= grant_write;
    flight_flit     <= read_flit;
    flight_entry    <= read_entry;
    flight_slot     <= buffer_read_address[5:1];
    flight_src      <= entry_src[read_entry];
    flight_tid      <= entry_tid[read_entry];
  end

  // ================================================================ output FIFOs
  logic [OUT_W-1:0] flight_word;

  assign flight_word = {buffer_read_data, flight_flit, flight_src, flight_tid, flight_entry, flight_slot};

  ssp_head_fifo #(.WIDTH(OUT_W), .DEPTH(3)) u_out_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (flight_valid && !flight_to_array),
    .push_data (flight_word),
    .pop       (dat_out_ready),
    .valid     (dat_out_valid),
    .head      (out_head),
    .count     (out_count)
  );

  ssp_head_fifo #(.WIDTH(OUT_W), .DEPTH(5)) u_wr_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (flight_valid && flight_to_array),
    .push_data (flight_word),
    .pop       (llc_wr_ready),
    .valid     (llc_wr_valid),
    .head      (wr_head),
    .count     (wr_count)
  );

  // ---------------------------------------------------------------- head fields
  localparam int SLOT_LO  = 0;
  localparam int ENTRY_LO = SLOT_LO + SLOT_W;
  localparam int TID_LO   = ENTRY_LO + ENTRY_W;
  localparam int SRC_LO   = TID_LO + TID_W;
  localparam int FLIT_LO  = SRC_LO + STOP_W;
  localparam int DATA_LO  = FLIT_LO + 1;

  assign dat_out_dest = out_head[SRC_LO +: STOP_W];
  assign dat_out_tid  = out_head[TID_LO +: TID_W];
  assign dat_out_flit = out_head[FLIT_LO];
  assign dat_out_data = out_head[DATA_LO +: FLIT_W];

  assign llc_wr_data = wr_head[DATA_LO +: FLIT_W];

  // ================================================================ retire
  // A Read retires when its second flit leaves, a Write when the array takes
  // its second flit. The slot is returned at the same edge.
  assign retire_read        = dat_out_valid && dat_out_ready && out_head[FLIT_LO];
  assign retire_read_index  = out_head[ENTRY_LO +: ENTRY_W];
  assign retire_read_slot   = out_head[SLOT_LO +: SLOT_W];
  assign retire_write       = llc_wr_valid && llc_wr_ready && wr_head[FLIT_LO];
  assign retire_write_index = wr_head[ENTRY_LO +: ENTRY_W];
  assign retire_write_slot  = wr_head[SLOT_LO +: SLOT_W];

  // ================================================================ Done queue
  logic                            done_pop;
  logic [$clog2(DONE_DEPTH+1)-1:0] done_count_unused;

  assign done_pop = done_valid && done_ready;

  ssp_head_fifo #(.WIDTH(STOP_W + TID_W), .DEPTH(DONE_DEPTH)) u_done_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (retire_write),
    .push_data (wr_head[TID_LO +: STOP_W + TID_W]),
    .pop       (done_ready),
    .valid     (done_valid),
    .head      ({done_src, done_tid}),
    .count     (done_count_unused)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_credit <= 4'(DONE_DEPTH);
    end else begin
      done_credit <= done_credit - 4'(grant_write && !write_flit) + 4'(done_pop);
    end
  end

  assign busy = read_flit_valid || !core_empty || flight_valid || dat_out_valid || llc_wr_valid || done_valid;

endmodule
