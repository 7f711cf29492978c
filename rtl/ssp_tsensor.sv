// ============================================================================
// ssp_tsensor.sv  --  Thermal sensor port stub (black box)
// ============================================================================

// The sensor is a hard macro. This stub gives synthesis its ports only, and
// the layout, timing and behaviour come from its LEF, Liberty and model.
(* blackbox *)
module ssp_tsensor (
  input  logic       CLK,
  input  logic       EN,
  input  logic [3:0] TRIM,
  output logic [9:0] CODE
);
endmodule
