// ============================================================================
// ssp_bank_port_tb.sv  --  Directed write data tests at the bank ports
// ============================================================================

`timescale 1ns/1ps

module ssp_bank_port_tb;

  import ssp_pkg::*;

  localparam int PT_DEPTH   = 24;
  localparam int MAX_CYCLES = 6000;
  localparam int HOLD_BACK  = 40;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================
  logic                 clk;
  logic                 rst_n;
  logic [3:0]           scan_out;
  logic                 wake;

  logic                 req_valid;
  logic [RW_W-1:0]      req;
  logic                 dec_valid;
  logic                 dec_accept;
  logic                 dec_write;
  logic [STOP_W-1:0]    dec_src;
  logic [TID_W-1:0]     dec_tid;
  logic [SLOT_W-1:0]    dec_slot;

  logic                 done_valid;
  logic                 done_ready;
  logic [STOP_W-1:0]    done_src;
  logic [TID_W-1:0]     done_tid;

  logic                 snp_in_ready;
  logic                 snp_out_valid;
  logic [SW_W-1:0]      snp_out;

  logic                 dat_in_valid;
  logic                 dat_in_ready;
  logic [SLOT_W-1:0]    dat_in_slot;
  logic                 dat_in_flit;
  logic [FLIT_W-1:0]    dat_in_data;
  logic                 dat_out_valid;
  logic                 dat_out_ready;
  logic [STOP_W-1:0]    dat_out_dest;
  logic [TID_W-1:0]     dat_out_tid;
  logic                 dat_out_flit;
  logic [FLIT_W-1:0]    dat_out_data;

  logic                 llc_req_valid;
  logic                 llc_req_ready;
  logic [LLC_REQ_W-1:0] llc_req;
  logic                 llc_wr_valid;
  logic                 llc_wr_ready;
  logic [FLIT_W-1:0]    llc_wr_data;
  logic                 llc_rd_valid;
  logic                 llc_rd_ready;
  logic [FLIT_W-1:0]    llc_rd_data;

  logic                 clearing;
  logic                 evt_accept;
  logic                 evt_retry;
  logic                 evt_parity_error;

  initial begin
    clk = 1'b0;
    forever begin
      #0.625 clk = ~clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  ssp_bank #(.PT_DEPTH(PT_DEPTH)) u_bank0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (4'b0),
    .scan_out         (scan_out),
    .wake             (wake),
    .req_valid        (req_valid),
    .req              (req),
    .dec_valid        (dec_valid),
    .dec_accept       (dec_accept),
    .dec_write        (dec_write),
    .dec_src          (dec_src),
    .dec_tid          (dec_tid),
    .dec_slot         (dec_slot),
    .done_valid       (done_valid),
    .done_ready       (done_ready),
    .done_src         (done_src),
    .done_tid         (done_tid),
    .snp_in_valid     (1'b0),
    .snp_in_ready     (snp_in_ready),
    .snp_in           ('0),
    .snp_out_valid    (snp_out_valid),
    .snp_out_ready    (1'b1),
    .snp_out          (snp_out),
    .dat_in_valid     (dat_in_valid),
    .dat_in_ready     (dat_in_ready),
    .dat_in_slot      (dat_in_slot),
    .dat_in_flit      (dat_in_flit),
    .dat_in_data      (dat_in_data),
    .dat_out_valid    (dat_out_valid),
    .dat_out_ready    (dat_out_ready),
    .dat_out_dest     (dat_out_dest),
    .dat_out_tid      (dat_out_tid),
    .dat_out_flit     (dat_out_flit),
    .dat_out_data     (dat_out_data),
    .llc_req_valid    (llc_req_valid),
    .llc_req_ready    (llc_req_ready),
    .llc_req          (llc_req),
    .llc_wr_valid     (llc_wr_valid),
    .llc_wr_ready     (llc_wr_ready),
    .llc_wr_data      (llc_wr_data),
    .llc_rd_valid     (llc_rd_valid),
    .llc_rd_ready     (llc_rd_ready),
    .llc_rd_data      (llc_rd_data),
    .clearing         (clearing),
    .evt_accept       (evt_accept),
    .evt_retry        (evt_retry),
    .evt_parity_error (evt_parity_error)
  );

  // ==========================================================================
  // Port records
  // ==========================================================================
  typedef struct {
    int                cycle;
    logic              accept;
    logic              write;
    logic [STOP_W-1:0] src;
    logic [TID_W-1:0]  tid;
    logic [SLOT_W-1:0] slot;
  } decision_t;

  typedef struct {
    int                cycle;
    logic [1:0]        opcode;
    logic [LINE_W-1:0] line;
  } array_request_t;

  typedef struct {
    int                cycle;
    logic [STOP_W-1:0] dest;
    logic [TID_W-1:0]  tid;
    logic              flit;
    logic [FLIT_W-1:0] data;
  } flit_t;

  int             cycle;
  int             failures;
  int             checks;
  decision_t      decisions[$];
  array_request_t array_requests[$];
  flit_t          array_writes[$];
  flit_t          read_flits[$];
  flit_t          dones[$];

  // Outputs are sampled before the edge's own updates.
  always @(posedge clk) begin
    if (rst_n && dec_valid) begin
      decisions.push_back('{cycle, dec_accept, dec_write, dec_src, dec_tid, dec_slot});
    end
    if (rst_n && llc_req_valid && llc_req_ready) begin
      array_requests.push_back('{cycle, llc_req[LQ_OP_LO +: 2], llc_req[LQ_LINE_LO +: LINE_W]});
    end
    if (rst_n && llc_wr_valid && llc_wr_ready) begin
      array_writes.push_back('{cycle, '0, '0, 1'b0, llc_wr_data});
    end
    if (rst_n && dat_out_valid && dat_out_ready) begin
      read_flits.push_back('{cycle, dat_out_dest, dat_out_tid, dat_out_flit, dat_out_data});
    end
    if (rst_n && done_valid && done_ready) begin
      dones.push_back('{cycle, done_src, done_tid, 1'b0, '0});
    end
    cycle = cycle + 1;
  end

  initial begin
    #(MAX_CYCLES * 1.25);
    $display("FAIL bank_port: no verdict after %0d cycles", MAX_CYCLES);
    $display("BANK PORT FAIL");
    $finish;
  end

  // ==========================================================================
  // Checks and data
  // ==========================================================================
  function automatic void check(input bit ok, input string name, input string detail);
    checks++;
    if (ok) begin
      $display("PASS %s", name);
    end else begin
      failures++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  // A flit's data names its purpose, so a misplaced flit is recognized.
  function automatic logic [FLIT_W-1:0] pattern(input logic [31:0] tag, input int flit);
    return {8{tag ^ 32'(flit << 28)}};
  endfunction

  function automatic logic [RW_W-1:0] request_word(input logic [1:0] opcode, input int src,
                                                   input int tid, input logic [LINE_W-1:0] line);
    return {opcode, STOP_W'(src), TID_W'(tid), line};
  endfunction

  // ==========================================================================
  // Stimulus, driven on the falling edge
  // ==========================================================================
  bit read_stream_on;

  initial begin
    rst_n          = 1'b0;
    wake           = 1'b1;
    req_valid      = 1'b0;
    req            = '0;
    done_ready     = 1'b1;
    dat_in_valid   = 1'b0;
    dat_in_slot    = '0;
    dat_in_flit    = 1'b0;
    dat_in_data    = '0;
    dat_out_ready  = 1'b1;
    llc_req_ready  = 1'b1;
    llc_wr_ready   = 1'b1;
    llc_rd_valid   = 1'b0;
    llc_rd_data    = '0;
    cycle          = 0;
    failures       = 0;
    checks         = 0;
    read_stream_on = 0;
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic reset_bank();
    @(negedge clk);
    rst_n = 1'b0;
    idle(8);
    rst_n = 1'b1;
    idle(2);
    while (clearing) @(negedge clk);
    idle(2);
    decisions.delete();
    array_requests.delete();
    array_writes.delete();
    read_flits.delete();
    dones.delete();
  endtask

  // one request into the input register at the next rising edge
  task automatic send_request(input logic [1:0] opcode, input int src, input int tid,
                              input logic [LINE_W-1:0] line);
    req_valid = 1'b1;
    req       = request_word(opcode, src, tid, line);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic send_flit(input int slot, input int flit, input logic [FLIT_W-1:0] data,
                           output int taken);
    dat_in_valid = 1'b1;
    dat_in_slot  = SLOT_W'(slot);
    dat_in_flit  = flit[0];
    dat_in_data  = data;
    while (!dat_in_ready) @(negedge clk);
    taken = cycle;
    @(negedge clk);
    dat_in_valid = 1'b0;
  endtask

  task automatic wait_decision(input int src, input int tid, output decision_t found);
    forever begin
      foreach (decisions[i]) begin
        if (decisions[i].src == STOP_W'(src) && decisions[i].tid == TID_W'(tid)) begin
          found = decisions[i];
          return;
        end
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_cycle(input int target);
    while (cycle <= target) @(negedge clk);
  endtask

  // Array read flits, back to back, while the stream is on. With no Read
  // owed the bank drops them, which keeps its write port busy.
  task automatic read_stream(input logic [31:0] tag);
    int count;
    count = 0;
    while (read_stream_on) begin
      llc_rd_valid = 1'b1;
      llc_rd_data  = pattern(tag + 32'(count / 2), count % 2);
      while (!llc_rd_ready) @(negedge clk);
      count++;
      @(negedge clk);
    end
    llc_rd_valid = 1'b0;
  endtask

  task automatic read_flits_for(input logic [31:0] tag, input int flits);
    for (int count = 0; count < flits; count++) begin
      llc_rd_valid = 1'b1;
      llc_rd_data  = pattern(tag + 32'(count / 2), count % 2);
      while (!llc_rd_ready) @(negedge clk);
      @(negedge clk);
    end
    llc_rd_valid = 1'b0;
  endtask

  // ==========================================================================
  // Write of one slot to the array
  // ==========================================================================
  // The Write's request must follow its own last flit into the bank, and the
  // array must get the Write's own flits, flit 0 first.
  task automatic check_write(input string name, input logic [LINE_W-1:0] line,
                             input int complete_cycle, input logic [31:0] tag,
                             input int src, input int tid);
    logic [FLIT_W-1:0] expected;
    int                request_cycle;
    int                requests;
    int                after;
    requests      = 0;
    request_cycle = -1;
    foreach (array_requests[i]) begin
      if (array_requests[i].opcode == LLC_WRITE && array_requests[i].line == line) begin
        requests++;
        request_cycle = array_requests[i].cycle;
      end
    end
    check(requests == 1, $sformatf("%s write_request_count", name),
          $sformatf("%0d array Write requests for line 0x%0h", requests, line));
    check(request_cycle > complete_cycle, $sformatf("%s write_request_after_data", name),
          $sformatf("Write request at edge %0d, own flit 0 taken only at edge %0d",
                    request_cycle, complete_cycle));

    after = 0;
    foreach (array_writes[i]) begin
      if (array_writes[i].cycle > request_cycle && after < 2) begin
        expected = pattern(tag, after);
        check(array_writes[i].data == expected, $sformatf("%s llc_wr_flit%0d", name, after),
              $sformatf("edge %0d data %08h, expected %08h",
                        array_writes[i].cycle, array_writes[i].data[31:0], expected[31:0]));
        after++;
      end
    end
    check(after == 2, $sformatf("%s llc_wr_flits", name),
          $sformatf("%0d flits on llc_wr after the Write request", after));

    after = 0;
    foreach (dones[i]) begin
      if (dones[i].dest == STOP_W'(src) && dones[i].tid == TID_W'(tid)) begin
        after++;
      end
    end
    check(after == 1, $sformatf("%s done", name), $sformatf("%0d Done for src %0d tid %0d", after, src, tid));
  endtask

  // ==========================================================================
  // Stray flit for a free slot, taken while array read data hold the port
  // ==========================================================================
  task automatic stray_free_slot();
    localparam logic [LINE_W-1:0] WRITE_LINE = 34'h0_0002_3457;
    localparam logic [31:0]       READ_TAG   = 32'h0AD0_0000;
    localparam logic [31:0]       STRAY_TAG  = 32'h5EA0_0000;
    localparam logic [31:0]       WRITE_TAG  = 32'h0B17_0000;
    decision_t   decision;
    logic [31:0] used;
    int          stray_slot;
    int          taken;
    int          flit0_taken;
    int          own;

    reset_bank();
    dat_out_ready = 1'b0;

    // six Reads hold the lowest slots
    for (int tid = 0; tid < 6; tid++) begin
      send_request(OP_READ, 1, tid, 34'h0_0001_0000 + 34'(tid * 'h41));
    end
    used = '0;
    for (int tid = 0; tid < 6; tid++) begin
      wait_decision(1, tid, decision);
      used[decision.slot] = 1'b1;
    end
    stray_slot = 0;
    while (used[stray_slot]) stray_slot++;
    while (array_requests.size() < 6) @(negedge clk);
    idle(2);

    // twelve array flits; the stray flit and the Write arrive in the stream
    fork
      read_flits_for(READ_TAG, 12);
    join_none
    idle(2);
    fork
      send_flit(stray_slot, 0, pattern(STRAY_TAG, 0), taken);
      send_request(OP_WRITE, 2, 3, WRITE_LINE);
    join
    $display("NOTE stray_free_slot: stray flit for slot %0d taken at edge %0d", stray_slot, taken);
    wait_decision(2, 3, decision);
    $display("NOTE stray_free_slot: Write decided at edge %0d, accept %0d slot %0d",
             decision.cycle, decision.accept, decision.slot);
    check(decision.accept && decision.slot == SLOT_W'(stray_slot), "stray_free_slot setup",
          $sformatf("Write took slot %0d (accept %0d), stray flit named slot %0d",
                    decision.slot, decision.accept, stray_slot));

    idle(2);
    send_flit(decision.slot, 1, pattern(WRITE_TAG, 1), own);
    $display("NOTE stray_free_slot: own flit 1 taken at edge %0d", own);
    dat_out_ready = 1'b1;
    idle(HOLD_BACK);
    send_flit(decision.slot, 0, pattern(WRITE_TAG, 0), flit0_taken);
    $display("NOTE stray_free_slot: own flit 0 taken at edge %0d", flit0_taken);
    idle(60);

    check_write("stray_free_slot", WRITE_LINE, flit0_taken, WRITE_TAG, 2, 3);

    // Read data as the array returned them
    check(read_flits.size() == 12, "stray_free_slot read_flit_count",
          $sformatf("%0d read flits on dat_out", read_flits.size()));
    foreach (read_flits[i]) begin
      if (read_flits[i].tid != TID_W'(i / 2) || read_flits[i].flit != i[0] ||
          read_flits[i].dest != 3'd1 || read_flits[i].data != pattern(READ_TAG + 32'(i / 2), i % 2)) begin
        check(0, "stray_free_slot read_flits",
              $sformatf("dat_out flit %0d: tid %0d flit %0d dest %0d data %08h",
                        i, read_flits[i].tid, read_flits[i].flit, read_flits[i].dest, read_flits[i].data[31:0]));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Repeated flit number that waits past its Write's retire
  // ==========================================================================
  task automatic repeat_after_retire();
    localparam logic [LINE_W-1:0] FIRST_LINE  = 34'h0_0004_1234;
    localparam logic [LINE_W-1:0] SECOND_LINE = 34'h0_0004_5678;
    localparam logic [31:0]       FIRST_TAG   = 32'h1F00_0000;
    localparam logic [31:0]       REPEAT_TAG  = 32'h4E90_0000;
    localparam logic [31:0]       SECOND_TAG  = 32'h2F00_0000;
    localparam logic [31:0]       DROP_TAG    = 32'h0DD0_0000;
    decision_t first;
    decision_t second;
    int        taken;
    int        flit0_taken;
    int        first_done;

    reset_bank();

    // the first Write completes with the port free
    send_request(OP_WRITE, 3, 1, FIRST_LINE);
    wait_decision(3, 1, first);
    idle(2);
    send_flit(first.slot, 0, pattern(FIRST_TAG, 0), taken);
    send_flit(first.slot, 1, pattern(FIRST_TAG, 1), taken);
    idle(2);

    // its repeat waits behind array read data with no Read owed
    read_stream_on = 1;
    fork
      read_stream(DROP_TAG);
    join_none
    idle(1);
    send_flit(first.slot, 0, pattern(REPEAT_TAG, 0), taken);
    $display("NOTE repeat_after_retire: repeated flit 0 for slot %0d taken at edge %0d", first.slot, taken);

    first_done = -1;
    while (first_done < 0) begin
      foreach (dones[i]) begin
        if (dones[i].dest == 3'd3 && dones[i].tid == 4'd1) first_done = dones[i].cycle;
      end
      @(negedge clk);
    end
    $display("NOTE repeat_after_retire: first Write's Done at edge %0d", first_done);

    // a second Write reuses the slot while the repeat still waits
    send_request(OP_WRITE, 3, 2, SECOND_LINE);
    wait_decision(3, 2, second);
    $display("NOTE repeat_after_retire: second Write decided at edge %0d, accept %0d slot %0d",
             second.cycle, second.accept, second.slot);
    check(second.accept && second.slot == first.slot, "repeat_after_retire setup",
          $sformatf("second Write took slot %0d (accept %0d), first Write had slot %0d",
                    second.slot, second.accept, first.slot));
    read_stream_on = 0;
    idle(3);
    send_flit(second.slot, 1, pattern(SECOND_TAG, 1), taken);
    idle(HOLD_BACK);
    send_flit(second.slot, 0, pattern(SECOND_TAG, 0), flit0_taken);
    $display("NOTE repeat_after_retire: own flit 0 taken at edge %0d", flit0_taken);
    idle(60);

    check_write("repeat_after_retire first", FIRST_LINE, -1, FIRST_TAG, 3, 1);
    check_write("repeat_after_retire second", SECOND_LINE, flit0_taken, SECOND_TAG, 3, 2);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    idle(2);
    stray_free_slot();
    repeat_after_retire();
    $display("NOTE bank_port: %0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("BANK PORT PASS");
    end else begin
      $display("BANK PORT FAIL");
    end
    $finish;
  end

endmodule
