// ============================================================================
// ssp_slot_stage.sv  --  Slot pipeline of one ring and direction
// ============================================================================

module ssp_slot_stage
  import ssp_pkg::*;
#(
  parameter int WIDTH  = SNP_W,
  parameter bit INJECT = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_enable,
  input  logic [2:0]       stop_id,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       starve_count,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [WIDTH-1:0] ring_in,
  output logic [WIDTH-1:0] ring_out,

  output logic [WIDTH-1:0] slot,
  output logic             hit,
  input  logic             eject_ready,
  output logic             eject,
  output logic             blocked,

  output logic             free,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             inject,
  input  logic [2:0]       inject_dest,
  input  logic [WIDTH-1:8] inject_payload,
  input  logic             demand,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             marked
);

  // --------------------------------------------------------------------------
  // Enable copy
  // --------------------------------------------------------------------------

  logic enable;

  // Each ring and direction keeps its own copy of the stop enable, so no one
  // flop drives the decisions of all eight stages. The keep attribute stops
  // synthesis from merging the copies. No reset, like the other configuration
  // copies.
  (* keep *)
  always_ff @(posedge clk) begin
    enable <= cfg_enable;
  end

  // --------------------------------------------------------------------------
  // Ring-in register
  // --------------------------------------------------------------------------

  logic [7:0]       in_header;
  logic [WIDTH-1:8] in_body;
  logic             in_hit;
  logic             in_own;

  // The address and tag compares are made ahead of the ring-in register, so
  // the slot decision starts from flops and stays a few gates deep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_header <= '0;
      in_hit    <= 1'b0;
      in_own    <= 1'b0;
    end else begin
      in_header <= ring_in[7:0];
      in_hit    <= ring_in[H_VALID] && (ring_in[H_DEST_LO +: 3] == stop_id);
      in_own    <= ring_in[H_RSV_VALID] && (ring_in[H_RSV_LO +: 3] == stop_id);
    end
  end

  always_ff @(posedge clk) begin
    in_body <= ring_in[WIDTH-1:8];
  end

  assign slot = {in_body, in_header};

  logic       in_valid;
  logic [2:0] in_dest;
  logic       in_reserved;
  logic [2:0] in_owner;

  assign in_valid    = in_header[H_VALID];
  assign in_dest     = in_header[H_DEST_LO +: 3];
  assign in_reserved = in_header[H_RSV_VALID];
  assign in_owner    = in_header[H_RSV_LO +: 3];

  // --------------------------------------------------------------------------
  // Eject
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic emptied;
  logic own_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  assign hit     = in_hit;
  assign eject   = enable && hit && eject_ready;
  assign blocked = enable && hit && !eject_ready;
  assign emptied = !in_valid || eject;
  assign own_tag = in_own;

  // --------------------------------------------------------------------------
  // Inject and reservation
  // --------------------------------------------------------------------------

  logic take;
  logic claim;

  if (INJECT) begin : g_inject

    logic starved;
    logic outstanding;

    ssp_starvation u_starvation (
      .clk          (clk),
      .rst_n        (rst_n),
      .demand       (enable && demand),
      .injected     (take),
      .starve_count (starve_count),
      .starved      (starved)
    );

    assign free   = enable && emptied && (!in_reserved || own_tag);
    assign take   = free && inject;
    assign claim  = enable && emptied && own_tag;
    assign marked = enable && starved && !outstanding && !in_reserved && !take;

    // one reservation outstanding per ring and direction
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding <= 1'b0;
      end else if (marked) begin
        outstanding <= 1'b1;
      end else if (claim) begin
        outstanding <= 1'b0;
      end
    end

  end else begin : g_pass_only

    assign free   = 1'b0;
    assign take   = 1'b0;
    assign claim  = 1'b0;
    assign marked = 1'b0;

  end

  // --------------------------------------------------------------------------
  // Inject-or-pass register
  // --------------------------------------------------------------------------

  logic pass;
  logic out_valid_next;
  logic out_reserved_next;
  logic [2:0] out_owner_next;

  // take and pass are formed side by side so that each drives its own select tree
  assign pass           = in_valid && !eject;
  assign out_valid_next = take || pass;

  always_comb begin
    out_reserved_next = in_reserved;
    out_owner_next    = in_owner;
    if (marked) begin
      out_reserved_next = 1'b1;
      out_owner_next    = stop_id;
    end else if (claim) begin
      out_reserved_next = 1'b0;
      out_owner_next    = 3'd0;
    end
  end

  logic             out_valid;
  logic [2:0]       out_dest;
  logic             out_reserved;
  logic [2:0]       out_owner;
  logic [WIDTH-1:8] out_body;

  // valid and tag every cycle, destination and payload only for a full slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_reserved <= 1'b0;
      out_owner    <= 3'd0;
      out_dest     <= 3'd0;
    end else begin
      out_valid    <= out_valid_next;
      out_reserved <= out_reserved_next;
      out_owner    <= out_owner_next;
      if (take) begin
        out_dest <= inject_dest;
      end else if (pass) begin
        out_dest <= in_dest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_body <= inject_payload;
    end else if (pass) begin
      out_body <= in_body;
    end
  end

  assign ring_out = {out_body, out_owner, out_reserved, out_dest, out_valid};

endmodule
