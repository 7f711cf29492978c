// ============================================================================
// ssp_tb.sv  --  Self-checking top-level testbench of the home slice
// ============================================================================

`timescale 1ns/1ps

module ssp_tb;

  import ssp_ref_model::*;
  import ssp_ring_agent::*;

  localparam int MAX_CYCLES  = 40000;
  localparam int TABLE_DEPTH = 24;
  localparam int BANK_SRAMS  = 6;

  // The workload's watchdog sits past its last window, which leaves room for
  // two full drains, the light load and the idle window after it.
  localparam int WORKLOAD_TAIL = 14000;

  // A bank's gate may pass edges for the wake's three cycles after a transfer
  // into the bank and the work flag's one cycle after its last activity.
  localparam int GATE_HOLD   = 4;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================
  real          period_ns;
  logic         clk;
  logic         rst_n;
  logic         rst_axi_n;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_phase;

  logic         scan_en;
  logic         scan_mode;
  logic [27:0]  scan_in;
  logic [27:0]  scan_out;

  logic         llc_req_valid;
  logic         llc_req_ready;
  logic [39:0]  llc_req;
  logic         llc_wr_valid;
  logic         llc_wr_ready;
  logic [255:0] llc_wr_data;
  logic         llc_rd_valid;
  logic         llc_rd_ready;
  logic [255:0] llc_rd_data;

  logic [71:0]  ring_w_i_req;
  logic [47:0]  ring_w_i_snp;
  logic [15:0]  ring_w_i_ack;
  logic [271:0] ring_w_i_dat;
  logic [71:0]  ring_e_i_req;
  logic [47:0]  ring_e_i_snp;
  logic [15:0]  ring_e_i_ack;
  logic [271:0] ring_e_i_dat;
  logic [71:0]  ring_w_o_req;
  logic [47:0]  ring_w_o_snp;
  logic [15:0]  ring_w_o_ack;
  logic [271:0] ring_w_o_dat;
  logic [71:0]  ring_e_o_req;
  logic [47:0]  ring_e_o_snp;
  logic [15:0]  ring_e_o_ack;
  logic [271:0] ring_e_o_dat;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  ssp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_axi_n     (rst_axi_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_phase     (axi_phase),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .llc_req_valid (llc_req_valid),
    .llc_req_ready (llc_req_ready),
    .llc_req       (llc_req),
    .llc_wr_valid  (llc_wr_valid),
    .llc_wr_ready  (llc_wr_ready),
    .llc_wr_data   (llc_wr_data),
    .llc_rd_valid  (llc_rd_valid),
    .llc_rd_ready  (llc_rd_ready),
    .llc_rd_data   (llc_rd_data),
    .ring_w_i_req  (ring_w_i_req),
    .ring_w_i_snp  (ring_w_i_snp),
    .ring_w_i_ack  (ring_w_i_ack),
    .ring_w_i_dat  (ring_w_i_dat),
    .ring_e_i_req  (ring_e_i_req),
    .ring_e_i_snp  (ring_e_i_snp),
    .ring_e_i_ack  (ring_e_i_ack),
    .ring_e_i_dat  (ring_e_i_dat),
    .ring_w_o_req  (ring_w_o_req),
    .ring_w_o_snp  (ring_w_o_snp),
    .ring_w_o_ack  (ring_w_o_ack),
    .ring_w_o_dat  (ring_w_o_dat),
    .ring_e_o_req  (ring_e_o_req),
    .ring_e_o_snp  (ring_e_o_snp),
    .ring_e_o_ack  (ring_e_o_ack),
    .ring_e_o_dat  (ring_e_o_dat)
  );

  // ==========================================================================
  // Environment step on every rising edge, drive on the falling edge
  // ==========================================================================
  ssp_ring_env env;
  string       test_name;
  bit          phase_seen;
  logic        phase_last;
  int          both_reset_rise;
  int          axi_reset_age = 0;
  int          watchdog_cycles = MAX_CYCLES;

  // The parity run takes stop 2, whose number differs from stop 5 in every
  // bit, and the disable run stop 0, so that logic decoding the stop's
  // number, the read data direction table among it, sees both values of
  // each bit.
  int          home_stop = 5;

  // Seed 0 is the bench's own. Any other is spread over the word, since the
  // generator is a xorshift and small seeds start with small draws.
  int unsigned seed_number = 0;

  initial begin
    string name;
    if ($value$plusargs("test=%s", name)) begin
      home_stop = (name == "parity") ? 2 : ((name == "disable") ? 0 : 5);
    end
    env = new(home_stop);
    if ($value$plusargs("seed=%d", seed_number) && seed_number != 0) begin
      env.seed = seed_number * 32'h9E37_79B9;
    end
    env.board.trace = $test$plusargs("trace");
    if (!$value$plusargs("trace_key=%d", env.trace_key)) begin
      env.trace_key = -1;
    end
    phase_seen = 0;
    both_reset_rise = 1 << 30;
  end

  always @(posedge clk) begin
    // core reset edges as the bench sees them
    if (!rst_n && !env.in_reset) begin
      env.reset_fall = env.cycle + 1;
    end
    if (rst_n && env.in_reset) begin
      env.reset_rise = env.cycle + 1;
    end
    env.in_reset = !rst_n;

    env.dut_out[CW][RING_REQ]  = slot_t'(ring_e_o_req);
    env.dut_out[CW][RING_SNP]  = slot_t'(ring_e_o_snp);
    env.dut_out[CW][RING_ACK]  = slot_t'(ring_e_o_ack);
    env.dut_out[CW][RING_DAT]  = slot_t'(ring_e_o_dat);
    env.dut_out[CCW][RING_REQ] = slot_t'(ring_w_o_req);
    env.dut_out[CCW][RING_SNP] = slot_t'(ring_w_o_snp);
    env.dut_out[CCW][RING_ACK] = slot_t'(ring_w_o_ack);
    env.dut_out[CCW][RING_DAT] = slot_t'(ring_w_o_dat);
    env.step();
    env.llc.step(env.cycle, !rst_n, env.cycle - env.reset_fall >= 2,
                 llc_req_valid, llc_req, llc_wr_valid, llc_wr_data, llc_rd_ready);

    // the LLC port leaves the core reset at edge 2 and takes read data at edge 3
    if (env.cycle - env.reset_rise < 2 && (llc_req_valid || llc_wr_valid || llc_rd_ready)) begin
      bench_error($sformatf("LLC port active at edge %0d after the core reset", env.cycle - env.reset_rise + 1));
    end
    if (env.cycle - env.reset_rise == 2 && !llc_rd_ready) begin
      bench_error("llc_rd_ready is 0 at edge 3 after the core reset");
    end

    // the dividers run through either reset alone
    if (env.cycle > both_reset_rise + 8) begin
      if (phase_seen && axi_phase == phase_last) begin
        bench_error("axi_phase stopped alternating");
      end
    end
    phase_seen = 1;
    phase_last = axi_phase;

    // the AXI port takes nothing while its register block is in reset
    if (!rst_axi_n && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
      if (axi_reset_age >= 4) begin
        bench_error("AXI port active during rst_axi_n");
      end
    end
    axi_reset_age = rst_axi_n ? 0 : axi_reset_age + 1;

    if (env.cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
      $finish;
    end
  end

  always @(negedge clk) begin
    ring_w_i_req  <= env.dut_in[CW][RING_REQ][71:0];
    ring_w_i_snp  <= env.dut_in[CW][RING_SNP][47:0];
    ring_w_i_ack  <= env.dut_in[CW][RING_ACK][15:0];
    ring_w_i_dat  <= env.dut_in[CW][RING_DAT][271:0];
    ring_e_i_req  <= env.dut_in[CCW][RING_REQ][71:0];
    ring_e_i_snp  <= env.dut_in[CCW][RING_SNP][47:0];
    ring_e_i_ack  <= env.dut_in[CCW][RING_ACK][15:0];
    ring_e_i_dat  <= env.dut_in[CCW][RING_DAT][271:0];
    llc_req_ready <= env.llc.req_ready;
    llc_wr_ready  <= env.llc.wr_ready;
    llc_rd_valid  <= env.llc.rd_valid;
    llc_rd_data   <= env.llc.rd_data;
  end

  // ==========================================================================
  // Bank root clock gates, seen through the SRAM models' clock edges
  // ==========================================================================
  // The models count on the gated clock's rising edge, so the counts are
  // read at the falling edge, where that edge's count is complete.
  int sram_edges_seen [4] = '{0, 0, 0, 0};
  int sram_last_edge  [4] = '{-1, -1, -1, -1};
  int gate_close_max      = -1;

  always @(negedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (ssp_tb_pkg::sram_edges[bank] != sram_edges_seen[bank]) begin
        sram_edges_seen[bank] = ssp_tb_pkg::sram_edges[bank];
        sram_last_edge[bank] = env.cycle;
      end
    end
  end

  function automatic void check_sram_models();
    for (int bank = 0; bank < 4; bank++) begin
      if (ssp_tb_pkg::sram_models[bank] != BANK_SRAMS) begin
        bench_error($sformatf("bank %0d has %0d SRAM models counting its clock, expected %0d",
                              bank, ssp_tb_pkg::sram_models[bank], BANK_SRAMS));
      end
    end
  endfunction

  // No edge on the bank's SRAMs after cycle last_allowed.
  function automatic void check_gate_closed(input int bank, input int last_allowed, input string after);
    if (sram_last_edge[bank] > last_allowed) begin
      bench_error($sformatf("bank %0d SRAMs clocked in cycle %0d, gate not closed by cycle %0d %s",
                            bank, sram_last_edge[bank], last_allowed, after));
    end
  endfunction

  // No edge on the bank's SRAMs more than GATE_HOLD cycles after the cycle
  // last_out, in which the slice sent the last message of the bank's work.
  function automatic void check_gate_closing(input int bank, input int last_out, input string after);
    if (sram_last_edge[bank] - last_out > gate_close_max) begin
      gate_close_max = sram_last_edge[bank] - last_out;
    end
    check_gate_closed(bank, last_out + GATE_HOLD, after);
  endfunction

  // Some edge on the bank's SRAMs after cycle first.
  function automatic void check_gate_opened(input int bank, input int first, input string cause);
    if (sram_last_edge[bank] <= first) begin
      bench_error($sformatf("bank %0d SRAMs saw no clock edge after cycle %0d for %s", bank, first, cause));
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master, aligned to aclk through axi_phase
  // ==========================================================================
  // Returns at the falling clk edge before a rising aclk edge, where the
  // handshake signals are stable for that edge.
  task automatic aclk_wait();
    forever begin
      @(negedge clk);
      if (axi_phase) begin
        break;
      end
    end
  endtask

  // aclk cycles for which the master holds bready low after the write
  int b_delay = 0;

  task automatic axi_write(input int address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit         address_done;
    bit         data_done;
    bit         response_seen;
    logic [1:0] first_response;
    address_done = 0;
    data_done = 0;
    response_seen = 0;
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_awaddr  = 12'(address);
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_bready  = (b_delay == 0);
    while (!(address_done && data_done)) begin
      aclk_wait();
      address_done = address_done || axi_awready;
      data_done = data_done || axi_wready;
      @(negedge clk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end

    // The address is free to change once taken, and the response held
    // for a late bready must not follow it.
    axi_awaddr = registers.mapped(address) ? 12'hFFC : 12'h000;
    if (b_delay == 0) begin
      do begin
        aclk_wait();
      end while (!axi_bvalid);
    end else begin
      for (int wait_count = 0; wait_count < b_delay; wait_count++) begin
        aclk_wait();
        if (axi_bvalid && !response_seen) begin
          first_response = axi_bresp;
          response_seen = 1;
        end else if (axi_bvalid && axi_bresp !== first_response) begin
          bench_error($sformatf("write response of 0x%03h changed while bvalid waited for bready", address));
        end
      end

      // raised before the aclk edge that the last wait stopped at
      axi_bready = 1'b1;
      while (!axi_bvalid) begin
        aclk_wait();
      end
    end
    response = axi_bresp;
    if (response_seen && response !== first_response) begin
      bench_error($sformatf("write response of 0x%03h changed before bready", address));
    end
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input int address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr  = 12'(address);
    axi_rready  = 1'b1;
    do begin
      aclk_wait();
    end while (!axi_arready);
    @(negedge clk);
    axi_arvalid = 1'b0;
    do begin
      aclk_wait();
    end while (!axi_rvalid);
    data = axi_rdata;
    response = axi_rresp;
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  // register access checked against the register model
  ssp_register_model registers = new();

  task automatic reg_write(input int address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    registers.write(address, data, strobe);
    if (response != (registers.mapped(address) ? 2'b00 : 2'b10)) begin
      bench_error($sformatf("write of 0x%03h answered %0d", address, response));
    end
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != (registers.mapped(address) ? 2'b00 : 2'b10)) begin
      bench_error($sformatf("read of 0x%03h answered %0d", address, response));
    end
  endtask

  task automatic reg_check(input int address);
    logic [31:0] data;
    logic [31:0] expected;
    reg_read(address, data);
    if (registers.expect_value(address, expected) && data !== expected) begin
      bench_error($sformatf("register 0x%03h reads %h, expected %h", address, data, expected));
    end
  endtask

  task automatic reg_expect(input int address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      bench_error($sformatf("register 0x%03h reads %h, expected %h", address, data, expected & mask));
    end
  endtask

  // CONTROL changes the slot decision, so the checker accepts either
  // behaviour until the write has been answered
  task automatic set_control(input bit enable);
    env.enable_state = 2;
    reg_write(12'h004, {25'h0, 3'(home_stop), 3'h0, enable});
    repeat (2) @(posedge clk);
    env.enable_state = enable ? 1 : 0;
  endtask

  task automatic clear_counters();
    for (int address = 12'h020; address <= 12'h030; address += 4) begin
      reg_write(address, 32'h0);
    end
    env.board.clear_counts();
  endtask

  task automatic check_counters();
    reg_expect(12'h020, env.board.accepts);
    reg_expect(12'h024, env.board.retries);
    reg_expect(12'h028, env.board.parity_expected);
    reg_expect(12'h02C, env.board.protocol_events);
    reg_expect(12'h030, env.board.reservations);
  endtask

  // ==========================================================================
  // Sequencing functions
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    both_reset_rise = env.cycle;
    cycles(4);
  endtask

  // victim-state clear of every bank after the core reset
  task automatic wait_clear();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(12'h014, status);
      polls++;
      cycles(16);
    end while (status[3:0] != 4'h0 && polls < 40);
    if (status[3:0] != 4'h0) begin
      bench_error("victim-state clear never ended");
    end
  endtask

  task automatic start_slice();
    power_up();
    check_sram_models();
    reg_check(12'h000);
    set_control(1);
    wait_clear();
  endtask

  task automatic drain(input int limit = 6000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 24 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (env.busy_count() == 0 && env.rings_empty() && env.llc.idle()) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 24) begin
      bench_error($sformatf("traffic did not drain in %0d cycles (%0d items open)", limit, env.busy_count()));
      foreach (env.board.current[key]) begin
        if (env.board.current[key].arrival_cycle >= 0) begin
          $display("  open: %s ack %0d llc %0d retire %0d flits in %0d out %0d", env.board.current[key].name(),
                   env.board.current[key].ack_kind, env.board.current[key].llc_req_cycle,
                   env.board.current[key].retire_cycle, env.board.current[key].flits_in,
                   env.board.current[key].flits_out);
        end
      end
    end
  endtask

  task automatic wait_ack(input ssp_txn txn, input int limit = 400);
    int waited;
    waited = 0;
    while (txn.ack_cycle < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (txn.ack_cycle < 0) begin
      bench_error($sformatf("%s got no acknowledge in %0d cycles", txn.name(), limit));
    end
  endtask

  task automatic wait_complete(input ssp_txn txn, input int limit = 800);
    int waited;
    waited = 0;
    while (!txn.complete && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!txn.complete) begin
      bench_error($sformatf("%s did not complete in %0d cycles", txn.name(), limit));
    end
  endtask

  // A core sends write data only once it holds the Write's Accept.
  task automatic wait_core_accept(input ssp_txn txn, input int limit = 400);
    int waited;
    waited = 0;
    while (!txn.core_accepted && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!txn.core_accepted) begin
      bench_error($sformatf("%s not accepted at its core in %0d cycles", txn.name(), limit));
    end
  endtask

  function automatic ssp_txn must_issue(int stop, int opcode, line_t line, bit hold = 0,
                                        bit direct = 0, int direction = -1);
    ssp_txn txn;
    txn = env.issue(stop, opcode, line, hold, direct, direction);
    if (txn == null) begin
      bench_error($sformatf("bench: stop %0d has no request credit", stop));
    end
    return txn;
  endfunction

  // next stop other than the home, round robin
  int next_core = 0;
  function automatic int pick_core();
    for (int tries = 0; tries < 16; tries++) begin
      next_core = (next_core + 1) % 8;
      if (next_core != home_stop && env.can_issue(next_core)) begin
        return next_core;
      end
    end
    bench_error("bench: no stop has a request credit");
    return (home_stop + 1) % 8;
  endfunction

  function automatic line_t line_of_bank(int bank, int index);
    line_t line;
    int    count;
    count = 0;
    for (int value = 1; value < 1000000; value++) begin
      line = 34'(value) * 34'h0_0001_3579;
      if (bank_of(line) == bank) begin
        if (count == index) begin
          return line;
        end
        count++;
      end
    end
    return '0;
  endfunction

  function automatic real rate(int count, int window);
    return real'(count) / real'(window);
  endfunction

  function automatic real ratio(longint count, longint total);
    return (total > 0) ? real'(count) / real'(total) : 0.0;
  endfunction

  // ==========================================================================
  // Stall table and offered load of the sustained workload
  // ==========================================================================
  function automatic void print_stall_table(int window);
    string names [ssp_tb_pkg::STALL_ROWS] = '{"dat_ej_cw (eject stream)", "dat_ej_ccw (eject stream)",
                                              "dat_inj_cw (inject stream)", "dat_inj_ccw (inject stream)",
                                              "ring cw data in", "ring ccw data in",
                                              "ring cw data out", "ring ccw data out",
                                              "llc_req", "llc_wr_data", "llc_rd_data"};
    string line;
    int    total;

    $display("STALL cycles of the %0d-cycle window by cause", window);
    $display("STALL %-28s %6s %6s %7s %6s %7s %6s %6s %6s %6s", "stream", "moved", "held", "no slot", "lapped",
             "lb port", "credit", "flight", "idle", "total");
    for (int row = 0; row < ssp_tb_pkg::STALL_ROWS; row++) begin
      if (row < ssp_tb_pkg::ROW_RING_IN && !ssp_tb_pkg::stall_probe_built) begin
        $display("STALL %-28s not seen at the ports (bench built without tb/ssp_stall_probe.sv)", names[row]);
        continue;
      end
      total = 0;
      line = $sformatf("STALL %-28s", names[row]);
      for (int cause = 0; cause < ssp_tb_pkg::STALL_CAUSES; cause++) begin
        if (cause == ssp_tb_pkg::CAUSE_SLOT || cause == ssp_tb_pkg::CAUSE_PORT) begin
          line = {line, $sformatf(" %7d", ssp_tb_pkg::stall_count[row][cause])};
        end else begin
          line = {line, $sformatf(" %6d", ssp_tb_pkg::stall_count[row][cause])};
        end
        total += ssp_tb_pkg::stall_count[row][cause];
      end
      $display("%s %6d", line, total);
    end
    if (ssp_tb_pkg::stall_probe_built) begin
      $display("STALL line-buffer port waits, four banks: write port %0d cycles, read port %0d cycles",
               ssp_tb_pkg::buffer_write_waits, ssp_tb_pkg::buffer_read_waits);
    end
    $display("STALL moved: a transfer. held: valid and not ready (dat_ej: its flit lost the bank register to the other stream; dat_inj: stop disabled).");
    $display("STALL no slot: the ring's data slot was full or reserved by another stop (dat_inj: its inject queue full).");
    $display("STALL lapped: a flit for this stop found the eject queue full and went round, which also fills the slot for ring data out");
    $display("STALL         (dat_ej: empty while such a flit is on the ring).");
    $display("STALL lb port: dat_ej: the bank register of its flit full and not taken, as array read data hold the line-buffer write port. credit: 16 reads or %0d writes open at the array.", LLC_OPEN_WRITES);
    $display("STALL flight: work owed but still on its way (inside the slice, or in the array for llc_rd_data). idle: nothing owed.");
  endfunction

  // The window's requests must be half Reads and half Writes, as the
  // specification's workload states. The cores' credits are set against
  // the round trips that they must cover at the goal rate (Little's law),
  // measured at full load and at light load, where the slice's queues are
  // empty.
  function automatic real credits_needed(int phase, output real hold, output real attempt, output real sends);
    hold = ratio(env.hold_sum[phase][OP_READ] + env.hold_sum[phase][OP_WRITE],
                 env.hold_count[phase][OP_READ] + env.hold_count[phase][OP_WRITE]);
    attempt = ratio(env.attempt_sum[phase], env.attempt_count[phase]);
    sends = ratio(env.attempts[phase], env.attempt_accepts[phase]);
    return 0.99 * hold;
  endfunction

  // tids of the seven other stops
  localparam int CORE_TIDS = 7 * 16;

  function automatic void check_offered_load(int window, int accepts, int read_accepts, real light_rate);
    string phases [2] = '{"full load", "light load"};
    real   hold;
    real   attempt;
    real   sends;
    real   tids_needed;

    $display("NOTE offered mix over the window: %0d Reads and %0d Writes generated, %0d Reads and %0d Writes accepted",
             env.window_reads, env.window_writes, read_accepts, accepts - read_accepts);
    if (env.window_reads - env.window_writes > 1 || env.window_writes - env.window_reads > 1) begin
      bench_error($sformatf("the workload offered %0d Reads and %0d Writes in its window, not half of each",
                            env.window_reads, env.window_writes));
    end

    $display("NOTE retries in the window: %0d from the dispatch (same-bank pairs) and %0d from the banks, against %0d Accepts",
             env.window_retries[0], env.window_retries[1], accepts);
    $display("NOTE credits: %0d tids and %0d requests without acknowledge on %0d stops; at full load %0.1f and %0.1f in use on average, short in %0d of %0d cycles",
             CORE_TIDS, 7 * 4, 7, ratio(env.window_tids, window), ratio(env.window_unanswered, window),
             env.window_blocked, window);
    for (int phase = 0; phase < 2; phase++) begin
      tids_needed = credits_needed(phase, hold, attempt, sends);
      $display("NOTE at %s%s a tid is held %0.1f cycles (Read %0.1f, Write %0.1f) and a request waits %0.1f for its acknowledge, %0.2f sent per Accept: 0.99 requests a cycle need %0.1f tids and %0.1f request credits",
               phases[phase], (phase == 1) ? $sformatf(" (%0.2f a cycle)", light_rate) : "", hold,
               ratio(env.hold_sum[phase][OP_READ], env.hold_count[phase][OP_READ]),
               ratio(env.hold_sum[phase][OP_WRITE], env.hold_count[phase][OP_WRITE]),
               attempt, sends, tids_needed, 0.99 * sends * attempt);
      if (phase == 0 && tids_needed > real'(CORE_TIDS)) begin
        bench_error($sformatf("a tid is held %0.1f cycles at full load, so 0.99 requests a cycle need %0.1f tids, more than the cores' %0d",
                              hold, tids_needed, CORE_TIDS));
      end
    end
  endfunction

  task automatic finish_test();
    drain();
    env.board.final_check();
    env.check_tags_clear();
    check_counters();
    if (test_name != "axi" && env.board.protocol_events != 0) begin
      bench_error($sformatf("%0d protocol errors in a run that obeys the environment rules", env.board.protocol_events));
    end
    if (env.data_laps > 0) begin
      $display("NOTE %0d data flits for this stop found the eject buffer full and went round again", env.data_laps);
    end
    if (env.same_slot_reuse > 0) begin
      $display("NOTE %0d ejected slots were reused for an injection in the same cycle", env.same_slot_reuse);
    end
    $display("NOTE requests %0d accepts %0d late acknowledges %0d marks %0d fillers %0d victim ways checked %0d",
             env.total_requests, env.total_accepts, env.board.late_acks, env.total_marks, env.total_fillers,
             env.board.plru_checked);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ---------------------------------------------------------------- workload
  // The rates are judged in consecutive windows, long enough for the
  // pending tables to fill when the array's ports fall behind. The figures
  // are the lowest window's, and the first window also gives the power
  // window, the stall table and the offered load.
  task automatic test_workload();
    int  warmup;
    int  window;
    int  windows;
    int  latency;
    int  accepts_start;
    int  flits_in_start;
    int  flits_out_start;
    int  read_accepts_start;
    int  accepts_window;
    int  read_accepts_window;
    int  light_cycles;
    real light_rate;
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    int  idle_cycle;
    int  span_start;
    int  span_accepts;
    int  span_flits_in;
    int  span_flits_out;
    real rates [3];
    real lowest [3];
    real lowest_measured [3];
    int  judge_filled;
    int  filled_start;
    int  filled;
    int  windows_filled;
    string judged;
    string names [3] = '{"req_per_cycle", "flit_in_per_cycle", "flit_out_per_cycle"};

    if (!$value$plusargs("llc_latency=%d", latency)) begin
      latency = 6;
    end
    if (!$value$plusargs("windows=%d", windows)) begin
      windows = 8;
    end
    // The requirements hold the rates while outstanding lines fit in the
    // pending tables. With +judge_filled=0 a window in which a bank retried a
    // request for a full table is measured and not held to 0.99; the count
    // comes from the stall probe, so the bench fails without it. By default
    // every window is judged.
    if (!$value$plusargs("judge_filled=%d", judge_filled)) begin
      judge_filled = 1;
    end
    if (!judge_filled && !ssp_tb_pkg::stall_probe_built) begin
      bench_error("+judge_filled=0 needs the stall probe, which counts the retries for a full table");
    end
    warmup = 100 * latency;
    window = 3000;
    light_cycles = 800;
    light_rate = 0.25;
    if (windows < 1) begin
      bench_error($sformatf("%0d windows asked for, so no rate is judged", windows));
    end
    start_slice();
    watchdog_cycles = env.cycle + warmup + windows * window + WORKLOAD_TAIL;
    if (watchdog_cycles < MAX_CYCLES) begin
      watchdog_cycles = MAX_CYCLES;
    end
    env.llc.latency = latency;
    env.generate_rate = 1.0;
    env.generate_write_percent = 50;
    env.generate_exact_mix = 1;
    env.generate_on = 1;
    ssp_tb_pkg::stall_first = env.cycle + warmup + 1;
    ssp_tb_pkg::stall_last = ssp_tb_pkg::stall_first + window - 1;
    cycles(warmup);

    lowest = '{default: 2.0};
    lowest_measured = '{default: 2.0};
    windows_filled = 0;
    span_start = env.cycle;
    span_accepts = env.total_accepts;
    span_flits_in = env.total_flits_in;
    span_flits_out = env.total_flits_out;
    for (int index = 0; index < windows; index++) begin
      accepts_start = env.total_accepts;
      read_accepts_start = env.board.read_accepts;
      flits_in_start = env.total_flits_in;
      flits_out_start = env.total_flits_out;
      filled_start = ssp_tb_pkg::table_full_retries;
      if (index == 0) begin
        full_start = $realtime;
      end
      cycles(window);
      if (index == 0) begin
        full_end = $realtime;
        accepts_window = env.total_accepts - accepts_start;
        read_accepts_window = env.board.read_accepts - read_accepts_start;
      end

      rates[0] = rate(env.total_accepts - accepts_start, window);
      rates[1] = rate(env.total_flits_in - flits_in_start, window);
      rates[2] = rate(env.total_flits_out - flits_out_start, window);
      filled = ssp_tb_pkg::table_full_retries - filled_start;
      windows_filled += (filled > 0) ? 1 : 0;
      judged = (judge_filled || filled == 0) ? "yes" : "no";
      $display("WINDOW %0d cycles %0d to %0d req_per_cycle %0.4f flit_in_per_cycle %0.4f flit_out_per_cycle %0.4f table_full_retries %0d judged %0s",
               index + 1, env.cycle - window + 1, env.cycle, rates[0], rates[1], rates[2],
               ssp_tb_pkg::stall_probe_built ? filled : -1, judged);
      foreach (rates[figure]) begin
        if (rates[figure] < lowest_measured[figure]) begin
          lowest_measured[figure] = rates[figure];
        end
        if (!judge_filled && filled > 0) begin
          continue;
        end
        if (rates[figure] < lowest[figure]) begin
          lowest[figure] = rates[figure];
        end
        if (rates[figure] < 0.99) begin
          bench_error($sformatf("%s %0.4f in window %0d (cycles %0d to %0d), under 0.99 at read latency %0d",
                                names[figure], rates[figure], index + 1, env.cycle - window + 1, env.cycle, latency));
        end
      end
    end
    foreach (names[figure]) begin
      $display("FIGURE %s %0.4f", names[figure], lowest[figure]);
    end
    if (!judge_filled && windows_filled == windows) begin
      bench_error($sformatf("all %0d windows had requests retried for a full pending table, so no rate is judged", windows));
    end
    if (!judge_filled) begin
      $display("NOTE %0d of %0d windows had requests retried for a full pending table and were measured, not judged; lowest over every window req %0.4f, in %0.4f, out %0.4f",
               windows_filled, windows, lowest_measured[0], lowest_measured[1], lowest_measured[2]);
    end
    $display("NOTE %0d windows of %0d cycles after a warm-up of %0d at read latency %0d; over all of them req %0.4f, in %0.4f, out %0.4f",
             windows, window, warmup, latency, rate(env.total_accepts - span_accepts, env.cycle - span_start),
             rate(env.total_flits_in - span_flits_in, env.cycle - span_start),
             rate(env.total_flits_out - span_flits_out, env.cycle - span_start));

    env.generate_on = 0;
    drain();

    // light load, for the round trips with the slice's queues empty
    env.generate_rate = light_rate;
    env.generate_debt = 0.0;
    env.light_first = env.cycle + 1;
    env.light_last = env.cycle + light_cycles;
    env.generate_on = 1;
    cycles(light_cycles);
    env.generate_on = 0;
    drain();

    $display("FIGURE ack_latency_max %0d", env.board.ack_latency_max);
    if (env.board.ack_latency_max > ACK_BOUND) begin
      bench_error($sformatf("acknowledge %0d cycles after its request, over the bound of %0d",
                            env.board.ack_latency_max, ACK_BOUND));
    end
    $display("FIGURE full_start_ns %0.3f", full_start);
    $display("FIGURE full_end_ns %0.3f", full_end);
    cycles(100);
    idle_start = $realtime;
    idle_cycle = env.cycle;
    cycles(600);
    idle_end = $realtime;
    for (int bank = 0; bank < 4; bank++) begin
      check_gate_closed(bank, idle_cycle, "in the idle window");
    end
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("FIGURE cycles %0d", env.cycle);
    $display("NOTE generated %0d requests, %0d cycles short of credit, LLC reads outstanding %0d at most, %0d on average, %0d read stalls",
             env.generated, env.generate_blocked, env.llc.outstanding_max, env.llc.outstanding_sum / env.cycle, env.llc.read_stalls);
    $display("NOTE request to Accept at the core %0d cycles on average, Read %0d and Write %0d cycles from last issue to completion",
             env.round_trip_sum / (env.round_trip_count + 1), env.lifetime_sum[OP_READ] / (env.lifetime_count[OP_READ] + 1),
             env.lifetime_sum[OP_WRITE] / (env.lifetime_count[OP_WRITE] + 1));
    $display("NOTE second read flit on the ring %0d cycles after the array returned it, on average",
             env.board.read_out_delay / (env.board.read_out_count + 1));
    $display("NOTE seed %0d", seed_number);
    check_offered_load(window, accepts_window, read_accepts_window, light_rate);
    print_stall_table(window);
  endtask

  // ---------------------------------------------------------------- conflicts
  task automatic test_conflicts();
    ssp_txn writer;
    ssp_txn reader;
    ssp_txn first;
    ssp_txn second;
    line_t  line;

    start_slice();
    env.strict_latency = 1;
    env.llc.stall_percent = 25;

    // follower retried while the line is pending, resend accepted after retire
    line = line_of_bank(2, 0);
    writer = must_issue(6, OP_WRITE, line, 1);
    writer.expect_kind = KIND_ACCEPT;
    wait_ack(writer);
    for (int attempt = 0; attempt < 3; attempt++) begin
      reader = (attempt == 0) ? must_issue(2, OP_READ, line) : reader;
      if (attempt > 0) begin
        env.resend(reader);
      end
      reader.auto_resend = 0;
      reader.expect_kind = KIND_RETRY;
      wait_ack(reader);
      cycles(10);
    end
    env.release_data(writer);
    wait_complete(writer);
    reader.expect_kind = KIND_ACCEPT;
    env.resend(reader);
    wait_complete(reader);

    // same line from two cores in one cycle on both inputs: one accepted
    for (int round = 0; round < 4; round++) begin
      line = line_of_bank(round, 5);
      first = must_issue(3, (round % 2) ? OP_WRITE : OP_READ, line, 0, 1, CW);
      second = must_issue(7, OP_READ, line, 0, 1, CCW);
      first.auto_resend = 0;
      second.auto_resend = 0;
      wait_ack(first);
      wait_ack(second);
      if ((first.ack_kind == KIND_ACCEPT) == (second.ack_kind == KIND_ACCEPT)) begin
        bench_error($sformatf("same line in one cycle: %s and %s not exactly one accepted", first.name(), second.name()));
      end
      if (first.ack_kind == KIND_RETRY) begin
        wait_complete(second);
        first.expect_kind = KIND_ACCEPT;
        env.resend(first);
        wait_complete(first);
      end else begin
        wait_complete(first);
        second.expect_kind = KIND_ACCEPT;
        env.resend(second);
        wait_complete(second);
      end
    end

    // same line in consecutive cycles on one input: follower retried
    for (int gap = 1; gap <= 3; gap++) begin
      line = line_of_bank(gap, 9);
      first = must_issue(2, OP_READ, line, 0, 1, CW);
      cycles(gap - 1);
      second = must_issue(1, OP_WRITE, line, 0, 1, (gap == 2) ? CCW : CW);
      first.expect_kind = KIND_ACCEPT;
      second.expect_kind = KIND_RETRY;
      second.auto_resend = 1;
      wait_ack(second);
      second.expect_kind = -1;
      wait_complete(first);
      wait_complete(second, 2000);
    end

    // many cores on a few hot lines, with resends
    for (int burst = 0; burst < 60; burst++) begin
      int stop;
      stop = pick_core();
      void'(must_issue(stop, (burst % 3 == 0) ? OP_WRITE : OP_READ, line_of_bank(burst % 4, burst % 3)));
      cycles(1 + burst % 3);
    end
    drain();
    split_write_flits();
    same_bank_streams();
  endtask

  // The two flits of one Write arrive on both ring inputs in one cycle, for
  // every bank, flit 0 counter-clockwise in the first four trials and
  // clockwise in the next four. Each same-cycle pair meets at its bank
  // register, so the trials see both settings of the top's priority flag.
  // Then the flits arrive one to four cycles apart, either flit first.
  task automatic split_write_flits();
    ssp_txn writer;
    int     ring_of [2];
    int     first;
    int     gap;

    for (int trial = 0; trial < 16; trial++) begin
      writer = must_issue(pick_core(), OP_WRITE, line_of_bank(trial % 4, 1300 + trial), 1);
      writer.expect_kind = KIND_ACCEPT;
      wait_core_accept(writer);
      ring_of[0] = ((trial / 4) % 2 == 0) ? CCW : CW;
      ring_of[1] = 1 - ring_of[0];
      first = (trial < 8) ? 1 : (trial / 2) % 2;
      gap = (trial < 8) ? 0 : 1 + trial % 4;
      env.send_write_flit(writer, first, ring_of[first]);
      cycles(gap);
      env.send_write_flit(writer, 1 - first, ring_of[1 - first]);
      wait_complete(writer);
      if (writer.flit_ring[0] != ring_of[0] || writer.flit_ring[1] != ring_of[1] ||
          writer.flit_arrival[1 - first] - writer.flit_arrival[first] != gap) begin
        bench_error($sformatf("bench: flits of %s arrived on rings %0d and %0d in cycles %0d and %0d", writer.name(),
                              writer.flit_ring[0], writer.flit_ring[1], writer.flit_arrival[0], writer.flit_arrival[1]));
      end
    end
  endtask

  // Ten Writes of bank 1 send both flits clockwise and ten counter-
  // clockwise, all at once, so both inputs carry a flit for this stop in
  // every cycle while the bank takes one a cycle. With the priority flag
  // alternating between the streams, neither input gets ahead of the other
  // by more than the flits that one stream can hold before the flag acts
  // (its eject queue of five words and its lookup register).
  localparam int STREAM_HOLD = 6;

  task automatic same_bank_streams();
    ssp_txn writes [$];
    int     ejected [2];
    int     next [2];
    int     last;
    int     lead;

    for (int index = 0; index < 20; index++) begin
      writes.push_back(must_issue(pick_core(), OP_WRITE, line_of_bank(1, 1400 + index), 1));
      cycles(1);
    end
    foreach (writes[index]) begin
      wait_core_accept(writes[index], 2000);
    end
    env.data_eject_cycles[CW].delete();
    env.data_eject_cycles[CCW].delete();
    env.log_data_rings = 1;
    foreach (writes[index]) begin
      env.send_write_flit(writes[index], 0, (index < 10) ? CW : CCW);
      env.send_write_flit(writes[index], 1, (index < 10) ? CW : CCW);
    end
    foreach (writes[index]) begin
      wait_complete(writes[index]);
    end
    env.log_data_rings = 0;

    // ejections of each input up to the end of the shorter run
    if (env.data_eject_cycles[CW].size() != 20 || env.data_eject_cycles[CCW].size() != 20) begin
      bench_error($sformatf("bench: %0d and %0d flits ejected from the two inputs, expected 20 each",
                            env.data_eject_cycles[CW].size(), env.data_eject_cycles[CCW].size()));
      return;
    end
    last = (env.data_eject_cycles[CW][19] < env.data_eject_cycles[CCW][19]) ? env.data_eject_cycles[CW][19] :
                                                                              env.data_eject_cycles[CCW][19];
    ejected = '{0, 0};
    next = '{0, 0};
    lead = 0;
    for (int cycle = env.data_eject_cycles[CW][0]; cycle <= last; cycle++) begin
      for (int direction = 0; direction < 2; direction++) begin
        while (next[direction] < 20 && env.data_eject_cycles[direction][next[direction]] <= cycle) begin
          next[direction]++;
          ejected[direction]++;
        end
      end
      if (ejected[CW] - ejected[CCW] > lead || ejected[CCW] - ejected[CW] > lead) begin
        lead = (ejected[CW] > ejected[CCW]) ? ejected[CW] - ejected[CCW] : ejected[CCW] - ejected[CW];
      end
    end
    $display("NOTE one bank from both inputs: flits ejected in cycles %0d to %0d and %0d to %0d, one input ahead by %0d at most, %0d and %0d laps",
             env.data_eject_cycles[CW][0], env.data_eject_cycles[CW][19], env.data_eject_cycles[CCW][0],
             env.data_eject_cycles[CCW][19], lead, env.data_laps_ring[CW], env.data_laps_ring[CCW]);
    if (lead > STREAM_HOLD) begin
      bench_error($sformatf("with both inputs writing to one bank, one input was ejected %0d flits ahead of the other, %0d allowed",
                            lead, STREAM_HOLD));
    end
  endtask

  // ---------------------------------------------------------------- snoops
  task automatic test_snoops();
    ssp_txn writer;
    ssp_txn racer;
    ssp_txn probe;
    line_t  line;
    int     stops [6] = '{1, 2, 3, 4, 6, 7};
    int     quiet;
    int     bounced;
    int     replayed;

    start_slice();
    env.strict_latency = 1;

    // every gate closed once the victim-state clear has ended
    quiet = env.cycle;
    cycles(40);
    for (int bank = 0; bank < 4; bank++) begin
      check_gate_closed(bank, quiet, "after the victim-state clear");
    end

    // not pending: replayed at once
    for (int index = 0; index < 4; index++) begin
      void'(env.bounce_snoop(stops[index], line_of_bank(index, 20), index));
      cycles(3);
    end
    cycles(60);

    // twelve bounced snoops queue behind a Write, replay after its retire in order
    line = line_of_bank(1, 21);
    writer = must_issue(0, OP_WRITE, line, 1);
    writer.expect_kind = KIND_ACCEPT;
    wait_ack(writer);
    for (int round = 0; round < 2; round++) begin
      foreach (stops[index]) begin
        void'(env.bounce_snoop(stops[index], line, (index + round) % 4));
        cycles(2);
      end
    end
    cycles(60);
    if (env.board.snoops_waiting() != 12) begin
      bench_error($sformatf("%0d snoops waiting behind a pending Write, expected 12", env.board.snoops_waiting()));
    end

    // A request and a snoop racing the retire, which falls within a few
    // cycles of the Write's LLC request: the request is retried while the
    // queue drains and the snoop joins the queue.
    env.release_data(writer);
    while (writer.llc_req_cycle < 0) begin
      @(posedge clk);
    end
    racer = must_issue(2, OP_READ, line, 0, 1, CW);
    void'(env.bounce_snoop(0, line, 3, 1));
    racer.expect_kind = KIND_RETRY;
    racer.auto_resend = 0;
    wait_ack(racer);
    racer.expect_kind = -1;
    racer.auto_resend = 1;
    env.resend(racer);
    wait_complete(racer, 2000);
    cycles(40);

    // snoops to idle banks, each opening its own bank's gate alone
    for (int bank = 0; bank < 4; bank++) begin
      quiet = env.cycle;
      cycles(80);
      for (int other = 0; other < 4; other++) begin
        check_gate_closed(other, quiet, "in an idle window");
      end
      bounced = env.cycle;
      void'(env.bounce_snoop(stops[bank], line_of_bank(bank, 30), bank, 1));
      wait_replay(replayed);
      cycles(2 * GATE_HOLD);
      check_gate_opened(bank, bounced, "a bounced snoop");
      check_gate_closing(bank, replayed, "after the snoop's replay");
      for (int other = 0; other < 4; other++) begin
        if (other != bank) begin
          check_gate_closed(other, quiet, "while another bank took a snoop");
        end
      end
    end

    // requests after growing idle gaps
    cycles(60);
    for (int gap = 0; gap < 12; gap++) begin
      probe = must_issue(pick_core(), (gap % 2) ? OP_WRITE : OP_READ, line_of_bank(gap % 4, 40 + gap), 0, 1, gap % 2);
      wait_complete(probe);
      check_gate_opened(gap % 4, probe.issue_cycle, probe.name());
      cycles(gap);
      check_gate_closing(gap % 4, probe.done_cycle, {"after ", probe.name()});
      void'(env.bounce_snoop(stops[gap % 6], line_of_bank(gap % 4, 60 + gap), 1, 1));
      cycles(gap);
    end
    $display("NOTE bank SRAM clocks stopped at most %0d cycles after the bank's last message left the slice, %0d allowed",
             gate_close_max, GATE_HOLD);
    drain();
    snoop_queue_rounds();
    parked_snoops();
    queues_in_every_bank();
  endtask

  // Three bounced snoops queue behind a held Write in every bank, so each
  // bank's pool links a queue of more than one snoop, and each line's
  // snoops replay in their bounced order once its Write retires.
  task automatic queues_in_every_bank();
    ssp_txn writers [4];
    int     stops [6] = '{1, 2, 3, 4, 6, 7};

    for (int bank = 0; bank < 4; bank++) begin
      writers[bank] = must_issue(0, OP_WRITE, line_of_bank(bank, 90), 1);
      writers[bank].expect_kind = KIND_ACCEPT;
      wait_ack(writers[bank]);
    end
    for (int round = 0; round < 3; round++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (!env.bounce_snoop(stops[(3 * bank + round) % 6], writers[bank].line, round)) begin
          bench_error($sformatf("bench: stop %0d has no snoop credit", stops[(3 * bank + round) % 6]));
        end
        cycles(2);
      end
    end
    wait_snoops_in(12);
    foreach (writers[bank]) begin
      env.release_data(writers[bank]);
    end
    foreach (writers[bank]) begin
      wait_complete(writers[bank], 2000);
    end
    drain();
  endtask

  // Snoops wait in the queues of entries 16 to 23 and then 8 to 15 of bank 1
  // while lower entries drain theirs, one entry at a time in entry order. A
  // drain that takes from another entry's queue replays a snoop before its
  // line retires, or loses it. The first round leaves entries 6 to 15
  // pending, the second retires every entry.
  task automatic parked_snoops();
    ssp_txn writers [TABLE_DEPTH];
    int     parked [2][14] = '{'{0, 1, 2, 3, 4, 5, 16, 17, 18, 19, 20, 21, 22, 23},
                               '{0, 1, 2, 3, 4, 5, 8, 9, 10, 11, 12, 13, 14, 15}};
    int     serial_line;

    serial_line = 0;
    foreach (writers[entry]) begin
      writers[entry] = null;
    end
    foreach (parked[round]) begin
      for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
        if (writers[entry] == null) begin
          writers[entry] = must_issue(pick_core(), OP_WRITE, line_of_bank(1, 2100 + serial_line), 1);
          writers[entry].expect_kind = KIND_ACCEPT;
          serial_line++;
          wait_ack(writers[entry]);
        end
      end
      foreach (parked[round][index]) begin
        bounce_any(writers[parked[round][index]].line, index % 4);
      end
      wait_snoops_in(14);

      foreach (writers[entry]) begin
        if (round == 1 || entry < 6 || entry >= 16) begin
          env.release_data(writers[entry]);
          wait_complete(writers[entry]);
          writers[entry] = null;
        end
      end
      wait_replays();
    end
  endtask

  // next stop with a snoop credit, round robin
  int next_bouncer = 0;
  task automatic bounce_any(input line_t line, input int kind);
    for (int tries = 0; tries < 8; tries++) begin
      next_bouncer = (next_bouncer + 1) % 8;
      if (env.bounce_snoop(next_bouncer, line, kind)) begin
        return;
      end
    end
    bench_error("bench: no stop has a snoop credit");
  endtask

  // cycle in which the one bounced snoop in flight leaves the slice
  task automatic wait_replay(output int cycle);
    int waited;
    bit arrived;
    waited = 0;
    while (env.board.snoops_waiting() == 0 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    arrived = env.board.snoops_waiting() > 0;
    while (env.board.snoops_waiting() > 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    cycle = env.cycle;
    if (!arrived || env.board.snoops_waiting() > 0) begin
      bench_error("bench: bounced snoop to an idle bank not replayed");
    end
  endtask

  task automatic wait_snoops_in(input int count);
    int waited;
    waited = 0;
    while (env.board.snoops_waiting() < count && waited < 600) begin
      cycles(1);
      waited++;
    end
    if (env.board.snoops_waiting() < count) begin
      bench_error($sformatf("bench: %0d of %0d bounced snoops reached the slice", env.board.snoops_waiting(), count));
    end
    cycles(8);
  endtask

  task automatic wait_replays();
    int waited;
    int credits;
    waited = 0;
    do begin
      cycles(1);
      waited++;
      credits = 0;
      for (int stop = 0; stop < 8; stop++) begin
        credits += env.snoop_credits[stop];
      end
    end while ((env.board.snoops_waiting() > 0 || credits > 0) && waited < 2000);
    if (credits > 0) begin
      bench_error($sformatf("%0d bounced snoops not replayed after their lines retired", credits));
    end
  endtask

  // Every pending entry of every bank gets a snoop queue. The last two entries
  // of each bank share the whole snoop credit, interleaved, so the bank's pool
  // fills; the others take three snoops each and retire together with the
  // same entry of the other banks, so the replays of four banks meet.
  task automatic snoop_queue_rounds();
    ssp_txn writers [4][$];
    int     bounced;

    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
        writers[bank].push_back(must_issue(pick_core(), OP_WRITE, line_of_bank(bank, 2000 + entry), 1));
        writers[bank][entry].expect_kind = KIND_ACCEPT;
        wait_ack(writers[bank][entry]);
      end
    end

    // deep queues
    for (int bank = 0; bank < 4; bank++) begin
      for (int count = 0; count < 14; count++) begin
        bounce_any(writers[bank][TABLE_DEPTH - 1 - count % 2].line, count % 4);
      end
      wait_snoops_in(14);
      env.release_data(writers[bank][TABLE_DEPTH - 2]);
      env.release_data(writers[bank][TABLE_DEPTH - 1]);
      wait_replays();
    end

    // one entry of each bank per round
    for (int entry = 0; entry < TABLE_DEPTH - 2; entry++) begin
      bounced = 0;
      for (int count = 0; count < 3; count++) begin
        for (int bank = 0; bank < 4; bank++) begin
          bounce_any(writers[bank][entry].line, (count + bank) % 4);
          bounced++;
        end
      end
      wait_snoops_in(bounced);
      for (int bank = 0; bank < 4; bank++) begin
        env.release_data(writers[bank][entry]);
      end
      wait_replays();
    end
  endtask

  // ---------------------------------------------------------------- resources
  // Sixteen Writes of one set take entries 0, 1, 3, 5, 7 and 8 to 18, with
  // Writes of another set between the first ones, so the set's entries are
  // spread over the whole table. The next request to the set is retried for
  // its set, and a request to each pending line for its line.
  task automatic set_spread();
    localparam int SET       = 9'h0A5;
    localparam int OTHER_SET = 9'h14A;
    ssp_txn members [$];
    ssp_txn others [$];
    ssp_txn txn;
    ssp_txn extra;
    bit     in_set [8] = '{1, 1, 0, 1, 0, 1, 0, 1};

    for (int entry = 0; entry < 19; entry++) begin
      if (entry < 8 && !in_set[entry]) begin
        txn = must_issue(pick_core(), OP_WRITE, line_in_set(2, OTHER_SET, others.size()), 1);
        others.push_back(txn);
      end else begin
        txn = must_issue(pick_core(), OP_WRITE, line_in_set(2, SET, members.size()), 1);
        members.push_back(txn);
      end
      txn.expect_kind = KIND_ACCEPT;
      wait_ack(txn);
    end

    extra = must_issue(pick_core(), OP_READ, line_in_set(2, SET, members.size()));
    extra.expect_kind = KIND_RETRY;
    extra.auto_resend = 0;
    wait_ack(extra);
    foreach (members[index]) begin
      txn = must_issue(pick_core(), OP_READ, members[index].line);
      txn.expect_kind = KIND_RETRY;
      txn.auto_resend = 0;
      wait_ack(txn);
      env.core_done(txn);
    end

    env.release_data(members[members.size() - 1]);
    wait_complete(members[members.size() - 1]);
    extra.expect_kind = KIND_ACCEPT;
    env.resend(extra);
    wait_complete(extra);
    foreach (members[index]) begin
      env.release_data(members[index]);
    end
    foreach (others[index]) begin
      env.release_data(others[index]);
    end
    drain();
  endtask

  task automatic test_resources();
    ssp_txn held [$];
    ssp_txn extra;
    int     stop;

    start_slice();
    env.strict_latency = 1;

    // sixteen pending entries in one set, the seventeenth retried
    for (int index = 0; index < 16; index++) begin
      held.push_back(must_issue(pick_core(), OP_WRITE, line_in_set(3, 9'h0A5, index), 1));
      held[index].expect_kind = KIND_ACCEPT;
      wait_ack(held[index]);
    end
    extra = must_issue(pick_core(), OP_READ, line_in_set(3, 9'h0A5, 16));
    extra.expect_kind = KIND_RETRY;
    extra.auto_resend = 0;
    wait_ack(extra);
    env.release_data(held[0]);
    wait_complete(held[0]);
    extra.expect_kind = KIND_ACCEPT;
    env.resend(extra);
    wait_complete(extra);
    foreach (held[index]) begin
      env.release_data(held[index]);
    end
    drain();
    held.delete();
    set_spread();

    // pending table full; with 24 entries and 32 buffer slots the slots never run out first
    for (int index = 0; index < TABLE_DEPTH; index++) begin
      held.push_back(must_issue(pick_core(), OP_WRITE, line_of_bank(0, 100 + index), 1));
      held[index].expect_kind = KIND_ACCEPT;
      wait_ack(held[index]);
    end
    for (int index = 0; index < 3; index++) begin
      extra = must_issue(pick_core(), index == 1 ? OP_WRITE : OP_READ, line_of_bank(0, 200 + index));
      extra.expect_kind = KIND_RETRY;
      extra.auto_resend = 0;
      wait_ack(extra);
      if (index < 2) begin
        env.core_done(extra);
      end
    end

    // other banks are unaffected
    for (int bank = 1; bank < 4; bank++) begin
      ssp_txn other;
      other = must_issue(pick_core(), OP_READ, line_of_bank(bank, 300));
      other.expect_kind = KIND_ACCEPT;
      wait_complete(other);
    end
    env.release_data(held[5]);
    wait_complete(held[5]);
    extra.expect_kind = KIND_ACCEPT;
    env.resend(extra);
    wait_complete(extra);
    foreach (held[index]) begin
      env.release_data(held[index]);
    end
    drain();
    write_backpressure();
    requests_held();
  endtask

  // Requests held at the array (llc_req_ready low): the port grants two
  // requests into its request queue and fetches the Writes' data behind
  // them, so the first Writes get their Done before the array sees their
  // requests, as many as the write queue holds. A Read of such a Write's
  // line, accepted after the Done, is granted behind both and returns the
  // Write's data. Once requests move again, the flits follow their requests
  // from the next cycle on without a gap, which the LLC model checks.
  task automatic requests_held();
    ssp_txn writes [2];
    ssp_txn front;
    ssp_txn reader;
    int     requested;
    int     done;
    int     waited;

    env.llc.hold_requests = 1;
    requested = env.llc.read_requests + env.llc.write_requests;
    for (int index = 0; index < 2; index++) begin
      writes[index] = must_issue(pick_core(), OP_WRITE, line_of_bank(index + 1, 950 + index));
      writes[index].expect_kind = KIND_ACCEPT;
      cycles(2);
    end
    waited = 0;
    while (!writes[0].complete && !writes[1].complete && waited < 300) begin
      cycles(1);
      waited++;
    end
    cycles(40);

    front = null;
    done = 0;
    foreach (writes[index]) begin
      if (writes[index].complete) begin
        front = writes[index];
        done++;
      end
    end
    if (env.llc.read_requests + env.llc.write_requests != requested) begin
      bench_error("bench: an LLC request transferred while llc_req_ready was low");
    end
    if (done != ((LLC_WRITE_FLITS >= 4) ? 2 : LLC_WRITE_FLITS / 2)) begin
      bench_error($sformatf("%0d of two Writes got their Done with llc_req_ready held low, expected %0d",
                            done, (LLC_WRITE_FLITS >= 4) ? 2 : LLC_WRITE_FLITS / 2));
    end
    if (front == null) begin
      front = writes[0];
    end

    reader = must_issue(pick_core(), OP_READ, front.line);
    reader.expect_kind = KIND_ACCEPT;
    wait_ack(reader);
    cycles(20);
    env.llc.hold_requests = 0;
    wait_complete(reader);
    wait_complete(writes[0]);
    wait_complete(writes[1]);
    if (front.llc_req_cycle < 0 || front.done_cycle >= front.llc_req_cycle || reader.llc_req_cycle <= front.llc_req_cycle) begin
      bench_error($sformatf("bench: %s, Done in cycle %0d and request in cycle %0d, and %s, request in cycle %0d, not in the order under test",
                            front.name(), front.done_cycle, front.llc_req_cycle, reader.name(), reader.llc_req_cycle));
    end
  endtask

  // A Write retires when the LLC port takes its second flit into its write
  // queue of LLC_WRITE_FLITS flits. With llc_wr_ready low, the flits of the
  // first Writes in request order fill that queue, so they get their Done
  // while the array has taken nothing, and every later Write waits for the
  // array with its request sent, up to LLC_OPEN_WRITES open Writes. A Read
  // of the first line after its Done still returns the written data, because
  // the array keeps request order.
  task automatic write_backpressure();
    ssp_txn writes [$];
    ssp_txn ordered [$];
    ssp_txn front;
    ssp_txn reader;
    int     taken;
    int     queued;
    int     place;

    queued = LLC_WRITE_FLITS / 2;
    env.llc.hold_writes = 1;
    taken = env.llc.writes_committed;
    env.llc.writes_outstanding_max = 0;
    for (int index = 0; index < LLC_OPEN_WRITES + queued + 1; index++) begin
      writes.push_back(must_issue(pick_core(), OP_WRITE, line_of_bank(index % 4, 900 + index)));
      writes[index].expect_kind = KIND_ACCEPT;
      cycles(2);
    end
    cycles(300);

    // Writes in LLC request order
    foreach (writes[index]) begin
      if (writes[index].llc_req_cycle >= 0) begin
        place = 0;
        while (place < ordered.size() && ordered[place].llc_req_cycle < writes[index].llc_req_cycle) begin
          place++;
        end
        ordered.insert(place, writes[index]);
      end else if (writes[index].complete) begin
        bench_error($sformatf("%s got its Done with no LLC request while the array took no write data", writes[index].name()));
      end
    end
    if (ordered.size() == 0) begin
      bench_error("bench: no LLC write request while llc_wr_ready was low");
      ordered.push_back(writes[0]);
    end
    front = ordered[0];
    if (env.llc.writes_committed != taken) begin
      bench_error("bench: the array took write data while llc_wr_ready was low");
    end
    foreach (ordered[rank]) begin
      if (rank < queued && !ordered[rank].complete) begin
        bench_error($sformatf("%s got no Done with both flits in the port's write queue", ordered[rank].name()));
      end
      if (rank >= queued && ordered[rank].complete) begin
        bench_error($sformatf("%s got its Done while the write queue held the flits of %0d earlier Writes",
                              ordered[rank].name(), queued));
      end
    end
    if (env.llc.writes_outstanding_max != LLC_OPEN_WRITES + queued) begin
      bench_error($sformatf("%0d LLC Writes outstanding at the array behind a stalled write port, expected %0d (%0d open and %0d in the write queue)",
                            env.llc.writes_outstanding_max, LLC_OPEN_WRITES + queued, LLC_OPEN_WRITES, queued));
    end

    reader = must_issue(pick_core(), OP_READ, front.line);
    reader.expect_kind = KIND_ACCEPT;
    wait_ack(reader);
    cycles(60);
    if (reader.complete) begin
      bench_error($sformatf("%s returned before the array took the earlier Write's data", reader.name()));
    end

    // stretches of back-pressure under write-heavy traffic
    env.llc.hold_writes = 0;
    wait_complete(reader);
    env.generate_write_percent = 75;
    env.generate_rate = 0.5;
    env.generate_on = 1;
    for (int stretch = 0; stretch < 12; stretch++) begin
      env.llc.hold_writes = 1;
      cycles(10 + 9 * stretch);
      env.llc.hold_writes = 0;
      cycles(4 + stretch % 5);
    end
    env.generate_on = 0;
    drain();
    $display("NOTE write port stalled %0d cycles", env.llc.write_stall_cycles);
  endtask

  // ---------------------------------------------------------------- pairs
  task automatic test_pairs();
    ssp_txn burst [$];
    int     bank_cw;
    int     bank_ccw;
    int     serial_line;

    start_slice();
    env.strict_latency = 1;
    serial_line = 0;
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        burst.delete();
        for (int slot_cycle = 0; slot_cycle < 8; slot_cycle++) begin
          case (pattern)
            0: begin bank_cw = slot_cycle % 4; bank_ccw = (slot_cycle + 1) % 4; end
            1: begin bank_cw = slot_cycle % 4; bank_ccw = slot_cycle % 4; end
            2: begin bank_cw = 2; bank_ccw = 2; end
            default: begin bank_cw = (slot_cycle / 2) % 4; bank_ccw = (slot_cycle / 2) % 4; end
          endcase
          burst.push_back(must_issue(pick_core(), (slot_cycle % 3 == 1) ? OP_WRITE : OP_READ,
                                     line_of_bank(bank_cw, 1000 + serial_line), 0, 1, CW));
          burst.push_back(must_issue(pick_core(), (slot_cycle % 3 == 2) ? OP_WRITE : OP_READ,
                                     line_of_bank(bank_ccw, 1001 + serial_line), 0, 1, CCW));
          serial_line += 2;
          if (pattern < 2) begin
            burst[burst.size() - 1].expect_kind = KIND_ACCEPT;
            burst[burst.size() - 2].expect_kind = KIND_ACCEPT;
          end
        end
        foreach (burst[index]) begin
          wait_ack(burst[index]);
        end
        for (int index = 0; index + 1 < burst.size(); index += 2) begin
          if (burst[index].arrival_cycle != burst[index + 1].arrival_cycle ||
              (index > 0 && burst[index].arrival_cycle != burst[index - 2].arrival_cycle + 1)) begin
            bench_error("bench: paired requests did not arrive in consecutive cycles");
            break;
          end
        end
        drain();
      end
    end
    pairs_every_cycle();
    pairs_with_data();
    $display("NOTE dispatch held %0d requests and retried %0d, at most %0d decisions waited in the top, %0d held requests decided behind one",
             env.dispatcher.held_total, env.dispatcher.retry_total, env.dispatcher.waiting_max, env.dispatcher.held_behind);
  endtask

  // Both inputs carry a request for this stop in every cycle, with same-bank
  // pairs repeating. Each pair is handed to the stops next to the slice one
  // cycle ahead of its arrival, so the cores issue as their credits return.
  // A burst of 14 cycles takes all 28 request credits of the other stops.
  int unsigned pattern_seed = 32'h6A09_E667;
  int          pattern_line = 0;

  task automatic pairs_every_cycle();
    for (int pattern = 0; pattern < 8; pattern++) begin
      pair_burst(pattern);
      drain();
    end
  endtask

  task automatic pair_burst(input int pattern);
    localparam int CYCLES = 14;
    ssp_txn      burst [$];
    ssp_txn      txn;
    int          banks [2];

    for (int slot_cycle = 0; slot_cycle < CYCLES; slot_cycle++) begin
      pattern_seed = pattern_seed ^ (pattern_seed << 13);
      pattern_seed = pattern_seed ^ (pattern_seed >> 17);
      pattern_seed = pattern_seed ^ (pattern_seed << 5);
      // rotating pairs, one bank, pairs across a bank change, random
      case (pattern)
        0: banks = '{slot_cycle % 4, slot_cycle % 4};
        1: banks = '{1, 1};
        2: banks = '{(slot_cycle / 2) % 4, (slot_cycle % 3 == 2) ? (slot_cycle / 2 + 1) % 4 : (slot_cycle / 2) % 4};
        default: banks = '{int'(pattern_seed % 4), (pattern_seed[8 +: 4] < 4'd9) ? int'(pattern_seed % 4) : int'(pattern_seed[16 +: 2])};
      endcase
      for (int direction = 0; direction < 2; direction++) begin
        txn = must_issue(pick_core(), OP_READ, line_of_bank(banks[direction], 5000 + pattern_line), 0, 1, direction);
        if (txn == null) begin
          continue;
        end
        txn.auto_resend = 0;
        burst.push_back(txn);
        pattern_line++;
      end
      cycles(1);
    end
    foreach (burst[index]) begin
      wait_ack(burst[index]);
    end

    for (int index = 0; index + 1 < burst.size(); index += 2) begin
      if (burst[index].arrival_cycle != burst[index + 1].arrival_cycle ||
          (index > 0 && burst[index].arrival_cycle != burst[index - 2].arrival_cycle + 1)) begin
        bench_error("bench: requests did not arrive on both inputs in every cycle");
        break;
      end
    end

    // a retried core gives the tid up once its Retry has arrived
    cycles(12);
    foreach (burst[index]) begin
      if (burst[index].ack_kind == KIND_RETRY) begin
        if (burst[index].core_waiting) begin
          bench_error($sformatf("bench: Retry of %s did not reach its core", burst[index].name()));
        end
        env.core_done(burst[index]);
      end
    end
  endtask

  // The acknowledge-bound burst again, while write data arrive on both ring
  // inputs in every cycle, read data leave on both rings, the Writes' Done
  // acknowledges compete for the lanes and the snoop rings carry slots that
  // pass the stop in every cycle. Every acknowledge still leaves in the
  // cycle that the dispatch rules predict.
  task automatic pairs_with_data();
    ssp_txn writes [$];
    ssp_txn reads [$];
    int     cores [4] = '{(home_stop + 1) % 8, (home_stop + 7) % 8, (home_stop + 2) % 8, (home_stop + 6) % 8};
    int     laps [2];

    env.llc.hold_reads = 1;
    for (int index = 0; index < 12; index++) begin
      reads.push_back(must_issue(cores[index % 4], OP_READ, line_of_bank(index % 4, 5600 + index)));
      writes.push_back(must_issue(pick_core(), OP_WRITE, line_of_bank((index + 1) % 4, 5700 + index), 1));
      cycles(3);
    end
    foreach (writes[index]) begin
      wait_core_accept(writes[index], 2000);
      wait_ack(reads[index], 2000);
    end
    cycles(20);

    flood(CW, RING_SNP, 100);
    flood(CCW, RING_SNP, 100);
    env.data_eject_cycles[CW].delete();
    env.data_eject_cycles[CCW].delete();
    env.read_inject_cycles[CW].delete();
    env.read_inject_cycles[CCW].delete();
    env.log_data_rings = 1;
    laps = env.data_laps_ring;
    env.llc.hold_reads = 0;
    foreach (writes[index]) begin
      env.send_write_flit(writes[index], index % 2, CW);
      env.send_write_flit(writes[index], 1 - index % 2, CCW);
    end
    cycles(3);
    pair_burst(3);
    env.log_data_rings = 0;
    flood(CW, RING_SNP, 0);
    flood(CCW, RING_SNP, 0);
    drain();
    $display("NOTE acknowledge-bound burst with data: write flits ejected in cycles %0d to %0d (cw) and %0d to %0d (ccw), read flits from cycle %0d (cw) and %0d (ccw), %0d laps",
             env.data_eject_cycles[CW][0], env.data_eject_cycles[CW][$], env.data_eject_cycles[CCW][0],
             env.data_eject_cycles[CCW][$], env.read_inject_cycles[CW][0], env.read_inject_cycles[CCW][0],
             env.data_laps_ring[CW] + env.data_laps_ring[CCW] - laps[CW] - laps[CCW]);
  endtask

  // ---------------------------------------------------------------- ack_busy
  task automatic flood(input int direction, input int ring, input int percent);
    int from;
    from = env.upstream(home_stop, direction);
    env.flood_dest[direction][ring][from] = (direction == CW) ? (home_stop + 1) % 8 : (home_stop + 7) % 8;
    env.flood_percent[direction][ring][from] = percent;
  endtask

  task automatic test_ack_busy();
    start_slice();
    env.exact_acks = 0;
    env.llc.latency = 4;
    env.generate_write_percent = 50;
    env.generate_rate = 0.6;
    for (int phase = 0; phase < 6; phase++) begin
      case (phase)
        0: flood(CW, RING_ACK, 100);
        1: begin flood(CW, RING_ACK, 0); flood(CCW, RING_ACK, 100); end
        2: begin flood(CW, RING_ACK, 50); flood(CCW, RING_ACK, 50); end
        3: begin flood(CW, RING_ACK, 90); flood(CCW, RING_ACK, 70); end
        4: begin flood(CW, RING_ACK, 100); flood(CCW, RING_ACK, 100); end
        // the sustained rate, so both data streams are busy each way, with
        // data slots for other stops passing through
        default: begin
          flood(CW, RING_ACK, 50);
          flood(CCW, RING_ACK, 50);
          flood(CW, RING_DAT, 30);
          flood(CCW, RING_DAT, 30);
          env.generate_rate = 1.0;
        end
      endcase
      env.generate_on = 1;
      cycles(phase == 4 ? 60 : 400);
      env.generate_on = 0;
      if (phase == 4) begin
        cycles(40);
      end
      flood(CW, RING_ACK, 0);
      flood(CCW, RING_ACK, 0);
      flood(CW, RING_DAT, 0);
      flood(CCW, RING_DAT, 0);
      drain();
    end
    $display("NOTE acknowledges %0d cycles after their request at most, %0d later than cycle %0d with both acknowledge outputs occupied",
             env.board.ack_latency_max, env.board.late_acks, ACK_BOUND);
  endtask

  // ---------------------------------------------------------------- starvation
  task automatic test_starvation();
    int far_cw;
    int far_ccw;
    int rings [3] = '{RING_SNP, RING_ACK, RING_DAT};

    start_slice();
    env.exact_acks = 0;
    env.board.replay_bound = 100000;
    far_cw = (home_stop + 5) % 8;
    far_ccw = (home_stop + 3) % 8;
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        reg_write(12'h008, 32'h0000_0003);
      end

      // flooders three stops upstream fill every free slot through the slice
      foreach (rings[index]) begin
        env.flood_dest[CW][rings[index]][far_cw] = (home_stop + 3) % 8;
        env.flood_percent[CW][rings[index]][far_cw] = 100;
        env.flood_dest[CCW][rings[index]][far_ccw] = (home_stop + 5) % 8;
        env.flood_percent[CCW][rings[index]][far_ccw] = 100;
        for (int count = 0; count < 3; count++) begin
          env.queue[CW][rings[index]][(home_stop + 2) % 8].push_back(env.make_filler(rings[index], (home_stop + 2) % 8, (home_stop + 4) % 8));
          env.queue[CCW][rings[index]][(home_stop + 6) % 8].push_back(env.make_filler(rings[index], (home_stop + 6) % 8, (home_stop + 4) % 8));
        end
      end
      cycles(40);

      // the slice must inject acknowledges, read data and snoop replays
      void'(must_issue(6, OP_READ, line_of_bank(0, 500 + round)));
      void'(must_issue(7, OP_READ, line_of_bank(1, 510 + round)));
      void'(must_issue(4, OP_READ, line_of_bank(2, 520 + round)));
      void'(must_issue(3, OP_WRITE, line_of_bank(3, 530 + round)));
      void'(must_issue(2, OP_READ, line_of_bank(0, 540 + round)));
      void'(env.bounce_snoop(6, line_of_bank(1, 550 + round), 2));
      void'(env.bounce_snoop(7, line_of_bank(2, 560 + round), 1));
      void'(env.bounce_snoop(3, line_of_bank(3, 570 + round), 0));
      void'(env.bounce_snoop(4, line_of_bank(0, 580 + round), 3));
      while (env.busy_count() > 0 && env.cycle < MAX_CYCLES - 4000) begin
        cycles(10);
      end
      foreach (rings[index]) begin
        env.flood_percent[CW][rings[index]][far_cw] = 0;
        env.flood_percent[CCW][rings[index]][far_ccw] = 0;
      end
      drain();
    end
    for (int direction = 0; direction < 2; direction++) begin
      if (env.marks[direction][RING_SNP] == 0 || env.marks[direction][RING_DAT] == 0) begin
        bench_error($sformatf("the slice marked no %s snoop or data reservation", direction == CW ? "cw" : "ccw"));
      end
    end
    if (env.marks[CW][RING_ACK] + env.marks[CCW][RING_ACK] == 0) begin
      bench_error("the slice marked no acknowledge reservation");
    end
    if (env.model_marks == 0) begin
      bench_error("bench: no other stop reserved a slot");
    end
    starvation_count_steps(far_cw, far_ccw);
    full_buffers_both_ways();
    read_data_behind_busy_rings();
    snoop_replays_behind_busy_rings(far_cw, far_ccw);
  endtask

  // Read data for cores on both sides while both data rings arrive full with
  // slots for other stops. The inject queues fill and each inject register
  // in the top holds its flit with its ready low until a reservation of the
  // stop comes round. Every flit must still leave intact and in order.
  task automatic read_data_behind_busy_rings();
    ssp_txn reads [$];
    int     cores [4] = '{(home_stop + 1) % 8, (home_stop + 7) % 8, (home_stop + 2) % 8, (home_stop + 6) % 8};

    flood(CW, RING_DAT, 100);
    flood(CCW, RING_DAT, 100);
    // random lines, so that every data bit is seen at both values
    for (int index = 0; index < 12; index++) begin
      reads.push_back(must_issue(cores[index % 4], OP_READ, {env.random32(), 2'(index)}));
      cycles(2);
    end
    cycles(150);
    flood(CW, RING_DAT, 0);
    flood(CCW, RING_DAT, 0);
    foreach (reads[index]) begin
      wait_complete(reads[index], 2000);
    end
    drain();
  endtask

  // Ten bounced snoops wait behind two Writes, two for stops on the
  // counter-clockwise side and eight for stops on the clockwise side. Both
  // snoop rings then arrive full, and STARVE.count at its maximum keeps the
  // stop from marking, so the clockwise inject queue fills and the replays
  // behind it wait in the top. Lowering the count starves both directions at
  // once, so two reservations are marked in one cycle and RESERVATIONS must
  // count both. Every replay must still leave once, in order.
  task automatic snoop_replays_behind_busy_rings(input int far_cw, input int far_ccw);
    ssp_txn writes [2];
    int     bounced;
    int     marks [2];
    int     mark_cycle [2];

    reg_write(12'h008, 32'h0000_00FF);
    writes[0] = must_issue((home_stop + 1) % 8, OP_WRITE, line_of_bank(1, 3700), 1);
    writes[1] = must_issue((home_stop + 7) % 8, OP_WRITE, line_of_bank(2, 3710), 1);
    foreach (writes[index]) begin
      writes[index].expect_kind = KIND_ACCEPT;
      wait_ack(writes[index]);
    end

    // replays for both sides
    bounced = 0;
    for (int offset = 5; offset <= 6; offset++) begin
      bounced += env.bounce_snoop((home_stop + offset) % 8, writes[0].line, offset % 4);
    end
    for (int count = 0; count < 8; count++) begin
      bounced += env.bounce_snoop((home_stop + 1 + count % 4) % 8, writes[1].line, count % 4);
    end
    if (bounced != 10) begin
      bench_error($sformatf("bench: %0d of 10 snoops bounced", bounced));
    end
    wait_snoops_in(bounced);

    // both snoop rings full
    env.flood_dest[CW][RING_SNP][far_cw] = (home_stop + 3) % 8;
    env.flood_percent[CW][RING_SNP][far_cw] = 100;
    env.flood_dest[CCW][RING_SNP][far_ccw] = (home_stop + 5) % 8;
    env.flood_percent[CCW][RING_SNP][far_ccw] = 100;
    cycles(40);
    env.release_data(writes[0]);
    cycles(30);
    env.release_data(writes[1]);
    cycles(120);
    if (env.board.snoops_waiting() != bounced) begin
      bench_error($sformatf("%0d snoops replayed into full snoop rings", bounced - env.board.snoops_waiting()));
    end

    // both directions starved in one cycle
    marks = '{env.marks[CW][RING_SNP], env.marks[CCW][RING_SNP]};
    reg_write(12'h008, 32'h0000_0002);
    mark_cycle = '{-1, -1};
    for (int waited = 0; waited < 40 && (mark_cycle[CW] < 0 || mark_cycle[CCW] < 0); waited++) begin
      cycles(1);
      for (int direction = 0; direction < 2; direction++) begin
        if (mark_cycle[direction] < 0 && env.marks[direction][RING_SNP] != marks[direction]) begin
          mark_cycle[direction] = env.cycle;
        end
      end
    end
    if (mark_cycle[CW] < 0 || mark_cycle[CW] != mark_cycle[CCW]) begin
      bench_error($sformatf("bench: snoop reservations marked in cycles %0d and %0d, expected one cycle",
                            mark_cycle[CW], mark_cycle[CCW]));
    end
    wait_replays();
    env.flood_percent[CW][RING_SNP][far_cw] = 0;
    env.flood_percent[CCW][RING_SNP][far_ccw] = 0;
    foreach (writes[index]) begin
      wait_complete(writes[index], 2000);
    end
    drain();
  endtask

  // Reads of bank 2 for cores on both sides wait at the array, Writes of
  // bank 2 are accepted with their data held, and two Writes of bank 0 put
  // their flits into the LLC port's write queue, which the array does not
  // drain. The array then returns the Reads back to back, which holds bank
  // 2's line-buffer write port for sixteen cycles, while the write flits
  // arrive on both inputs in every cycle, a third of the Writes with their
  // two flits on different inputs. The bank's register, both lookup
  // registers and both eject queues fill, and later flits for this stop go
  // round the ring on both inputs. Returns once both inputs have seen a lap.
  task automatic fill_both_ways(ref ssp_txn txns [$]);
    int     cores [4] = '{(home_stop + 1) % 8, (home_stop + 7) % 8, (home_stop + 2) % 8, (home_stop + 6) % 8};
    ssp_txn writes [$];
    ssp_txn early [$];
    int     laps [2];
    int     waited;

    env.llc.hold_reads = 1;
    env.llc.hold_writes = 1;
    for (int index = 0; index < 2; index++) begin
      early.push_back(must_issue(pick_core(), OP_WRITE, line_of_bank(0, 3600 + index)));
      txns.push_back(early[index]);
    end
    for (int index = 0; index < 8; index++) begin
      txns.push_back(must_issue(cores[index % 4], OP_READ, line_of_bank(2, 3400 + index)));
      cycles(2);
    end
    for (int index = 0; index < 12; index++) begin
      writes.push_back(must_issue(pick_core(), OP_WRITE, line_of_bank(2, 3500 + index), 1));
      txns.push_back(writes[index]);
      cycles(2);
    end
    foreach (txns[index]) begin
      wait_core_accept(txns[index], 2000);
    end
    waited = 0;
    while (env.llc.write_line.size() < 2 && waited < 400) begin
      cycles(1);
      waited++;
    end

    laps = env.data_laps_ring;
    env.llc.hold_reads = 0;
    foreach (writes[index]) begin
      env.send_write_flit(writes[index], 0, (index % 3 == 1) ? CCW : CW);
      env.send_write_flit(writes[index], 1, (index % 3 == 0) ? CW : CCW);
    end
    waited = 0;
    while ((env.data_laps_ring[CW] == laps[CW] || env.data_laps_ring[CCW] == laps[CCW]) && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (waited >= 200) begin
      bench_error($sformatf("bench: write flits for this stop went round %0d times on the cw ring and %0d times on the ccw ring, expected laps on both",
                            env.data_laps_ring[CW] - laps[CW], env.data_laps_ring[CCW] - laps[CCW]));
    end
  endtask

  // The buffers of both directions full, then drained: no flit is lost,
  // duplicated or counted as an error, and every transaction completes.
  task automatic full_buffers_both_ways();
    ssp_txn txns [$];
    fill_both_ways(txns);
    cycles(20);
    env.llc.hold_writes = 0;
    foreach (txns[index]) begin
      wait_complete(txns[index], 2000);
    end
    $display("NOTE buffers full both ways: %0d and %0d laps on the cw and ccw data rings", env.data_laps_ring[CW],
             env.data_laps_ring[CCW]);
  endtask

  // A Read's second flit waits behind the first, which leaves in the stop's
  // reserved slot. Its mark then follows the injection after STARVE.count + 1
  // waiting cycles, so the gap minus the count is the same for every count.
  task automatic starvation_count_steps(input int far_cw, input int far_ccw);
    int     counts [4] = '{16, 2, 7, 0};
    int     offset [2];
    int     gap;
    ssp_txn reads [2];

    foreach (counts[trial]) begin
      reg_write(12'h008, counts[trial]);
      env.flood_dest[CW][RING_DAT][far_cw] = (home_stop + 3) % 8;
      env.flood_percent[CW][RING_DAT][far_cw] = 100;
      env.flood_dest[CCW][RING_DAT][far_ccw] = (home_stop + 5) % 8;
      env.flood_percent[CCW][RING_DAT][far_ccw] = 100;
      cycles(30);
      for (int direction = 0; direction < 2; direction++) begin
        env.mark_gaps[direction][RING_DAT].delete();
      end
      reads[CW] = must_issue((home_stop + 1) % 8, OP_READ, line_of_bank(1, 600 + trial));
      reads[CCW] = must_issue((home_stop + 7) % 8, OP_READ, line_of_bank(2, 610 + trial));
      wait_complete(reads[CW], 2000);
      wait_complete(reads[CCW], 2000);
      env.flood_percent[CW][RING_DAT][far_cw] = 0;
      env.flood_percent[CCW][RING_DAT][far_ccw] = 0;
      drain();

      for (int direction = 0; direction < 2; direction++) begin
        if (env.mark_gaps[direction][RING_DAT].size() < 2) begin
          bench_error($sformatf("%s data ring: %0d marks for a Read on a full ring, expected 2",
                                direction == CW ? "cw" : "ccw", env.mark_gaps[direction][RING_DAT].size()));
          continue;
        end
        gap = env.mark_gaps[direction][RING_DAT].min()[0];
        if (trial == 0) begin
          offset[direction] = gap - counts[trial];
        end else if (gap - counts[trial] != offset[direction]) begin
          bench_error($sformatf("%s data ring: mark %0d cycles after an injection with STARVE.count %0d, %0d with %0d",
                                direction == CW ? "cw" : "ccw", gap, counts[trial],
                                offset[direction] + counts[0], counts[0]));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- disable
  task automatic test_disable();
    start_slice();
    env.exact_acks = 0;
    env.llc.stall_percent = 25;
    env.generate_write_percent = 50;
    env.generate_rate = 0.4;
    env.generate_on = 1;
    for (int round = 0; round < 3; round++) begin
      cycles(200);
      set_control(0);
      cycles(120 + 40 * round);
      set_control(1);
    end
    cycles(200);
    env.generate_on = 0;
    drain();
    env.llc.stall_percent = 0;
    read_round_robin();
    read_both_directions();
    stop_id_with_read_data();
    replays_while_disabled();
  endtask

  // Read data wait in every bank for cores on both sides while the stop is
  // disabled under another number, from which each of those cores lies the
  // other way round. One write then restores the stop's own number and sets
  // enable. This goes past the software rule of two writes on purpose, so
  // that the inject readies rise at the edge at which the direction table
  // changes: a table that lags by one edge sends the first flits the long
  // way round, which the ring checker rejects, and with the wrong source.
  task automatic stop_id_with_read_data();
    ssp_txn reads [$];
    int     other_stop = (home_stop + 4) % 8;
    int     cores [4] = '{(home_stop + 1) % 8, (home_stop + 3) % 8, (home_stop + 7) % 8, (home_stop + 5) % 8};
    int     waited;

    env.llc.hold_reads = 1;
    for (int index = 0; index < 8; index++) begin
      reads.push_back(must_issue(cores[index % 4], OP_READ, line_of_bank(index % 4, 3300 + index)));
      reads[index].expect_kind = KIND_ACCEPT;
      cycles(3);
    end
    foreach (reads[index]) begin
      wait_ack(reads[index]);
    end
    set_control(0);
    reg_write(12'h004, {25'h0, 3'(other_stop), 3'h0, 1'b0});
    reg_check(12'h004);
    env.llc.hold_reads = 0;
    waited = 0;
    while (!env.llc.idle() && waited < 400) begin
      cycles(1);
      waited++;
    end
    cycles(40);

    env.read_inject_cycles[CW].delete();
    env.read_inject_cycles[CCW].delete();
    env.log_data_rings = 1;
    set_control(1);
    foreach (reads[index]) begin
      wait_complete(reads[index]);
    end
    env.log_data_rings = 0;
    if (env.read_inject_cycles[CW].size() != 8 || env.read_inject_cycles[CCW].size() != 8 ||
        env.read_inject_cycles[CW][0] != env.read_inject_cycles[CCW][0]) begin
      bench_error($sformatf("bench: %0d and %0d read flits on the cw and ccw rings after the number was restored, expected 8 each from one cycle",
                            env.read_inject_cycles[CW].size(), env.read_inject_cycles[CCW].size()));
    end
  endtask

  // Bounced snoops wait behind a Write whose LLC request is held back until
  // the stop is disabled. They replay when the Write retires, and a disabled
  // stop takes no replay, so they leave only once it is enabled again.
  task automatic replays_while_disabled();
    ssp_txn writer;
    line_t  line;
    int     stops [4] = '{6, 7, 2, 3};

    line = line_of_bank(3, 3100);
    writer = must_issue(1, OP_WRITE, line, 1);
    writer.expect_kind = KIND_ACCEPT;
    wait_ack(writer);
    foreach (stops[index]) begin
      void'(env.bounce_snoop(stops[index], line, index));
    end
    wait_snoops_in(4);

    env.llc.stall_percent = 100;
    env.release_data(writer);
    while (writer.flits_in < 2) begin
      cycles(1);
    end
    set_control(0);
    env.llc.stall_percent = 0;
    while (writer.llc_req_cycle < 0) begin
      cycles(1);
    end
    cycles(60);
    if (env.board.snoops_waiting() != 4) begin
      bench_error($sformatf("%0d of 4 bounced snoops replayed by a disabled stop", 4 - env.board.snoops_waiting()));
    end
    set_control(1);
    wait_replays();
  endtask

  // Read data of all four banks wait while the stop is disabled. Once it is
  // enabled again every bank has flits ready, so they leave in bank rotation.
  task automatic read_round_robin();
    ssp_txn reads [$];
    int     cores [4] = '{(home_stop + 1) % 8, (home_stop + 2) % 8, (home_stop + 3) % 8, (home_stop + 4) % 8};
    int     left [4];
    int     waited;

    env.llc.hold_reads = 1;
    for (int index = 0; index < 16; index++) begin
      reads.push_back(must_issue(cores[index / 4], OP_READ, line_of_bank(index % 4, 3000 + index)));
      reads[index].expect_kind = KIND_ACCEPT;
      cycles(3);
    end
    foreach (reads[index]) begin
      wait_ack(reads[index]);
    end
    set_control(0);
    env.llc.hold_reads = 0;
    waited = 0;
    while (!env.llc.idle() && waited < 400) begin
      cycles(1);
      waited++;
    end
    cycles(40);

    env.read_banks.delete();
    env.log_read_banks = 1;
    set_control(1);
    foreach (reads[index]) begin
      wait_complete(reads[index]);
    end
    env.log_read_banks = 0;

    left = '{8, 8, 8, 8};
    foreach (env.read_banks[index]) begin
      int bank;
      bank = env.read_banks[index];
      if (bank < 0) begin
        continue;
      end
      if (index > 0 && left[0] > 0 && left[1] > 0 && left[2] > 0 && left[3] > 0 &&
          bank != (env.read_banks[index - 1] + 1) % 4) begin
        bench_error($sformatf("read flit %0d came from bank %0d after bank %0d with every bank waiting",
                              index, bank, env.read_banks[index - 1]));
        break;
      end
      left[bank]--;
    end
    if (env.read_banks.size() != 32) begin
      bench_error($sformatf("bench: %0d read flits logged, expected 32", env.read_banks.size()));
    end
  endtask

  // Banks 0 and 1 hold Reads for the two stops clockwise of the home, and
  // banks 2 and 3 for the two counter-clockwise, four Reads each, while the
  // stop is disabled. Once it is enabled, each ring takes one flit a cycle
  // from its two banks: both rings carry read data in the same cycles, each
  // direction's sixteen flits leave in sixteen consecutive cycles, and both
  // directions start together.
  task automatic read_both_directions();
    ssp_txn reads [$];
    int     cores [4] = '{(home_stop + 1) % 8, (home_stop + 2) % 8, (home_stop + 7) % 8, (home_stop + 6) % 8};
    int     waited;
    int     first [2];
    int     span [2];

    env.llc.hold_reads = 1;
    for (int index = 0; index < 16; index++) begin
      reads.push_back(must_issue(cores[(index % 4) / 2 * 2 + index / 8], OP_READ, line_of_bank(index % 4, 3200 + index)));
      reads[index].expect_kind = KIND_ACCEPT;
      cycles(3);
    end
    foreach (reads[index]) begin
      wait_ack(reads[index]);
    end
    set_control(0);
    env.llc.hold_reads = 0;
    waited = 0;
    while (!env.llc.idle() && waited < 400) begin
      cycles(1);
      waited++;
    end
    cycles(40);

    env.read_inject_cycles[CW].delete();
    env.read_inject_cycles[CCW].delete();
    env.log_data_rings = 1;
    set_control(1);
    foreach (reads[index]) begin
      wait_complete(reads[index]);
    end
    env.log_data_rings = 0;

    for (int direction = 0; direction < 2; direction++) begin
      if (env.read_inject_cycles[direction].size() != 16) begin
        bench_error($sformatf("bench: %0d read flits on the %s ring, expected 16", env.read_inject_cycles[direction].size(),
                              direction == CW ? "cw" : "ccw"));
        return;
      end
      first[direction] = env.read_inject_cycles[direction][0];
      span[direction] = env.read_inject_cycles[direction][15] - first[direction] + 1;
    end
    $display("NOTE read data to both sides: cw flits in cycles %0d to %0d, ccw flits in cycles %0d to %0d",
             first[CW], first[CW] + span[CW] - 1, first[CCW], first[CCW] + span[CCW] - 1);
    if (span[CW] != 16 || span[CCW] != 16 || first[CW] != first[CCW]) begin
      bench_error($sformatf("read data waiting for both sides took %0d and %0d cycles from cycles %0d and %0d, expected 16 each from one cycle",
                            span[CW], span[CCW], first[CW], first[CCW]));
    end
  endtask

  // ---------------------------------------------------------------- axi
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    int          unmapped [6] = '{12'h018, 12'h01C, 12'h034, 12'h040, 12'h100, 12'hFFC};
    int          mapped [11] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
                                 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030};
    ssp_txn      odd;
    ssp_txn      writes [$];

    power_up();

    // reset values
    foreach (mapped[index]) begin
      if (mapped[index] == 12'h014) begin
        reg_expect(12'h014, 32'h0000_010F);
      end else if (mapped[index] == 12'h010) begin
        reg_expect(12'h010, 32'h0);
      end else if (mapped[index] >= 12'h020) begin
        reg_expect(mapped[index], 32'h0);
      end else begin
        reg_check(mapped[index]);
      end
    end

    // unmapped offsets, with the response waiting for a late bready
    b_delay = 3;
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_check(unmapped[index]);
    end
    reg_write(12'h00C, 32'h0000_0000);
    reg_write(12'h030, 32'h0000_0000);
    b_delay = 0;

    // read-write fields, reserved bits and byte strobes
    reg_write(12'h008, 32'hFFFF_FFFF);
    reg_check(12'h008);
    reg_write(12'h008, 32'h0000_5A00, 4'b0010);
    reg_check(12'h008);
    reg_write(12'h008, 32'h0000_0033, 4'b0001);
    reg_check(12'h008);
    reg_write(12'h008, 32'h0000_0044, 4'b1110);
    reg_check(12'h008);
    reg_write(12'h00C, 32'hFFFF_FFFF);
    reg_check(12'h00C);
    reg_write(12'h00C, 32'h0000_0000, 4'b0000);
    reg_check(12'h00C);
    reg_write(12'h00C, 32'h0000_0050);
    reg_check(12'h00C);
    reg_write(12'h004, 32'hFFFF_FFF0);
    reg_check(12'h004);
    reg_write(12'h004, 32'h0000_0000);
    reg_check(12'h004);

    // read-only registers ignore writes
    reg_write(12'h000, 32'h0);
    reg_check(12'h000);
    reg_write(12'h010, 32'hFFFF_FFFF);
    reg_expect(12'h010, 32'h0);

    // write and read of one register in one aclk cycle
    for (int trial = 0; trial < 3; trial++) begin
      reg_read(12'h008, old_value);
      data = 32'h0000_0021 + trial * 7;
      @(negedge clk);
      while (!axi_phase) @(negedge clk);
      @(negedge clk);
      fork
        axi_write(12'h008, data, 4'hF, write_response);
        axi_read(12'h008, old_value, read_response);
      join
      if (old_value !== registers.starve) begin
        bench_error($sformatf("read beside a write returned %h, expected the old value %h", old_value, registers.starve));
      end
      registers.write(12'h008, data, 4'hF);
      reg_check(12'h008);
    end
    reg_write(12'h008, 32'h0000_0010);

    // counters: accepts, retries and protocol errors
    set_control(1);
    wait_clear();
    reg_expect(12'h014, 32'h0000_0100);
    for (int index = 0; index < 20; index++) begin
      void'(must_issue(pick_core(), index % 2 ? OP_WRITE : OP_READ, line_of_bank(index % 4, index % 5)));
      cycles(3);
    end
    odd = must_issue(6, 2, line_of_bank(1, 77));
    odd.auto_resend = 0;
    odd.expect_kind = KIND_RETRY;
    env.queue[CCW][RING_ACK][6].push_back(make_ack(home_stop, KIND_ACCEPT, 3));
    env.queue[CW][RING_DAT][2].push_back(make_data(home_stop, 0, 9, 2, {8{32'hDEAD_BEEF}}));
    drain();
    check_counters();
    if (env.board.protocol_events != 3 || env.board.accepts == 0 || env.board.retries == 0) begin
      bench_error($sformatf("bench: counter test saw %0d protocol errors, %0d accepts, %0d retries",
                            env.board.protocol_events, env.board.accepts, env.board.retries));
    end

    // Every source and tid finishes a Write and then repeats one of its
    // flits. The table entry closed with the second flit, so the repeat is
    // dropped and counted.
    for (int tid = 0; tid < 16; tid++) begin
      for (int stop = 0; stop < 8; stop++) begin
        if (stop != home_stop) begin
          while (!env.can_issue(stop)) begin
            cycles(1);
          end
          writes.push_back(env.issue(stop, OP_WRITE, line_of_bank(stop % 4, 4000 + 8 * tid + stop), 0, 0, -1, tid));
          if (writes[writes.size() - 1] == null) begin
            bench_error($sformatf("bench: stop %0d tid %0d still in use", stop, tid));
            writes.pop_back();
          end
          cycles(1);
        end
      end
    end
    foreach (writes[index]) begin
      wait_complete(writes[index], 2000);
    end
    cycles(20);
    foreach (writes[index]) begin
      env.queue[env.shortest(writes[index].source, home_stop)][RING_DAT][writes[index].source].push_back(
        make_data(home_stop, index % 2, writes[index].tid, writes[index].source, {8{32'h600D_F00D}}));
    end
    drain();
    check_counters();
    if (env.board.protocol_events != 3 + writes.size()) begin
      bench_error($sformatf("bench: %0d protocol errors after %0d stray write flits, expected %0d",
                            env.board.protocol_events, writes.size(), 3 + writes.size()));
    end
    repeated_flit_both_rings();
    table_entries_both_streams();
    stray_read_flits();
    counter_read_clear();

    for (int address = 12'h020; address <= 12'h030; address += 4) begin
      reg_write(address, 32'h0, (address == 12'h020) ? 4'b0000 : 4'b0110);
      reg_expect(address, 32'h0);
    end
    env.board.clear_counts();
  endtask

  // A read and a clearing write of one register, presented together so
  // that both are taken at one aclk edge. The read returns the count from
  // before the clear.
  task automatic read_and_clear(input int address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [31:0] value);
    int edges;
    int read_edge;
    int address_edge;
    int data_edge;
    bit read_done;
    bit write_done;

    read_edge = -1;
    address_edge = -1;
    data_edge = -1;
    read_done = 0;
    write_done = 0;
    value = '0;
    aclk_wait();
    axi_awvalid = 1'b1;
    axi_awaddr  = 12'(address);
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b1;
    axi_araddr  = 12'(address);
    axi_rready  = 1'b1;
    for (edges = 0; edges < 40 && !(read_done && write_done); edges++) begin
      if (axi_arvalid && axi_arready) read_edge = edges;
      if (axi_awvalid && axi_awready) address_edge = edges;
      if (axi_wvalid && axi_wready) data_edge = edges;
      if (axi_rvalid && axi_rready) begin
        value = axi_rdata;
        read_done = 1;
        if (axi_rresp != 2'b00) begin
          bench_error($sformatf("read of 0x%03h answered %0d", address, axi_rresp));
        end
      end
      if (axi_bvalid && axi_bready) begin
        write_done = 1;
        if (axi_bresp != 2'b00) begin
          bench_error($sformatf("write of 0x%03h answered %0d", address, axi_bresp));
        end
      end
      @(negedge clk);
      if (read_edge >= 0) axi_arvalid = 1'b0;
      if (address_edge >= 0) axi_awvalid = 1'b0;
      if (data_edge >= 0) axi_wvalid = 1'b0;
      if (read_done) axi_rready = 1'b0;
      if (write_done) axi_bready = 1'b0;
      if (!(read_done && write_done)) aclk_wait();
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    axi_bready  = 1'b0;
    registers.write(address, data, strobe);
    if (!(read_done && write_done)) begin
      bench_error($sformatf("read and clear of 0x%03h not answered in %0d aclk cycles", address, edges));
    end else if (read_edge != address_edge || read_edge != data_edge) begin
      bench_error($sformatf("bench: read and clear of 0x%03h taken at aclk edges %0d (read), %0d and %0d (write)",
                            address, read_edge, address_edge, data_edge));
    end
  endtask

  // Each event counter is read and cleared at one aclk edge, over and over,
  // while Accepts, Retries of one line from two stops, stray acknowledges,
  // reservations on busy data rings and parity errors keep all five moving.
  // Every event must be in exactly one read, so the reads, with a last
  // plain read once the traffic has drained, add up to the events that the
  // bench saw.
  task automatic counter_read_clear();
    int          addresses [5] = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h030};
    string       names [5] = '{"ACCEPTS", "RETRIES", "PARITY_ERRORS", "PROTOCOL_ERRORS", "RESERVATIONS"};
    longint      read_sum [5];
    int          events [5];
    int          pairs [5];
    logic [31:0] value;
    ssp_txn      reader;
    int          parity_set;
    int          stop;

    drain();
    reg_write(12'h008, 32'h0000_0001);
    clear_counters();
    read_sum = '{default: 0};
    pairs = '{default: 0};
    parity_set = 9'h0C1;
    env.exact_acks = 0;
    env.generate_rate = 0.8;
    env.generate_write_percent = 50;
    env.generate_on = 1;
    flood(CW, RING_DAT, 80);
    flood(CCW, RING_DAT, 80);

    for (int pair = 0; pair < 150; pair++) begin
      // two stops ask for one line, and the later request is retried
      for (int request = 0; request < 2; request++) begin
        stop = (home_stop + 1 + (pair + 3 * request) % 7) % 8;
        if (env.can_issue(stop)) begin
          void'(env.issue(stop, request ? OP_READ : OP_WRITE, line_of_bank(pair % 4, 5000 + pair)));
        end
      end

      // an acknowledge for the home from another stop
      if (pair % 2 == 0) begin
        stop = (home_stop + 1 + (pair / 2) % 7) % 8;
        env.queue[env.shortest(stop, home_stop)][RING_ACK][stop].push_back(make_ack(home_stop, KIND_ACCEPT, pair % 16));
      end

      // a victim-state word spoiled ahead of the Read that reads it
      stop = (home_stop + 2 + pair % 7) % 8;
      if (pair % 6 == 0 && ssp_tb_pkg::vstate_corrupt_match == "" && env.can_issue(stop)) begin
        reader = env.issue(stop, OP_READ, line_in_set(pair % 4, parity_set, 0));
        if (reader != null) begin
          env.board.plru_forget((pair % 4) * 512 + parity_set);
          ssp_tb_pkg::vstate_corrupt_addr = parity_set >> 1;
          ssp_tb_pkg::vstate_corrupt_bit = 3;
          ssp_tb_pkg::vstate_corrupt_match = $sformatf("u_bank%0d.u_vstate_%s", pair % 4, (parity_set % 2) ? "odd" : "even");
          env.board.parity_expected++;
          parity_set = (parity_set + 37) % 512;
        end
      end

      read_and_clear(addresses[pair % 5], env.random32(), 4'(pair), value);
      read_sum[pair % 5] += value;
      pairs[pair % 5]++;
      cycles(pair % 3);
    end

    env.generate_on = 0;
    flood(CW, RING_DAT, 0);
    flood(CCW, RING_DAT, 0);
    drain();
    env.exact_acks = 1;
    reg_write(12'h008, 32'h0000_0010);
    if (ssp_tb_pkg::vstate_corrupt_match != "") begin
      bench_error("bench: a spoiled victim-state word was never read");
      ssp_tb_pkg::vstate_corrupt_match = "";
      env.board.parity_expected--;
    end

    events = '{env.board.accepts, env.board.retries, env.board.parity_expected, env.board.protocol_events,
               env.board.reservations};
    foreach (addresses[index]) begin
      reg_read(addresses[index], value);
      read_sum[index] += value;
      $display("NOTE %s: %0d events, %0d in %0d read-and-clear pairs and the last read", names[index],
               events[index], read_sum[index], pairs[index]);
      if (read_sum[index] != longint'(events[index])) begin
        bench_error($sformatf("%s read and cleared at one aclk edge: %0d events, %0d in the reads",
                              names[index], events[index], read_sum[index]));
      end
      if (events[index] == 0) begin
        bench_error($sformatf("bench: no %s event during the read-and-clear pairs", names[index]));
      end
    end
    clear_counters();
  endtask

  // An LLC read flit that no Read owes, while a Read's request waits on
  // llc_req with llc_req_ready low: first four cycles after the request
  // appears, then at the edge at which it transfers. Either flit is dropped
  // and counted, and the Read's core gets the array's own two flits.
  task automatic stray_read_flits();
    ssp_txn reader;
    int     waited;

    for (int trial = 0; trial < 2; trial++) begin
      drain();
      @(negedge clk);
      env.llc.stray_taken_cycle = -1;
      env.llc.hold_requests = 1;
      reader = must_issue(pick_core(), OP_READ, line_of_bank(trial + 1, 4300 + trial));
      reader.expect_kind = KIND_ACCEPT;
      waited = 0;
      while (env.llc.request_waiting == 0 && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      if (env.llc.request_waiting == 0) begin
        bench_error("bench: the Read's LLC request never appeared");
      end
      cycles(4);

      @(negedge clk);
      env.llc.stray_data = {8{32'h5EA0_0000 + 32'(trial)}};
      env.llc.stray_reads = 1;
      if (trial == 0) begin
        waited = 0;
        while (env.llc.stray_taken_cycle < 0 && waited < 50) begin
          @(negedge clk);
          waited++;
        end
        cycles(6);
        @(negedge clk);
      end
      env.llc.hold_requests = 0;
      wait_complete(reader);

      if (env.llc.stray_taken_cycle < 0) begin
        bench_error($sformatf("bench: stray read flit %0d was never taken", trial));
      end else if (trial == 0 && env.llc.stray_taken_cycle >= reader.llc_req_cycle) begin
        bench_error($sformatf("bench: stray read flit taken in cycle %0d, not before the request transfer in cycle %0d",
                              env.llc.stray_taken_cycle, reader.llc_req_cycle));
      end else if (trial == 1 && env.llc.stray_taken_cycle != env.llc.request_cycle) begin
        bench_error($sformatf("bench: stray read flit taken in cycle %0d, the request transferred in cycle %0d",
                              env.llc.stray_taken_cycle, env.llc.request_cycle));
      end
      drain();
      check_counters();
    end
  endtask

  // One flit number of a Write arrives on both ring inputs in one cycle,
  // flit 0 in the first trial and flit 1 in the second. One copy is
  // delivered and the other is dropped and counted once, and the Write
  // completes when its other flit follows.
  task automatic repeated_flit_both_rings();
    ssp_txn writer;
    int     counted;

    for (int trial = 0; trial < 2; trial++) begin
      writer = must_issue(6, OP_WRITE, line_of_bank(2 + trial, 4200 + trial), 1);
      writer.expect_kind = KIND_ACCEPT;
      wait_core_accept(writer);
      counted = env.board.protocol_events;
      env.send_write_flit(writer, trial, CW);
      env.send_write_flit(writer, trial, CCW);
      cycles(12);
      env.send_write_flit(writer, 1 - trial, CW);
      wait_complete(writer);
      drain();
      check_counters();
      if (env.board.protocol_events != counted + 1) begin
        bench_error($sformatf("bench: a flit number of %s sent twice in one cycle gave %0d protocol errors, expected 1",
                              writer.name(), env.board.protocol_events - counted));
      end
    end
  endtask

  // Every entry of the transaction table takes one flit from each eject
  // stream. All sixteen tids of every other stop write, flit 0 on one input
  // and flit 1 on the other, and once the Writes are done each flit comes
  // again on the input that it did not use. An entry that missed a delivery
  // would pass the repeat to its bank, so every repeat must be dropped and
  // counted. The second round swaps the inputs.
  task automatic table_entries_both_streams();
    ssp_txn writes [$];
    int     first_ring;
    int     waited;

    for (int round = 0; round < 2; round++) begin
      first_ring = (round == 0) ? CW : CCW;
      for (int group = 0; group < 4; group++) begin
        writes.delete();
        for (int tid = 4 * group; tid < 4 * group + 4; tid++) begin
          for (int stop = 0; stop < 8; stop++) begin
            if (stop != home_stop) begin
              writes.push_back(env.issue(stop, OP_WRITE, line_of_bank((stop + tid) % 4, 7000 + 128 * round + 16 * stop + tid),
                                         1, 0, -1, tid));
              if (writes[writes.size() - 1] == null) begin
                bench_error($sformatf("bench: stop %0d could not issue tid %0d", stop, tid));
                return;
              end
            end
          end
          cycles(2);
        end
        foreach (writes[index]) begin
          wait_core_accept(writes[index], 2000);
        end
        foreach (writes[index]) begin
          env.send_write_flit(writes[index], 0, first_ring);
          env.send_write_flit(writes[index], 1, 1 - first_ring);
        end
        foreach (writes[index]) begin
          wait_complete(writes[index], 2000);
        end

        foreach (writes[index]) begin
          env.send_write_flit(writes[index], 0, 1 - first_ring);
          env.send_write_flit(writes[index], 1, first_ring);
        end
        waited = 0;
        while (!env.rings_empty() && waited < 400) begin
          cycles(1);
          waited++;
        end
        cycles(8);
        check_counters();
      end
    end
  endtask

  // ---------------------------------------------------------------- sensor
  task automatic sensor_expect(input logic [9:0] code);
    logic [31:0] data;
    cycles(8 * 5);
    reg_read(12'h010, data);
    if (data !== {22'h0, code}) begin
      bench_error($sformatf("SENSOR_CODE reads %h, expected %h", data, code));
    end
  endtask

  // the sensor model offsets its code by TRIM read as a signed step
  function automatic logic [9:0] sensor_code(logic [9:0] temperature, logic [3:0] trim);
    int value;
    value = int'(temperature) + int'($signed(trim));
    return (value < 0) ? 10'd0 : ((value > 1023) ? 10'd1023 : 10'(value));
  endfunction

  task automatic test_sensor();
    logic [9:0] codes [5] = '{10'h2A5, 10'h001, 10'h3FF, 10'h155, 10'h000};
    logic [3:0] trims [5] = '{4'h0, 4'h8, 4'h7, 4'hB, 4'h3};
    start_slice();
    ssp_tb_pkg::tsensor_temp_code = 10'h123;
    sensor_expect(10'h000);
    foreach (codes[index]) begin
      reg_write(12'h00C, {24'h0, trims[index], 3'h0, 1'b1});
      reg_check(12'h00C);
      ssp_tb_pkg::tsensor_temp_code = codes[index];
      sensor_expect(sensor_code(codes[index], trims[index]));
    end
    reg_write(12'h00C, 32'h0000_00F0);
    sensor_expect(10'h000);
    reg_write(12'h00C, 32'h0000_0001);
    sensor_expect(codes[4]);
  endtask

  // ---------------------------------------------------------------- resets
  // Requests at edges 2, 3 and 4 after rst_n rises: the first meets a stop
  // still in reset and is lost, the others are retried by the victim-state
  // clear. A write flit with no open transaction arrives at edge 3 and is
  // dropped and counted.
  task automatic requests_after_reset();
    ssp_txn probes [3];
    int     counted;

    counted = env.board.protocol_events;
    @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < 3; index++) begin
      probes[index] = must_issue(index + 1, OP_READ, line_of_bank(index, 700), 0, 1, CW);
      probes[index].auto_resend = 0;
      probes[index].may_vanish = 1;
      if (index == 1) begin
        env.queue[CCW][RING_DAT][env.upstream(home_stop, CCW)].push_back(make_data(home_stop, 1, 11, 3, {8{32'h5EED_0003}}));
      end
      @(negedge clk);
    end
    cycles(40);
    for (int index = 0; index < 3; index++) begin
      if (index == 0 && probes[index].ack_cycle >= 0) begin
        bench_error($sformatf("%s taken while the stop was in reset", probes[index].name()));
      end
      if (index > 0 && probes[index].ack_kind != KIND_RETRY) begin
        bench_error($sformatf("%s after the reset not retried during the clear", probes[index].name()));
      end
      env.core_done(probes[index]);
      if (probes[index].ack_cycle < 0) begin
        env.unanswered[index + 1]--;
        env.board.at_slice.delete(env.board.key_of(index + 1, probes[index].tid));
      end
    end
    wait_clear();
    reg_expect(12'h02C, env.board.protocol_events);
    if (env.board.protocol_events != counted + 1) begin
      bench_error($sformatf("bench: %0d protocol errors from a stray write flit after the reset, expected 1",
                            env.board.protocol_events - counted));
    end
  endtask

  // Core reset alone while both eject queues, the lookup and bank registers,
  // read data for both sides and the LLC port's write queue are occupied,
  // and a Write's request has transferred without its data. Nothing of that
  // work leaves the slice after the reset.
  task automatic reset_in_full_buffers();
    ssp_txn txns [$];
    fill_both_ways(txns);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(24);
    env.llc.hold_writes = 0;
    env.llc.hold_reads = 0;
    requests_after_reset();
    drain();
  endtask

  // Register reset alone while both eject queues are full and read data for
  // both sides move through the top. The stop is disabled from the next aclk
  // edge, so both inject readies fall and the inject registers keep their
  // flits, while the eject queues drain to the banks. Every Write whose two
  // flits were ejected before the reset then reaches the array with the stop
  // still disabled. After the reset software writes the number and then
  // enable, and every transaction completes on the shorter path.
  task automatic register_reset_in_full_buffers();
    ssp_txn txns [$];
    ssp_txn loaded [$];

    fill_both_ways(txns);
    @(negedge clk);
    env.enable_state = 2;
    rst_axi_n = 1'b0;
    registers.reset();
    foreach (txns[index]) begin
      if (txns[index].opcode == OP_WRITE && txns[index].flits_in == 2) begin
        loaded.push_back(txns[index]);
      end
    end
    cycles(24);
    env.enable_state = 0;
    env.llc.hold_writes = 0;
    cycles(100);
    foreach (loaded[index]) begin
      if (loaded[index].retire_last < 0) begin
        bench_error($sformatf("%s, both flits ejected before the register reset, did not reach the array while the stop was disabled",
                              loaded[index].name()));
      end
    end
    if (loaded.size() == 0) begin
      bench_error("bench: no Write had both flits ejected at the register reset");
    end

    @(negedge clk);
    rst_axi_n = 1'b1;
    reg_write(12'h004, {25'h0, 3'(home_stop), 3'h0, 1'b0});
    reg_check(12'h004);
    set_control(1);
    foreach (txns[index]) begin
      wait_complete(txns[index], 2000);
    end
    drain();
    $display("NOTE register reset with full buffers: %0d Writes reached the array while the stop was disabled",
             loaded.size());
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int          write_seen;

    start_slice();
    reg_write(12'h00C, 32'h0000_0031);
    ssp_tb_pkg::tsensor_temp_code = 10'h2C7;
    env.generate_write_percent = 50;
    env.generate_rate = 0.7;
    env.generate_on = 1;
    cycles(300);

    // core reset alone, with LLC reads owed and a write half sent
    env.llc.hold_reads = 1;
    env.llc.stop_after_first = 1;
    write_seen = 0;
    while (!(env.llc.read_line.size() > 0 && env.llc.write_flits == 1) && write_seen < 400) begin
      @(posedge clk);
      write_seen++;
    end
    if (write_seen >= 400) begin
      bench_error("bench: no LLC write half sent before the core reset");
    end
    @(negedge clk);
    rst_n = 1'b0;
    env.generate_on = 0;
    cycles(4);
    reg_check(12'h000);
    reg_check(12'h004);
    cycles(20);
    env.llc.hold_reads = 0;
    env.llc.stop_after_first = 0;
    requests_after_reset();
    sensor_expect(sensor_code(10'h2C7, 4'h3));
    drain();
    clear_counters();
    env.generate_on = 1;
    cycles(300);

    // Register reset alone in mid-traffic: the stop reads enable 0 with
    // stop_id 0 and passes every slot, while read data wait in the top and
    // the banks. Software writes the stop's own number and then, in a second
    // write, sets enable, so the read data keep their shorter path and the
    // two flits of each Read leave on one ring.
    @(negedge clk);
    env.exact_acks = 0;
    env.enable_state = 2;
    rst_axi_n = 1'b0;
    registers.reset();
    cycles(24);
    env.enable_state = 0;
    cycles(20);
    @(negedge clk);
    rst_axi_n = 1'b1;
    reg_write(12'h004, {25'h0, 3'(home_stop), 3'h0, 1'b0});
    reg_check(12'h004);
    set_control(1);
    reg_check(12'h008);
    reg_check(12'h00C);
    cycles(200);
    env.generate_on = 0;
    drain();
    reset_in_full_buffers();
    register_reset_in_full_buffers();
    env.exact_acks = 1;
    clear_counters();
    for (int index = 0; index < 30; index++) begin
      void'(must_issue(pick_core(), index % 2 ? OP_WRITE : OP_READ, line_of_bank(index % 4, 800 + index)));
      cycles(2);
    end
  endtask

  // ---------------------------------------------------------------- parity
  task automatic corrupt_and_allocate(input int bank, input int set, input int flip_bit);
    ssp_txn held [$];
    ssp_txn extra [$];
    int     first_way;

    env.llc.hold_reads = 1;
    for (int index = 0; index < 4; index++) begin
      held.push_back(must_issue(pick_core(), OP_READ, line_in_set(bank, set, index)));
      held[index].expect_kind = KIND_ACCEPT;
      wait_ack(held[index]);
      cycles(6);
    end
    first_way = held[0].way;
    if (first_way < 0) begin
      bench_error("bench: held read has no LLC request");
      first_way = 0;
    end
    env.board.plru_forget(bank * 512 + set);
    ssp_tb_pkg::vstate_corrupt_addr = set >> 1;
    ssp_tb_pkg::vstate_corrupt_bit = (flip_bit < 0) ? 15 + first_way : flip_bit;
    ssp_tb_pkg::vstate_corrupt_match = $sformatf("u_bank%0d.u_vstate_%s", bank, (set % 2) ? "odd" : "even");
    env.board.parity_expected++;
    for (int index = 4; index < 8; index++) begin
      extra.push_back(must_issue(pick_core(), OP_READ, line_in_set(bank, set, index)));
      extra[index - 4].expect_kind = KIND_ACCEPT;
      wait_ack(extra[index - 4]);
      cycles(6);
    end
    if (ssp_tb_pkg::vstate_corrupt_match != "") begin
      bench_error("victim-state word was never read after the corruption was armed");
      ssp_tb_pkg::vstate_corrupt_match = "";
    end
    env.llc.hold_reads = 0;
    drain();
  endtask

  // Twenty allocations in one even and one odd set of every bank, each after
  // the last one retired, walk the pseudo-LRU tree through every way.
  task automatic victim_walk();
    ssp_txn round [$];
    int     sets [2] = '{9'h052, 9'h1C7};
    for (int index = 0; index < 20; index++) begin
      round.delete();
      for (int bank = 0; bank < 4; bank++) begin
        foreach (sets[which]) begin
          round.push_back(must_issue(pick_core(), (index % 3 == 2) ? OP_WRITE : OP_READ,
                                     line_in_set(bank, sets[which], 40 + index)));
          round[round.size() - 1].expect_kind = KIND_ACCEPT;
          cycles(2);
        end
      end
      foreach (round[position]) begin
        wait_complete(round[position]);
      end
    end
  endtask

  task automatic test_parity();
    start_slice();
    env.strict_latency = 1;
    victim_walk();
    corrupt_and_allocate(1, 9'h0A7, -1);
    corrupt_and_allocate(2, 9'h110, 3);
    corrupt_and_allocate(0, 9'h033, 32);
    for (int index = 0; index < 40; index++) begin
      void'(must_issue(pick_core(), index % 2 ? OP_WRITE : OP_READ, line_in_set(1, 9'h0A7, 10 + index % 12)));
      cycles(2);
    end
  endtask

  // ==========================================================================
  // Run one test
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    @(posedge clk);
    case (test_name)
      "workload":   test_workload();
      "conflicts":  test_conflicts();
      "snoops":     test_snoops();
      "resources":  test_resources();
      "pairs":      test_pairs();
      "ack_busy":   test_ack_busy();
      "starvation": test_starvation();
      "disable":    test_disable();
      "axi":        test_axi();
      "sensor":     test_sensor();
      "resets":     test_resets();
      "parity":     test_parity();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_test();
  end

endmodule
