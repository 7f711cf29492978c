// ============================================================================
// ssp_snoop_route.sv  --  Bounced snoops to banks, replays to the ring stop
// ============================================================================

module ssp_snoop_route
  import ssp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // bounced snoops from the ring stop
  input  logic                        snp_ej_valid,
  output logic                        snp_ej_ready,
  input  logic [SW_W-1:0]             snp_ej,

  // bounced snoops into the banks
  output logic [BANKS-1:0]            bank_in_valid,
  input  logic [BANKS-1:0]            bank_in_ready,
  output logic [SW_W-1:0]             bank_in,

  // replays from the banks
  input  logic [BANKS-1:0]            bank_out_valid,
  output logic [BANKS-1:0]            bank_out_ready,
  input  logic [BANKS-1:0][SW_W-1:0]  bank_out,

  // replays to the ring stop
  output logic                        snp_inj_valid,
  input  logic                        snp_inj_ready,
  output logic [SW_W-1:0]             snp_inj,

  output logic [BANKS-1:0]            snoop_now
);

  logic              in_valid;
  logic [1:0]        in_bank;
  logic [1:0]        ej_bank;
  logic              in_free;
  logic              in_take;

  logic [1:0]        out_pointer;
  logic [BANKS-1:0]  out_grant;
  logic              out_free;
  logic              out_load;
  logic [SW_W-1:0]   out_word;

  // ---------------------------------------------------------------- bounce stage
  // Every snoop of one line goes to the same bank, so this single stage keeps
  // the arrival order per line.
  assign ej_bank      = bank_of(snp_ej[SW_LINE_LO +: LINE_W]);
  assign in_free      = !in_valid || bank_in_ready[in_bank];
  assign snp_ej_ready = in_free;
  assign in_take      = snp_ej_valid && in_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (in_free) begin
      in_valid <= snp_ej_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      in_bank <= ej_bank;
      bank_in <= snp_ej;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_in_valid[bank] = in_valid && (in_bank == bank[1:0]);
    end
  end

  assign snoop_now = bank_in_valid;

  // ---------------------------------------------------------------- replay arbitration
  always_comb begin
    out_grant = '0;
    for (int offset = 0; offset < BANKS; offset++) begin
      if (bank_out_valid[2'(out_pointer + 2'(offset))] && (out_grant == '0)) begin
        out_grant[2'(out_pointer + 2'(offset))] = 1'b1;
      end
    end
  end

  assign out_free       = !snp_inj_valid || snp_inj_ready;
  assign out_load       = out_free && (out_grant != '0);
  assign bank_out_ready = out_free ? out_grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pointer <= 2'd0;
    end else if (out_load) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (out_grant[bank]) begin
          out_pointer <= 2'(bank + 1);
        end
      end
    end
  end

  always_comb begin
    out_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (out_grant[bank]) begin
        out_word = bank_out[bank];
      end
    end
  end

  // ---------------------------------------------------------------- replay stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_inj_valid <= 1'b0;
    end else if (out_free) begin
      snp_inj_valid <= out_load;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      snp_inj <= out_word;
    end
  end

endmodule
