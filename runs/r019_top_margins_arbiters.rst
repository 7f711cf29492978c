=======================================================
r019 Top Repair Margins, Arbiter Fences and Clock Nets
=======================================================

1 Run
=====

The partitions were those signed off in r016, and the top kept the synthesized netlist
and floorplan of r017 and r018 (386.64 x 236.52 um). It was placed and routed again in
``build/ssp_top`` from the placement on, pinned to seven CPUs at seven threads, with the
flow at commit 7f02109. The reading of r018 gave the following causes.

- The repairs worked on estimates that were too optimistic. On the pins that sign-off
  found over the slew limit, the global-route estimate of r018 read the slews 72 ps
  lower on average than the sign-off extraction. Only 77 of the 1,398 pins were over the
  limit at global route. Setup read -19.4 ps at global route and -74.6 ps at sign-off,
  hold +5.9 ps and -16.0 ps.
- Of those 77 pins, 47 were on two buffers with 33 and 14 loads, on nets that the timing
  repairs had changed after ``repair_design``. Nothing repaired slews after them.
- The read data arbiter (from ``dat_out_valid`` and ``dat_out_dest`` of each bank to
  ``dat_out_ready`` of each bank) and the LLC request arbiter (from ``llc_req_valid``
  and ``llc_req`` to ``llc_req_ready``) were spread over the south region. They gave the
  worst path (-74.6 ps, bank 2 to bank 0) and 46 of the 227 failing endpoints.
- The clock slew misses lay on nets of gated trees whose registers were spread over up
  to 130 um (18 nets over 60 um of half perimeter).

2 Fixes
=======

- ``config.mk`` sets repair margins of 40 ps (setup), 20 ps (hold), 25% (slew) and 20%
  (capacitance) for the placement, clock tree and global route repairs.
- In ``route_layers.tcl``, ``repair_design`` runs again after the timing repairs at
  global route.
- ``column_fence.tcl`` fences the read data and LLC request arbiters during global
  placement like the done arbiter, in 16 x 8 um regions below the middle of the ring
  stop (110 and 46 cells, 108 and 44 of them not already in a column fence).
- ``cts_post.tcl`` splits each clock net whose sinks span more than 60 um between its
  driver and a copy of the driver. Each is placed at the centre of its half of the
  sinks, and no stage is added (18 nets on this run).

3 Placement and global route
============================

The following table compares the two runs up to the global route. Setup and hold are
those of the global route's estimate after its repairs.

==================================== =============== ===============
Figure                               r018            r019
==================================== =============== ===============
hold buffers, clock tree stage       1,350           4,600
hold buffers, global route           366             207
repair buffers, global route         1,280           970 and 65
overflow before repairs              7               16
wire length, global route            1.416 m         1.450 m
setup after repairs                  -19.4 ps (3)    -12.9 ps (1)
hold after repairs                   +5.9 ps         +19.7 ps
slew pins after repairs              77              2
==================================== =============== ===============

The hold margin of 20 ps more than tripled the hold buffers of the clock tree stage.
Most of them sit on scan and register-to-register paths that had between 10 and 20 ps
of hold slack. The margin is therefore a blunt fix. A margin on only the paths that
sign-off reads worse than the estimate would cost far fewer buffers.

4 Detailed route and final stage
================================

The detailed route took 57 min 31 s at seven threads (peak 31.3 GB) and ended at 0
violations. The final stage merged the partitions' signed-off GDS.

5 Sign-off run
==============

The sign-off command was run on the routed top with the groups of r018 (without the
function and drc groups, 14 threads, separate output folder). It ended as follows.

