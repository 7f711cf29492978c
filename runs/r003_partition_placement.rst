====================================
r003 Partition Placement, First Pass
====================================

1 Run
=====

Both partitions were synthesized with inferred clock gates, swapped to scan flops,
floorplanned, stitched by location and placed with ``make bank-place`` and
``make ring-place`` (4 threads each), from the RTL with 32 table entries. Timing is at
the slow corner with ideal clocks and the port budgets of the partition constraints.

2 Figures
=========

The report lines of both levels are given below.

.. code-block:: text

   ssp_bank:      cells 30527, area 4587.0 um2, scan flops 5763, clock gates 45
                  SLVT 10.5% of cells
                  worst slack max -100.5   tns max -39753.3   worst slack min 0.1
   ssp_ring_stop: cells 31605, area 4770.0 um2, scan flops 7398, clock gates 57
                  SLVT 4.2% of cells
                  worst slack max -77.2    tns max -18781.1   worst slack min -0.3

The worst paths by group are given in the following table.

============== ===================== ======================================= ===========
Level          Group                 Endpoint                                Slack (ps)
============== ===================== ======================================= ===========
ssp_bank       register to register  u_llc.llc_req[14] D                     +165.8
ssp_bank       input to register     u_lbuf3.u_mem/raddr_in[1]               -73.8
ssp_bank       register to output    dat_out_data[65]                        -100.5
ssp_ring_stop  register to register  u_dat_ccw.out_body[97] D                +234.5
ssp_ring_stop  input to register     u_dat_inject.u_queue_ccw.store[1][187]  +32.6
ssp_ring_stop  register to output    snp_ej[26]                              -77.2
============== ===================== ======================================= ===========

3 Diagnosis
===========

Every failing path crosses a partition port. In the bank, dat_out_data and done_tid are
the heads of small queues, selected by a read pointer that fans out to 256 bits, and
dat_out_ready and llc_wr_ready reach the register files' read address through about 12
levels of logic. In the ring stop, the eject words come from the eject buffer heads
through the merge logic without a register. Register-to-register paths have 166 ps and
235 ps to spare.

4 Fix
=====

The partitions' outputs are being moved onto registers, and the readies from the top
now gate only a final register stage. The result is recorded in the next placement run.
