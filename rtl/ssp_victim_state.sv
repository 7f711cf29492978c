// ============================================================================
// ssp_victim_state.sv  --  Victim way choice and victim-state RAM port
// ============================================================================

module ssp_victim_state
  import ssp_pkg::*;
#(
  parameter  int PT_DEPTH = 32,
  localparam int ENTRY_W  = $clog2(PT_DEPTH)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // accepted request from the decision register
  input  logic                            alloc_valid,
  input  logic [ENTRY_W-1:0]              alloc_entry,
  input  logic [8:0]                      alloc_set,
  input  logic                            alloc_write,

  // table state
  input  logic [PT_DEPTH-1:0]             entry_valid,
  input  logic [PT_DEPTH-1:0]             entry_retired,
  input  logic [PT_DEPTH-1:0][LINE_W-1:0] entry_line,
  input  logic [PT_DEPTH-1:0][3:0]        entry_way,
  input  logic [PT_DEPTH-1:0]             entry_way_valid,

  // RAM ports, index 0 even sets, 1 odd sets
  output logic [1:0]                      ram_enable,
  output logic [1:0]                      ram_write,
  output logic [1:0][7:0]                 ram_address,
  output logic [1:0][VS_W-1:0]            ram_write_data,
  input  logic [1:0][VS_W-1:0]            ram_read_data,

  // results
  output logic                            way_load,
  output logic [ENTRY_W-1:0]              way_index,
  output logic [3:0]                      way_value,
  output logic                            read_ready,
  output logic [ENTRY_W-1:0]              read_ready_entry,

  output logic                            clearing,
  output logic [1:0]                      writeback_full,
  output logic                            parity_error,
  output logic                            busy
);

  localparam int WB_DEPTH = 4;

  // ================================================================ clear after reset
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // ================================================================ write-back buffers
  logic [1:0][WB_DEPTH-1:0][7:0]      wb_address;
  logic [1:0][WB_DEPTH-1:0][30:0]     wb_word;
  logic [1:0][1:0]                    wb_read_ptr;
  logic [1:0][1:0]                    wb_write_ptr;
  logic [1:0][2:0]                    wb_count;
  logic [1:0]                         wb_push;
  logic [1:0]                         wb_pop;
  logic [30:0]                        new_word;

  logic                v1_valid;
  logic [ENTRY_W-1:0]  v1_entry;
  logic [8:0]          v1_set;
  logic                v1_write;
  logic                v2_valid;
  logic [ENTRY_W-1:0]  v2_entry;
  logic [8:0]          v2_set;
  logic                v2_write;
  logic [14:0]         v2_tree;
  logic [15:0]         v2_busy;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic        read;
    logic [2:0]  pending;
    logic [30:0] head_word;

    // ---------------------------------------------------------------- port schedule
    // Clear owns the port. Otherwise the read of a newly accepted request
    // goes first and a buffered write-back takes every other cycle.
    assign read = alloc_valid && (alloc_set[0] == macro[0]);

    assign wb_pop[macro] = !clearing && !read && (wb_count[macro] != '0);

    // parity is added on the way into the RAM
    assign head_word = wb_word[macro][wb_read_ptr[macro]];

    always_comb begin
      ram_enable[macro] = clearing || read || (wb_count[macro] != '0);
      ram_write[macro]  = clearing || !read;
      if (clearing) begin
        ram_write_data[macro] = '0;
      end else begin
        ram_write_data[macro] = {^head_word[30:23], ^head_word[22:15], ^head_word[14:0], head_word};
      end
      if (clearing) begin
        ram_address[macro] = clear_address;
      end else if (read) begin
        ram_address[macro] = alloc_set[8:1];
      end else begin
        ram_address[macro] = wb_address[macro][wb_read_ptr[macro]];
      end
    end

    // ---------------------------------------------------------------- buffer
    assign wb_push[macro] = v2_valid && (v2_set[0] == macro[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_read_ptr[macro]  <= '0;
        wb_write_ptr[macro] <= '0;
        wb_count[macro]     <= '0;
      end else begin
        if (wb_push[macro]) begin
          wb_write_ptr[macro] <= wb_write_ptr[macro] + 2'd1;
        end
        if (wb_pop[macro]) begin
          wb_read_ptr[macro] <= wb_read_ptr[macro] + 2'd1;
        end
        wb_count[macro] <= wb_count[macro] + 3'(wb_push[macro]) - 3'(wb_pop[macro]);
      end
    end

    always_ff @(posedge clk) begin
      if (wb_push[macro]) begin
        wb_address[macro][wb_write_ptr[macro]] <= v2_set[8:1];
        wb_word[macro][wb_write_ptr[macro]]    <= new_word;
      end
    end

    // A request is retried when this buffer could overflow before its own
    // write-back lands: entries held plus every accepted request still in
    // the pipeline for this macro, with no credit taken for writes to come.
    assign pending = wb_count[macro] +
                     3'(alloc_valid && alloc_set[0] == macro[0]) +
                     3'(v1_valid && v1_set[0] == macro[0]) +
                     3'(v2_valid && v2_set[0] == macro[0]);

    assign writeback_full[macro] = (pending >= 3'(WB_DEPTH));
  end

  // ================================================================ stage 1: RAM read data
  logic [VS_W-1:0] read_word;
  logic            parity_good;
  logic            bypass_hit;
  logic [14:0]     bypass_tree;
  logic [15:0]     held_ways;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1_valid <= 1'b0;
    end else begin
      v1_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    v1_entry <= alloc_entry;
    v1_set   <= alloc_set;
    v1_write <= alloc_write;
  end

  assign read_word   = ram_read_data[v1_set[0]];
  assign parity_good = (^read_word[14:0]  == read_word[VS_PAR_LO])     &&
                       (^read_word[22:15] == read_word[VS_PAR_LO + 1]) &&
                       (^read_word[30:23] == read_word[VS_PAR_LO + 2]);

  // newest buffered write-back of the set replaces the RAM word
  always_comb begin
    bypass_hit  = 1'b0;
    bypass_tree = '0;
    for (int age = 0; age < WB_DEPTH; age++) begin
      logic [1:0] position;
      position = wb_read_ptr[v1_set[0]] + 2'(age);
      if (3'(age) < wb_count[v1_set[0]] && wb_address[v1_set[0]][position] == v1_set[8:1]) begin
        bypass_hit  = 1'b1;
        bypass_tree = wb_word[v1_set[0]][position][VS_PLRU_LO +: 15];
      end
    end
  end

  // ways held by pending entries of the set
  always_comb begin
    held_ways = '0;
    for (int entry = 0; entry < PT_DEPTH; entry++) begin
      if (entry_valid[entry] && !entry_retired[entry] && entry_way_valid[entry] &&
          entry_line[entry][8:0] == v1_set) begin
        held_ways[entry_way[entry]] = 1'b1;
      end
    end
  end

  // ================================================================ stage 2: victim choice
  logic        last_valid;
  logic [8:0]  last_set;
  logic [14:0] last_tree;
  logic [3:0]  last_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v2_valid     <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      v2_valid     <= v1_valid;
      parity_error <= v1_valid && !parity_good;
    end
  end

  // A word with a parity error is rebuilt: pseudo-LRU bits cleared, and the
  // in-flight bits come from the table as for every word.
  always_ff @(posedge clk) begin
    v2_entry <= v1_entry;
    v2_set   <= v1_set;
    v2_write <= v1_write;
    v2_busy  <= held_ways;
    if (bypass_hit) begin
      v2_tree <= bypass_tree;
    end else if (!parity_good) begin
      v2_tree <= '0;
    end else begin
      v2_tree <= read_word[VS_PLRU_LO +: 15];
    end
  end

  // The previous request's result is one edge old and not yet visible to
  // stage 1, so it is forwarded here when the set is the same.
  logic        forward;
  logic [14:0] tree_in;
  logic [15:0] busy_in;
  logic        victim_found_unused;
  logic [3:0]  victim;
  logic [14:0] tree_out;
  logic [15:0] in_flight;

  assign forward = last_valid && (last_set == v2_set);
  assign tree_in = forward ? last_tree : v2_tree;

  always_comb begin
    busy_in = v2_busy;
    if (forward) begin
      busy_in[last_way] = 1'b1;
    end
  end

  ssp_plru u_plru (
    .tree      (tree_in),
    .busy      (busy_in),
    .found     (victim_found_unused),
    .victim    (victim),
    .tree_next (tree_out)
  );

  always_comb begin
    in_flight = busy_in;
    in_flight[victim] = 1'b1;
  end

  assign new_word = {in_flight, tree_out};

  // way into the table at the same edge as the write-back
  assign way_load  = v2_valid;
  assign way_index = v2_entry;
  assign way_value = victim;

  // a Read is ready for its array request once its way is known
  assign read_ready       = v2_valid && !v2_write;
  assign read_ready_entry = v2_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= v2_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_set  <= v2_set;
    last_tree <= tree_out;
    last_way  <= victim;
  end

  assign busy = v1_valid || v2_valid || last_valid || (|wb_count);

endmodule
