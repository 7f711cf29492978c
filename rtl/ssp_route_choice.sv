// ============================================================================
// ssp_route_choice.sv  --  Shortest ring direction to a stop
// ============================================================================

module ssp_route_choice (
  input  logic [2:0] stop_id,
  input  logic [2:0] dest,
  output logic       clockwise
);

  logic [2:0] hops;

  // clockwise hops modulo eight, a tie of four goes clockwise
  assign hops      = dest - stop_id;
  assign clockwise = !(hops[2] && (hops[1] || hops[0]));

endmodule
