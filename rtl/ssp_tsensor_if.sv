// ============================================================================
// ssp_tsensor_if.sv  --  Thermal sensor control and code capture
// ============================================================================

module ssp_tsensor_if (
  input  logic       sclk,
  input  logic       rst_n,

  input  logic       sensor_enable,
  input  logic [3:0] sensor_trim,
  output logic [9:0] sensor_code,

  output logic       tsensor_en,
  output logic [3:0] tsensor_trim,
  input  logic [9:0] tsensor_code
);

  logic enable_q;

  // ---------------------------------------------------------------- sensor inputs
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      enable_q     <= 1'b0;
      tsensor_trim <= 4'd0;
    end else begin
      enable_q     <= sensor_enable;
      tsensor_trim <= sensor_trim;
    end
  end

  assign tsensor_en = enable_q;

  // ---------------------------------------------------------------- code capture
  // The sensor's code is valid 1.8 ns after its edge, so it is captured at the
  // next sclk edge. It reads 0 while the sensor is disabled.
  always_ff @(posedge sclk) begin
    if (!rst_n) begin
      sensor_code <= 10'd0;
    end else begin
      sensor_code <= tsensor_code;
    end
  end

endmodule
