// ============================================================================
// ssp_plru.sv  --  Tree pseudo-LRU victim choice over 16 ways
// ============================================================================

// Node n has children 2n+1 (left, lower ways) and 2n+2 (right). A node bit of
// 0 sends the victim search left. Every way is decided in parallel from the
// four nodes on its path, so the depth stays at a few gates.

module ssp_plru (
  input  logic [14:0] tree,
  input  logic [15:0] busy,
  output logic        found,
  output logic [3:0]  victim,
  output logic [14:0] tree_next
);

  logic [15:0] subtree_free [5];
  logic [15:0] chosen;

  // free ways below each subtree (level 4 is the ways themselves)
  always_comb begin
    for (int level = 0; level < 5; level++) begin
      subtree_free[level] = '0;
    end
    subtree_free[4] = ~busy;
    for (int level = 3; level >= 0; level--) begin
      for (int position = 0; position < (1 << level); position++) begin
        subtree_free[level][position] = subtree_free[level+1][2*position] | subtree_free[level+1][2*position+1];
      end
    end
  end

  // way choice
  always_comb begin
    for (int way = 0; way < 16; way++) begin
      logic path_taken;
      path_taken = !busy[way];
      for (int level = 0; level < 4; level++) begin
        logic [3:0] node;
        int         toward;
        logic       direction;
        node       = 4'((1 << level) - 1 + (way >> (4 - level)));
        toward     = way >> (3 - level);
        direction  = toward[0];
        path_taken = path_taken &
                     (((tree[node] == direction) && subtree_free[level+1][toward]) ||
                      !subtree_free[level+1][toward ^ 1]);
      end
      chosen[way] = path_taken;
    end
  end

  assign found = |chosen;

  // one-hot to way number
  always_comb begin
    victim = '0;
    for (int way = 0; way < 16; way++) begin
      if (chosen[way]) begin
        victim = victim | 4'(way);
      end
    end
  end

  // point every node on the victim's path away from it
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      for (int position = 0; position < (1 << level); position++) begin
        logic [3:0] node;
        logic       left_hit;
        logic       right_hit;
        node      = 4'((1 << level) - 1 + position);
        left_hit  = 1'b0;
        right_hit = 1'b0;
        for (int way = 0; way < 16; way++) begin
          if ((way >> (3 - level)) == 2 * position) begin
            left_hit = left_hit | chosen[way];
          end
          if ((way >> (3 - level)) == 2 * position + 1) begin
            right_hit = right_hit | chosen[way];
          end
        end
        if (left_hit) begin
          tree_next[node] = 1'b1;
        end else if (right_hit) begin
          tree_next[node] = 1'b0;
        end else begin
          tree_next[node] = tree[node];
        end
      end
    end
  end

endmodule
