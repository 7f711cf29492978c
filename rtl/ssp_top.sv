// ============================================================================
// ssp_top.sv  --  Stork-LLC slice top level
// ============================================================================

module ssp_top
  import ssp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_axi_n,

  // ring, west edge
  input  logic [REQ_W-1:0]    ring_w_i_req,
  input  logic [SNP_W-1:0]    ring_w_i_snp,
  input  logic [ACK_W-1:0]    ring_w_i_ack,
  input  logic [DAT_W-1:0]    ring_w_i_dat,
  output logic [REQ_W-1:0]    ring_w_o_req,
  output logic [SNP_W-1:0]    ring_w_o_snp,
  output logic [ACK_W-1:0]    ring_w_o_ack,
  output logic [DAT_W-1:0]    ring_w_o_dat,

  // ring, east edge
  input  logic [REQ_W-1:0]    ring_e_i_req,
  input  logic [SNP_W-1:0]    ring_e_i_snp,
  input  logic [ACK_W-1:0]    ring_e_i_ack,
  input  logic [DAT_W-1:0]    ring_e_i_dat,
  output logic [REQ_W-1:0]    ring_e_o_req,
  output logic [SNP_W-1:0]    ring_e_o_snp,
  output logic [ACK_W-1:0]    ring_e_o_ack,
  output logic [DAT_W-1:0]    ring_e_o_dat,

  // LLC array, south edge
  output logic                llc_req_valid,
  input  logic                llc_req_ready,
  output logic [LLC_REQ_W-1:0] llc_req,
  output logic                llc_wr_valid,
  input  logic                llc_wr_ready,
  output logic [FLIT_W-1:0]   llc_wr_data,
  input  logic                llc_rd_valid,
  output logic                llc_rd_ready,
  input  logic [FLIT_W-1:0]   llc_rd_data,

  // AXI4-Lite, north edge
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [11:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [11:0]         axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic                axi_phase,

  // scan
  input  logic                scan_en,
  input  logic                scan_mode,
  // The top's own chains 3:0 are stitched in the flow, so scan_in[3:0] is unread here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [27:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [27:0]         scan_out
);

  // ---------------------------------------------------------------- clocks and resets
  logic                              aclk;
  logic                              sclk;
  logic                              aclk_phase;
  logic                              core_rst_n;
  logic [4:0]                        partition_rst_n;
  logic                              axi_rst_n;
  logic                              sensor_rst_n;

  // ---------------------------------------------------------------- registers
  logic                              cfg_enable;
  logic [STOP_W-1:0]                 cfg_stop_id;
  logic [7:0]                        cfg_starve_count;
  logic                              sensor_enable;
  logic [3:0]                        sensor_trim;
  logic [9:0]                        sensor_code;
  logic [4:0]                        counter_clear;
  logic [31:0]                       count_accept;
  logic [31:0]                       count_retry;
  logic [31:0]                       count_parity;
  logic [31:0]                       count_protocol;
  logic [31:0]                       count_reservation;

  // ---------------------------------------------------------------- ring stop
  logic                              lane_cw_valid;
  logic [RW_W-1:0]                   lane_cw_req;
  logic [1:0]                        lane_cw_bank;
  logic                              lane_ccw_valid;
  logic [RW_W-1:0]                   lane_ccw_req;
  logic [1:0]                        lane_ccw_bank;
  logic                              ack_lane0_valid;
  logic [STOP_W-1:0]                 ack_lane0_dest;
  logic [1:0]                        ack_lane0_kind;
  logic [TID_W-1:0]                  ack_lane0_tid;
  logic                              ack_lane1_valid;
  logic [STOP_W-1:0]                 ack_lane1_dest;
  logic [1:0]                        ack_lane1_kind;
  logic [TID_W-1:0]                  ack_lane1_tid;
  logic                              ack_queue_empty;
  logic [1:0]                        dat_inj_valid;
  logic [1:0]                        dat_inj_ready;
  logic [1:0][STOP_W-1:0]            dat_inj_dest;
  logic [1:0][TID_W-1:0]             dat_inj_tid;
  logic [1:0]                        dat_inj_flit;
  logic [1:0][FLIT_W-1:0]            dat_inj_data;
  logic [STOPS-1:0]                  dat_inj_route;
  logic [1:0]                        dat_ej_valid;
  logic [1:0]                        dat_ej_ready;
  logic [1:0][STOP_W-1:0]            dat_ej_src;
  logic [1:0][TID_W-1:0]             dat_ej_tid;
  logic [1:0]                        dat_ej_flit;
  logic [1:0][FLIT_W-1:0]            dat_ej_data;
  logic                              snp_inj_valid;
  logic                              snp_inj_ready;
  logic [SW_W-1:0]                   snp_inj;
  logic                              snp_ej_valid;
  logic                              snp_ej_ready;
  logic [SW_W-1:0]                   snp_ej;
  logic [1:0]                        ring_protocol_error;
  logic [1:0]                        ring_reservation;

  // ---------------------------------------------------------------- banks
  logic [BANKS-1:0]                  bank_wake;
  logic [BANKS-1:0]                  bank_req_valid;
  logic [BANKS-1:0][RW_W-1:0]        bank_req;
  logic [BANKS-1:0]                  dec_valid;
  logic [BANKS-1:0]                  dec_accept;
  logic [BANKS-1:0]                  dec_write;
  logic [BANKS-1:0][STOP_W-1:0]      dec_src;
  logic [BANKS-1:0][TID_W-1:0]       dec_tid;
  logic [BANKS-1:0][SLOT_W-1:0]      dec_slot;
  logic [BANKS-1:0]                  done_valid;
  logic [BANKS-1:0]                  done_ready;
  logic [BANKS-1:0][STOP_W-1:0]      done_src;
  logic [BANKS-1:0][TID_W-1:0]       done_tid;
  logic [BANKS-1:0]                  snp_in_valid;
  logic [BANKS-1:0]                  snp_in_ready;
  logic [SW_W-1:0]                   snp_in;
  logic [BANKS-1:0]                  snp_out_valid;
  logic [BANKS-1:0]                  snp_out_ready;
  logic [BANKS-1:0][SW_W-1:0]        snp_out;
  logic [BANKS-1:0]                  dat_in_valid;
  logic [BANKS-1:0]                  dat_in_ready;
  logic [BANKS-1:0][SLOT_W-1:0]      dat_in_slot;
  logic [BANKS-1:0]                  dat_in_flit;
  logic [BANKS-1:0][FLIT_W-1:0]      dat_in_data;
  logic [BANKS-1:0]                  dat_out_valid;
  logic [BANKS-1:0]                  dat_out_ready;
  logic [BANKS-1:0][STOP_W-1:0]      dat_out_dest;
  logic [BANKS-1:0][TID_W-1:0]       dat_out_tid;
  logic [BANKS-1:0]                  dat_out_flit;
  logic [BANKS-1:0][FLIT_W-1:0]      dat_out_data;
  logic [BANKS-1:0]                  bank_llc_req_valid;
  logic [BANKS-1:0]                  bank_llc_req_ready;
  logic [BANKS-1:0][LLC_REQ_W-1:0]   bank_llc_req;
  logic [BANKS-1:0]                  bank_llc_wr_valid;
  logic [BANKS-1:0]                  bank_llc_wr_ready;
  logic [BANKS-1:0][FLIT_W-1:0]      bank_llc_wr_data;
  logic [BANKS-1:0]                  bank_llc_rd_valid;
  logic [BANKS-1:0]                  bank_llc_rd_ready;
  logic [FLIT_W-1:0]                 bank_llc_rd_data;
  logic [BANKS-1:0]                  bank_clearing;
  logic [BANKS-1:0]                  evt_accept;
  logic [BANKS-1:0]                  evt_retry;
  logic [BANKS-1:0]                  evt_parity_error;

  // ---------------------------------------------------------------- top logic
  logic                              record_held_valid;
  logic [1:0]                        record_held_bank;
  logic [1:0][1:0]                   record_outcome;
  logic [1:0][1:0]                   record_bank;
  logic [1:0][STOP_W-1:0]            record_src;
  logic [1:0][TID_W-1:0]             record_tid;
  logic [1:0][STOP_W-1:0]            lookup_src;
  logic [1:0][TID_W-1:0]             lookup_tid;
  logic [1:0]                        lookup_flit;
  logic [1:0]                        lookup_hit;
  logic [1:0][1:0]                   lookup_bank;
  logic [1:0][SLOT_W-1:0]            lookup_slot;
  logic [1:0]                        deliver;
  logic [1:0]                        table_write;
  logic [1:0][1:0]                   table_bank;
  logic [1:0][SLOT_W-1:0]            table_slot;
  logic [BANKS-1:0]                  lane_request;
  logic [BANKS-1:0]                  held_request;
  logic [BANKS-1:0]                  snoop_now;
  logic [BANKS-1:0]                  data_now;
  logic [BANKS-1:0]                  read_now;
  logic                              evt_dispatch_retry;
  logic [1:0]                        evt_reserved_opcode;
  logic                              evt_overflow;
  logic [1:0]                        evt_unmatched;
  logic                              evt_unexpected_read;
  logic [3:0]                        inc_accept;
  logic [3:0]                        inc_retry;
  logic [3:0]                        inc_parity;
  logic [3:0]                        inc_protocol;

  logic                              tsensor_en;
  logic [3:0]                        tsensor_trim;
  logic [9:0]                        tsensor_code;

  // ================================================================ clocking
  ssp_clocking u_clocking (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_axi_n       (rst_axi_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .aclk            (aclk),
    .sclk            (sclk),
    .aclk_phase      (aclk_phase),
    .axi_phase       (axi_phase),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .axi_rst_n       (axi_rst_n),
    .sensor_rst_n    (sensor_rst_n)
  );

  // ================================================================ scan chains
  assign scan_out[3:0] = 4'd0;

  // ================================================================ ring stop
  ssp_ring_stop u_ring_stop (
    .clk              (clk),
    .rst_n            (partition_rst_n[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:4]),
    .scan_out         (scan_out[11:4]),
    .ring_w_i_req     (ring_w_i_req),
    .ring_w_i_snp     (ring_w_i_snp),
    .ring_w_i_ack     (ring_w_i_ack),
    .ring_w_i_dat     (ring_w_i_dat),
    .ring_e_i_req     (ring_e_i_req),
    .ring_e_i_snp     (ring_e_i_snp),
    .ring_e_i_ack     (ring_e_i_ack),
    .ring_e_i_dat     (ring_e_i_dat),
    .ring_e_o_req     (ring_e_o_req),
    .ring_e_o_snp     (ring_e_o_snp),
    .ring_e_o_ack     (ring_e_o_ack),
    .ring_e_o_dat     (ring_e_o_dat),
    .ring_w_o_req     (ring_w_o_req),
    .ring_w_o_snp     (ring_w_o_snp),
    .ring_w_o_ack     (ring_w_o_ack),
    .ring_w_o_dat     (ring_w_o_dat),
    .cfg_enable       (cfg_enable),
    .cfg_stop_id      (cfg_stop_id),
    .cfg_starve_count (cfg_starve_count),
    .lane_cw_valid    (lane_cw_valid),
    .lane_cw_req      (lane_cw_req),
    .lane_cw_bank     (lane_cw_bank),
    .lane_ccw_valid   (lane_ccw_valid),
    .lane_ccw_req     (lane_ccw_req),
    .lane_ccw_bank    (lane_ccw_bank),
    .ack_lane0_valid  (ack_lane0_valid),
    .ack_lane0_dest   (ack_lane0_dest),
    .ack_lane0_kind   (ack_lane0_kind),
    .ack_lane0_tid    (ack_lane0_tid),
    .ack_lane1_valid  (ack_lane1_valid),
    .ack_lane1_dest   (ack_lane1_dest),
    .ack_lane1_kind   (ack_lane1_kind),
    .ack_lane1_tid    (ack_lane1_tid),
    .ack_queue_empty  (ack_queue_empty),
    .dat_inj_cw_valid (dat_inj_valid[0]),
    .dat_inj_cw_ready (dat_inj_ready[0]),
    .dat_inj_cw_dest  (dat_inj_dest[0]),
    .dat_inj_cw_tid   (dat_inj_tid[0]),
    .dat_inj_cw_flit  (dat_inj_flit[0]),
    .dat_inj_cw_data  (dat_inj_data[0]),
    .dat_inj_ccw_valid (dat_inj_valid[1]),
    .dat_inj_ccw_ready (dat_inj_ready[1]),
    .dat_inj_ccw_dest (dat_inj_dest[1]),
    .dat_inj_ccw_tid  (dat_inj_tid[1]),
    .dat_inj_ccw_flit (dat_inj_flit[1]),
    .dat_inj_ccw_data (dat_inj_data[1]),
    .dat_inj_route    (dat_inj_route),
    .dat_ej_cw_valid  (dat_ej_valid[0]),
    .dat_ej_cw_ready  (dat_ej_ready[0]),
    .dat_ej_cw_src    (dat_ej_src[0]),
    .dat_ej_cw_tid    (dat_ej_tid[0]),
    .dat_ej_cw_flit   (dat_ej_flit[0]),
    .dat_ej_cw_data   (dat_ej_data[0]),
    .dat_ej_ccw_valid (dat_ej_valid[1]),
    .dat_ej_ccw_ready (dat_ej_ready[1]),
    .dat_ej_ccw_src   (dat_ej_src[1]),
    .dat_ej_ccw_tid   (dat_ej_tid[1]),
    .dat_ej_ccw_flit  (dat_ej_flit[1]),
    .dat_ej_ccw_data  (dat_ej_data[1]),
    .snp_inj_valid    (snp_inj_valid),
    .snp_inj_ready    (snp_inj_ready),
    .snp_inj          (snp_inj),
    .snp_ej_valid     (snp_ej_valid),
    .snp_ej_ready     (snp_ej_ready),
    .snp_ej           (snp_ej),
    .evt_protocol_error (ring_protocol_error),
    .evt_reservation  (ring_reservation)
  );

  // ================================================================ banks
  ssp_bank u_bank0 (
    .clk              (clk),
    .rst_n            (partition_rst_n[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .wake             (bank_wake[0]),
    .req_valid        (bank_req_valid[0]),
    .req              (bank_req[0]),
    .dec_valid        (dec_valid[0]),
    .dec_accept       (dec_accept[0]),
    .dec_write        (dec_write[0]),
    .dec_src          (dec_src[0]),
    .dec_tid          (dec_tid[0]),
    .dec_slot         (dec_slot[0]),
    .done_valid       (done_valid[0]),
    .done_ready       (done_ready[0]),
    .done_src         (done_src[0]),
    .done_tid         (done_tid[0]),
    .snp_in_valid     (snp_in_valid[0]),
    .snp_in_ready     (snp_in_ready[0]),
    .snp_in           (snp_in),
    .snp_out_valid    (snp_out_valid[0]),
    .snp_out_ready    (snp_out_ready[0]),
    .snp_out          (snp_out[0]),
    .dat_in_valid     (dat_in_valid[0]),
    .dat_in_ready     (dat_in_ready[0]),
    .dat_in_slot      (dat_in_slot[0]),
    .dat_in_flit      (dat_in_flit[0]),
    .dat_in_data      (dat_in_data[0]),
    .dat_out_valid    (dat_out_valid[0]),
    .dat_out_ready    (dat_out_ready[0]),
    .dat_out_dest     (dat_out_dest[0]),
    .dat_out_tid      (dat_out_tid[0]),
    .dat_out_flit     (dat_out_flit[0]),
    .dat_out_data     (dat_out_data[0]),
    .llc_req_valid    (bank_llc_req_valid[0]),
    .llc_req_ready    (bank_llc_req_ready[0]),
    .llc_req          (bank_llc_req[0]),
    .llc_wr_valid     (bank_llc_wr_valid[0]),
    .llc_wr_ready     (bank_llc_wr_ready[0]),
    .llc_wr_data      (bank_llc_wr_data[0]),
    .llc_rd_valid     (bank_llc_rd_valid[0]),
    .llc_rd_ready     (bank_llc_rd_ready[0]),
    .llc_rd_data      (bank_llc_rd_data),
    .clearing         (bank_clearing[0]),
    .evt_accept       (evt_accept[0]),
    .evt_retry        (evt_retry[0]),
    .evt_parity_error (evt_parity_error[0])
  );

  ssp_bank u_bank1 (
    .clk              (clk),
    .rst_n            (partition_rst_n[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .wake             (bank_wake[1]),
    .req_valid        (bank_req_valid[1]),
    .req              (bank_req[1]),
    .dec_valid        (dec_valid[1]),
    .dec_accept       (dec_accept[1]),
    .dec_write        (dec_write[1]),
    .dec_src          (dec_src[1]),
    .dec_tid          (dec_tid[1]),
    .dec_slot         (dec_slot[1]),
    .done_valid       (done_valid[1]),
    .done_ready       (done_ready[1]),
    .done_src         (done_src[1]),
    .done_tid         (done_tid[1]),
    .snp_in_valid     (snp_in_valid[1]),
    .snp_in_ready     (snp_in_ready[1]),
    .snp_in           (snp_in),
    .snp_out_valid    (snp_out_valid[1]),
    .snp_out_ready    (snp_out_ready[1]),
    .snp_out          (snp_out[1]),
    .dat_in_valid     (dat_in_valid[1]),
    .dat_in_ready     (dat_in_ready[1]),
    .dat_in_slot      (dat_in_slot[1]),
    .dat_in_flit      (dat_in_flit[1]),
    .dat_in_data      (dat_in_data[1]),
    .dat_out_valid    (dat_out_valid[1]),
    .dat_out_ready    (dat_out_ready[1]),
    .dat_out_dest     (dat_out_dest[1]),
    .dat_out_tid      (dat_out_tid[1]),
    .dat_out_flit     (dat_out_flit[1]),
    .dat_out_data     (dat_out_data[1]),
    .llc_req_valid    (bank_llc_req_valid[1]),
    .llc_req_ready    (bank_llc_req_ready[1]),
    .llc_req          (bank_llc_req[1]),
    .llc_wr_valid     (bank_llc_wr_valid[1]),
    .llc_wr_ready     (bank_llc_wr_ready[1]),
    .llc_wr_data      (bank_llc_wr_data[1]),
    .llc_rd_valid     (bank_llc_rd_valid[1]),
    .llc_rd_ready     (bank_llc_rd_ready[1]),
    .llc_rd_data      (bank_llc_rd_data),
    .clearing         (bank_clearing[1]),
    .evt_accept       (evt_accept[1]),
    .evt_retry        (evt_retry[1]),
    .evt_parity_error (evt_parity_error[1])
  );

  ssp_bank u_bank2 (
    .clk              (clk),
    .rst_n            (partition_rst_n[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .wake             (bank_wake[2]),
    .req_valid        (bank_req_valid[2]),
    .req              (bank_req[2]),
    .dec_valid        (dec_valid[2]),
    .dec_accept       (dec_accept[2]),
    .dec_write        (dec_write[2]),
    .dec_src          (dec_src[2]),
    .dec_tid          (dec_tid[2]),
    .dec_slot         (dec_slot[2]),
    .done_valid       (done_valid[2]),
    .done_ready       (done_ready[2]),
    .done_src         (done_src[2]),
    .done_tid         (done_tid[2]),
    .snp_in_valid     (snp_in_valid[2]),
    .snp_in_ready     (snp_in_ready[2]),
    .snp_in           (snp_in),
    .snp_out_valid    (snp_out_valid[2]),
    .snp_out_ready    (snp_out_ready[2]),
    .snp_out          (snp_out[2]),
    .dat_in_valid     (dat_in_valid[2]),
    .dat_in_ready     (dat_in_ready[2]),
    .dat_in_slot      (dat_in_slot[2]),
    .dat_in_flit      (dat_in_flit[2]),
    .dat_in_data      (dat_in_data[2]),
    .dat_out_valid    (dat_out_valid[2]),
    .dat_out_ready    (dat_out_ready[2]),
    .dat_out_dest     (dat_out_dest[2]),
    .dat_out_tid      (dat_out_tid[2]),
    .dat_out_flit     (dat_out_flit[2]),
    .dat_out_data     (dat_out_data[2]),
    .llc_req_valid    (bank_llc_req_valid[2]),
    .llc_req_ready    (bank_llc_req_ready[2]),
    .llc_req          (bank_llc_req[2]),
    .llc_wr_valid     (bank_llc_wr_valid[2]),
    .llc_wr_ready     (bank_llc_wr_ready[2]),
    .llc_wr_data      (bank_llc_wr_data[2]),
    .llc_rd_valid     (bank_llc_rd_valid[2]),
    .llc_rd_ready     (bank_llc_rd_ready[2]),
    .llc_rd_data      (bank_llc_rd_data),
    .clearing         (bank_clearing[2]),
    .evt_accept       (evt_accept[2]),
    .evt_retry        (evt_retry[2]),
    .evt_parity_error (evt_parity_error[2])
  );

  ssp_bank u_bank3 (
    .clk              (clk),
    .rst_n            (partition_rst_n[4]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .wake             (bank_wake[3]),
    .req_valid        (bank_req_valid[3]),
    .req              (bank_req[3]),
    .dec_valid        (dec_valid[3]),
    .dec_accept       (dec_accept[3]),
    .dec_write        (dec_write[3]),
    .dec_src          (dec_src[3]),
    .dec_tid          (dec_tid[3]),
    .dec_slot         (dec_slot[3]),
    .done_valid       (done_valid[3]),
    .done_ready       (done_ready[3]),
    .done_src         (done_src[3]),
    .done_tid         (done_tid[3]),
    .snp_in_valid     (snp_in_valid[3]),
    .snp_in_ready     (snp_in_ready[3]),
    .snp_in           (snp_in),
    .snp_out_valid    (snp_out_valid[3]),
    .snp_out_ready    (snp_out_ready[3]),
    .snp_out          (snp_out[3]),
    .dat_in_valid     (dat_in_valid[3]),
    .dat_in_ready     (dat_in_ready[3]),
    .dat_in_slot      (dat_in_slot[3]),
    .dat_in_flit      (dat_in_flit[3]),
    .dat_in_data      (dat_in_data[3]),
    .dat_out_valid    (dat_out_valid[3]),
    .dat_out_ready    (dat_out_ready[3]),
    .dat_out_dest     (dat_out_dest[3]),
    .dat_out_tid      (dat_out_tid[3]),
    .dat_out_flit     (dat_out_flit[3]),
    .dat_out_data     (dat_out_data[3]),
    .llc_req_valid    (bank_llc_req_valid[3]),
    .llc_req_ready    (bank_llc_req_ready[3]),
    .llc_req          (bank_llc_req[3]),
    .llc_wr_valid     (bank_llc_wr_valid[3]),
    .llc_wr_ready     (bank_llc_wr_ready[3]),
    .llc_wr_data      (bank_llc_wr_data[3]),
    .llc_rd_valid     (bank_llc_rd_valid[3]),
    .llc_rd_ready     (bank_llc_rd_ready[3]),
    .llc_rd_data      (bank_llc_rd_data),
    .clearing         (bank_clearing[3]),
    .evt_accept       (evt_accept[3]),
    .evt_retry        (evt_retry[3]),
    .evt_parity_error (evt_parity_error[3])
  );

  // ================================================================ dispatch and acknowledges
  ssp_dispatch u_dispatch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .lane_cw_valid       (lane_cw_valid),
    .lane_cw_req         (lane_cw_req),
    .lane_cw_bank        (lane_cw_bank),
    .lane_ccw_valid      (lane_ccw_valid),
    .lane_ccw_req        (lane_ccw_req),
    .lane_ccw_bank       (lane_ccw_bank),
    .bank_req_valid      (bank_req_valid),
    .bank_req            (bank_req),
    .record_held_valid   (record_held_valid),
    .record_held_bank    (record_held_bank),
    .record_outcome      (record_outcome),
    .record_bank         (record_bank),
    .record_src          (record_src),
    .record_tid          (record_tid),
    .lane_request        (lane_request),
    .held_request        (held_request),
    .evt_dispatch_retry  (evt_dispatch_retry),
    .evt_reserved_opcode (evt_reserved_opcode)
  );

  ssp_ack_merge u_ack_merge (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .record_held_valid (record_held_valid),
    .record_held_bank  (record_held_bank),
    .record_outcome    (record_outcome),
    .record_bank       (record_bank),
    .record_src        (record_src),
    .record_tid        (record_tid),
    .dec_valid         (dec_valid),
    .dec_accept        (dec_accept),
    .dec_src           (dec_src),
    .dec_tid           (dec_tid),
    .dec_write         (dec_write),
    .dec_slot          (dec_slot),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_src          (done_src),
    .done_tid          (done_tid),
    .ack_queue_empty   (ack_queue_empty),
    .ack_lane0_valid   (ack_lane0_valid),
    .ack_lane0_dest    (ack_lane0_dest),
    .ack_lane0_kind    (ack_lane0_kind),
    .ack_lane0_tid     (ack_lane0_tid),
    .ack_lane1_valid   (ack_lane1_valid),
    .ack_lane1_dest    (ack_lane1_dest),
    .ack_lane1_kind    (ack_lane1_kind),
    .ack_lane1_tid     (ack_lane1_tid),
    .table_write       (table_write),
    .table_bank        (table_bank),
    .table_slot        (table_slot),
    .evt_overflow      (evt_overflow)
  );

  // ================================================================ write data routing
  ssp_txn_table u_txn_table (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .alloc_valid (table_write),
    .alloc_src   ({ack_lane1_dest, ack_lane0_dest}),
    .alloc_tid   ({ack_lane1_tid, ack_lane0_tid}),
    .alloc_bank  (table_bank),
    .alloc_slot  (table_slot),
    .lookup_src  (lookup_src),
    .lookup_tid  (lookup_tid),
    .lookup_flit (lookup_flit),
    .lookup_hit  (lookup_hit),
    .lookup_bank (lookup_bank),
    .lookup_slot (lookup_slot),
    .deliver     (deliver)
  );

  ssp_data_route u_data_route (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .dat_ej_valid   (dat_ej_valid),
    .dat_ej_ready   (dat_ej_ready),
    .dat_ej_src     (dat_ej_src),
    .dat_ej_tid     (dat_ej_tid),
    .dat_ej_flit    (dat_ej_flit),
    .dat_ej_data    (dat_ej_data),
    .lookup_src     (lookup_src),
    .lookup_tid     (lookup_tid),
    .lookup_flit    (lookup_flit),
    .lookup_hit     (lookup_hit),
    .lookup_bank    (lookup_bank),
    .lookup_slot    (lookup_slot),
    .deliver        (deliver),
    .bank_in_valid  (dat_in_valid),
    .bank_in_ready  (dat_in_ready),
    .bank_in_slot   (dat_in_slot),
    .bank_in_flit   (dat_in_flit),
    .bank_in_data   (dat_in_data),
    .bank_out_valid (dat_out_valid),
    .bank_out_ready (dat_out_ready),
    .bank_out_dest  (dat_out_dest),
    .bank_out_tid   (dat_out_tid),
    .bank_out_flit  (dat_out_flit),
    .bank_out_data  (dat_out_data),
    .dat_inj_route  (dat_inj_route),
    .dat_inj_valid  (dat_inj_valid),
    .dat_inj_ready  (dat_inj_ready),
    .dat_inj_dest   (dat_inj_dest),
    .dat_inj_tid    (dat_inj_tid),
    .dat_inj_flit   (dat_inj_flit),
    .dat_inj_data   (dat_inj_data),
    .data_now       (data_now),
    .evt_unmatched  (evt_unmatched)
  );

  // ================================================================ snoops
  ssp_snoop_route u_snoop_route (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .snp_ej_valid   (snp_ej_valid),
    .snp_ej_ready   (snp_ej_ready),
    .snp_ej         (snp_ej),
    .bank_in_valid  (snp_in_valid),
    .bank_in_ready  (snp_in_ready),
    .bank_in        (snp_in),
    .bank_out_valid (snp_out_valid),
    .bank_out_ready (snp_out_ready),
    .bank_out       (snp_out),
    .snp_inj_valid  (snp_inj_valid),
    .snp_inj_ready  (snp_inj_ready),
    .snp_inj        (snp_inj),
    .snoop_now      (snoop_now)
  );

  // ================================================================ LLC array port
  ssp_llc_port u_llc_port (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .bank_req_valid      (bank_llc_req_valid),
    .bank_req_ready      (bank_llc_req_ready),
    .bank_req            (bank_llc_req),
    .bank_wr_valid       (bank_llc_wr_valid),
    .bank_wr_ready       (bank_llc_wr_ready),
    .bank_wr_data        (bank_llc_wr_data),
    .bank_rd_valid       (bank_llc_rd_valid),
    .bank_rd_ready       (bank_llc_rd_ready),
    .bank_rd_data        (bank_llc_rd_data),
    .llc_req_valid       (llc_req_valid),
    .llc_req_ready       (llc_req_ready),
    .llc_req             (llc_req),
    .llc_wr_valid        (llc_wr_valid),
    .llc_wr_ready        (llc_wr_ready),
    .llc_wr_data         (llc_wr_data),
    .llc_rd_valid        (llc_rd_valid),
    .llc_rd_ready        (llc_rd_ready),
    .llc_rd_data         (llc_rd_data),
    .read_now            (read_now),
    .evt_unexpected_read (evt_unexpected_read)
  );

  // ================================================================ bank wake
  ssp_bank_wake u_bank_wake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_transfer (lane_request),
    .transfer      (held_request | snoop_now | data_now | read_now),
    .wake          (bank_wake)
  );

  // ================================================================ registers
  ssp_axi_regs u_axi_regs (
    .aclk              (aclk),
    .rst_n             (axi_rst_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .cfg_enable        (cfg_enable),
    .cfg_stop_id       (cfg_stop_id),
    .cfg_starve_count  (cfg_starve_count),
    .sensor_enable     (sensor_enable),
    .sensor_trim       (sensor_trim),
    .counter_clear     (counter_clear),
    .bank_clearing     (bank_clearing),
    .ack_queue_empty   (ack_queue_empty),
    .sensor_code       (sensor_code),
    .count_accept      (count_accept),
    .count_retry       (count_retry),
    .count_parity      (count_parity),
    .count_protocol    (count_protocol),
    .count_reservation (count_reservation)
  );

  // ---------------------------------------------------------------- event sums
  always_comb begin
    inc_accept   = 4'd0;
    inc_retry    = {3'd0, evt_dispatch_retry};
    inc_parity   = 4'd0;
    inc_protocol = 4'(ring_protocol_error) + 4'(evt_unmatched[0]) + 4'(evt_unmatched[1]) +
                   4'(evt_unexpected_read) + 4'(evt_overflow) + 4'(evt_reserved_opcode[0]) +
                   4'(evt_reserved_opcode[1]);
    for (int bank = 0; bank < BANKS; bank++) begin
      inc_accept = inc_accept + 4'(evt_accept[bank]);
      inc_retry  = inc_retry + 4'(evt_retry[bank]);
      inc_parity = inc_parity + 4'(evt_parity_error[bank]);
    end
  end

  ssp_event_counters u_event_counters (
    .clk               (clk),
    .rst_n             (axi_rst_n),
    .aclk_phase        (aclk_phase),
    .inc_accept        (inc_accept),
    .inc_retry         (inc_retry),
    .inc_parity        (inc_parity),
    .inc_protocol      (inc_protocol),
    .inc_reservation   (ring_reservation),
    .clear             (counter_clear),
    .count_accept      (count_accept),
    .count_retry       (count_retry),
    .count_parity      (count_parity),
    .count_protocol    (count_protocol),
    .count_reservation (count_reservation)
  );

  // ================================================================ thermal sensor
  ssp_tsensor_if u_tsensor_if (
    .sclk          (sclk),
    .rst_n         (sensor_rst_n),
    .sensor_enable (sensor_enable),
    .sensor_trim   (sensor_trim),
    .sensor_code   (sensor_code),
    .tsensor_en    (tsensor_en),
    .tsensor_trim  (tsensor_trim),
    .tsensor_code  (tsensor_code)
  );

  ssp_tsensor u_tsensor (
    .CLK  (sclk),
    .EN   (tsensor_en),
    .TRIM (tsensor_trim),
    .CODE (tsensor_code)
  );

endmodule
