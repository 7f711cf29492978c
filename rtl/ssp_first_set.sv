// ============================================================================
// ssp_first_set.sv  --  Lowest set bit, tree priority encoder
// ============================================================================

module ssp_first_set #(
  parameter  int WIDTH   = 32,
  localparam int INDEX_W = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  localparam int PADDED = 1 << INDEX_W;

  // one level of the tree per index bit, so the depth grows with log2(WIDTH)
  logic [PADDED-1:0]  level_found [INDEX_W+1];
  logic [INDEX_W-1:0] level_index [INDEX_W+1][PADDED];

  always_comb begin
    for (int level = 0; level <= INDEX_W; level++) begin
      level_found[level] = '0;
      for (int node = 0; node < PADDED; node++) begin
        level_index[level][node] = '0;
      end
    end

    for (int node = 0; node < WIDTH; node++) begin
      level_found[0][node] = bits[node];
    end

    for (int level = 0; level < INDEX_W; level++) begin
      for (int node = 0; node < (PADDED >> (level + 1)); node++) begin
        level_found[level+1][node] = level_found[level][2*node] | level_found[level][2*node+1];
        if (level_found[level][2*node]) begin
          level_index[level+1][node] = level_index[level][2*node];
        end else begin
          level_index[level+1][node] = level_index[level][2*node+1] | INDEX_W'(1 << level);
        end
      end
    end
  end

  assign found = level_found[INDEX_W][0];
  assign index = level_index[INDEX_W][0];

endmodule