.. code-block:: text

   SIGNOFF FAIL ssp_top (not signed off): 16 passed; failed: goals; open: slack, clocks,
   electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants,
   gatesim, equiv, rtl, frozen, drc, rebuilt, faults, record
   fail setup/func/SS: -0.032626 ns (at least 0), u_ring_stop/lane_ccw_bank[0] to
   u_bank0/wake; 5 of 14428 endpoints miss, by 0.07815 ns in all
   fail hold/shift/FF: -0.026127 ns (at least 0), axi_awaddr[8] to
   u_axi_regs.axi_bresp[1]$_SDFFE_PN0P_/D; 27 of 14448 endpoints miss, by 0.5307 ns in all
   fail slew/func/SS: 258 pins over; worst _37653_/A1 0.4573 ns (at most 0.32)
   fail slew/func/TT: 60.677 ps (at most 60), u_data_route.bank_in_data[361]$_DFFE_PP_/CLK;
   1 of 5307 pins over

The following table gives the figures of both sign-off runs.

==================================== ========================= =========================
Figure                               r018                      r019
==================================== ========================= =========================
setup, func, SS                      -74.6 ps, 227, 4.79 ns    -32.6 ps, 5, 0.078 ns
hold, func, FF / TT                  -16.0 ps / -5.6 ps        +7.9 ps / +21.8 ps
hold, shift, FF / TT                 -16.0 ps / -5.6 ps        -26.1 ps (27) / -14.6 ps (23)
slew pins over, SS / TT / FF         1,398 / n/a / n/a         258 / 16 / 12
capacitance pins over                1                         0
clock slew, TT                       78.6 ps at 18 pins        60.7 ps at 1 pin
port registers from the mean, SS     48.4 ps                   41.3 ps
static drop, VDD / VSS               1.17% / 1.49%             1.49% (worst rail)
power                                142.3 mW                  143.2 mW
router violations                    0                         0
==================================== ========================= =========================

The five setup misses are at the ``wake`` inputs of the banks, driven from the lane
outputs of the ring stop. The global route read this path at -12.9 ps. The shift-mode
hold misses run from the AXI4-Lite address and data inputs into the register block and
fail in shift mode alone. The flow repairs hold with the functional constraints. Why
these paths are faster against their clock in shift mode was not traced in this run.
Hold in func mode passes at all corners.

6 Project checks
================

The project checks (``make analysis-checks``) were run on this layout with the
signed-off databases of the partitions:

.. code-block:: text

   SLVT PASS: 6.3% of 234518 cells over the slice, worst level ssp_top 9.3% (limit 25%)
   UTILIZATION PASS: final standard cells over free area ssp_bank 57.0%, ssp_ring_stop 61.1%
   FLAT TIMING FAIL: setup at slow WNS -111.5 ps, TNS -18943.6 ps
   FLAT TIMING PASS: hold at fast WNS 0.1 ps, TNS 0.0 ps
   POWER PASS: idle 11.225 mW is 12.6% of full load 89.304 mW (limit 15%)
   IR PASS: sensor pins drop 2.894 mV (VDD) and 2.968 mV (VSS), worst 0.42% of 0.7 V on VSS (limit 1%)

Flat timing in r018 read -179.5 ps (setup) and -34.6 ps (hold). The worst flat setup
paths now run from the LLC read data register of the top into the ``read_flit_data``
registers of the banks through ``llc_rd_data``. The top alone reads these paths
at +29.9 ps. The scan shift simulation of the chains was not run on this layout.

7 Repair round
==============

The post-route repair round was rewritten and tried on a copy of the routed top of
r018, not on this run. It restores the global routes from the guides held in the
routed database and repairs slew and capacitance with a margin. It then repairs setup,
by threshold swaps and sizing within the cell outline first, and then hold. Only the
nets that it changed are routed again. Sign-off on its result read setup -30.2 ps
(47 endpoints), hold +3.7 ps at FF and 13 slew pins, against -74.6 ps, -16.0 ps and
1,398 on r018. The loss of about 200 ps in the old round came from its full global
route, which moved the changed nets from M6 and M7 (35% to 17% of their length) to M2
and M3 (23% to 42%). One net with a single load went from 141 um to 260 um, 118 um of
it on M2 and M3, with 778 ps of slew at its load.

That result failed the routing check of sign-off (42,802 markers), because the round
wrote its database after its extraction, which had dropped the 79,199 patches of the
detailed router. The write now comes first, but the corrected round was not run again.
An LVS difference of that result (three M2 shapes missing from the GDS) was not traced.
