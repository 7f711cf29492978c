======================================
r005 Partition Placement, Second Pass
======================================

1 Run
=====

Both partitions were synthesized again from the RTL with every output on a register
and the 24-entry table, resized by the floorplan size script, and placed with
``make bank-place`` (7 threads) and ``make ring-place`` (5 threads). The bank is now
nearly square so that two banks and the centre column fit a 3:2 die, and the ring stop
routes on M1 to M5 with its grid ending in M5. The ring stop ran one revision before
the committed one, whose only difference is that the inject readies are held low in
reset. Timing is at the slow corner with ideal clocks and the partition budgets.

2 Size derivation
=================

The size script printed the following lines.

.. code-block:: text

   ssp_bank: 32302 cells, 6225 flops
     cell area with scan                  4715.3 um2
     at 53% utilization                8896.8 um2
     macros                               1686.4 um2
     macro halos (1.08 um)                 562.2 um2
     core area                           11145.4 um2
     1255 ports on the west edge at 1.5 M4 tracks each: at least 90.4 um
     height 0.95 x width: height 102.9 um
     die  109.728 x 105.840 um with a 1.08 um core margin
   ssp_ring_stop: 31894 cells, 7741 flops
     cell area with scan                  4905.2 um2
     at 50% utilization                9810.3 um2
     tall block, height 2 x width: height 140.1 um
     die  72.144 x 142.560 um with a 1.08 um core margin

3 Figures
=========

The following table compares the two passes.

============== ============== ============== ============== ==============
Figure         Bank, r003     Bank, r005     Ring, r003     Ring, r005
============== ============== ============== ============== ==============
Placed cells   30,527         32,383         31,605         32,839
Area (um2)     4,587          4,739          4,770          4,998
Scan flops     5,763          6,225          7,398          7,741
SLVT share     10.5%          7.2%           4.2%           4.9%
WNS (ps)       -100.5         -45.2          -77.2          -24.2
TNS (ns)       -39.75         -0.156         -18.78         -0.056
Hold WNS (ps)  +0.1           -0.2           -0.3           -0.4
============== ============== ============== ============== ==============

The worst path of each level is now an output flop's own delay to its pin
(llc_req_valid in the bank, lane_ccw_req[14] in the ring stop). The scan flop SDFHx1
takes about 120 ps from clock to a pin some 12 fF away, against 220 ps inside the
partition. Input-to-register paths have 81 ps (bank) and 74 ps (ring stop) to spare.

4 Next
======

Both levels are within 62 ps of the period at placement. The remaining output paths are
for timing repair after the clock tree, which can size up the output flops, and for
placing them next to their pins. The first pass was run at 32 table entries, so the
cell counts of the two passes differ by the table as well as by the queues.
