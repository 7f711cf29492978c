// ============================================================================
// ssp_stall_probe.sv  --  Stall causes of the slice's internal data streams
// ============================================================================

`timescale 1ns/1ps

// The probe reads signals inside the design. Sign-off keeps the bench to the
// ports, so this file is not among the bench's files in the design
// description. tb/workload_seeds.sh builds it in, and the bench's stall table
// then fills the rows of the streams between the ring stop and the top.

module ssp_stall_probe;

  import ssp_tb_pkg::*;

  // ==========================================================================
  // Design signals, by hierarchical name
  // ==========================================================================
  // ring stop to top, write data, index 0 clockwise
  wire [1:0]      eject_valid     = ssp_tb.dut.dat_ej_valid;
  wire [1:0]      eject_ready     = ssp_tb.dut.dat_ej_ready;
  wire [1:0]      lookup_valid    = ssp_tb.dut.u_data_route.head_valid;
  wire [1:0][1:0] lookup_bank     = ssp_tb.dut.lookup_bank;
  wire [3:0]      bank_held       = ssp_tb.dut.u_data_route.bank_in_valid & ~ssp_tb.dut.dat_in_ready;

  // top to ring stop, read data, index 0 clockwise
  wire [1:0]      inject_valid    = ssp_tb.dut.dat_inj_valid;
  wire [1:0]      inject_ready    = ssp_tb.dut.dat_inj_ready;
  wire [2:0]      queue_cw        = ssp_tb.dut.u_ring_stop.u_dat_inject_cw.count;
  wire [2:0]      queue_ccw       = ssp_tb.dut.u_ring_stop.u_dat_inject_ccw.count;
  localparam int  QUEUE_DEPTH     = 4;

  // array read data taken by the slice
  wire            array_read      = ssp_tb.dut.llc_rd_valid && ssp_tb.dut.llc_rd_ready;

  // line-buffer ports: a core flit waits while array read data writes, and a
  // read flit for the ring waits while the read port serves an array write
  wire [3:0]  write_port_wait   = {ssp_tb.dut.u_bank3.u_buffer.read_flit_valid && !ssp_tb.dut.u_bank3.u_buffer.core_empty,
                                   ssp_tb.dut.u_bank2.u_buffer.read_flit_valid && !ssp_tb.dut.u_bank2.u_buffer.core_empty,
                                   ssp_tb.dut.u_bank1.u_buffer.read_flit_valid && !ssp_tb.dut.u_bank1.u_buffer.core_empty,
                                   ssp_tb.dut.u_bank0.u_buffer.read_flit_valid && !ssp_tb.dut.u_bank0.u_buffer.core_empty};
  wire [3:0]  read_port_wait    = {ssp_tb.dut.u_bank3.u_buffer.want_send && ssp_tb.dut.u_bank3.u_buffer.grant_write,
                                   ssp_tb.dut.u_bank2.u_buffer.want_send && ssp_tb.dut.u_bank2.u_buffer.grant_write,
                                   ssp_tb.dut.u_bank1.u_buffer.want_send && ssp_tb.dut.u_bank1.u_buffer.grant_write,
                                   ssp_tb.dut.u_bank0.u_buffer.want_send && ssp_tb.dut.u_bank0.u_buffer.grant_write};

  // a bank's decision of a request while its pending table has no free
  // entry, so that the request is retried (specification, section 2.3)
  wire [3:0]  table_full_decision = {ssp_tb.dut.u_bank3.u_decision.s4_valid && !ssp_tb.dut.u_bank3.u_decision.entry_ok,
                                     ssp_tb.dut.u_bank2.u_decision.s4_valid && !ssp_tb.dut.u_bank2.u_decision.entry_ok,
                                     ssp_tb.dut.u_bank1.u_decision.s4_valid && !ssp_tb.dut.u_bank1.u_decision.entry_ok,
                                     ssp_tb.dut.u_bank0.u_decision.s4_valid && !ssp_tb.dut.u_bank0.u_decision.entry_ok};

  // ==========================================================================
  // Counting
  // ==========================================================================
  int cycle      = 0;
  int reads_owed = 0;

  initial begin
    stall_probe_built = 1;
  end

  always @(posedge ssp_tb.clk) begin
    int  cause;
    bit  queue_full;

    cycle++;
    if (stall_counted(cycle)) begin
      for (int direction = 0; direction < 2; direction++) begin
        // eject stream
        if (eject_valid[direction]) begin
          if (eject_ready[direction]) begin
            cause = CAUSE_MOVED;
          end else if (lookup_valid[direction] && bank_held[lookup_bank[direction]]) begin
            cause = CAUSE_PORT;
          end else begin
            cause = CAUSE_HELD;
          end
        end else begin
          cause = (flits_lapping > 0) ? CAUSE_LAPPED : CAUSE_IDLE;
        end
        stall_count[ROW_EJECT + direction][cause]++;

        // inject stream
        queue_full = (direction == 0) ? queue_cw == 3'(QUEUE_DEPTH) : queue_ccw == 3'(QUEUE_DEPTH);
        if (inject_valid[direction]) begin
          cause = inject_ready[direction] ? CAUSE_MOVED : (queue_full ? CAUSE_SLOT : CAUSE_HELD);
        end else begin
          cause = (reads_owed > 0) ? CAUSE_FLIGHT : CAUSE_IDLE;
        end
        stall_count[ROW_INJECT + direction][cause]++;
      end

      buffer_write_waits += $countones(write_port_wait);
      buffer_read_waits += $countones(read_port_wait);
    end
    reads_owed += (array_read ? 1 : 0) - $countones(inject_valid & inject_ready);
    table_full_retries += $countones(table_full_decision);
  end

endmodule

bind ssp_tb ssp_stall_probe u_stall_probe ();
