// ============================================================================
// fakeram7_256x34.v  --  Behavioural model, 256x34 single-port RAM
// ============================================================================

module fakeram7_256x34 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [33:0] wd_in,
  output reg  [33:0] rd_out
);

  // Icarus takes a package variable as an assignment target only when it is
  // imported, and takes no nonblocking assignment to a string.
  import ssp_tb_pkg::*;

  reg [33:0] mem [0:255];

  // ---------------------------------------------------------------- parity error injection
  // The bench names an instance by part of its path. Escape characters and
  // spaces are dropped and '/' is read as '.', so one match string serves the
  // RTL hierarchy and a netlist with flattened or escaped names.
  function automatic string plain_path(input string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") begin
        result = {result, "."};
      end else if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  // Index just past the first occurrence of part at or after start, or -1.
  function automatic int find_from(input string path, input string part, input int start);
    if (part.len() == 0) begin
      return -1;
    end
    for (int i = start; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return i + part.len();
      end
    end
    return -1;
  endfunction

  // The match string's dot-separated names must appear in the path in order.
  // Each may stand inside a longer name, since a flattened netlist can prefix
  // instance names (u_vstate_odd becomes u_u_vstate_odd.u_mem in one).
  function automatic bit path_contains(input string path, input string part);
    int    at;
    int    from;
    string name;
    if (part.len() == 0) begin
      return 1'b0;
    end
    at = 0;
    from = 0;
    for (int i = 0; i <= part.len(); i++) begin
      if (i == part.len() || part[i] == ".") begin
        if (i > from) begin
          name = part.substr(from, i - 1);
          at = find_from(path, name, at);
          if (at < 0) begin
            return 1'b0;
          end
        end
        from = i + 1;
      end
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------- clock edge count
  int bank;

  initial begin
    bank = sram_bank($sformatf("%m"));
    if (bank >= 0) begin
      sram_models[bank] = sram_models[bank] + 1;
    end
  end

  always @(posedge clk) begin
    if (bank >= 0) begin
      sram_edges[bank] = sram_edges[bank] + 1;
    end
  end

  // ---------------------------------------------------------------- port
  always @(posedge clk) begin : port
    reg [33:0] word;
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        word = mem[addr_in];
        if (vstate_corrupt_addr == int'(addr_in) &&
            vstate_corrupt_bit >= 0 && vstate_corrupt_bit < 34 &&
            path_contains(plain_path($sformatf("%m")), plain_path(vstate_corrupt_match))) begin
          word[vstate_corrupt_bit] = ~word[vstate_corrupt_bit];
          vstate_corrupt_match = "";
        end
        rd_out <= word;
      end
    end
  end

endmodule
