// ============================================================================
// ssp_dispatch.sv  --  Request dispatch to the banks with hold registers
// ============================================================================

module ssp_dispatch
  import ssp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // request lanes
  input  logic                              lane_cw_valid,
  input  logic [RW_W-1:0]                   lane_cw_req,
  input  logic [1:0]                        lane_cw_bank,
  input  logic                              lane_ccw_valid,
  input  logic [RW_W-1:0]                   lane_ccw_req,
  input  logic [1:0]                        lane_ccw_bank,

  // bank inputs
  output logic [BANKS-1:0]                  bank_req_valid,
  output logic [BANKS-1:0][RW_W-1:0]        bank_req,

  // dispatch record, in age order
  output logic                              record_held_valid,
  output logic [1:0]                        record_held_bank,
  output logic [1:0][1:0]                   record_outcome,
  output logic [1:0][1:0]                   record_bank,
  output logic [1:0][STOP_W-1:0]            record_src,
  output logic [1:0][TID_W-1:0]             record_tid,

  // wake terms and events
  output logic [BANKS-1:0]                  lane_request,
  output logic [BANKS-1:0]                  held_request,
  output logic                              evt_dispatch_retry,
  output logic [1:0]                        evt_reserved_opcode
);

  localparam logic [1:0] OUT_NONE  = 2'd0;
  localparam logic [1:0] OUT_ENTER = 2'd1;
  localparam logic [1:0] OUT_HOLD  = 2'd2;
  localparam logic [1:0] OUT_RETRY = 2'd3;

  logic [BANKS-1:0]           held_valid;
  logic [BANKS-1:0][RW_W-1:0] held_req;
  logic [BANKS-1:0]           hold_load;
  logic [BANKS-1:0]           hold_from_cw;
  logic                       ccw_first;

  logic                       same_bank;
  logic [1:0]                 cw_outcome;
  logic [1:0]                 ccw_outcome;
  logic [BANKS-1:0]           cw_enter;
  logic [BANKS-1:0]           ccw_enter;

  // ---------------------------------------------------------------- lane priority
  // Priority alternates between the lanes in every cycle in which both hold a request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ccw_first <= 1'b0;
    end else if (lane_cw_valid && lane_ccw_valid) begin
      ccw_first <= ~ccw_first;
    end
  end

  // ---------------------------------------------------------------- outcome per lane
  // A held request always enters its bank. The first lane request for a bank
  // enters it or, behind a held request, takes the hold register. The second
  // lane request for the same bank takes the hold register or is retried.
  assign same_bank = lane_cw_valid && lane_ccw_valid && (lane_cw_bank == lane_ccw_bank);

  always_comb begin
    cw_outcome = OUT_NONE;
    if (lane_cw_valid) begin
      if (same_bank && ccw_first) begin
        cw_outcome = held_valid[lane_cw_bank] ? OUT_RETRY : OUT_HOLD;
      end else begin
        cw_outcome = held_valid[lane_cw_bank] ? OUT_HOLD : OUT_ENTER;
      end
    end
  end

  always_comb begin
    ccw_outcome = OUT_NONE;
    if (lane_ccw_valid) begin
      if (same_bank && !ccw_first) begin
        ccw_outcome = held_valid[lane_ccw_bank] ? OUT_RETRY : OUT_HOLD;
      end else begin
        ccw_outcome = held_valid[lane_ccw_bank] ? OUT_HOLD : OUT_ENTER;
      end
    end
  end

  // ---------------------------------------------------------------- bank inputs
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      cw_enter[bank]     = (cw_outcome == OUT_ENTER) && (lane_cw_bank == bank[1:0]);
      ccw_enter[bank]    = (ccw_outcome == OUT_ENTER) && (lane_ccw_bank == bank[1:0]);
      hold_from_cw[bank] = (cw_outcome == OUT_HOLD) && (lane_cw_bank == bank[1:0]);
      hold_load[bank]    = hold_from_cw[bank] ||
                           ((ccw_outcome == OUT_HOLD) && (lane_ccw_bank == bank[1:0]));
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_req_valid[bank] = held_valid[bank] || cw_enter[bank] || ccw_enter[bank];
      if (cw_enter[bank]) begin
        bank_req[bank] = lane_cw_req;
      end else if (ccw_enter[bank]) begin
        bank_req[bank] = lane_ccw_req;
      end else begin
        bank_req[bank] = held_req[bank];
      end
    end
  end

  // ---------------------------------------------------------------- hold registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= hold_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (hold_load[bank]) begin
        held_req[bank] <= hold_from_cw[bank] ? lane_cw_req : lane_ccw_req;
      end
    end
  end

  // ---------------------------------------------------------------- dispatch record
  always_comb begin
    record_held_valid = 1'b0;
    record_held_bank  = 2'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (held_valid[bank]) begin
        record_held_valid = 1'b1;
        record_held_bank  = bank[1:0];
      end
    end
  end

  // lane requests in priority order
  always_comb begin
    if (ccw_first) begin
      record_outcome = {cw_outcome, ccw_outcome};
      record_bank    = {lane_cw_bank, lane_ccw_bank};
      record_src     = {lane_cw_req[RW_SRC_LO +: STOP_W], lane_ccw_req[RW_SRC_LO +: STOP_W]};
      record_tid     = {lane_cw_req[RW_TID_LO +: TID_W], lane_ccw_req[RW_TID_LO +: TID_W]};
    end else begin
      record_outcome = {ccw_outcome, cw_outcome};
      record_bank    = {lane_ccw_bank, lane_cw_bank};
      record_src     = {lane_ccw_req[RW_SRC_LO +: STOP_W], lane_cw_req[RW_SRC_LO +: STOP_W]};
      record_tid     = {lane_ccw_req[RW_TID_LO +: TID_W], lane_cw_req[RW_TID_LO +: TID_W]};
    end
  end

  // ---------------------------------------------------------------- wake terms
  // A bank is woken for every lane request that names it, whatever its
  // outcome, so the term needs only the lane registers.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_request[bank] = (lane_cw_valid && (lane_cw_bank == bank[1:0])) ||
                           (lane_ccw_valid && (lane_ccw_bank == bank[1:0]));
    end
  end

  assign held_request = held_valid;

  // ---------------------------------------------------------------- events
  assign evt_dispatch_retry     = (cw_outcome == OUT_RETRY) || (ccw_outcome == OUT_RETRY);
  assign evt_reserved_opcode[0] = lane_cw_valid && lane_cw_req[RW_OP_LO + 1];
  assign evt_reserved_opcode[1] = lane_ccw_valid && lane_ccw_req[RW_OP_LO + 1];

endmodule
