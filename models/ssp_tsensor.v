// ============================================================================
// ssp_tsensor.v  --  Behavioural model of the thermal sensor
// ============================================================================

// The code follows the bench's temperature code, offset by TRIM as a signed
// step (-8 to +7) and limited to the 10-bit range. It is 0 while EN is low.
module ssp_tsensor (
  input  logic       CLK,
  input  logic       EN,
  input  logic [3:0] TRIM,
  output logic [9:0] CODE
);

  logic signed [11:0] trimmed;

  assign trimmed = $signed({2'b00, ssp_tb_pkg::tsensor_temp_code}) + 12'($signed(TRIM));

  initial begin
    CODE = 10'd0;
  end

  always @(posedge CLK) begin
    if (!EN) begin
      CODE <= 10'd0;
    end else if (trimmed < 0) begin
      CODE <= 10'd0;
    end else if (trimmed > 12'sd1023) begin
      CODE <= 10'd1023;
    end else begin
      CODE <= trimmed[9:0];
    end
  end

endmodule
