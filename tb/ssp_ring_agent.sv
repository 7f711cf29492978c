// ============================================================================
// ssp_ring_agent.sv  --  Ring, core and LLC array models around the slice
// ============================================================================

package ssp_ring_agent;

  import ssp_ref_model::*;

  localparam int HISTORY = 8192;

  function automatic int ring_width(int ring);
    case (ring)
      RING_REQ: return 72;
      RING_SNP: return 48;
      RING_ACK: return 16;
      default:  return 272;
    endcase
  endfunction

  function automatic slot_t width_mask(int ring);
    case (ring)
      RING_REQ: return slot_t'({72{1'b1}});
      RING_SNP: return slot_t'({48{1'b1}});
      RING_ACK: return slot_t'({16{1'b1}});
      default:  return {272{1'b1}};
    endcase
  endfunction

  function automatic string ring_name(int ring, int direction);
    string names [4] = '{"req", "snp", "ack", "dat"};
    return $sformatf("%s %s", (direction == CW) ? "cw" : "ccw", names[ring]);
  endfunction

  // ==========================================================================
  // LLC array
  // ==========================================================================
  class ssp_llc_model;
    ssp_scoreboard board;
    int            latency;
    bit            hold_reads;
    bit            stop_after_first;
    bit            hold_writes;
    bit            hold_requests;
    int            write_stall_cycles;
    int            writes_outstanding_max;
    int            outstanding_max;
    int            read_stalls;
    int            outstanding_sum;
    int            stall_percent;
    int unsigned   stall_seed;

    // requests seen at the port, and read flits taken by the slice for each core
    int            read_requests;
    int            write_requests;
    int            read_flits_taken [8];

    // port drive
    bit            req_ready;
    bit            wr_ready;
    bit            rd_valid;
    logic [255:0]  rd_data;

    // array content
    block_t        array [line_t];

    // requests in order
    line_t         write_line [$];
    int            write_flits;
    bit            write_head_seen;
    logic [255:0]  write_first;
    int            writes_requested;
    int            writes_committed;
    line_t         read_line [$];
    int            read_after [$];
    int            read_cycle [$];
    int            read_ready [$];
    block_t        read_block [$];
    int            read_flit;

    // Read flits that no Read owes. Each is offered once no Read is
    // outstanding at the array, and the slice must drop and count it.
    int            stray_reads;
    logic [255:0]  stray_data;
    bit            stray_offered;
    int            stray_taken_cycle;
    int            request_cycle;
    int            request_waiting;

    function new(ssp_scoreboard scoreboard);
      board = scoreboard;
      latency = 4;
      hold_reads = 0;
      stop_after_first = 0;
      hold_writes = 0;
      hold_requests = 0;
      write_stall_cycles = 0;
      writes_outstanding_max = 0;
      outstanding_max = 0;
      read_stalls = 0;
      outstanding_sum = 0;
      stall_percent = 0;
      stall_seed = 32'h2545_F491;
      read_requests = 0;
      write_requests = 0;
      read_flits_taken = '{default: 0};
      reset();
    endfunction

    function bit stall();
      stall_seed = stall_seed ^ (stall_seed << 13);
      stall_seed = stall_seed ^ (stall_seed >> 17);
      stall_seed = stall_seed ^ (stall_seed << 5);
      return (stall_seed % 100) < stall_percent;
    endfunction

    function void reset();
      write_line.delete();
      read_line.delete();
      read_after.delete();
      read_cycle.delete();
      read_ready.delete();
      read_block.delete();
      write_flits = 0;
      write_head_seen = 0;
      writes_requested = 0;
      writes_committed = 0;
      read_flit = 0;
      stray_reads = 0;
      stray_offered = 0;
      stray_taken_cycle = -1;
      request_cycle = -1;
      request_waiting = 0;
      req_ready = 0;
      wr_ready = 0;
      rd_valid = 0;
      rd_data = '0;
    endfunction

    function block_t content(line_t line);
      if (array.exists(line)) begin
        return array[line];
      end
      return initial_block(line);
    endfunction

    function bit idle();
      return write_line.size() == 0 && read_line.size() == 0;
    endfunction

    // Port cycles by cause. The slice may send a read's LLC request before
    // its Accept leaves, so requests owed are counted from zero up.
    function void count_stalls(bit req_valid, bit wr_valid, bit rd_ready);
      int reads_owed;
      int writes_owed;
      int cause;

      reads_owed  = board.read_accepts - read_requests;
      writes_owed = board.writes_loaded - write_requests;
      if (req_valid) begin
        cause = req_ready ? ssp_tb_pkg::CAUSE_MOVED : ssp_tb_pkg::CAUSE_HELD;
      end else if ((reads_owed > 0 && read_line.size() >= 16) || (writes_owed > 0 && write_line.size() >= LLC_OPEN_WRITES)) begin
        cause = ssp_tb_pkg::CAUSE_CREDIT;
      end else if (reads_owed > 0 || writes_owed > 0) begin
        cause = ssp_tb_pkg::CAUSE_FLIGHT;
      end else begin
        cause = ssp_tb_pkg::CAUSE_IDLE;
      end
      ssp_tb_pkg::stall_count[ssp_tb_pkg::ROW_LLC_REQ][cause]++;

      if (wr_valid) begin
        cause = wr_ready ? ssp_tb_pkg::CAUSE_MOVED : ssp_tb_pkg::CAUSE_HELD;
      end else begin
        cause = (write_line.size() > 0) ? ssp_tb_pkg::CAUSE_FLIGHT : ssp_tb_pkg::CAUSE_IDLE;
      end
      ssp_tb_pkg::stall_count[ssp_tb_pkg::ROW_LLC_WR][cause]++;

      if (rd_valid) begin
        cause = rd_ready ? ssp_tb_pkg::CAUSE_MOVED : ssp_tb_pkg::CAUSE_HELD;
      end else begin
        cause = (read_line.size() > 0) ? ssp_tb_pkg::CAUSE_FLIGHT : ssp_tb_pkg::CAUSE_IDLE;
      end
      ssp_tb_pkg::stall_count[ssp_tb_pkg::ROW_LLC_RD][cause]++;
    endfunction

    function void step(int cycle, bit in_reset, bit check_idle,
                       bit req_valid, logic [39:0] request,
                       bit wr_valid, logic [255:0] wr_data, bit rd_ready);
      int     opcode;
      line_t  line;
      bit     offered;
      ssp_txn head_owner;

      // port logic resets with the core reset
      if (in_reset) begin
        if (check_idle && (req_valid || wr_valid || rd_ready)) begin
          bench_error("LLC port not idle during the core reset");
        end
        reset();
        return;
      end

      // a read flit once offered stays valid until it is taken
      offered = rd_valid && !rd_ready;

      if (ssp_tb_pkg::stall_counted(cycle)) begin
        count_stalls(req_valid, wr_valid, rd_ready);
      end

      // Write data follow their request's transfer, from the next cycle on.
      // A Write's Done means that both its flits wait in the port, so while
      // it is the oldest Write whose request has transferred the port offers
      // them.
      if (wr_valid && write_line.size() == 0) begin
        bench_error("LLC write data offered with no Write request transferred before it");
      end
      if (!wr_valid && write_line.size() > 0) begin
        head_owner = board.llc_write_owner(write_line[0]);
        if (head_owner != null && head_owner.done_cycle >= 0) begin
          bench_error($sformatf("llc_wr_valid is 0 while the flits of %s, whose request has transferred and whose Done has left, wait in the port",
                                head_owner.name()));
        end
      end

      // request
      request_waiting = (req_valid && !req_ready) ? request_waiting + 1 : 0;
      if (req_valid && req_ready) begin
        request_cycle = cycle;
        opcode = int'(request[39:38]);
        line   = request[37:4];
        if (opcode > OP_WRITE) begin
          bench_error($sformatf("LLC request with reserved opcode %0d", opcode));
        end else begin
          board.llc_request(opcode, line, int'(request[3:0]), cycle);
        end
        if (opcode == OP_WRITE) begin
          write_line.push_back(line);
          writes_requested++;
          write_requests++;
          if (write_line.size() > writes_outstanding_max) begin
            writes_outstanding_max = write_line.size();
          end
        end else if (opcode == OP_READ) begin
          read_line.push_back(line);
          read_requests++;
          read_after.push_back(writes_requested);
          read_cycle.push_back(cycle);
          read_ready.push_back(-1);
          read_block.push_back('0);
          if (read_line.size() > outstanding_max) begin
            outstanding_max = read_line.size();
          end
          if (read_line.size() > 16) begin
            bench_error("more than 16 LLC reads outstanding");
          end
        end
      end

      // write data in write request order
      if (wr_valid && write_flits == 0 && write_line.size() > 0 && !write_head_seen) begin
        board.llc_write_head(write_line[0], cycle);
        write_head_seen = 1;
      end
      if (wr_valid && !wr_ready) begin
        write_stall_cycles++;
      end
      if (wr_valid && wr_ready) begin
        if (write_line.size() == 0) begin
          bench_error("LLC write data with no write request");
        end else if (write_flits == 0) begin
          write_first = wr_data;
          write_flits = 1;
        end else begin
          array[write_line[0]] = {wr_data, write_first};
          board.llc_write_done(write_line[0], {wr_data, write_first}, cycle);
          void'(write_line.pop_front());
          write_flits = 0;
          write_head_seen = 0;
          writes_committed++;
        end
      end

      // read return in read request order
      outstanding_sum += read_line.size();
      if (rd_valid && !rd_ready) begin
        read_stalls++;
      end
      if (rd_valid && rd_ready && stray_offered) begin
        board.protocol_events++;
        stray_taken_cycle = cycle;
        stray_offered = 0;
      end else if (rd_valid && rd_ready) begin
        int source;
        source = board.read_source(read_line[0]);
        if (source >= 0) begin
          read_flits_taken[source]++;
        end
        if (read_flit == 0) begin
          read_flit = 1;
        end else begin
          board.llc_read_done(read_line[0], cycle);
          void'(read_line.pop_front());
          void'(read_after.pop_front());
          void'(read_cycle.pop_front());
          void'(read_ready.pop_front());
          void'(read_block.pop_front());
          read_flit = 0;
        end
      end

      // a read sees every earlier write
      foreach (read_line[index]) begin
        if (read_ready[index] < 0 && writes_committed >= read_after[index]) begin
          read_block[index] = content(read_line[index]);
          read_ready[index] = (read_cycle[index] + latency > cycle) ? read_cycle[index] + latency : cycle;
        end
      end

      // next drive
      req_ready = !stall() && !hold_requests;
      wr_ready  = !(stop_after_first && write_flits == 1) && !hold_writes;
      rd_valid  = 0;
      if (stray_offered || (stray_reads > 0 && read_line.size() == 0)) begin
        stray_reads -= stray_offered ? 0 : 1;
        stray_offered = 1;
        rd_valid = 1;
        rd_data  = stray_data;
      end else if (read_line.size() > 0 && !hold_reads && read_ready[0] >= 0 && read_ready[0] <= cycle && (offered || !stall())) begin
        rd_valid = 1;
        rd_data  = read_block[0][256*read_flit +: 256];
      end
    endfunction
  endclass

  // ==========================================================================
  // Ring of eight stops with the slice as the home stop
  // ==========================================================================
  class ssp_ring_env;
    int             home;
    ssp_scoreboard  board;
    ssp_llc_model   llc;
    int             cycle;
    int unsigned    seed;

    // other stops: ring-in and output registers, inject queues
    slot_t          ring_in  [2][4][8];
    slot_t          ring_out [2][4][8];
    slot_t          queue    [2][4][8][$];
    int             starve   [2][4][8];
    bit             reserved [2][4][8];
    int             starve_limit;
    int             flood_dest    [2][4][8];
    int             flood_percent [2][4][8];

    // slice ports
    slot_t          dut_in  [2][4];
    slot_t          dut_out [2][4];
    slot_t          in_history [2][4][4];

    // slice state as the bench sees it
    int             enable_state;
    bit             in_reset;
    int             reset_fall;
    int             reset_rise;
    bit             dut_reserved [2][4];
    bit             strict_latency;
    int             ack_free [HISTORY];
    int             ack_used [HISTORY];
    ssp_dispatch_model dispatcher;

    // Every request acknowledge leaves in its predicted cycle, which holds
    // while the stop is enabled and no other stop fills acknowledge slots.
    bit             exact_acks;

    // cores
    ssp_txn         core_txn [8][16];
    int             unanswered [8];
    int             snoop_credits [8];
    ssp_txn         resend_txn [$];
    int             resend_cycle [$];
    int             serial;
    int             retry_backoff;

    // request generator
    bit             generate_on;
    int             generate_write_percent;
    real            generate_rate;
    real            generate_debt;
    int             generate_stop;
    int             generated;
    int             generate_blocked;

    // With an exact mix the generator takes the opcode that is behind, and
    // draws one only while both are even, so that from the first cycle of
    // the stall window on the counts differ by one at most.
    bit             generate_exact_mix;
    int             mix_balance;

    // offered load over the stall window
    int             window_reads;
    int             window_writes;
    int             window_blocked;
    longint         window_tids;
    longint         window_unanswered;
    int             window_retries [2];

    // Round trips at full load, of what ends in the stall window, and at
    // light load, of what was first issued from light_first to light_last.
    int             light_first;
    int             light_last;
    longint         hold_sum [2][2];
    int             hold_count [2][2];
    longint         attempt_sum [2];
    int             attempt_count [2];
    int             attempts [2];
    int             attempt_accepts [2];

    // ring data streams: read flits put on each direction, and write flits
    // for this stop that went round the ring, by source, tid and flit
    int             flits_injected [2];
    bit             flits_lapped [int];

    // totals
    int             total_accepts;
    int             total_requests;
    int             total_flits_in;
    int             total_flits_out;
    int             total_marks;
    int             marks [2][4];
    int             total_fillers;
    int             same_slot_reuse;
    int             data_laps;
    int             data_laps_ring [2];
    bit             log_data_rings;
    int             data_eject_cycles [2][$];
    int             read_inject_cycles [2][$];
    int             model_marks;
    bit             log_read_banks;
    int             read_banks [$];
    int             last_inject [2][4];
    int             mark_gaps [2][4][$];
    int             trace_key;
    longint         round_trip_sum;
    int             round_trip_count;
    longint         lifetime_sum [2];
    int             lifetime_count [2];

    function new(int home_stop);
      home = home_stop;
      board = new(home_stop);
      llc = new(board);
      dispatcher = new();
      exact_acks = 1;
      cycle = 0;
      seed = 32'h1234_5679;
      starve_limit = 6;
      strict_latency = 0;
      enable_state = 0;
      in_reset = 0;
      reset_fall = -100;
      reset_rise = -100;
      serial = 1;
      retry_backoff = 6;
      generate_on = 0;
      generate_write_percent = 50;
      generate_rate = 1.0;
      generate_debt = 0.0;
      generate_stop = 0;
      generated = 0;
      generate_blocked = 0;
      generate_exact_mix = 0;
      mix_balance = 0;
      window_reads = 0;
      window_writes = 0;
      window_blocked = 0;
      window_tids = 0;
      window_unanswered = 0;
      window_retries = '{0, 0};
      light_first = 1 << 30;
      light_last = -1;
      for (int phase = 0; phase < 2; phase++) begin
        hold_sum[phase] = '{0, 0};
        hold_count[phase] = '{0, 0};
      end
      attempt_sum = '{0, 0};
      attempt_count = '{0, 0};
      attempts = '{0, 0};
      attempt_accepts = '{0, 0};
      flits_injected = '{0, 0};
      total_accepts = 0;
      total_requests = 0;
      total_flits_in = 0;
      total_flits_out = 0;
      total_marks = 0;
      total_fillers = 0;
      same_slot_reuse = 0;
      data_laps = 0;
      data_laps_ring = '{0, 0};
      log_data_rings = 0;
      model_marks = 0;
      log_read_banks = 0;
      trace_key = -1;
      round_trip_sum = 0;
      round_trip_count = 0;
      lifetime_sum = '{0, 0};
      lifetime_count = '{0, 0};
      for (int direction = 0; direction < 2; direction++) begin
        for (int ring = 0; ring < 4; ring++) begin
          dut_in[direction][ring] = '0;
          dut_out[direction][ring] = '0;
          dut_reserved[direction][ring] = 0;
          marks[direction][ring] = 0;
          last_inject[direction][ring] = 0;
          for (int age = 0; age < 4; age++) begin
            in_history[direction][ring][age] = '0;
          end
          for (int stop = 0; stop < 8; stop++) begin
            flood_dest[direction][ring][stop] = -1;
            flood_percent[direction][ring][stop] = 0;
          end
        end
      end
      foreach (ack_free[index]) begin
        ack_free[index] = 0;
        ack_used[index] = 0;
      end
      clear_agents();
    endfunction

    // ---------------------------------------------------------------- utilities
    function int unsigned random32();
      seed = seed ^ (seed << 13);
      seed = seed ^ (seed >> 17);
      seed = seed ^ (seed << 5);
      return seed;
    endfunction

    function int random_below(int limit);
      return int'(random32() % limit);
    endfunction

    function int upstream(int stop, int direction);
      return (direction == CW) ? (stop + 7) % 8 : (stop + 1) % 8;
    endfunction

    function int shortest(int from_stop, int to_stop);
      int cw_hops;
      int ccw_hops;
      cw_hops  = (to_stop - from_stop + 8) % 8;
      ccw_hops = (from_stop - to_stop + 8) % 8;
      return (cw_hops <= ccw_hops) ? CW : CCW;
    endfunction

    function bit is_filler(int ring, slot_t slot);
      case (ring)
        RING_SNP: return slot[41:16] == 26'h3FF_FFFF;
        RING_ACK: return int'(slot[9:8]) == KIND_FILL;
        RING_DAT: return int'(slot[15:13]) != home;
        default:  return 0;
      endcase
    endfunction

    function slot_t make_filler(int ring, int from_stop, int dest);
      case (ring)
        RING_SNP: return make_snoop(dest, {26'h3FF_FFFF, 8'(from_stop)}, dest, 0, 0);
        RING_ACK: return make_ack(dest, KIND_FILL, from_stop);
        default:  return make_data(dest, 0, 0, from_stop, {8{32'(from_stop * 16 + dest)}});
      endcase
    endfunction

    function void clear_agents();
      for (int direction = 0; direction < 2; direction++) begin
        for (int ring = 0; ring < 4; ring++) begin
          dut_reserved[direction][ring] = 0;
          for (int stop = 0; stop < 8; stop++) begin
            ring_in[direction][ring][stop] = '0;
            ring_out[direction][ring][stop] = '0;
            queue[direction][ring][stop].delete();
            starve[direction][ring][stop] = 0;
            reserved[direction][ring][stop] = 0;
          end
        end
      end
      for (int stop = 0; stop < 8; stop++) begin
        unanswered[stop] = 0;
        snoop_credits[stop] = 0;
        for (int tid = 0; tid < 16; tid++) begin
          core_txn[stop][tid] = null;
        end
      end
      resend_txn.delete();
      resend_cycle.delete();
    endfunction

    // ---------------------------------------------------------------- core actions
    function int free_tid(int stop);
      for (int tid = 0; tid < 16; tid++) begin
        if (core_txn[stop][tid] == null) begin
          return tid;
        end
      end
      return -1;
    endfunction

    function bit can_issue(int stop);
      return stop != home && unanswered[stop] < 4 && free_tid(stop) >= 0;
    endfunction

    // direction -1 takes the shortest path from the core's own stop; a
    // direct request is handed to the stop next to the home, so it arrives
    // in the next cycle on that input
    function void send_request(ssp_txn txn, bit direct, int direction);
      slot_t slot;
      int    path;
      slot = make_request(home, txn.opcode, txn.source, txn.tid, txn.line);
      path = (direction < 0) ? shortest(txn.source, home) : direction;
      if (direct) begin
        queue[path][RING_REQ][upstream(home, path)].push_back(slot);
      end else begin
        queue[path][RING_REQ][txn.source].push_back(slot);
      end
      unanswered[txn.source]++;
      txn.core_waiting = 1;
      total_requests++;
      if (load_phase(txn) >= 0) begin
        attempts[load_phase(txn)]++;
      end
    endfunction

    function ssp_txn issue(int stop, int opcode, line_t line, bit hold = 0, bit direct = 0, int direction = -1,
                           int chosen_tid = -1);
      ssp_txn txn;
      int     tid;
      if (!can_issue(stop) || (chosen_tid >= 0 && core_txn[stop][chosen_tid] != null)) begin
        return null;
      end
      tid = (chosen_tid >= 0) ? chosen_tid : free_tid(stop);
      txn = new(serial, stop, tid, opcode, line);
      serial++;
      txn.hold_data = hold;
      txn.issue_cycle = cycle;
      txn.first_issue_cycle = cycle;
      core_txn[stop][tid] = txn;
      board.register_txn(txn);
      send_request(txn, direct, direction);
      return txn;
    endfunction

    // a resend waits until the core has taken the Retry of the last attempt
    function void resend(ssp_txn txn, bit direct = 0, int direction = -1);
      if (txn.core_waiting) begin
        txn.resend_on_retry = 1;
        return;
      end
      txn.restart(cycle);
      txn.resends++;
      send_request(txn, direct, direction);
    endfunction

    function void send_write_data(ssp_txn txn);
      int path;
      path = shortest(txn.source, home);
      queue[path][RING_DAT][txn.source].push_back(make_data(home, 0, txn.tid, txn.source, txn.write_data[255:0]));
      queue[path][RING_DAT][txn.source].push_back(make_data(home, 1, txn.tid, txn.source, txn.write_data[511:256]));
      txn.data_sent = 1;
    endfunction

    // One write flit from the stop next to the home on the given input, so
    // that it arrives in the first free slot and independently of the core's
    // own path. Sent twice, it is the repeated flit number of the interface's
    // conflict cases.
    function void send_write_flit(ssp_txn txn, int flit, int direction);
      queue[direction][RING_DAT][upstream(home, direction)].push_back(
        make_data(home, flit, txn.tid, txn.source, txn.write_data[256*flit +: 256]));
      txn.hold_data = 1;
      txn.data_sent = 1;
    endfunction

    function void release_data(ssp_txn txn);
      txn.hold_data = 0;
      if (txn.ack_kind == KIND_ACCEPT && !txn.data_sent) begin
        send_write_data(txn);
      end
    endfunction

    function bit bounce_snoop(int stop, line_t line, int kind, bit direct = 0);
      int path;
      if (stop == home || snoop_credits[stop] >= 2) begin
        return 0;
      end
      path = shortest(stop, home);
      if (direct) begin
        queue[path][RING_SNP][upstream(home, path)].push_back(make_snoop(home, line, stop, kind, 1));
      end else begin
        queue[path][RING_SNP][stop].push_back(make_snoop(home, line, stop, kind, 1));
      end
      snoop_credits[stop]++;
      return 1;
    endfunction

    function void core_done(ssp_txn txn);
      if (txn.opcode <= OP_WRITE) begin
        lifetime_sum[txn.opcode] += cycle - txn.issue_cycle;
        lifetime_count[txn.opcode]++;
        if (load_phase(txn) >= 0) begin
          hold_sum[load_phase(txn)][txn.opcode] += cycle - txn.first_issue_cycle;
          hold_count[load_phase(txn)][txn.opcode]++;
        end
      end
      if (core_txn[txn.source][txn.tid] == txn) begin
        core_txn[txn.source][txn.tid] = null;
      end
      board.release_txn(txn);
    endfunction

    // 0 for full load, 1 for light load, -1 outside both
    function int load_phase(ssp_txn txn);
      if (ssp_tb_pkg::stall_counted(cycle)) begin
        return 0;
      end
      return (txn.first_issue_cycle >= light_first && txn.first_issue_cycle <= light_last) ? 1 : -1;
    endfunction

    function void count_attempt(ssp_txn txn, bit accepted);
      if (load_phase(txn) >= 0) begin
        attempt_sum[load_phase(txn)] += cycle - txn.issue_cycle;
        attempt_count[load_phase(txn)]++;
        attempt_accepts[load_phase(txn)] += accepted ? 1 : 0;
      end
    endfunction

    function void core_receive(int stop, int ring, slot_t slot);
      ssp_txn txn;
      int     tid;
      if (trace_key >= 0 && ring == RING_ACK && stop * 16 + int'(slot[13:10]) == trace_key) begin
        $display("TRACE %0d core %0d takes ack %h", cycle, stop, slot[15:0]);
      end
      if (trace_key >= 0 && ring == RING_DAT && stop * 16 + int'(slot[12:9]) == trace_key) begin
        $display("TRACE %0d core %0d takes data %h", cycle, stop, slot[15:0]);
      end
      case (ring)
        RING_SNP: begin
          if (slot[47] || int'(slot[44:42]) != stop) begin
            bench_error($sformatf("snoop for line %h reached stop %0d with target %0d", slot[41:8], stop, slot[44:42]));
          end
          if (snoop_credits[stop] > 0) begin
            snoop_credits[stop]--;
          end
        end
        RING_ACK: begin
          tid = int'(slot[13:10]);
          txn = core_txn[stop][tid];
          if (txn == null) begin
            return;
          end
          case (int'(slot[9:8]))
            KIND_ACCEPT: begin
              round_trip_sum += cycle - txn.issue_cycle;
              round_trip_count++;
              count_attempt(txn, 1);
              unanswered[stop]--;
              txn.core_waiting = 0;
              txn.core_accepted = 1;
              if (txn.opcode == OP_READ && txn.core_flits == 2) begin
                core_done(txn);
              end
              if (txn.opcode == OP_WRITE && !txn.hold_data && !txn.data_sent) begin
                send_write_data(txn);
              end
              if (txn.opcode != OP_READ && txn.opcode != OP_WRITE) begin
                core_done(txn);
              end
            end
            KIND_RETRY: begin
              count_attempt(txn, 0);
              unanswered[stop]--;
              txn.core_waiting = 0;
              if (txn.resend_on_retry) begin
                txn.resend_on_retry = 0;
                resend_txn.push_back(txn);
                resend_cycle.push_back(cycle);
              end else if (txn.auto_resend) begin
                resend_txn.push_back(txn);
                resend_cycle.push_back(cycle + retry_backoff + random_below(8));
              end else if (txn.may_vanish || txn.opcode > OP_WRITE) begin
                core_done(txn);
              end
            end
            KIND_DONE: begin
              core_done(txn);
            end
            default: ;
          endcase
        end
        // Read data can overtake the Accept on a busy acknowledge ring, so
        // the core keeps the tid until it holds both
        RING_DAT: begin
          tid = int'(slot[12:9]);
          txn = core_txn[stop][tid];
          if (txn != null) begin
            txn.core_flits++;
            if (txn.core_flits == 2 && txn.core_accepted) begin
              core_done(txn);
            end
          end
        end
        default: begin
          bench_error($sformatf("request reached stop %0d, which is not a home", stop));
        end
      endcase
    endfunction

    // ---------------------------------------------------------------- other stops
    function slot_t stop_decide(int stop, int direction, int ring, slot_t slot);
      bit injected;
      bit waiting;

      // idle slot, nothing queued
      waiting = queue[direction][ring][stop].size() > 0;
      if (!slot[0] && !slot[4] && !waiting && flood_dest[direction][ring][stop] < 0) begin
        return slot;
      end
      injected = 0;

      // eject
      if (slot[0] && int'(slot[3:1]) == stop) begin
        if (!is_filler(ring, slot)) begin
          core_receive(stop, ring, slot);
        end
        slot[0] = 1'b0;
      end

      // inject or claim
      if (!slot[0] && (!slot[4] || int'(slot[7:5]) == stop)) begin
        if (waiting) begin
          slot = queue[direction][ring][stop].pop_front();
          slot[7:4] = 4'h0;
          injected = 1;
          starve[direction][ring][stop] = 0;
          reserved[direction][ring][stop] = 0;
        end else begin
          if (slot[4]) begin
            reserved[direction][ring][stop] = 0;
          end
          slot[7:4] = 4'h0;
          if (flood_dest[direction][ring][stop] >= 0 &&
              random_below(100) < flood_percent[direction][ring][stop]) begin
            slot = make_filler(ring, stop, flood_dest[direction][ring][stop]);
            total_fillers++;
          end
        end
      end

      // starvation and reservation
      if (waiting && !injected) begin
        starve[direction][ring][stop]++;
        if (ring != RING_REQ && starve[direction][ring][stop] > starve_limit &&
            !reserved[direction][ring][stop] && !slot[4]) begin
          slot[4] = 1'b1;
          slot[7:5] = 3'(stop);
          reserved[direction][ring][stop] = 1;
          model_marks++;
        end
      end
      return slot;
    endfunction

    // ---------------------------------------------------------------- slice checks
    function void check_slice();
      slot_t in_slot;
      slot_t out_slot;
      slot_t mask;
      slot_t compare_mask;
      bit    passed;
      bit    ejected;
      bit    injected;
      bit    in_valid;
      bit    free_slot;
      int    at;
      int    reset_age;
      string where;
      ssp_txn arrivals [2];

      at = cycle % HISTORY;
      ack_free[at] = 0;
      ack_used[at] = 0;

      arrivals = '{null, null};

      // reset: empty untagged slots once the synchronized reset has acted
      // inputs at the first two edges after rst_n rises are ignored
      reset_age = cycle - reset_rise;
      if (in_reset || reset_age <= 3) begin
        dispatcher.reset();
        for (int direction = 0; direction < 2; direction++) begin
          for (int ring = 0; ring < 4; ring++) begin
            out_slot = dut_out[direction][ring];
            if (((in_reset && cycle - reset_fall >= 2) || (!in_reset && reset_age <= 2)) && (out_slot[7:0] & 8'hF1) != 8'h00) begin
              bench_error($sformatf("%s output not an empty untagged slot during reset", ring_name(ring, direction)));
            end
          end
        end
        return;
      end

      // ejections first, then injections, so arrivals precede answers; the
      // second read flit of a pair that leaves on both rings at once counts last
      for (int phase = 0; phase < 3; phase++) begin
        for (int direction = 0; direction < 2; direction++) begin
          for (int ring = 0; ring < 4; ring++) begin
            mask = width_mask(ring);
            in_slot = in_history[direction][ring][(cycle - 2) % 4] & mask;
            out_slot = dut_out[direction][ring] & mask;
            where = ring_name(ring, direction);
            compare_mask = mask & ~slot_t'(8'hF0);
            in_valid = slot_valid(in_slot);
            passed = in_valid && slot_valid(out_slot) && ((in_slot & compare_mask) == (out_slot & compare_mask));
            ejected = in_valid && !passed;
            injected = slot_valid(out_slot) && !passed;
            if (trace_key >= 0 && phase == 0 && ring != RING_SNP && (in_valid || slot_valid(out_slot))) begin
              int key_in;
              int key_out;
              key_in = (ring == RING_REQ) ? int'(in_slot[16:10]) :
                       ((ring == RING_ACK) ? slot_dest(in_slot) * 16 + int'(in_slot[13:10]) : int'(in_slot[15:9]));
              key_out = (ring == RING_REQ) ? int'(out_slot[16:10]) :
                        ((ring == RING_ACK) ? slot_dest(out_slot) * 16 + int'(out_slot[13:10]) : slot_dest(out_slot) * 16 + int'(out_slot[12:9]));
              if ((in_valid && key_in == trace_key) || (slot_valid(out_slot) && key_out == trace_key)) begin
                $display("TRACE %0d %s in %h out %h passed %0d", cycle, where, in_slot[16:0], out_slot[16:0], passed);
              end
            end

            if (phase == 0) begin
              // disabled stop passes every slot unchanged
              if (enable_state == 0) begin
                if ((in_slot[7:0] & 8'hF1) != (out_slot[7:0] & 8'hF1) || (in_valid && in_slot != out_slot)) begin
                  bench_error($sformatf("%s slot changed by a disabled stop", where));
                end
                continue;
              end
              if (in_valid && !passed && slot_dest(in_slot) != home) begin
                bench_error($sformatf("%s slot for stop %0d not passed unchanged", where, slot_dest(in_slot)));
                continue;
              end
              if (enable_state == 1 && passed && slot_dest(in_slot) == home) begin
                if (ring == RING_DAT) begin
                  data_laps++;
                  data_laps_ring[direction]++;
                end else begin
                  bench_error($sformatf("%s slot for this stop passed on", where));
                end
              end

              // reservation tags
              if (enable_state == 1) begin
                if (slot_tagged(in_slot) && slot_owner(in_slot) != home) begin
                  if (!slot_tagged(out_slot) || slot_owner(out_slot) != slot_owner(in_slot)) begin
                    bench_error($sformatf("%s reservation of stop %0d lost or changed", where, slot_owner(in_slot)));
                  end
                  if (injected) begin
                    bench_error($sformatf("%s injected into a slot reserved by stop %0d", where, slot_owner(in_slot)));
                  end
                end
                if (slot_tagged(in_slot) && slot_owner(in_slot) == home) begin
                  if (!in_valid && slot_tagged(out_slot)) begin
                    bench_error($sformatf("%s own reservation returned empty and not cleared", where));
                  end
                  if (passed && !(slot_tagged(out_slot) && slot_owner(out_slot) == home)) begin
                    bench_error($sformatf("%s own reservation dropped from a full slot", where));
                  end
                  if (!slot_tagged(out_slot) || slot_owner(out_slot) != home) begin
                    dut_reserved[direction][ring] = 0;
                  end
                end
                if (!slot_tagged(in_slot) && slot_tagged(out_slot)) begin
                  if (slot_owner(out_slot) != home || ring == RING_REQ) begin
                    bench_error($sformatf("%s tag of stop %0d appeared", where, slot_owner(out_slot)));
                  end else begin
                    if (dut_reserved[direction][ring]) begin
                      bench_error($sformatf("%s second reservation marked while one is outstanding", where));
                    end
                    dut_reserved[direction][ring] = 1;
                    mark_gaps[direction][ring].push_back(cycle - last_inject[direction][ring]);
                    total_marks++;
                    marks[direction][ring]++;
                    board.reservations++;
                  end
                end
              end

              // replays and read data take the shorter way round
              if (injected && (ring == RING_SNP || ring == RING_DAT) &&
                  direction != shortest(home, slot_dest(out_slot))) begin
                bench_error($sformatf("%s slot for stop %0d injected the long way round", where, slot_dest(out_slot)));
              end
              if (injected) begin
                last_inject[direction][ring] = cycle;
              end

              // arrivals
              if (ejected) begin
                case (ring)
                  RING_REQ: arrivals[direction] = board.request_arrival(in_slot, direction, cycle - 2);
                  RING_SNP: board.snoop_bounce(in_slot, cycle - 2);
                  RING_ACK: board.protocol_events++;
                  default: begin
                    board.write_flit_in(in_slot, direction, cycle - 2);
                    if (log_data_rings) begin
                      data_eject_cycles[direction].push_back(cycle - 2);
                    end
                    total_flits_in++;
                  end
                endcase
                if (injected) begin
                  same_slot_reuse++;
                end
              end

              if (ring == RING_DAT && enable_state == 1) begin
                count_data_slot(direction, in_slot, out_slot, passed, ejected, injected);
              end

              // acknowledge slots the stop could have used
              if (ring == RING_ACK) begin
                free_slot = enable_state == 1 && !in_valid && (!slot_tagged(in_slot) || slot_owner(in_slot) == home);
                ack_free[at] += free_slot ? 1 : 0;
                ack_used[at] += injected ? 1 : 0;
              end
            end else if (phase == 2) begin
              if (injected && enable_state != 0 && ring == RING_DAT && out_slot[8]) begin
                log_flit_bank(out_slot);
                log_read_ring(direction);
                board.read_flit(out_slot, direction, cycle);
                total_flits_out++;
              end
            end else if (injected && enable_state != 0 && !(ring == RING_DAT && out_slot[8])) begin
              case (ring)
                RING_REQ: bench_error($sformatf("%s request injected by the home", where));
                RING_SNP: board.snoop_replay(out_slot, cycle);
                RING_ACK: acknowledge_out(out_slot);
                default: begin
                  log_flit_bank(out_slot);
                  log_read_ring(direction);
                  board.read_flit(out_slot, direction, cycle);
                  total_flits_out++;
                end
              endcase
            end
          end
        end
      end
      dispatcher.step(cycle - 2, arrivals);
    endfunction

    // ---------------------------------------------------------------- data slot stalls
    // Read flits owed to a direction are those that the slice has taken from
    // the array for cores on that side and not yet put on the ring. A flit
    // owed while the slot could have taken it is still inside the slice.
    function int key_of_flit(slot_t slot);
      return int'(slot[15:13]) * 32 + int'(slot[12:9]) * 2 + int'(slot[8]);
    endfunction

    function void count_data_slot(int direction, slot_t in_slot, slot_t out_slot, bit passed, bit ejected, bit injected);
      bit for_home;
      bit usable;
      int owed;
      int cause;

      for_home = slot_valid(in_slot) && slot_dest(in_slot) == home;
      if (for_home && passed) begin
        flits_lapped[key_of_flit(in_slot)] = 1;
      end else if (for_home && flits_lapped.exists(key_of_flit(in_slot))) begin
        flits_lapped.delete(key_of_flit(in_slot));
      end
      ssp_tb_pkg::flits_lapping = flits_lapped.size();

      owed = -flits_injected[direction];
      for (int stop = 0; stop < 8; stop++) begin
        if (stop != home && shortest(home, stop) == direction) begin
          owed += llc.read_flits_taken[stop];
        end
      end
      if (injected) begin
        flits_injected[direction]++;
      end
      if (!ssp_tb_pkg::stall_counted(cycle)) begin
        return;
      end

      if (for_home) begin
        cause = passed ? ssp_tb_pkg::CAUSE_LAPPED : ssp_tb_pkg::CAUSE_MOVED;
      end else begin
        cause = ssp_tb_pkg::CAUSE_IDLE;
      end
      ssp_tb_pkg::stall_count[ssp_tb_pkg::ROW_RING_IN + direction][cause]++;

      usable = (!slot_valid(in_slot) || ejected) && (!slot_tagged(in_slot) || slot_owner(in_slot) == home);
      if (injected) begin
        cause = ssp_tb_pkg::CAUSE_MOVED;
      end else if (owed > 0 && usable) begin
        cause = ssp_tb_pkg::CAUSE_FLIGHT;
      end else if (owed > 0) begin
        cause = (for_home && passed) ? ssp_tb_pkg::CAUSE_LAPPED : ssp_tb_pkg::CAUSE_SLOT;
      end else begin
        cause = ssp_tb_pkg::CAUSE_IDLE;
      end
      ssp_tb_pkg::stall_count[ssp_tb_pkg::ROW_RING_OUT + direction][cause]++;
    endfunction

    function void log_read_ring(int direction);
      if (log_data_rings) begin
        read_inject_cycles[direction].push_back(cycle);
      end
    endfunction

    // bank of a read flit, from the line of its transaction
    function void log_flit_bank(slot_t slot);
      int key;
      key = board.key_of(slot_dest(slot), int'(slot[12:9]));
      if (log_read_banks) begin
        read_banks.push_back(board.current.exists(key) ? bank_of(board.current[key].line) : -1);
      end
    endfunction

    function void acknowledge_out(slot_t slot);
      int     kind;
      int     key;
      int     latency;
      ssp_txn txn;
      kind = int'(slot[9:8]);
      key = board.key_of(slot_dest(slot), int'(slot[13:10]));
      txn = null;
      if ((kind == KIND_ACCEPT || kind == KIND_RETRY) && board.at_slice.exists(key)) begin
        txn = board.at_slice[key];
      end
      board.acknowledge(slot_dest(slot), kind, int'(slot[13:10]), cycle);
      if (kind == KIND_ACCEPT) begin
        total_accepts++;
      end
      if (txn == null) begin
        return;
      end
      if (kind == KIND_RETRY && ssp_tb_pkg::stall_counted(cycle)) begin
        window_retries[(txn.dispatch == DISPATCH_RETRY) ? 0 : 1]++;
      end
      if (exact_acks && txn.dispatch == DISPATCH_RETRY && kind != KIND_RETRY) begin
        bench_error($sformatf("%s not retried by the dispatch behind a held request of its bank", txn.name()));
      end
      if (exact_acks && cycle != txn.ack_predicted) begin
        bench_error($sformatf("%s (dispatch %s) acknowledged %0d cycles after arrival, expected %0d", txn.name(),
                              (txn.dispatch == DISPATCH_HOLD) ? "held" : ((txn.dispatch == DISPATCH_RETRY) ? "retry" : "enter"),
                              cycle - txn.arrival_cycle, txn.ack_predicted - txn.arrival_cycle));
      end
      latency = cycle - txn.arrival_cycle;
      if (latency > ACK_BOUND) begin
        board.late_acks++;
        if (strict_latency) begin
          bench_error($sformatf("%s acknowledged after %0d cycles", txn.name(), latency));
        end else begin
          for (int late = txn.arrival_cycle + ACK_BOUND; late < cycle; late++) begin
            if (ack_free[late % HISTORY] > ack_used[late % HISTORY]) begin
              bench_error($sformatf("%s acknowledged after %0d cycles with an acknowledge slot free at cycle %0d",
                                    txn.name(), latency, late));
              break;
            end
          end
        end
      end
    endfunction

    // ---------------------------------------------------------------- cycle
    function void step();
      slot_t next_in  [8];
      slot_t next_out [8];
      slot_t arriving;
      int    from;

      cycle++;
      cycle_now = cycle;
      for (int direction = 0; direction < 2; direction++) begin
        for (int ring = 0; ring < 4; ring++) begin
          in_history[direction][ring][cycle % 4] = dut_in[direction][ring] & width_mask(ring);
        end
      end
      check_slice();

      // every agent on the ring shares the core reset, and the array drops
      // writes that it has not completed
      if (in_reset) begin
        clear_agents();
        board.core_reset();
        board.memory = llc.array;
        for (int direction = 0; direction < 2; direction++) begin
          for (int ring = 0; ring < 4; ring++) begin
            dut_in[direction][ring] = '0;
          end
        end
        return;
      end

      // other stops
      for (int direction = 0; direction < 2; direction++) begin
        for (int ring = 0; ring < 4; ring++) begin
          for (int stop = 0; stop < 8; stop++) begin
            if (stop == home) begin
              continue;
            end
            from = upstream(stop, direction);
            arriving = (from == home) ? dut_out[direction][ring] : ring_out[direction][ring][from];
            next_in[stop] = arriving & width_mask(ring);
            next_out[stop] = stop_decide(stop, direction, ring, ring_in[direction][ring][stop]);
          end
          for (int stop = 0; stop < 8; stop++) begin
            if (stop != home) begin
              ring_in[direction][ring][stop] = next_in[stop];
              ring_out[direction][ring][stop] = next_out[stop];
            end
          end
          dut_in[direction][ring] = ring_out[direction][ring][upstream(home, direction)];
        end
      end

      // resends of retried requests
      for (int index = 0; index < resend_txn.size(); index++) begin
        if (resend_cycle[index] <= cycle && unanswered[resend_txn[index].source] < 4) begin
          resend(resend_txn[index]);
          resend_txn.delete(index);
          resend_cycle.delete(index);
          index--;
        end
      end

      // sustained requests at the programmed rate
      if (cycle == ssp_tb_pkg::stall_first) begin
        mix_balance = 0;
      end
      if (generate_on) begin
        generate_debt += generate_rate;
        for (int tries = 0; tries < 7 && generate_debt >= 1.0; tries++) begin
          int stop;
          stop = generate_stop;
          generate_stop = (generate_stop + 1) % 8;
          if (generate_stop == home) begin
            generate_stop = (generate_stop + 1) % 8;
          end
          if (can_issue(stop)) begin
            line_t line;
            bit    is_write;
            line = {random32(), 2'(random32())};
            if (generate_exact_mix) begin
              is_write = (mix_balance == 0) ? random_below(2) == 1 : mix_balance < 0;
              mix_balance += is_write ? 1 : -1;
            end else begin
              is_write = random_below(100) < generate_write_percent;
            end
            void'(issue(stop, is_write ? OP_WRITE : OP_READ, line));
            generate_debt -= 1.0;
            generated++;
            if (ssp_tb_pkg::stall_counted(cycle)) begin
              window_writes += is_write ? 1 : 0;
              window_reads += is_write ? 0 : 1;
            end
          end
        end
        if (generate_debt >= 2.0) begin
          generate_blocked++;
          window_blocked += ssp_tb_pkg::stall_counted(cycle) ? 1 : 0;
        end
      end

      // transaction identifiers and request credits in use
      if (ssp_tb_pkg::stall_counted(cycle)) begin
        for (int stop = 0; stop < 8; stop++) begin
          window_unanswered += unanswered[stop];
          for (int tid = 0; tid < 16; tid++) begin
            window_tids += (core_txn[stop][tid] != null) ? 1 : 0;
          end
        end
      end
    endfunction

    // ---------------------------------------------------------------- end of test
    function int busy_count();
      int total;
      total = resend_txn.size() + board.at_slice.size() + board.snoops_waiting();
      for (int stop = 0; stop < 8; stop++) begin
        for (int tid = 0; tid < 16; tid++) begin
          if (core_txn[stop][tid] != null) begin
            total++;
          end
        end
        total += snoop_credits[stop];
      end
      return total;
    endfunction

    function bit rings_empty();
      for (int direction = 0; direction < 2; direction++) begin
        for (int ring = 0; ring < 4; ring++) begin
          if (slot_valid(dut_in[direction][ring]) || slot_valid(dut_out[direction][ring])) begin
            return 0;
          end
          for (int stop = 0; stop < 8; stop++) begin
            if (stop != home && (queue[direction][ring][stop].size() > 0 ||
                slot_valid(ring_in[direction][ring][stop]) || slot_valid(ring_out[direction][ring][stop]))) begin
              return 0;
            end
          end
        end
      end
      return 1;
    endfunction

    function void check_tags_clear();
      for (int direction = 0; direction < 2; direction++) begin
        for (int ring = 0; ring < 4; ring++) begin
          if (dut_reserved[direction][ring]) begin
            bench_error($sformatf("%s reservation of the slice still outstanding", ring_name(ring, direction)));
          end
          for (int stop = 0; stop < 8; stop++) begin
            if (stop != home && (slot_tagged(ring_in[direction][ring][stop]) || slot_tagged(ring_out[direction][ring][stop]))) begin
              bench_error($sformatf("%s tag of stop %0d left on the ring", ring_name(ring, direction),
                                    slot_owner(ring_out[direction][ring][stop])));
              return;
            end
          end
        end
      end
    endfunction
  endclass

endpackage
