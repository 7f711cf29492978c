// ============================================================================
// ssp_clocking.sv  --  Divided clocks, axi_phase and reset synchronizers
// ============================================================================

module ssp_clocking #(
  parameter int PARTITIONS = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_axi_n,
  input  logic scan_en,
  input  logic scan_mode,
  output logic aclk,
  output logic sclk,
  output logic aclk_phase,
  output logic axi_phase,
  output logic core_rst_n,
  output logic [PARTITIONS-1:0] partition_rst_n,
  output logic axi_rst_n,
  output logic sensor_rst_n
);

  logic       power_on_n;
  logic       divider_rst_n;
  logic [2:0] divide_count;
  logic       sclk_enable;
  logic       axi_phase_n_q;

  // ---------------------------------------------------------------- core and divider resets
  // The dividers stop only while both resets are asserted, so aclk, sclk and
  // axi_phase keep running through a reset of either domain alone.
  assign power_on_n = rst_n | rst_axi_n;

  ssp_reset_sync u_divider_reset_sync (
    .clk       (clk),
    .rst_in_n  (power_on_n),
    .scan_mode (scan_mode),
    .rst_out_n (divider_rst_n)
  );

  // The top's own registers and each partition get an output of their own,
  // so that no partition's reset passes the top's reset tree.
  ssp_reset_sync #(.OUTPUTS(PARTITIONS + 1)) u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n ({partition_rst_n, core_rst_n})
  );

  // ---------------------------------------------------------------- divider
  always_ff @(posedge clk) begin
    if (!divider_rst_n) begin
      divide_count <= 3'd0;
    end else begin
      divide_count <= divide_count + 3'd1;
    end
  end

  // An odd count ends on a rising aclk edge, and the count of 7 also ends
  // on a rising sclk edge.
  assign aclk_phase  = divide_count[0];
  assign sclk_enable = &divide_count;

  // ---------------------------------------------------------------- axi_phase
  // The pin has a flop of its own holding the complement of count bit 0, so the
  // library flop's inverting output drives the pin. keep goes on the flop, since
  // a kept net would leave an unloaded inverter on the pin.
  (* keep *) always_ff @(posedge clk) begin
    if (!divider_rst_n) begin
      axi_phase_n_q <= 1'b1;
    end else begin
      axi_phase_n_q <= divide_count[0];
    end
  end

  assign axi_phase = ~axi_phase_n_q;

  // ---------------------------------------------------------------- clock gates
  ssp_clock_gate u_aclk_gate (
    .clk         (clk),
    .enable      (aclk_phase),
    .test_enable (scan_en),
    .gated_clk   (aclk)
  );

  ssp_clock_gate u_sclk_gate (
    .clk         (clk),
    .enable      (sclk_enable),
    .test_enable (scan_en),
    .gated_clk   (sclk)
  );

  // ---------------------------------------------------------------- divided-domain resets
  // Each divided domain releases on its own clock, so its flops see at least
  // one edge with reset asserted after the dividers start at power-up.
  ssp_reset_sync u_axi_reset_sync (
    .clk       (aclk),
    .rst_in_n  (rst_axi_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_rst_n)
  );

  ssp_reset_sync u_sensor_reset_sync (
    .clk       (sclk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (sensor_rst_n)
  );

endmodule
