// ============================================================================
// ssp_axi_regs.sv  --  AXI4-Lite slave and register file
// ============================================================================

module ssp_axi_regs
  import ssp_pkg::*;
(
  input  logic               aclk,
  input  logic               rst_n,

  // AXI4-Lite
  // Every register field lies in byte 0 and the byte offset is ignored, so
  // some address, data and strobe bits are never read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic               axi_awvalid,
  output logic               axi_awready,
  input  logic [11:0]        axi_awaddr,
  input  logic               axi_wvalid,
  output logic               axi_wready,
  input  logic [31:0]        axi_wdata,
  input  logic [3:0]         axi_wstrb,
  output logic               axi_bvalid,
  input  logic               axi_bready,
  output logic [1:0]         axi_bresp,
  input  logic               axi_arvalid,
  output logic               axi_arready,
  input  logic [11:0]        axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic               axi_rvalid,
  input  logic               axi_rready,
  output logic [31:0]        axi_rdata,
  output logic [1:0]         axi_rresp,

  // configuration
  output logic               cfg_enable,
  output logic [STOP_W-1:0]  cfg_stop_id,
  output logic [7:0]         cfg_starve_count,
  output logic               sensor_enable,
  output logic [3:0]         sensor_trim,
  output logic [4:0]         counter_clear,

  // status
  input  logic [BANKS-1:0]   bank_clearing,
  input  logic               ack_queue_empty,
  input  logic [9:0]         sensor_code,
  input  logic [31:0]        count_accept,
  input  logic [31:0]        count_retry,
  input  logic [31:0]        count_parity,
  input  logic [31:0]        count_protocol,
  input  logic [31:0]        count_reservation
);

  // ---------------------------------------------------------------- register map
  localparam logic [9:0] WORD_ID              = 10'h000;
  localparam logic [9:0] WORD_CONTROL         = 10'h001;
  localparam logic [9:0] WORD_STARVE          = 10'h002;
  localparam logic [9:0] WORD_SENSOR_CTRL     = 10'h003;
  localparam logic [9:0] WORD_SENSOR_CODE     = 10'h004;
  localparam logic [9:0] WORD_STATUS          = 10'h005;
  localparam logic [9:0] WORD_ACCEPTS         = 10'h008;
  localparam logic [9:0] WORD_RETRIES         = 10'h009;
  localparam logic [9:0] WORD_PARITY_ERRORS   = 10'h00A;
  localparam logic [9:0] WORD_PROTOCOL_ERRORS = 10'h00B;
  localparam logic [9:0] WORD_RESERVATIONS    = 10'h00C;

  localparam logic [31:0] ID_VALUE      = 32'h5353_5001;
  localparam logic [7:0]  STARVE_RESET  = 8'd16;
  localparam logic [1:0]  RESP_OKAY     = 2'b00;
  localparam logic [1:0]  RESP_SLVERR   = 2'b10;

  logic        write_ready_q;
  logic        write_fire;
  logic [9:0]  write_word;
  logic        write_mapped;
  logic        bvalid_q;
  logic [1:0]  bresp_q;

  logic        read_ready_q;
  logic        read_fire;
  logic [9:0]  read_word;
  logic        read_mapped;
  logic [31:0] read_value;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  // ---------------------------------------------------------------- address decode
  function automatic logic mapped(input logic [9:0] word);
    case (word)
      WORD_ID, WORD_CONTROL, WORD_STARVE, WORD_SENSOR_CTRL, WORD_SENSOR_CODE,
      WORD_STATUS, WORD_ACCEPTS, WORD_RETRIES, WORD_PARITY_ERRORS,
      WORD_PROTOCOL_ERRORS, WORD_RESERVATIONS: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  endfunction

  assign write_word   = axi_awaddr[11:2];
  assign read_word    = axi_araddr[11:2];
  assign write_mapped = mapped(write_word);
  assign read_mapped  = mapped(read_word);

  // ---------------------------------------------------------------- write channel
  // AW and W are taken together, one cycle after both are seen valid, and the
  // next write waits for the B handshake.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      bvalid_q      <= 1'b0;
      bresp_q       <= RESP_OKAY;
    end else begin
      write_ready_q <= axi_awvalid && axi_wvalid && !write_ready_q && !bvalid_q;
      if (write_fire) begin
        bvalid_q <= 1'b1;
        bresp_q  <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign write_fire  = write_ready_q && axi_awvalid && axi_wvalid;
  assign axi_awready = rst_n && write_ready_q;
  assign axi_wready  = rst_n && write_ready_q;
  assign axi_bvalid  = rst_n && bvalid_q;
  assign axi_bresp   = bresp_q;

  // ---------------------------------------------------------------- writable registers
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      cfg_enable       <= 1'b0;
      cfg_stop_id      <= '0;
      cfg_starve_count <= STARVE_RESET;
      sensor_enable    <= 1'b0;
      sensor_trim      <= 4'd0;
    end else if (write_fire && axi_wstrb[0]) begin
      case (write_word)
        WORD_CONTROL: begin
          cfg_enable  <= axi_wdata[0];
          cfg_stop_id <= axi_wdata[6:4];
        end
        WORD_STARVE: begin
          cfg_starve_count <= axi_wdata[7:0];
        end
        WORD_SENSOR_CTRL: begin
          sensor_enable <= axi_wdata[0];
          sensor_trim   <= axi_wdata[7:4];
        end
        default: begin
        end
      endcase
    end
  end

  // Any write to a counter clears it, whatever its strobes.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      counter_clear <= '0;
    end else begin
      counter_clear[0] <= write_fire && (write_word == WORD_ACCEPTS);
      counter_clear[1] <= write_fire && (write_word == WORD_RETRIES);
      counter_clear[2] <= write_fire && (write_word == WORD_PARITY_ERRORS);
      counter_clear[3] <= write_fire && (write_word == WORD_PROTOCOL_ERRORS);
      counter_clear[4] <= write_fire && (write_word == WORD_RESERVATIONS);
    end
  end

  // ---------------------------------------------------------------- read channel
  always_comb begin
    case (read_word)
      WORD_ID:              read_value = ID_VALUE;
      WORD_CONTROL:         read_value = {25'd0, cfg_stop_id, 3'd0, cfg_enable};
      WORD_STARVE:          read_value = {24'd0, cfg_starve_count};
      WORD_SENSOR_CTRL:     read_value = {24'd0, sensor_trim, 3'd0, sensor_enable};
      WORD_SENSOR_CODE:     read_value = {22'd0, sensor_code};
      WORD_STATUS:          read_value = {23'd0, ack_queue_empty, 4'd0, bank_clearing};
      WORD_ACCEPTS:         read_value = count_accept;
      WORD_RETRIES:         read_value = count_retry;
      WORD_PARITY_ERRORS:   read_value = count_parity;
      WORD_PROTOCOL_ERRORS: read_value = count_protocol;
      WORD_RESERVATIONS:    read_value = count_reservation;
      default:              read_value = 32'd0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      read_ready_q <= 1'b0;
      rvalid_q     <= 1'b0;
      rresp_q      <= RESP_OKAY;
    end else begin
      read_ready_q <= axi_arvalid && !read_ready_q && !rvalid_q;
      if (read_fire) begin
        rvalid_q <= 1'b1;
        rresp_q  <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // The read value is sampled at the same edge as a write, so a read and a
  // write of one register in one cycle return the value before the write.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      rdata_q <= 32'd0;
    end else if (read_fire) begin
      rdata_q <= read_value;
    end
  end

  assign read_fire   = read_ready_q && axi_arvalid;
  assign axi_arready = rst_n && read_ready_q;
  assign axi_rvalid  = rst_n && rvalid_q;
  assign axi_rresp   = rresp_q;
  assign axi_rdata   = rdata_q;

endmodule
