// ============================================================================
// ssp_inject_queues.sv  --  Inject queues steered by shortest path
// ============================================================================

/* verilator lint_off PINCONNECTEMPTY */

module ssp_inject_queues #(
  parameter int WIDTH = 39,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [2:0]       stop_id,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [2:0]       in_dest,
  input  logic [WIDTH-1:0] in_data,

  input  logic             pop_cw,
  output logic             waiting_cw,
  output logic [WIDTH-1:0] head_cw,
  input  logic             pop_ccw,
  output logic             waiting_ccw,
  output logic [WIDTH-1:0] head_ccw,

  output logic             busy
);


  logic clockwise;
  logic empty_cw;
  logic empty_ccw;
  logic full_cw;
  logic full_ccw;

  ssp_route_choice u_route (
    .stop_id   (stop_id),
    .dest      (in_dest),
    .clockwise (clockwise)
  );

  // Ready is taken from both queues so that it never waits on the destination.
  // It stays low while the stop is disabled, because the stop number may then
  // be in change and would steer a flit away from the others of its stream.
  assign in_ready = enable && !full_cw && !full_ccw;

  ssp_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue_cw (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (in_valid && in_ready && clockwise),
    .push_data (in_data),
    .pop       (pop_cw),
    .head      (head_cw),
    .empty     (empty_cw),
    .full      (full_cw),
    .count     ()
  );

  ssp_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue_ccw (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (in_valid && in_ready && !clockwise),
    .push_data (in_data),
    .pop       (pop_ccw),
    .head      (head_ccw),
    .empty     (empty_ccw),
    .full      (full_ccw),
    .count     ()
  );

  assign waiting_cw  = !empty_cw;
  assign waiting_ccw = !empty_ccw;
  assign busy        = !empty_cw || !empty_ccw;

endmodule
