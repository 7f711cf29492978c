// ============================================================================
// ssp_llc_port.sv  --  LLC array port arbitration and data ordering
// ============================================================================

module ssp_llc_port
  import ssp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // bank side
  input  logic [BANKS-1:0]                 bank_req_valid,
  output logic [BANKS-1:0]                 bank_req_ready,
  input  logic [BANKS-1:0][LLC_REQ_W-1:0]  bank_req,
  input  logic [BANKS-1:0]                 bank_wr_valid,
  output logic [BANKS-1:0]                 bank_wr_ready,
  input  logic [BANKS-1:0][FLIT_W-1:0]     bank_wr_data,
  output logic [BANKS-1:0]                 bank_rd_valid,
  input  logic [BANKS-1:0]                 bank_rd_ready,
  output logic [FLIT_W-1:0]                bank_rd_data,

  // array side
  output logic                             llc_req_valid,
  input  logic                             llc_req_ready,
  output logic [LLC_REQ_W-1:0]             llc_req,
  output logic                             llc_wr_valid,
  input  logic                             llc_wr_ready,
  output logic [FLIT_W-1:0]                llc_wr_data,
  input  logic                             llc_rd_valid,
  output logic                             llc_rd_ready,
  input  logic [FLIT_W-1:0]                llc_rd_data,

  output logic [BANKS-1:0]                 read_now,
  output logic                             evt_unexpected_read
);

  localparam int READS_OPEN  = 16;
  localparam int WRITES_OPEN = 10;
  localparam int WRITES_LOW  = 5;

  logic [1:0]              req_pointer;
  logic [BANKS-1:0]        req_grant;
  logic [1:0]              grant_bank;
  logic                    grant_read;
  logic                    grant_write;
  logic                    req_push;
  logic [LLC_REQ_W-1:0]    req_head;
  logic [1:0]              req_head_bank;
  logic                    req_empty;
  logic                    req_full;
  logic                    req_handshake;

  logic                    read_transfer;
  logic [4:0]              reads_open;
  logic                    order_pop;
  logic [1:0]              order_head;
  logic                    order_empty;

  logic                    owner_push;
  logic                    write_transfer;
  logic                    owner_pop;
  logic [1:0]              owner_head;
  logic                    owner_empty;
  logic [3:0]              writes_open;

  logic                    wr_push;
  logic                    wr_flit;
  logic                    wr_empty;
  logic                    wr_full;
  logic                    wr_take;
  logic                    wr_taken_flit;
  logic [3:0]              writes_released;
  logic [3:0]              writes_owed;

  logic                    rd_take;
  logic                    rd_push;
  logic                    rd_flit;
  logic [FLIT_W+1:0]       rd_head;
  logic                    rd_empty;
  logic                    rd_full;
  logic                    rd_pop;

  // ---------------------------------------------------------------- held requests
  // A bank's request register holds one request, and the bank alternates
  // Reads and Writes in it. A request that is not granted at once moves into
  // the bank's held register once that is free, so that the bank loads its
  // next one. A Read at the read limit then does not hide the Write behind
  // it, nor a Write at the open-write limit the Read behind it, and either
  // type may pass the other. This is safe because a held Write has no owner
  // place, so its flits are not taken and it cannot retire, and a Read
  // retires only after its data return. No request for the same line can
  // wait behind either.
  //
  // The held register keeps the request's type as one bit and the fields
  // below the opcode, so that it takes no register from the opcode's upper
  // bit, which the bank ties off and whose view gives it no timing arc.
  logic [BANKS-1:0]                held_valid;
  logic [BANKS-1:0][LQ_OP_LO-1:0]  held_fields;
  logic [BANKS-1:0]                held_read;
  logic [BANKS-1:0]                offer_read;
  logic [BANKS-1:0]                bank_take;
  logic [BANKS-1:0]                grant_held;
  logic [BANKS-1:0]                held_load;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_opcode
    assign offer_read[bank] = (bank_req[bank][LQ_OP_LO +: 2] == LLC_READ);
  end

  // ---------------------------------------------------------------- request arbitration
  // Round robin over the banks. A Read needs one of the 16 read places, a
  // Write one of the open-write places for its data. Each type keeps its
  // order within a bank, so the bank's register competes only with a held
  // request of the other type.
  logic [BANKS-1:0] read_waiting;
  logic [BANKS-1:0] write_waiting;
  logic [BANKS-1:0] read_eligible;
  logic [BANKS-1:0] write_eligible;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_waiting[bank]   = held_valid[bank] ? (held_read[bank] || (bank_req_valid[bank] && offer_read[bank]))
                                              : (bank_req_valid[bank] && offer_read[bank]);
      write_waiting[bank]  = held_valid[bank] ? (!held_read[bank] || (bank_req_valid[bank] && !offer_read[bank]))
                                              : (bank_req_valid[bank] && !offer_read[bank]);
      read_eligible[bank]  = read_waiting[bank] && (reads_open < 5'(READS_OPEN));
      write_eligible[bank] = write_waiting[bank] && (writes_open < 4'(WRITES_OPEN));
    end
  end

  // The array returns a Read only after every earlier Write's data, so a
  // Write granted early holds up every Read behind it. Reads go first while
  // at least WRITES_LOW Writes owe data to the array, which keeps the write
  // port fed, and Writes go first below that. Either type is granted when
  // no bank has an eligible request of the preferred type.
  logic             prefer_write;
  logic             choose_write;
  logic [BANKS-1:0] req_candidate;

  assign prefer_write  = (writes_owed < 4'(WRITES_LOW));
  assign choose_write  = (write_eligible != '0) && (prefer_write || (read_eligible == '0));
  assign req_candidate = choose_write ? write_eligible : read_eligible;

  always_comb begin
    req_grant = '0;
    for (int offset = 0; offset < BANKS; offset++) begin
      if (req_candidate[2'(req_pointer + 2'(offset))] && (req_grant == '0)) begin
        req_grant[2'(req_pointer + 2'(offset))] = 1'b1;
      end
    end
  end

  always_comb begin
    grant_bank = 2'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (req_grant[bank]) begin
        grant_bank = bank[1:0];
      end
    end
  end

  assign req_push    = (req_grant != '0) && !req_full;
  assign grant_read  = req_push && !choose_write;
  assign grant_write = req_push && choose_write;

  // ---------------------------------------------------------------- held register loads
  // A granted bank gives its held request when that has the chosen type and
  // its register's request otherwise. Either way the bank's register is
  // free at the edge, as it is whenever the held register is empty. The
  // ready is 0 in reset, as is every ready that the top drives into a bank.
  logic [LLC_REQ_W-1:0] grant_req;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_take[bank]  = req_push && req_grant[bank];
      grant_held[bank] = held_valid[bank] && (held_read[bank] != choose_write);
      held_load[bank]  = bank_req_valid[bank] && bank_req_ready[bank] && !(bank_take[bank] && !grant_held[bank]);
    end
  end

  assign bank_req_ready = {BANKS{rst_n}} & (~held_valid | bank_take);
  assign grant_req      = grant_held[grant_bank]
                        ? {(held_read[grant_bank] ? LLC_READ : LLC_WRITE), held_fields[grant_bank]}
                        : bank_req[grant_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= (held_valid & ~(bank_take & grant_held)) | held_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (held_load[bank]) begin
        held_fields[bank] <= bank_req[bank][LQ_OP_LO-1:0];
        held_read[bank]   <= offer_read[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pointer <= 2'd0;
    end else if (req_push) begin
      req_pointer <= grant_bank + 2'd1;
    end
  end

  // ---------------------------------------------------------------- request port
  // FIFO occupancy counts are not needed here.
  // verilator lint_off PINCONNECTEMPTY
  ssp_fifo #(
    .WIDTH (LLC_REQ_W + 2),
    .DEPTH (2)
  ) u_request_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (req_push),
    .push_data ({grant_bank, grant_req}),
    .pop       (req_handshake),
    .head      ({req_head_bank, req_head}),
    .empty     (req_empty),
    .full      (req_full),
    .count     ()
  );

  assign llc_req_valid = rst_n && !req_empty;
  assign llc_req       = req_head;
  assign req_handshake = llc_req_valid && llc_req_ready;
  assign write_transfer = req_handshake && (req_head[LQ_OP_LO +: 2] != LLC_READ);
  assign read_transfer  = req_handshake && (req_head[LQ_OP_LO +: 2] == LLC_READ);

  // ---------------------------------------------------------------- read return order
  // Reads count against the limit from the grant, but enter the return order
  // only when their request transfers. A flit taken at the edge of that
  // transfer is judged without the Read, since the array cannot owe it yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_open <= 5'd0;
    end else begin
      reads_open <= reads_open + (grant_read ? 5'd1 : 5'd0) - (order_pop ? 5'd1 : 5'd0);
    end
  end

  ssp_fifo #(
    .WIDTH (2),
    .DEPTH (READS_OPEN)
  ) u_order_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_transfer),
    .push_data (req_head_bank),
    .pop       (order_pop),
    .head      (order_head),
    .empty     (order_empty),
    .full      (),
    .count     ()
  );

  // ---------------------------------------------------------------- Write data owner order
  // The owner is recorded at the grant. The bank fetches its flits once the
  // port has taken the request, into the held register or at the grant, so
  // they are fetched while the request waits. The queue keeps request order,
  // and the release count below keeps each flit behind its request.
  assign owner_push = grant_write;

  ssp_fifo #(
    .WIDTH (2),
    .DEPTH (WRITES_OPEN)
  ) u_owner_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (owner_push),
    .push_data (grant_bank),
    .pop       (owner_pop),
    .head      (owner_head),
    .empty     (owner_empty),
    .full      (),
    .count     ()
  );

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_wr_ready[bank] = !owner_empty && !wr_full && (owner_head == bank[1:0]);
    end
  end

  assign wr_push   = !owner_empty && !wr_full && bank_wr_valid[owner_head];
  assign owner_pop = wr_push && wr_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_flit     <= 1'b0;
      writes_open <= 4'd0;
    end else begin
      if (wr_push) begin
        wr_flit <= ~wr_flit;
      end
      writes_open <= writes_open + (grant_write ? 4'd1 : 4'd0) - (owner_pop ? 4'd1 : 4'd0);
    end
  end

  // ---------------------------------------------------------------- Write data port
  ssp_fifo #(
    .WIDTH (FLIT_W),
    .DEPTH (2)
  ) u_write_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (wr_push),
    .push_data (bank_wr_data[owner_head]),
    .pop       (wr_take),
    .head      (llc_wr_data),
    .empty     (wr_empty),
    .full      (wr_full),
    .count     ()
  );

  // Writes whose request has transferred (released) or been granted (owed)
  // and whose flit 1 the array has not taken yet. Flits leave in pairs and
  // in order, so a toggle on the take side gives the flit number at the
  // head. At most eleven each: ten open Writes and one whose flits wait in
  // the write queue.
  assign wr_take = llc_wr_valid && llc_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_taken_flit   <= 1'b0;
      writes_released <= 4'd0;
      writes_owed     <= 4'd0;
    end else begin
      if (wr_take) begin
        wr_taken_flit <= ~wr_taken_flit;
      end
      writes_released <= writes_released + (write_transfer ? 4'd1 : 4'd0)
                                         - ((wr_take && wr_taken_flit) ? 4'd1 : 4'd0);
      writes_owed     <= writes_owed + (grant_write ? 4'd1 : 4'd0)
                                     - ((wr_take && wr_taken_flit) ? 4'd1 : 4'd0);
    end
  end

  assign llc_wr_valid = rst_n && !wr_empty && (writes_released != 4'd0);

  // ---------------------------------------------------------------- read data port
  assign llc_rd_ready = rst_n && !rd_full;
  assign rd_take      = llc_rd_valid && llc_rd_ready;
  assign rd_push      = rd_take && !order_empty;
  assign order_pop    = rd_push && rd_flit;

  // A flit with no read outstanding is dropped and counted.
  assign evt_unexpected_read = rd_take && order_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_flit <= 1'b0;
    end else if (rd_push) begin
      rd_flit <= ~rd_flit;
    end
  end

  ssp_fifo #(
    .WIDTH (FLIT_W + 2),
    .DEPTH (2)
  ) u_read_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rd_push),
    .push_data ({order_head, llc_rd_data}),
    .pop       (rd_pop),
    .head      (rd_head),
    .empty     (rd_empty),
    .full      (rd_full),
    .count     ()
  );

  assign bank_rd_data = rd_head[FLIT_W-1:0];
  assign rd_pop       = !rd_empty && bank_rd_ready[rd_head[FLIT_W +: 2]];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_rd_valid[bank] = !rd_empty && (rd_head[FLIT_W +: 2] == bank[1:0]);
      read_now[bank]      = bank_rd_valid[bank];
    end
  end

endmodule
