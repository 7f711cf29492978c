// ============================================================================
// ssp_data_route.sv  --  Data flit steering between ring stop and banks
// ============================================================================

module ssp_data_route
  import ssp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Write data ejected by the ring stop
  input  logic                          dat_ej_valid,
  output logic                          dat_ej_ready,
  input  logic [STOP_W-1:0]             dat_ej_src,
  input  logic [TID_W-1:0]              dat_ej_tid,
  input  logic                          dat_ej_flit,
  input  logic [FLIT_W-1:0]             dat_ej_data,

  // routing table
  output logic [STOP_W-1:0]             lookup_src,
  output logic [TID_W-1:0]              lookup_tid,
  output logic                          lookup_flit,
  input  logic                          lookup_hit,
  input  logic [1:0]                    lookup_bank,
  input  logic [SLOT_W-1:0]             lookup_slot,
  output logic                          deliver,

  // Write data into the banks
  output logic [BANKS-1:0]              bank_in_valid,
  input  logic [BANKS-1:0]              bank_in_ready,
  output logic [SLOT_W-1:0]             bank_in_slot,
  output logic                          bank_in_flit,
  output logic [FLIT_W-1:0]             bank_in_data,

  // read data from the banks
  input  logic [BANKS-1:0]              bank_out_valid,
  output logic [BANKS-1:0]              bank_out_ready,
  input  logic [BANKS-1:0][STOP_W-1:0]  bank_out_dest,
  input  logic [BANKS-1:0][TID_W-1:0]   bank_out_tid,
  input  logic [BANKS-1:0]              bank_out_flit,
  input  logic [BANKS-1:0][FLIT_W-1:0]  bank_out_data,

  // read data to the ring stop
  output logic                          dat_inj_valid,
  input  logic                          dat_inj_ready,
  output logic [STOP_W-1:0]             dat_inj_dest,
  output logic [TID_W-1:0]              dat_inj_tid,
  output logic                          dat_inj_flit,
  output logic [FLIT_W-1:0]             dat_inj_data,

  output logic [BANKS-1:0]              data_now,
  output logic                          evt_unmatched
);

  logic                 flit_valid;
  logic [STOP_W-1:0]    flit_src;
  logic [TID_W-1:0]     flit_tid;
  logic                 flit_number;
  logic [FLIT_W-1:0]    flit_data;
  logic                 flit_leave;
  logic                 flit_free;

  logic                 in_valid;
  logic [1:0]           in_bank;
  logic                 in_free;

  logic [1:0]           out_pointer;
  logic [BANKS-1:0]     out_grant;
  logic                 out_free;
  logic                 out_load;
  logic [STOP_W-1:0]    out_dest;
  logic [TID_W-1:0]     out_tid;
  logic                 out_flit;
  logic [FLIT_W-1:0]    out_data;

  // ---------------------------------------------------------------- eject stage
  // The table lookup starts from this register, because a 128-entry lookup
  // does not fit behind the ring stop's eject merge in one cycle.
  assign in_free      = !in_valid || bank_in_ready[in_bank];
  assign deliver      = flit_valid && lookup_hit && in_free;
  assign flit_leave   = flit_valid && (in_free || !lookup_hit);
  assign flit_free    = !flit_valid || flit_leave;
  assign dat_ej_ready = flit_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else if (flit_free) begin
      flit_valid <= dat_ej_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_free && dat_ej_valid) begin
      flit_src    <= dat_ej_src;
      flit_tid    <= dat_ej_tid;
      flit_number <= dat_ej_flit;
      flit_data   <= dat_ej_data;
    end
  end

  // ---------------------------------------------------------------- table lookup
  assign lookup_src  = flit_src;
  assign lookup_tid  = flit_tid;
  assign lookup_flit = flit_number;

  // A flit with no open Write in the table is dropped and counted.
  assign evt_unmatched = flit_valid && !lookup_hit;

  // ---------------------------------------------------------------- bank stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (in_free) begin
      in_valid <= deliver;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      in_bank      <= lookup_bank;
      bank_in_slot <= lookup_slot;
      bank_in_flit <= flit_number;
      bank_in_data <= flit_data;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_in_valid[bank] = in_valid && (in_bank == bank[1:0]);
    end
  end

  // ---------------------------------------------------------------- inject side arbitration
  // Round robin per flit, so a bank keeps its own flit order.
  always_comb begin
    out_grant = '0;
    for (int offset = 0; offset < BANKS; offset++) begin
      if (bank_out_valid[2'(out_pointer + 2'(offset))] && (out_grant == '0)) begin
        out_grant[2'(out_pointer + 2'(offset))] = 1'b1;
      end
    end
  end

  assign out_free       = !dat_inj_valid || dat_inj_ready;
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
    out_dest = '0;
    out_tid  = '0;
    out_flit = 1'b0;
    out_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (out_grant[bank]) begin
        out_dest = bank_out_dest[bank];
        out_tid  = bank_out_tid[bank];
        out_flit = bank_out_flit[bank];
        out_data = bank_out_data[bank];
      end
    end
  end

  // ---------------------------------------------------------------- inject stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dat_inj_valid <= 1'b0;
    end else if (out_free) begin
      dat_inj_valid <= out_load;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      dat_inj_dest <= out_dest;
      dat_inj_tid  <= out_tid;
      dat_inj_flit <= out_flit;
      dat_inj_data <= out_data;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      data_now[bank] = bank_in_valid[bank];
    end
  end

endmodule
