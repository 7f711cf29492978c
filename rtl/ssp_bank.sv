// ============================================================================
// ssp_bank.sv  --  Bank partition, pending table and line buffer
// ============================================================================

module ssp_bank
  import ssp_pkg::*;
#(
  parameter int PT_DEPTH = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,
  input  logic                 wake,

  // requests and decisions
  input  logic                 req_valid,
  input  logic [RW_W-1:0]      req,
  output logic                 dec_valid,
  output logic                 dec_accept,
  output logic                 dec_write,
  output logic [STOP_W-1:0]    dec_src,
  output logic [TID_W-1:0]     dec_tid,
  output logic [SLOT_W-1:0]    dec_slot,

  // Done acknowledges
  output logic                 done_valid,
  input  logic                 done_ready,
  output logic [STOP_W-1:0]    done_src,
  output logic [TID_W-1:0]     done_tid,

  // bounced snoops and replays
  input  logic                 snp_in_valid,
  output logic                 snp_in_ready,
  input  logic [SW_W-1:0]      snp_in,
  output logic                 snp_out_valid,
  input  logic                 snp_out_ready,
  output logic [SW_W-1:0]      snp_out,

  // core data
  input  logic                 dat_in_valid,
  output logic                 dat_in_ready,
  input  logic [SLOT_W-1:0]    dat_in_slot,
  input  logic                 dat_in_flit,
  input  logic [FLIT_W-1:0]    dat_in_data,
  output logic                 dat_out_valid,
  input  logic                 dat_out_ready,
  output logic [STOP_W-1:0]    dat_out_dest,
  output logic [TID_W-1:0]     dat_out_tid,
  output logic                 dat_out_flit,
  output logic [FLIT_W-1:0]    dat_out_data,

  // LLC array
  output logic                 llc_req_valid,
  input  logic                 llc_req_ready,
  output logic [LLC_REQ_W-1:0] llc_req,
  output logic                 llc_wr_valid,
  input  logic                 llc_wr_ready,
  output logic [FLIT_W-1:0]    llc_wr_data,
  input  logic                 llc_rd_valid,
  output logic                 llc_rd_ready,
  input  logic [FLIT_W-1:0]    llc_rd_data,

  // status and events
  output logic                 clearing,
  output logic                 evt_accept,
  output logic                 evt_retry,
  output logic                 evt_parity_error
);

  localparam int ENTRY_W = $clog2(PT_DEPTH);

  // ================================================================ scan
  // Chains are stitched after synthesis, so scan_in and scan_mode have no
  // load in RTL and scan_out is tied low until then.
  logic [4:0] scan_unused;

  assign scan_unused = {scan_mode, scan_in};
  assign scan_out    = '0;

  // ================================================================ root clock gate
  logic gated_clk;
  logic work;
  logic work_next;

  ssp_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (!rst_n || clearing || wake || work),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ================================================================ interconnect
  logic [PT_DEPTH-1:0]             entry_valid;
  logic [PT_DEPTH-1:0]             entry_retired;
  logic [PT_DEPTH-1:0]             entry_write;
  logic [PT_DEPTH-1:0][LINE_W-1:0] entry_line;
  logic [PT_DEPTH-1:0][STOP_W-1:0] entry_src;
  logic [PT_DEPTH-1:0][TID_W-1:0]  entry_tid;
  logic [PT_DEPTH-1:0][SLOT_W-1:0] entry_slot;
  logic [PT_DEPTH-1:0][3:0]        entry_way;
  logic [PT_DEPTH-1:0]             entry_way_valid;
  logic [PT_DEPTH-1:0]             entry_data_complete;
  logic [PT_DEPTH-1:0]             entry_write_queued;

  logic                 alloc_load;
  logic                 alloc_accept;
  logic [ENTRY_W-1:0]   alloc_index;
  logic                 alloc_write;
  logic [LINE_W-1:0]    alloc_line;
  logic [STOP_W-1:0]    alloc_src;
  logic [TID_W-1:0]     alloc_tid;
  logic [SLOT_W-1:0]    alloc_slot;

  logic [ENTRY_W-1:0]   dec_entry;
  logic [8:0]           dec_set;
  logic                 accepted;

  logic [1:0]           writeback_full;
  logic                 way_load;
  logic [ENTRY_W-1:0]   way_index;
  logic [3:0]           way_value;
  logic                 read_ready;
  logic [ENTRY_W-1:0]   read_ready_entry;

  logic                 data_load;
  logic [ENTRY_W-1:0]   data_index;
  logic                 queued_load;
  logic [ENTRY_W-1:0]   queued_index;
  logic                 retire_read;
  logic [ENTRY_W-1:0]   retire_read_index;
  logic [SLOT_W-1:0]    retire_read_slot;
  logic                 retire_write;
  logic [ENTRY_W-1:0]   retire_write_index;
  logic [SLOT_W-1:0]    retire_write_slot;

  logic [PT_DEPTH-1:0]  snoop_queue_empty;
  logic [PT_DEPTH-1:0]  snoop_hold;

  logic                 return_valid;
  logic [ENTRY_W-1:0]   return_entry;
  logic                 return_pop;
  logic                 send_valid;
  logic [ENTRY_W-1:0]   send_entry;
  logic                 send_pop;
  logic                 write_data_valid;
  logic [ENTRY_W-1:0]   write_data_entry;
  logic                 write_data_pop;

  logic                 decision_busy;
  logic                 snoop_busy;
  logic                 victim_busy;
  logic                 llc_busy;
  logic                 buffer_busy;

  assign accepted = dec_valid && dec_accept;

  // ================================================================ request pipeline
  ssp_bank_decision #(.PT_DEPTH(PT_DEPTH)) u_decision (
    .clk                      (gated_clk),
    .rst_n                    (rst_n),
    .req_valid                (req_valid),
    .req                      (req),
    .entry_valid              (entry_valid),
    .entry_retired            (entry_retired),
    .entry_line               (entry_line),
    .clearing                 (clearing),
    .writeback_full           (writeback_full),
    .slot_release_read        (retire_read),
    .slot_release_read_index  (retire_read_slot),
    .slot_release_write       (retire_write),
    .slot_release_write_index (retire_write_slot),
    .alloc_load               (alloc_load),
    .alloc_accept             (alloc_accept),
    .alloc_index              (alloc_index),
    .alloc_write              (alloc_write),
    .alloc_line               (alloc_line),
    .alloc_src                (alloc_src),
    .alloc_tid                (alloc_tid),
    .alloc_slot               (alloc_slot),
    .dec_valid                (dec_valid),
    .dec_accept               (dec_accept),
    .dec_write                (dec_write),
    .dec_src                  (dec_src),
    .dec_tid                  (dec_tid),
    .dec_slot                 (dec_slot),
    .dec_entry                (dec_entry),
    .dec_set                  (dec_set),
    .evt_accept               (evt_accept),
    .evt_retry                (evt_retry),
    .busy                     (decision_busy)
  );

  // ================================================================ pending table
  ssp_pending_table #(.PT_DEPTH(PT_DEPTH)) u_table (
    .clk                 (gated_clk),
    .rst_n               (rst_n),
    .alloc_load          (alloc_load),
    .alloc_accept        (alloc_accept),
    .alloc_index         (alloc_index),
    .alloc_write         (alloc_write),
    .alloc_line          (alloc_line),
    .alloc_src           (alloc_src),
    .alloc_tid           (alloc_tid),
    .alloc_slot          (alloc_slot),
    .way_load            (way_load),
    .way_index           (way_index),
    .way_value           (way_value),
    .data_load           (data_load),
    .data_index          (data_index),
    .queued_load         (queued_load),
    .queued_index        (queued_index),
    .retire_read         (retire_read),
    .retire_read_index   (retire_read_index),
    .retire_write        (retire_write),
    .retire_write_index  (retire_write_index),
    .snoop_queue_empty   (snoop_queue_empty),
    .snoop_hold          (snoop_hold),
    .entry_valid         (entry_valid),
    .entry_retired       (entry_retired),
    .entry_write         (entry_write),
    .entry_line          (entry_line),
    .entry_src           (entry_src),
    .entry_tid           (entry_tid),
    .entry_slot          (entry_slot),
    .entry_way           (entry_way),
    .entry_way_valid     (entry_way_valid),
    .entry_data_complete (entry_data_complete),
    .entry_write_queued  (entry_write_queued)
  );

  // ================================================================ snoop queues
  ssp_snoop_pool #(.PT_DEPTH(PT_DEPTH)) u_snoops (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .snp_in_valid  (snp_in_valid),
    .snp_in_ready  (snp_in_ready),
    .snp_in        (snp_in),
    .snp_out_valid (snp_out_valid),
    .snp_out_ready (snp_out_ready),
    .snp_out       (snp_out),
    .entry_valid   (entry_valid),
    .entry_retired (entry_retired),
    .entry_line    (entry_line),
    .queue_empty   (snoop_queue_empty),
    .snoop_hold    (snoop_hold),
    .busy          (snoop_busy)
  );

  // ================================================================ victim state
  logic [1:0]            vstate_enable;
  logic [1:0]            vstate_write;
  logic [1:0][7:0]       vstate_address;
  logic [1:0][VS_W-1:0]  vstate_write_data;
  logic [1:0][VS_W-1:0]  vstate_read_data;

  ssp_victim_state #(.PT_DEPTH(PT_DEPTH)) u_victim (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .alloc_valid      (accepted),
    .alloc_entry      (dec_entry),
    .alloc_set        (dec_set),
    .alloc_write      (dec_write),
    .entry_valid      (entry_valid),
    .entry_retired    (entry_retired),
    .entry_line       (entry_line),
    .entry_way        (entry_way),
    .entry_way_valid  (entry_way_valid),
    .ram_enable       (vstate_enable),
    .ram_write        (vstate_write),
    .ram_address      (vstate_address),
    .ram_write_data   (vstate_write_data),
    .ram_read_data    (vstate_read_data),
    .way_load         (way_load),
    .way_index        (way_index),
    .way_value        (way_value),
    .read_ready       (read_ready),
    .read_ready_entry (read_ready_entry),
    .clearing         (clearing),
    .writeback_full   (writeback_full),
    .parity_error     (evt_parity_error),
    .busy             (victim_busy)
  );

  ssp_vstate_ram u_vstate_even (
    .clk          (gated_clk),
    .enable       (vstate_enable[0]),
    .write_enable (vstate_write[0]),
    .address      (vstate_address[0]),
    .write_data   (vstate_write_data[0]),
    .read_data    (vstate_read_data[0])
  );

  ssp_vstate_ram u_vstate_odd (
    .clk          (gated_clk),
    .enable       (vstate_enable[1]),
    .write_enable (vstate_write[1]),
    .address      (vstate_address[1]),
    .write_data   (vstate_write_data[1]),
    .read_data    (vstate_read_data[1])
  );

  // ================================================================ LLC requests
  ssp_bank_llc #(.PT_DEPTH(PT_DEPTH)) u_llc (
    .clk                 (gated_clk),
    .rst_n               (rst_n),
    .read_ready          (read_ready),
    .read_ready_entry    (read_ready_entry),
    .entry_valid         (entry_valid),
    .entry_retired       (entry_retired),
    .entry_write         (entry_write),
    .entry_line          (entry_line),
    .entry_way           (entry_way),
    .entry_way_valid     (entry_way_valid),
    .entry_data_complete (entry_data_complete),
    .entry_write_queued  (entry_write_queued),
    .queued_load         (queued_load),
    .queued_index        (queued_index),
    .llc_req_valid       (llc_req_valid),
    .llc_req_ready       (llc_req_ready),
    .llc_req             (llc_req),
    .return_valid        (return_valid),
    .return_entry        (return_entry),
    .return_pop          (return_pop),
    .send_valid          (send_valid),
    .send_entry          (send_entry),
    .send_pop            (send_pop),
    .write_data_valid    (write_data_valid),
    .write_data_entry    (write_data_entry),
    .write_data_pop      (write_data_pop),
    .busy                (llc_busy)
  );

  // ================================================================ line buffer
  logic              buffer_read_enable;
  logic [5:0]        buffer_read_address;
  logic [FLIT_W-1:0] buffer_read_data;
  logic              buffer_write_enable;
  logic [5:0]        buffer_write_address;
  logic [FLIT_W-1:0] buffer_write_data;

  ssp_line_buffer #(.PT_DEPTH(PT_DEPTH)) u_buffer (
    .clk                  (gated_clk),
    .rst_n                (rst_n),
    .alloc_valid          (accepted),
    .alloc_write          (dec_write),
    .alloc_slot           (dec_slot),
    .alloc_entry          (dec_entry),
    .entry_slot           (entry_slot),
    .entry_src            (entry_src),
    .entry_tid            (entry_tid),
    .return_valid         (return_valid),
    .return_entry         (return_entry),
    .return_pop           (return_pop),
    .send_valid           (send_valid),
    .send_entry           (send_entry),
    .send_pop             (send_pop),
    .write_data_valid     (write_data_valid),
    .write_data_entry     (write_data_entry),
    .write_data_pop       (write_data_pop),
    .buffer_read_enable   (buffer_read_enable),
    .buffer_read_address  (buffer_read_address),
    .buffer_read_data     (buffer_read_data),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .dat_in_valid         (dat_in_valid),
    .dat_in_ready         (dat_in_ready),
    .dat_in_slot          (dat_in_slot),
    .dat_in_flit          (dat_in_flit),
    .dat_in_data          (dat_in_data),
    .dat_out_valid        (dat_out_valid),
    .dat_out_ready        (dat_out_ready),
    .dat_out_dest         (dat_out_dest),
    .dat_out_tid          (dat_out_tid),
    .dat_out_flit         (dat_out_flit),
    .dat_out_data         (dat_out_data),
    .llc_wr_valid         (llc_wr_valid),
    .llc_wr_ready         (llc_wr_ready),
    .llc_wr_data          (llc_wr_data),
    .llc_rd_valid         (llc_rd_valid),
    .llc_rd_ready         (llc_rd_ready),
    .llc_rd_data          (llc_rd_data),
    .done_valid           (done_valid),
    .done_ready           (done_ready),
    .done_src             (done_src),
    .done_tid             (done_tid),
    .data_load            (data_load),
    .data_index           (data_index),
    .retire_read          (retire_read),
    .retire_read_index    (retire_read_index),
    .retire_read_slot     (retire_read_slot),
    .retire_write         (retire_write),
    .retire_write_index   (retire_write_index),
    .retire_write_slot    (retire_write_slot),
    .busy                 (buffer_busy)
  );

  ssp_lbuf_ram u_lbuf0 (
    .clk           (gated_clk),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[0 +: 64]),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[0 +: 64])
  );

  ssp_lbuf_ram u_lbuf1 (
    .clk           (gated_clk),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[64 +: 64]),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[64 +: 64])
  );

  ssp_lbuf_ram u_lbuf2 (
    .clk           (gated_clk),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[128 +: 64]),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[128 +: 64])
  );

  ssp_lbuf_ram u_lbuf3 (
    .clk           (gated_clk),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data[192 +: 64]),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[192 +: 64])
  );

  // ================================================================ work flag
  // Registered, so the gate stays open one cycle after the last activity.
  assign work_next = decision_busy ||
                     snoop_busy ||
                     victim_busy ||
                     llc_busy ||
                     buffer_busy ||
                     (|entry_valid);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      work <= 1'b0;
    end else begin
      work <= work_next;
    end
  end

endmodule
