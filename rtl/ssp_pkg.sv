// ============================================================================
// ssp_pkg.sv  --  Slot, message and port field definitions
// ============================================================================

package ssp_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int STOPS       = 8;
  localparam int BANKS       = 4;
  localparam int LINE_W      = 34;
  localparam int TID_W       = 4;
  localparam int STOP_W      = 3;
  localparam int SLOTS       = 32;
  localparam int SLOT_W      = 5;
  localparam int FLIT_W      = 256;
  localparam int SETS        = 512;
  localparam int WAYS        = 16;

  // ---------------------------------------------------------------- ring widths
  localparam int REQ_W       = 72;
  localparam int SNP_W       = 48;
  localparam int ACK_W       = 16;
  localparam int DAT_W       = 272;

  // ---------------------------------------------------------------- common header
  localparam int H_VALID     = 0;
  localparam int H_DEST_LO   = 1;
  localparam int H_RSV_VALID = 4;
  localparam int H_RSV_LO    = 5;

  // ---------------------------------------------------------------- request slot
  localparam int RQ_OP_LO    = 8;
  localparam int RQ_SRC_LO   = 10;
  localparam int RQ_TID_LO   = 13;
  localparam int RQ_LINE_LO  = 17;

  // ---------------------------------------------------------------- snoop slot
  localparam int SN_LINE_LO  = 8;
  localparam int SN_TGT_LO   = 42;
  localparam int SN_TYPE_LO  = 45;
  localparam int SN_BOUNCED  = 47;

  // ---------------------------------------------------------------- acknowledge slot
  localparam int AK_KIND_LO  = 8;
  localparam int AK_TID_LO   = 10;

  // ---------------------------------------------------------------- data slot
  localparam int DT_FLIT     = 8;
  localparam int DT_TID_LO   = 9;
  localparam int DT_SRC_LO   = 13;
  localparam int DT_DATA_LO  = 16;

  // ---------------------------------------------------------------- codes
  localparam logic [1:0] OP_READ    = 2'd0;
  localparam logic [1:0] OP_WRITE   = 2'd1;

  localparam logic [1:0] ACK_ACCEPT = 2'd0;
  localparam logic [1:0] ACK_RETRY  = 2'd1;
  localparam logic [1:0] ACK_DONE   = 2'd2;

  localparam logic [1:0] LLC_READ   = 2'd0;
  localparam logic [1:0] LLC_WRITE  = 2'd1;

  // ---------------------------------------------------------------- request word
  // {opcode[42:41], src[40:38], tid[37:34], line[33:0]}
  localparam int RW_W        = 43;
  localparam int RW_LINE_LO  = 0;
  localparam int RW_TID_LO   = 34;
  localparam int RW_SRC_LO   = 38;
  localparam int RW_OP_LO    = 41;

  // ---------------------------------------------------------------- snoop word
  // {type[38:37], target[36:34], line[33:0]}
  localparam int SW_W        = 39;
  localparam int SW_LINE_LO  = 0;
  localparam int SW_TGT_LO   = 34;
  localparam int SW_TYPE_LO  = 37;

  // ---------------------------------------------------------------- LLC request
  // {opcode[39:38], line[37:4], way[3:0]}
  localparam int LLC_REQ_W   = 40;
  localparam int LQ_WAY_LO   = 0;
  localparam int LQ_LINE_LO  = 4;
  localparam int LQ_OP_LO    = 38;

  // ---------------------------------------------------------------- victim word
  localparam int VS_W        = 34;
  localparam int VS_PLRU_LO  = 0;
  localparam int VS_BUSY_LO  = 15;
  localparam int VS_PAR_LO   = 31;

  // ---------------------------------------------------------------- bank hash
  // XOR fold of the line address in 2-bit groups
  function automatic logic [1:0] bank_of(input logic [LINE_W-1:0] line);
    logic [1:0] fold;
    fold = 2'b00;
    for (int group = 0; group < LINE_W / 2; group++) begin
      fold = fold ^ line[2*group +: 2];
    end
    return fold;
  endfunction

endpackage
