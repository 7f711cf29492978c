// ============================================================================
// ssp_ref_model.sv  --  Transaction-level reference model and scoreboard
// ============================================================================

package ssp_ref_model;

  // ---------------------------------------------------------------- sizes and codes
  localparam int CW         = 0;
  localparam int CCW        = 1;

  localparam int RING_REQ   = 0;
  localparam int RING_SNP   = 1;
  localparam int RING_ACK   = 2;
  localparam int RING_DAT   = 3;

  localparam int OP_READ    = 0;
  localparam int OP_WRITE   = 1;

  localparam int KIND_ACCEPT = 0;
  localparam int KIND_RETRY  = 1;
  localparam int KIND_DONE   = 2;
  localparam int KIND_FILL   = 3;

  localparam int ACK_BOUND  = 8;

  // LLC port: places of the request queue, flits of the write queue, and
  // Writes open from grant until their second flit enters the write queue
  localparam int LLC_REQUEST_PLACES = 2;
  localparam int LLC_WRITE_FLITS    = 2;
  localparam int LLC_OPEN_WRITES    = 10;

  // A write flit on a ring input in cycle 0 reaches its bank's write-data
  // queue at edge 5, and no Write retires before both its flits have.
  localparam int WRITE_DATA_EDGES = 5;

  typedef logic [271:0] slot_t;
  typedef logic [33:0]  line_t;
  typedef logic [511:0] block_t;

  // ---------------------------------------------------------------- error reporting
  int error_count = 0;
  int cycle_now   = 0;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle_now, text);
    end
  endfunction

  // ---------------------------------------------------------------- slot fields
  function automatic bit slot_valid(slot_t slot);
    return slot[0];
  endfunction

  function automatic int slot_dest(slot_t slot);
    return int'(slot[3:1]);
  endfunction

  function automatic bit slot_tagged(slot_t slot);
    return slot[4];
  endfunction

  function automatic int slot_owner(slot_t slot);
    return int'(slot[7:5]);
  endfunction

  function automatic slot_t with_tag(slot_t slot, bit mark, int owner);
    slot_t result;
    result = slot;
    result[4] = mark;
    result[7:5] = 3'(owner);
    return result;
  endfunction

  function automatic slot_t make_request(int dest, int opcode, int source, int tid, line_t line);
    slot_t slot;
    slot = '0;
    slot[0] = 1'b1;
    slot[3:1] = 3'(dest);
    slot[9:8] = 2'(opcode);
    slot[12:10] = 3'(source);
    slot[16:13] = 4'(tid);
    slot[50:17] = line;
    return slot;
  endfunction

  function automatic slot_t make_snoop(int dest, line_t line, int target, int kind, bit bounced);
    slot_t slot;
    slot = '0;
    slot[0] = 1'b1;
    slot[3:1] = 3'(dest);
    slot[41:8] = line;
    slot[44:42] = 3'(target);
    slot[46:45] = 2'(kind);
    slot[47] = bounced;
    return slot;
  endfunction

  function automatic slot_t make_ack(int dest, int kind, int tid);
    slot_t slot;
    slot = '0;
    slot[0] = 1'b1;
    slot[3:1] = 3'(dest);
    slot[9:8] = 2'(kind);
    slot[13:10] = 4'(tid);
    return slot;
  endfunction

  function automatic slot_t make_data(int dest, int flit, int tid, int source, logic [255:0] data);
    slot_t slot;
    slot = '0;
    slot[0] = 1'b1;
    slot[3:1] = 3'(dest);
    slot[8] = 1'(flit);
    slot[12:9] = 4'(tid);
    slot[15:13] = 3'(source);
    slot[271:16] = data;
    return slot;
  endfunction

  // ---------------------------------------------------------------- address map
  // XOR fold of the line address in 2-bit groups
  function automatic int bank_of(line_t line);
    logic [1:0] fold;
    fold = 2'b00;
    for (int group = 0; group < 17; group++) begin
      fold = fold ^ line[2*group +: 2];
    end
    return int'(fold);
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[8:0]);
  endfunction

  function automatic int set_key(line_t line);
    return bank_of(line) * 512 + set_of(line);
  endfunction

  // Lines of one bank and set, distinct in the bits above the set
  function automatic line_t line_in_set(int bank, int set, int index);
    line_t line;
    int    count;
    count = 0;
    for (int upper = 1; upper < 100000; upper++) begin
      line = {25'(upper * 7 + 3), 9'(set)};
      if (bank_of(line) == bank) begin
        if (count == index) begin
          return line;
        end
        count++;
      end
    end
    return '0;
  endfunction

  // ---------------------------------------------------------------- data patterns
  function automatic block_t initial_block(line_t line);
    block_t block;
    for (int word = 0; word < 16; word++) begin
      block[32*word +: 32] = 32'(line) ^ (32'h9E37_79B9 * (word + 1)) ^ {line[33:32], 30'h0};
    end
    return block;
  endfunction

  function automatic block_t write_block(line_t line, int serial);
    block_t block;
    for (int word = 0; word < 16; word++) begin
      block[32*word +: 32] = (32'(serial) << 8) ^ 32'(line) ^ (32'h85EB_CA6B * (word + 3));
    end
    return block;
  endfunction

  // ---------------------------------------------------------------- transaction
  class ssp_txn;
    int     serial;
    int     source;
    int     tid;
    int     opcode;
    line_t  line;
    block_t write_data;
    block_t read_expect;
    int     direction;
    bit     hold_data;
    bit     auto_resend;
    int     expect_kind;
    int     issue_cycle;
    int     first_issue_cycle;
    int     arrival_cycle;
    int     ack_cycle;
    int     ack_kind;
    int     llc_req_cycle;
    int     llc_req_index;
    int     retire_cycle;
    int     retire_last;
    int     done_cycle;
    int     flits_out;
    int     flits_in;
    bit [1:0] flits_seen;
    int     flit_arrival [2];
    int     flit_ring [2];
    int     data_in_cycle;
    int     read_ring;
    int     way;
    bit     data_sent;
    bit     complete;
    int     resends;
    int     accepts;
    bit     may_vanish;
    bit     core_waiting;
    bit     core_accepted;
    int     core_flits;
    bit     resend_on_retry;
    int     ack_predicted;
    int     dispatch;

    function new(int serial_number, int source_stop, int tid_number, int op, line_t address);
      serial        = serial_number;
      source        = source_stop;
      tid           = tid_number;
      opcode        = op;
      line          = address;
      write_data    = write_block(address, serial_number);
      read_expect   = '0;
      direction     = CW;
      hold_data     = 0;
      auto_resend   = 1;
      expect_kind   = -1;
      resends       = 0;
      accepts       = 0;
      may_vanish    = 0;
      core_waiting  = 0;
      resend_on_retry = 0;
      restart(0);
    endfunction

    function void restart(int cycle);
      issue_cycle   = cycle;
      arrival_cycle = -1;
      ack_cycle     = -1;
      ack_kind      = -1;
      llc_req_cycle = -1;
      llc_req_index = -1;
      retire_cycle  = -1;
      retire_last   = -1;
      done_cycle    = -1;
      flits_out     = 0;
      flits_in      = 0;
      flits_seen    = 2'b00;
      flit_arrival  = '{-1, -1};
      flit_ring     = '{-1, -1};
      data_in_cycle = -1;
      read_ring     = -1;
      way           = -1;
      data_sent     = 0;
      complete      = 0;
      core_accepted = 0;
      core_flits    = 0;
      ack_predicted = -1;
      dispatch      = -1;
    endfunction

    function string name();
      return $sformatf("%s line %h from stop %0d tid %0d (#%0d)",
                       (opcode == OP_WRITE) ? "Write" : ((opcode == OP_READ) ? "Read" : "Reserved"),
                       line, source, tid, serial);
    endfunction
  endclass

  // ---------------------------------------------------------------- bounced snoop
  class ssp_snoop;
    line_t  line;
    int     target;
    int     kind;
    int     arrival_cycle;
    bit     queued_behind;
    bit     queue_was_empty;
    ssp_txn blocker;

    function new(line_t address, int target_stop, int snoop_kind, int cycle);
      line          = address;
      target        = target_stop;
      kind          = snoop_kind;
      arrival_cycle = cycle;
      queued_behind = 0;
      queue_was_empty = 1;
      blocker       = null;
    endfunction
  endclass

  // ---------------------------------------------------------------- register file
  class ssp_register_model;
    logic [31:0] control;
    logic [31:0] starve;
    logic [31:0] sensor_ctrl;

    function new();
      reset();
    endfunction

    function void reset();
      control     = 32'h0000_0000;
      starve      = 32'h0000_0010;
      sensor_ctrl = 32'h0000_0000;
    endfunction

    function bit mapped(int address);
      case (address)
        12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
        12'h020, 12'h024, 12'h028, 12'h02C, 12'h030: return 1;
        default: return 0;
      endcase
    endfunction

    function bit is_counter(int address);
      return address >= 12'h020 && address <= 12'h030;
    endfunction

    function logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe, logic [31:0] mask);
      logic [31:0] value;
      value = old_value;
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          value[8*lane +: 8] = data[8*lane +: 8];
        end
      end
      return value & mask;
    endfunction

    function void write(int address, logic [31:0] data, logic [3:0] strobe);
      case (address)
        12'h004: control     = merge(control, data, strobe, 32'h0000_0071);
        12'h008: starve      = merge(starve, data, strobe, 32'h0000_00FF);
        12'h00C: sensor_ctrl = merge(sensor_ctrl, data, strobe, 32'h0000_00F1);
        default: ;
      endcase
    endfunction

    // Expected read value for the registers the model holds; -1 in has_value
    // means the bench compares that register elsewhere
    function bit expect_value(int address, output logic [31:0] value);
      case (address)
        12'h000: value = 32'h5353_5001;
        12'h004: value = control;
        12'h008: value = starve;
        12'h00C: value = sensor_ctrl;
        default: begin
          value = 32'h0;
          return mapped(address) ? 0 : 1;
        end
      endcase
      return 1;
    endfunction
  endclass

  // ---------------------------------------------------------------- dispatch and acknowledge lanes
  // Dispatch outcome and the cycle in which each request acknowledge leaves
  // the slice while every acknowledge slot is free, stepped once for every
  // cycle of request arrivals.
  localparam int DISPATCH_ENTER = 0;
  localparam int DISPATCH_HOLD  = 1;
  localparam int DISPATCH_RETRY = 2;

  class ssp_dispatch_model;
    bit     ccw_first;
    ssp_txn held [4];
    ssp_txn waiting [$];
    int     waiting_max;
    int     held_total;
    int     retry_total;
    int     held_behind;

    function new();
      waiting_max = 0;
      held_behind = 0;
      held_total = 0;
      retry_total = 0;
      reset();
    endfunction

    function void reset();
      ccw_first = 0;
      foreach (held[bank]) begin
        held[bank] = null;
      end
      waiting.delete();
    endfunction

    function void step(int cycle, ssp_txn lane [2]);
      ssp_txn decided [$];
      ssp_txn next_held [4];
      ssp_txn first;
      ssp_txn placed;
      int     order [2];
      int     bank;

      // the held request enters its bank ahead of the lanes
      foreach (held[index]) begin
        if (held[index] != null) begin
          decided.push_back(held[index]);
          held_behind += (waiting.size() > 0) ? 1 : 0;
        end
        next_held[index] = null;
      end

      // lanes in priority order
      if (ccw_first) begin
        order = '{CCW, CW};
      end else begin
        order = '{CW, CCW};
      end
      first = null;
      foreach (order[rank]) begin
        ssp_txn txn;
        txn = lane[order[rank]];
        if (txn == null) begin
          continue;
        end
        bank = bank_of(txn.line);
        if (first != null && bank_of(first.line) == bank) begin
          txn.dispatch = (held[bank] != null) ? DISPATCH_RETRY : DISPATCH_HOLD;
        end else begin
          txn.dispatch = (held[bank] != null) ? DISPATCH_HOLD : DISPATCH_ENTER;
        end
        if (txn.dispatch == DISPATCH_HOLD) begin
          next_held[bank] = txn;
          held_total++;
        end else begin
          decided.push_back(txn);
          retry_total += (txn.dispatch == DISPATCH_RETRY) ? 1 : 0;
        end
        if (first == null) begin
          first = txn;
        end
      end
      if (lane[CW] != null && lane[CCW] != null) begin
        ccw_first = !ccw_first;
      end
      held = next_held;

      // two lanes a cycle, waiting decisions first
      foreach (decided[index]) begin
        waiting.push_back(decided[index]);
      end
      for (int place = 0; place < 2 && waiting.size() > 0; place++) begin
        placed = waiting.pop_front();
        placed.ack_predicted = cycle + ACK_BOUND - 1;
      end
      if (waiting.size() > waiting_max) begin
        waiting_max = waiting.size();
      end
    endfunction
  endclass

  // ---------------------------------------------------------------- scoreboard
  class ssp_scoreboard;
    int     home;
    block_t memory [line_t];
    ssp_txn current [int];
    ssp_txn at_slice [int];
    ssp_txn active [line_t][$];
    ssp_snoop snoops [line_t][$];
    ssp_txn   array_writes [line_t][$];
    logic [15:0] busy_ways [int];
    ssp_txn      way_owner [int];
    int          unclaimed_opcode [line_t][$];
    int          unclaimed_way [line_t][$];
    int          unclaimed_cycle [line_t][$];
    int          unclaimed_index [line_t][$];
    bit          trace;

    // LLC request transfers since the core reset, by cycle, and the Writes
    // whose Done left before their request reached the array
    int          llc_transfers [$];
    ssp_txn      done_early [line_t][$];

    // pseudo-LRU trees per bank and set, replayed in allocation order
    logic [14:0] plru_tree [int];
    bit          plru_unknown [int];
    int          plru_last_accept [int];
    ssp_txn      plru_waiting [int][$];
    ssp_txn      plru_members [int][$];
    int          plru_checked;

    // observed counts since the counters were last cleared
    int accepts;
    int retries;
    int protocol_events;
    int reservations;
    int parity_expected;

    // totals since power-up, for the stall table
    int read_accepts;
    int write_accepts;
    int writes_loaded;

    // figures
    int ack_latency_max;
    int replay_bound;
    int late_acks;
    longint read_out_delay;
    int read_out_count;

    function new(int home_stop);
      home = home_stop;
      replay_bound = 40;
      trace = 0;
      ack_latency_max = 0;
      late_acks = 0;
      read_out_delay = 0;
      read_out_count = 0;
      plru_checked = 0;
      read_accepts = 0;
      write_accepts = 0;
      writes_loaded = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      accepts = 0;
      retries = 0;
      protocol_events = 0;
      reservations = 0;
      parity_expected = 0;
    endfunction

    function int key_of(int source, int tid);
      return source * 16 + tid;
    endfunction

    function block_t read_memory(line_t line);
      if (memory.exists(line)) begin
        return memory[line];
      end
      return initial_block(line);
    endfunction

    // every agent shares the core reset, so work in flight is lost
    function void core_reset();
      current.delete();
      at_slice.delete();
      active.delete();
      snoops.delete();
      array_writes.delete();
      busy_ways.delete();
      way_owner.delete();
      llc_transfers.delete();
      done_early.delete();
      unclaimed_opcode.delete();
      unclaimed_way.delete();
      unclaimed_cycle.delete();
      unclaimed_index.delete();
      plru_tree.delete();
      plru_unknown.delete();
      plru_last_accept.delete();
      plru_waiting.delete();
      plru_members.delete();
    endfunction

    function void register_txn(ssp_txn txn);
      current[key_of(txn.source, txn.tid)] = txn;
    endfunction

    function void release_txn(ssp_txn txn);
      int key;
      key = key_of(txn.source, txn.tid);
      if (current.exists(key) && current[key] == txn) begin
        current.delete(key);
      end
      remove_active(txn);
    endfunction

    // ---------------------------------------------------------------- requests
    function ssp_txn request_arrival(slot_t slot, int direction, int cycle);
      int     source;
      int     tid;
      int     key;
      ssp_txn txn;
      source = int'(slot[12:10]);
      tid    = int'(slot[16:13]);
      key    = key_of(source, tid);
      if (at_slice.exists(key)) begin
        bench_error($sformatf("request from stop %0d tid %0d while one is unanswered", source, tid));
        return null;
      end
      if (!current.exists(key)) begin
        bench_error($sformatf("request from stop %0d tid %0d with no bench transaction", source, tid));
        return null;
      end
      txn = current[key];
      if (txn.line != slot[50:17] || txn.opcode != int'(slot[9:8])) begin
        bench_error($sformatf("request fields differ from %s", txn.name()));
      end
      txn.arrival_cycle = cycle;
      txn.direction = direction;
      if (trace) $display("TRACE %0d arrive %s dir %0d", cycle, txn.name(), direction);
      at_slice[key] = txn;
      if (txn.opcode > OP_WRITE) begin
        protocol_events++;
      end
      return txn;
    endfunction

    function bit line_blocked(ssp_txn txn, output ssp_txn other);
      if (active.exists(txn.line)) begin
        foreach (active[txn.line][index]) begin
          other = active[txn.line][index];
          if (other != txn && other.ack_kind == KIND_ACCEPT) begin
            if (retire_earliest(other) < 0 || retire_earliest(other) > txn.arrival_cycle + 6) begin
              return 1;
            end
          end
        end
      end
      other = null;
      return 0;
    endfunction

    function void add_active(ssp_txn txn);
      if (active.exists(txn.line)) begin
        foreach (active[txn.line][index]) begin
          if (active[txn.line][index] == txn) begin
            return;
          end
        end
      end
      active[txn.line].push_back(txn);
    endfunction

    function void remove_active(ssp_txn txn);
      if (active.exists(txn.line)) begin
        foreach (active[txn.line][index]) begin
          if (active[txn.line][index] == txn) begin
            active[txn.line].delete(index);
            break;
          end
        end
        if (active[txn.line].size() == 0) begin
          active.delete(txn.line);
        end
      end
    endfunction

    function void acknowledge(int dest, int kind, int tid, int cycle);
      int     key;
      int     latency;
      ssp_txn txn;
      ssp_txn other;
      key = key_of(dest, tid);

      if (kind == KIND_DONE) begin
        if (!current.exists(key)) begin
          bench_error($sformatf("Done to stop %0d tid %0d with no transaction", dest, tid));
          return;
        end
        txn = current[key];
        if (txn.opcode != OP_WRITE || txn.ack_kind != KIND_ACCEPT || txn.done_cycle >= 0) begin
          bench_error($sformatf("Done for %s, which is no accepted Write, or twice", txn.name()));
          return;
        end
        if (retire_earliest(txn) < 0) begin
          bench_error($sformatf("Done for %s before both its data flits reached the slice", txn.name()));
          return;
        end
        if (cycle <= retire_earliest(txn)) begin
          bench_error($sformatf("Done for %s in cycle %0d, and it cannot retire before cycle %0d",
                                txn.name(), cycle, retire_earliest(txn)));
        end
        txn.done_cycle = cycle;
        txn.complete = 1;
        free_way(txn);
        if (txn.llc_req_cycle < 0) begin
          done_early[txn.line].push_back(txn);
        end
        return;
      end

      if (kind != KIND_ACCEPT && kind != KIND_RETRY) begin
        bench_error($sformatf("acknowledge of reserved kind %0d to stop %0d", kind, dest));
        return;
      end
      if (!at_slice.exists(key)) begin
        bench_error($sformatf("%s to stop %0d tid %0d with no request waiting",
                              (kind == KIND_ACCEPT) ? "Accept" : "Retry", dest, tid));
        return;
      end
      txn = at_slice[key];
      at_slice.delete(key);
      if (trace) $display("TRACE %0d %s %s", cycle, (kind == KIND_ACCEPT) ? "accept" : "retry", txn.name());
      txn.ack_cycle = cycle;
      txn.ack_kind = kind;
      latency = cycle - txn.arrival_cycle;
      if (latency > ack_latency_max) begin
        ack_latency_max = latency;
      end
      if (txn.expect_kind >= 0 && txn.expect_kind != kind) begin
        bench_error($sformatf("%s got %s, expected %s", txn.name(),
                              (kind == KIND_ACCEPT) ? "Accept" : "Retry",
                              (txn.expect_kind == KIND_ACCEPT) ? "Accept" : "Retry"));
      end

      if (kind == KIND_RETRY) begin
        retries++;
        if (txn.llc_req_cycle >= 0) begin
          bench_error($sformatf("%s retried after its LLC request", txn.name()));
        end
        return;
      end

      accepts++;
      txn.accepts++;
      if (txn.opcode == OP_READ) begin
        read_accepts++;
      end else if (txn.opcode == OP_WRITE) begin
        write_accepts++;
      end
      if (txn.opcode > OP_WRITE) begin
        bench_error($sformatf("%s accepted with a reserved opcode", txn.name()));
      end
      if (line_blocked(txn, other)) begin
        bench_error($sformatf("%s accepted while %s is pending", txn.name(), other.name()));
      end
      if (txn.opcode == OP_READ && txn.llc_req_cycle < 0) begin
        txn.read_expect = read_memory(txn.line);
      end
      add_active(txn);
      claim_unclaimed(txn);
      plru_accept(txn, cycle);
    endfunction

    // ---------------------------------------------------------------- data
    function void read_flit(slot_t slot, int direction, int cycle);
      int     dest;
      int     tid;
      int     flit;
      int     key;
      ssp_txn txn;
      dest = slot_dest(slot);
      flit = int'(slot[8]);
      tid  = int'(slot[12:9]);
      key  = key_of(dest, tid);
      if (int'(slot[15:13]) != home) begin
        bench_error($sformatf("read data to stop %0d with source %0d", dest, slot[15:13]));
      end
      if (!current.exists(key)) begin
        bench_error($sformatf("read data to stop %0d tid %0d with no transaction", dest, tid));
        return;
      end
      txn = current[key];
      if (txn.opcode != OP_READ || txn.llc_req_cycle < 0 || txn.flits_out >= 2) begin
        bench_error($sformatf("unexpected read data flit %0d for %s", flit, txn.name()));
        return;
      end
      if (flit != txn.flits_out) begin
        bench_error($sformatf("read flit %0d out of order for %s", flit, txn.name()));
      end
      if (txn.flits_out == 0) begin
        txn.read_ring = direction;
      end else if (direction != txn.read_ring) begin
        bench_error($sformatf("read flits of %s left on different rings", txn.name()));
      end
      if (slot[271:16] != txn.read_expect[256*flit +: 256]) begin
        bench_error($sformatf("read data flit %0d wrong for %s", flit, txn.name()));
      end
      txn.flits_out++;
      if (txn.flits_out == 2) begin
        txn.complete = 1;
        txn.done_cycle = cycle;
        if (txn.retire_cycle >= 0) begin
          read_out_delay += cycle - txn.retire_cycle;
          read_out_count++;
        end
      end
    endfunction

    // A flit number already delivered is dropped and counted, so of two
    // copies that arrive together the second counts.
    function void write_flit_in(slot_t slot, int direction, int cycle);
      int     source;
      int     tid;
      int     flit;
      int     key;
      ssp_txn txn;
      source = int'(slot[15:13]);
      tid    = int'(slot[12:9]);
      flit   = int'(slot[8]);
      key    = key_of(source, tid);
      if (!current.exists(key)) begin
        protocol_events++;
        return;
      end
      txn = current[key];
      if (txn.opcode != OP_WRITE || txn.ack_kind != KIND_ACCEPT || txn.flits_seen[flit]) begin
        protocol_events++;
        return;
      end
      txn.flits_seen[flit] = 1'b1;
      txn.flit_arrival[flit] = cycle;
      txn.flit_ring[flit] = direction;
      txn.flits_in++;
      if (txn.flits_in == 2) begin
        txn.data_in_cycle = cycle;
        writes_loaded++;
      end
    endfunction

    // Earliest cycle in which a transaction may have retired, or -1 while it
    // cannot have. A Read's retire is seen at the port. A Write retires when
    // the LLC port takes its second flit, which it fetches only after it has
    // granted the Write's request into the request queue, and possibly long
    // before that request transfers. The queue takes a grant only while it
    // has a free place, so the grant follows the transfer of the request
    // LLC_REQUEST_PLACES ahead. While the Write's request has not transferred,
    // every transfer seen so far is ahead of it.
    function int retire_earliest(ssp_txn txn);
      int place;
      int grant;
      int data;
      if (txn.opcode != OP_WRITE) begin
        return txn.retire_cycle;
      end
      if (txn.flits_in < 2) begin
        return -1;
      end
      place = (txn.llc_req_index >= 0) ? txn.llc_req_index : llc_transfers.size();
      grant = (place >= LLC_REQUEST_PLACES) ? llc_transfers[place - LLC_REQUEST_PLACES] + 1 : 0;
      data = txn.data_in_cycle + WRITE_DATA_EDGES;
      return (grant > data) ? grant : data;
    endfunction

    // ---------------------------------------------------------------- LLC port
    // An LLC read request can leave before the acknowledge of its request is
    // seen, while other requests for the line wait for their Retry. Such a
    // request is held unclaimed until the Accept names its transaction.
    //
    // A Write's Done can leave while its request still waits in the port's
    // request queue, and its core may then reuse the tid. Its request is
    // matched in acceptance order among the Writes of its line.
    function void llc_request(int opcode, line_t line, int way, int cycle);
      ssp_txn candidates [$];
      ssp_txn accepted [$];
      ssp_txn oldest;
      ssp_txn owner;
      int     key;
      int     index;
      llc_transfers.push_back(cycle);
      index = llc_transfers.size() - 1;
      foreach (current[index]) begin
        ssp_txn txn;
        txn = current[index];
        if (txn.line == line && txn.opcode == opcode && txn.arrival_cycle >= 0 &&
            txn.ack_kind != KIND_RETRY && txn.llc_req_cycle < 0) begin
          candidates.push_back(txn);
          if (txn.ack_kind == KIND_ACCEPT) begin
            accepted.push_back(txn);
          end
        end
      end
      if (opcode == OP_WRITE && done_early.exists(line)) begin
        foreach (done_early[line][early]) begin
          bit listed;
          listed = 0;
          foreach (candidates[rank]) begin
            listed = listed || candidates[rank] == done_early[line][early];
          end
          if (!listed) begin
            candidates.push_back(done_early[line][early]);
            accepted.push_back(done_early[line][early]);
          end
        end
      end

      // A Write holds its way until it retires, which the bench sees late.
      key = set_key(line);
      if (!busy_ways.exists(key)) begin
        busy_ways[key] = '0;
      end
      if (busy_ways[key][way]) begin
        owner = way_owner.exists(key * 16 + way) ? way_owner[key * 16 + way] : null;
        if (owner == null || owner.opcode != OP_WRITE || retire_earliest(owner) < 0 || retire_earliest(owner) > cycle) begin
          bench_error($sformatf("victim way %0d of bank %0d set %0d chosen for line %h while in flight",
                                way, bank_of(line), set_of(line), line));
        end
      end
      busy_ways[key][way] = 1'b1;
      way_owner.delete(key * 16 + way);

      oldest = null;
      foreach (accepted[rank]) begin
        if (oldest == null || accepted[rank].ack_cycle < oldest.ack_cycle) begin
          oldest = accepted[rank];
        end
      end
      if (accepted.size() == 1 || (opcode == OP_WRITE && oldest != null)) begin
        claim_llc(oldest, way, cycle, index);
      end else if (candidates.size() == 1) begin
        claim_llc(candidates[0], way, cycle, index);
      end else if (candidates.size() == 0) begin
        bench_error($sformatf("LLC %s request for line %h with no transaction",
                              (opcode == OP_WRITE) ? "write" : "read", line));
      end else begin
        unclaimed_opcode[line].push_back(opcode);
        unclaimed_way[line].push_back(way);
        unclaimed_cycle[line].push_back(cycle);
        unclaimed_index[line].push_back(index);
      end
    endfunction

    function void claim_llc(ssp_txn txn, int way, int cycle, int index);
      txn.llc_req_cycle = cycle;
      txn.llc_req_index = index;
      txn.way = way;
      way_owner[set_key(txn.line) * 16 + way] = txn;
      if (done_early.exists(txn.line)) begin
        foreach (done_early[txn.line][early]) begin
          if (done_early[txn.line][early] == txn) begin
            done_early[txn.line].delete(early);
            break;
          end
        end
        if (done_early[txn.line].size() == 0) begin
          done_early.delete(txn.line);
        end
      end
      if (txn.opcode == OP_READ) begin
        txn.read_expect = read_memory(txn.line);
      end
      if (txn.opcode == OP_WRITE && txn.flits_in < 2) begin
        bench_error($sformatf("LLC write request for %s before both data flits arrived", txn.name()));
      end
      if (txn.opcode == OP_WRITE) begin
        memory[txn.line] = txn.write_data;
        array_writes[txn.line].push_back(txn);
      end
      if (trace) $display("TRACE %0d llc %s way %0d", cycle, txn.name(), way);
      plru_advance(set_key(txn.line));
    endfunction

    function void claim_unclaimed(ssp_txn txn);
      if (unclaimed_opcode.exists(txn.line)) begin
        foreach (unclaimed_opcode[txn.line][index]) begin
          if (unclaimed_opcode[txn.line][index] == txn.opcode) begin
            claim_llc(txn, unclaimed_way[txn.line][index], unclaimed_cycle[txn.line][index],
                      unclaimed_index[txn.line][index]);
            unclaimed_opcode[txn.line].delete(index);
            unclaimed_way[txn.line].delete(index);
            unclaimed_cycle[txn.line].delete(index);
            unclaimed_index[txn.line].delete(index);
            break;
          end
        end
        if (unclaimed_opcode[txn.line].size() == 0) begin
          unclaimed_opcode.delete(txn.line);
          unclaimed_way.delete(txn.line);
          unclaimed_cycle.delete(txn.line);
          unclaimed_index.delete(txn.line);
        end
      end
    endfunction

    function void free_way(ssp_txn txn);
      int key;
      key = set_key(txn.line);
      if (busy_ways.exists(key) && txn.way >= 0 &&
          (!way_owner.exists(key * 16 + txn.way) || way_owner[key * 16 + txn.way] == txn)) begin
        busy_ways[key][txn.way] = 1'b0;
        way_owner.delete(key * 16 + txn.way);
      end
    endfunction

    function void llc_write_head(line_t line, int cycle);
      if (!array_writes.exists(line) || array_writes[line].size() == 0) begin
        bench_error($sformatf("LLC write data offered for line %h with no transaction", line));
      end
    endfunction

    // Write whose flits the array takes next, null if none
    function ssp_txn llc_write_owner(line_t line);
      if (!array_writes.exists(line) || array_writes[line].size() == 0) begin
        return null;
      end
      return array_writes[line][0];
    endfunction

    // The Done can leave before the array takes the data, so the Write is
    // found in request order and not among the open transactions.
    function void llc_write_done(line_t line, block_t data, int cycle);
      ssp_txn txn;
      if (!array_writes.exists(line) || array_writes[line].size() == 0) begin
        bench_error($sformatf("LLC write data for line %h with no transaction", line));
        return;
      end
      txn = array_writes[line].pop_front();
      if (array_writes[line].size() == 0) begin
        array_writes.delete(line);
      end
      if (data != txn.write_data) begin
        bench_error($sformatf("LLC write data wrong for %s", txn.name()));
      end
      txn.retire_last = cycle;
      free_way(txn);
    endfunction

    // core of the Read whose data the array is returning
    function int read_source(line_t line);
      foreach (current[key]) begin
        if (current[key].line == line && current[key].opcode == OP_READ &&
            current[key].llc_req_cycle >= 0 && current[key].retire_cycle < 0) begin
          return current[key].source;
        end
      end
      return -1;
    endfunction

    function void llc_read_done(line_t line, int cycle);
      foreach (current[key]) begin
        if (current[key].line == line && current[key].opcode == OP_READ &&
            current[key].llc_req_cycle >= 0 && current[key].retire_cycle < 0) begin
          current[key].retire_cycle = cycle + 1;
          free_way(current[key]);
          return;
        end
      end
    endfunction


    // ---------------------------------------------------------------- victim way
    // The bank allocates ways in decision order, which is the order of the
    // Accepts on the ring. Two Accepts of one set in adjacent cycles may leave
    // in either order, so that set is no longer checked.
    function bit ways_free(logic [15:0] held, int low, int width);
      for (int way = low; way < low + width; way++) begin
        if (!held[way]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int plru_choice(logic [14:0] tree, logic [15:0] held);
      int  node;
      int  low;
      int  width;
      bit  go_upper;
      node = 0;
      low = 0;
      width = 16;
      for (int level = 0; level < 4; level++) begin
        width = width / 2;
        go_upper = tree[node] ? ways_free(held, low + width, width) : !ways_free(held, low, width);
        if (go_upper) begin
          low = low + width;
          node = 2 * node + 2;
        end else begin
          node = 2 * node + 1;
        end
      end
      return low;
    endfunction

    function logic [14:0] plru_update(logic [14:0] tree, int way);
      int node;
      int low;
      int width;
      node = 0;
      low = 0;
      width = 16;
      for (int level = 0; level < 4; level++) begin
        width = width / 2;
        if (way >= low + width) begin
          tree[node] = 1'b0;
          low = low + width;
          node = 2 * node + 2;
        end else begin
          tree[node] = 1'b1;
          node = 2 * node + 1;
        end
      end
      return tree;
    endfunction

    function void plru_forget(int key);
      plru_unknown[key] = 1;
    endfunction

    function void plru_accept(ssp_txn txn, int cycle);
      int key;
      if (txn.opcode > OP_WRITE) begin
        return;
      end
      key = set_key(txn.line);
      if (plru_last_accept.exists(key) && cycle - plru_last_accept[key] <= 1) begin
        plru_unknown[key] = 1;
      end
      plru_last_accept[key] = cycle;
      plru_waiting[key].push_back(txn);
      plru_advance(key);
    endfunction

    function void plru_advance(int key);
      while (plru_waiting.exists(key) && plru_waiting[key].size() > 0 && plru_waiting[key][0].way >= 0) begin
        plru_allocate(key, plru_waiting[key].pop_front());
      end
    endfunction

    // Held ways are read from the pending table about 7 to 9 cycles after the
    // request arrives. An entry that retires close to that time may or may not
    // hold its way, so both outcomes are allowed.
    function void plru_allocate(int key, ssp_txn txn);
      logic [15:0] held;
      logic [15:0] trial;
      ssp_txn      unsure [$];
      ssp_txn      other;
      int          sample_early;
      int          sample_late;
      int          retire_early;
      int          retire_late;
      bit          matched;

      if (!plru_tree.exists(key)) begin
        plru_tree[key] = '0;
      end
      sample_early = txn.arrival_cycle + 6;
      sample_late = txn.arrival_cycle + 10;
      held = '0;
      for (int index = 0; index < plru_members[key].size(); index++) begin
        other = plru_members[key][index];
        retire_early = retire_earliest(other);
        if (other.opcode == OP_WRITE) begin
          retire_late = (other.done_cycle >= 0) ? other.done_cycle : 1 << 30;
          if (other.retire_last >= 0 && other.retire_last + 2 < retire_late) begin
            retire_late = other.retire_last + 2;
          end
        end else begin
          retire_late = (other.done_cycle >= 0) ? other.done_cycle : 1 << 30;
        end
        if (retire_early < 0 || retire_early > sample_late + 2) begin
          held[other.way] = 1'b1;
        end else if (retire_late >= sample_early - 2) begin
          unsure.push_back(other);
        end else if (retire_late < sample_early - 100) begin
          plru_members[key].delete(index);
          index--;
        end
      end

      if (!plru_unknown.exists(key) && unsure.size() <= 4) begin
        matched = 0;
        for (int combination = 0; combination < (1 << unsure.size()); combination++) begin
          trial = held;
          foreach (unsure[index]) begin
            if (combination[index]) begin
              trial[unsure[index].way] = 1'b1;
            end
          end
          if (plru_choice(plru_tree[key], trial) == txn.way) begin
            matched = 1;
          end
        end
        if (!matched) begin
          bench_error($sformatf("%s got way %0d, the pseudo-LRU tree %h with ways %h held gives way %0d",
                                txn.name(), txn.way, plru_tree[key], held, plru_choice(plru_tree[key], held)));
        end
        plru_checked++;
      end
      plru_tree[key] = plru_update(plru_tree[key], txn.way);
      plru_members[key].push_back(txn);
    endfunction

    // ---------------------------------------------------------------- snoops
    function void snoop_bounce(slot_t slot, int cycle);
      ssp_snoop snoop;
      line_t    line;
      line  = slot[41:8];
      snoop = new(line, int'(slot[44:42]), int'(slot[46:45]), cycle);
      snoop.queue_was_empty = !snoops.exists(line) || snoops[line].size() == 0;
      if (active.exists(line)) begin
        foreach (active[line][index]) begin
          ssp_txn txn;
          txn = active[line][index];
          if (txn.ack_kind == KIND_ACCEPT && txn.arrival_cycle + 8 <= cycle &&
              (retire_earliest(txn) < 0 || retire_earliest(txn) > cycle + 2)) begin
            snoop.blocker = txn;
          end
        end
      end
      snoops[line].push_back(snoop);
    endfunction

    function void snoop_replay(slot_t slot, int cycle);
      line_t    line;
      int       target;
      int       kind;
      int       found;
      ssp_snoop snoop;
      line   = slot[41:8];
      target = int'(slot[44:42]);
      kind   = int'(slot[46:45]);
      if (slot[47]) begin
        bench_error($sformatf("replayed snoop for line %h left with the bounced flag set", line));
      end
      if (slot_dest(slot) != target) begin
        bench_error($sformatf("replayed snoop for line %h sent to %0d, target %0d", line, slot_dest(slot), target));
      end
      if (!snoops.exists(line) || snoops[line].size() == 0) begin
        bench_error($sformatf("snoop replay for line %h with none bounced", line));
        return;
      end

      // same-cycle arrivals from both directions may replay in either order
      found = -1;
      foreach (snoops[line][index]) begin
        if (snoops[line][index].arrival_cycle != snoops[line][0].arrival_cycle) begin
          break;
        end
        if (snoops[line][index].target == target && snoops[line][index].kind == kind) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        bench_error($sformatf("snoop replay for line %h to stop %0d out of arrival order", line, target));
        return;
      end
      snoop = snoops[line][found];
      snoops[line].delete(found);
      if (snoops[line].size() == 0) begin
        snoops.delete(line);
      end

      if (snoop.blocker != null) begin
        if (retire_earliest(snoop.blocker) < 0 || cycle <= retire_earliest(snoop.blocker)) begin
          bench_error($sformatf("snoop for line %h replayed before %s retired", line, snoop.blocker.name()));
        end
      end else if (snoop.queue_was_empty && cycle - snoop.arrival_cycle > replay_bound) begin
        bench_error($sformatf("snoop for line %h not pending took %0d cycles to replay",
                              line, cycle - snoop.arrival_cycle));
      end
    endfunction

    function int snoops_waiting();
      int total;
      total = 0;
      foreach (snoops[line]) begin
        total += snoops[line].size();
      end
      return total;
    endfunction

    // ---------------------------------------------------------------- end of test
    function void final_check();
      foreach (at_slice[key]) begin
        if (!at_slice[key].may_vanish) bench_error($sformatf("%s never acknowledged", at_slice[key].name()));
      end
      foreach (current[key]) begin
        if (current[key].arrival_cycle >= 0 && current[key].ack_kind == KIND_ACCEPT && !current[key].complete) begin
          bench_error($sformatf("%s accepted but never completed", current[key].name()));
        end
      end
      foreach (snoops[line]) begin
        bench_error($sformatf("%0d bounced snoops for line %h never replayed", snoops[line].size(), line));
      end
      foreach (unclaimed_opcode[line]) begin
        bench_error($sformatf("LLC request for line %h matched no accepted transaction", line));
      end
      foreach (done_early[line]) begin
        bench_error($sformatf("%s got its Done, and its LLC write request never came", done_early[line][0].name()));
      end
    endfunction
  endclass

endpackage
