============================================================
r020 Top Repair Round, Threshold Swaps and Shift-mode Clocks
============================================================

1 Run
=====

The partitions were those signed off in r016, and the top started from the routed
database of r019 (``build/ssp_top``, variant base). Three changes were made and judged
by the sign-off command:

- The shift-mode constraints name the divided clocks (section 2).
- The post-route repair round was run on r019 and then routed all nets again from the
  guides of the global route (section 3, variant eco).
- A round of threshold swaps in place followed it (section 4, variant swap). This
  variant is now the final variant of the top (``flow/variants.mk``).

The repair round ran at eight threads pinned to CPUs 0 to 7, at commit 747d886. The
swap round used the same pinning, at commit a7d4412.

2 Shift-mode hold on the AXI4-Lite inputs
=========================================

Sign-off of r019 read hold -26.1 ps at FF (27 endpoints) in shift mode only, from the
AXI4-Lite inputs into the register block. The report of the worst path gave the cause:

.. code-block:: text

   0.3197 ^ u_data_route.bank_in_data[512]$_DFFE_PP_/CLK     (reference of the input delay)
   0.3759   data arrival time at u_axi_regs.axi_bresp[1]$_SDFFE_PN0P_/D
   0.3893 ^ u_axi_regs.axi_bresp[1]$_SDFFE_PN0P_/CLK          (through the aclk gate's branch)
   -0.0261   slack (VIOLATED)

In the functional mode the budgets of the AXI4-Lite ports count from the mean arrival
of the aclk registers. In shift mode the SDC declared no divided clock, and the budgets
counted from the mean of all clk registers. At FF the clock reaches the AXI registers
about 70 ps after that mean, through their branch (the aclk gate and its delay
buffers). A zero minimum input delay then reads as a hold miss that the circuit does
not have.

All clock gates are open in shift mode (Stork-LLC Interface Specification, section
1.4). The SDC therefore now declares aclk and sclk as clk itself at the outputs of
their gates (``-divide_by 1``), and the AXI4-Lite budgets count from the aclk registers
in both modes. The sign-off configuration gives the two clocks the shift-mode limits of clk
(10 ns, 8 and 30 ps of uncertainty), because the locked limits name them for the
functional mode only. Without those entries the sdc check failed (``uncertainty/shift:
aclk, sclk: no [[timing.clock]] gives uncertainty_ns``).

On the layout of r019, ``signoff run --only timing`` then read shift-mode hold +18.2 ps
at FF and +29.8 ps at TT, and ``--only sdc`` passed 22 of 22. The functional mode is
unchanged, and the flow reads only the functional mode. The stage hashes of the flow
for r019 were therefore brought up to date for the new SDC without redoing a stage.

The scan shift check (``make scan-shift-top``) was run on the routed top of r019:

.. code-block:: text

   SCAN SHIFT PASS ssp_top: 28 of 28 chains, 0 missing, 38131 flops, 850 lockup latches,
   1813 shift cycles, 0 mismatches

3 Repair round on r019 (variant eco)
====================================

``make top-eco`` restores the global routes of r019 from the guides in the routed
database. The segments file of the global route did not match, because the repairs
after it had renamed 270 nets. The round repairs slew and capacitance with 20% margins,
setup with a 5 ps margin (threshold swaps and sizing within the outline first), hold
with a 10 ps margin, and slews once more. By the estimate of the round, setup went from
-32.6 ps to +9.1 ps, hold from -17.5 to +9.3 ps and slew pins from 258 to 1. The round
added 603 cells, resized or moved 1,105 and swapped 25 in place.

In the first attempt the detailed router started with the kept wires of 45,954 nets in
place and 3,446 nets to route. It reached 30,909 markers at 90% of its first pass and
stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_data_route.head_data\[99\]$_DFFE_PP_/SE does not have access point

A probe of the database written before the route showed that the round had not changed
that flop, its neighbours or its scan enable net. The failure therefore lies in the
incremental pin access of the router, not in the placement of the round.

For the second attempt the round writes its database before the detailed route
(``6_route_eco_pre.odb``). With ``ECO_ROUTE_ALL = 1`` (set by ``make top-eco``), it
removes the wires of all nets and routes all 49,400 nets from their guides. The kept
nets take their guides from the global route of r019, and the changed nets from the
incremental route. The detailed route progressed as in r019 (26,923, 6,628, 5,760 ...
markers) and ended at 0 violations and 0 antenna violations after 15 passes. The round
took 82.8 min at eight threads (peak about 32 GB). Its report reads:

.. code-block:: text

                                    before   repaired      after
   setup WNS (ps)                    -32.6        9.1      -15.6
   setup violating endpoints             8          0          3
   hold WNS (ps)                     -17.5        9.3        4.7
   max slew violations                 258          1         26
   nets routed again                 49400
   router violations                     0

Sign-off on the result, without the function and drc groups (``-D variant=eco``, 14
threads, separate output folder), passed 16 checks, routing and LVS among them. It read
setup -15.6 ps on 2 endpoints, hold +8.2 ps at FF in both modes, 26 slew pins at SS and
a clock slew of 60.29 ps at one pin at TT.

4 Threshold swaps in place (variant swap)
=========================================

The remaining misses were each at one or a few drivers. A round that moves nothing was
therefore written (``flow/scripts/route_swap.tcl``, ``make top-swap``). It reads the
database and extracted parasitics of the repair round. Where the SLVT flavour of a cell
has the same outline and pin shapes, it swaps the following cells to that flavour:

- The driver of each pin over the slew limit, in up to three rounds.
- The driver of each clock pin whose slew at the slow corner is over 65 ps. The one pin
  over 60 ps at TT read 74.9 ps at the slow corner, and the next pin read 62.5 ps.
- Each data-path cell of the endpoints within 5 ps of setup, round by round.

It then checks that no cell was added, removed, moved or given other pin shapes. The
swap move of the resizer could not be used. On this database it crashed in the callback
of the global router (``grt::GlobalRouter::addDirtyNet``) until the routes of the router
were loaded, and then stopped on ``EST-0104 inconsistent parasitics state`` with the
extracted parasitics read. Two tries compared the clock threshold in ns with slews in
ps and swapped 734 clock buffers. They were stopped and not taken.

The round made 26 swaps: 24 slew drivers (mostly input buffers), the clock leaf buffer
``clkbuf_leaf_29__24239_`` and one buffer on the worst setup path. By the reading of
the round, setup went from -15.6 to -7.9 ps and slew pins from 26 to 13, and hold stayed
at +4.7 ps.

5 Whole sign-off run
====================

The whole sign-off run (``signoff run signoff/ssp_top.toml``, ten threads) on the swap
variant passed 25 checks. It failed the clocks check only on its pending row, which no
item matched any more (the clock slew now reads 57.7 ps). It also failed the record
check, whose figures were those of r018. The row was removed, and the whole run was
repeated with ``--record`` on the same layout. That run wrote the figures of this run
to ``runs/signoff.csv`` and ended as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   OPEN  slack        32 of 33 items passed
         fail setup/func/SS: -0.007872 ns (at least 0), u_clocking.u_core_reset_sync.stage2_n$_DFF_PN0_/QN
         to _46701_/ENA; 2 of 14428 endpoints miss, by 0.00879 ns in all
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 13 pins over; worst output2058/A 0.4456 ns (at most 0.32)
   SIGNOFF OPEN ssp_top (not signed off): 26 passed; open: slack, electrical, goals;
   not applicable: frozen, antenna, rebuilt, faults, record

The following table compares the sign-off runs.

==================================== ===================== ===================== =====================
Figure                               r019 (base)           r020 eco              r020 swap (final)
==================================== ===================== ===================== =====================
setup, func, SS                      -32.6 ps, 5           -15.6 ps, 2           -7.9 ps, 2
hold, func, FF                       +7.9 ps               +8.2 ps               +8.2 ps
hold, shift, FF                      -26.1 ps (27)         +8.2 ps               +8.2 ps
slew pins over, SS / TT / FF         258 / 16 / 12         26 / 12 / 12          13 / 12 / 11
clock slew, TT                       60.7 ps at 1 pin      60.29 ps at 1 pin     57.7 ps, met
static drop                          1.49%                 1.49%                 1.49%
power                                143.2 mW              143.4 mW              143.4 mW
router violations                    0                     0                     0
==================================== ===================== ===================== =====================

The two setup misses run from the last stage of the core reset synchronizer through
``dat_in_ready`` of bank 1 (a path through the bank logic) to the enable of the clock
gate ``_46701_``. The cell of that gate may not be swapped, because clock gates are
kept out of the repairs. The 13 slew pins sit on nets that a partition output or an
input port drives over a long wire (``output2058/A`` is the worst at 0.446 ns). No swap
reaches them. They need a buffer and a route, which the estimate of the repair round
did not show.

6 Project checks
================

The project checks were run on the swap variant with the signed-off databases of the
partitions:

.. code-block:: text

   SLVT PASS: 6.3% of 235121 cells over the slice, worst level ssp_top 9.3% (limit 25%)
   UTILIZATION PASS: final standard cells over free area ssp_bank 57.0%, ssp_ring_stop 61.1%
   FLAT TIMING FAIL: setup at slow WNS -107.1 ps, TNS -7398.0 ps
   FLAT TIMING FAIL: hold at fast WNS -2.1 ps, TNS -12.0 ps
   POWER PASS: idle 11.227 mW is 12.5% of full load 89.473 mW (limit 15%)
   IR PASS: sensor pins drop 2.900 mV (VDD) and 2.975 mV (VSS), worst 0.43% of 0.7 V on VSS (limit 1%)

Flat setup improved from -111.5 ps (TNS -18.9 ns) to -107.1 ps (TNS -7.4 ns). Flat hold
went from +0.1 ps to -2.1 ps on 9 endpoints, on paths from ``snp_out`` of bank 3 and
the eject data of the ring stop into top registers. The top alone reads these paths at
+11 to +16 ps. The full route of the repair round changed these wires.

The flat setup misses have a cause that the top alone cannot see. The worst path leaves
the top register ``_46723_``, whose fanout tree reaches the ``llc_rd_data`` steering of
all banks. Its last top buffer ``place14592`` (BUFx4) drives 65.6 fF to the pins of
banks 1 and 3, with 242 ps of slew at its output in r019. The timing views of the banks
give their inputs scalar setup and hold figures, made with the BUFx4 driving cell of
the SDC at the pin. A slow edge at a bank pin therefore costs nothing in the timing of
the top. In the flat run the first buffer of the bank behind the pin takes 444 ps with
the wire. The fix would be a limit in the top repairs on the slew delivered to
partition inputs, near the slew with which the views were made (or slew-dependent
constraints in the views). It needs the top to be placed and routed again.

7 Hand-off and CI
=================

``make top-abstract`` wrote the LEF and timing views of the top from the swap variant
(one corner a session). ``make handoff`` collected 34 files from the final variants and
read each back (``HANDOFF PASS: every view collected and read back``). A CI dry run on
a clean clone of commit e45cec4 with an empty HOME passed 12 of 12 checks in 13 min
10 s on five CPUs, while the sign-off run used the other ten.

8 Open
======

- Setup -7.9 ps on 2 endpoints and 13 slew pins at SS (section 5). Five attempts were
  made at them: the repairs of r017, the fences of r018, the repair round of r018, the
  margins and fences of r019, and the repair round with threshold swaps of this run.
- Flat timing, with setup at -107.1 ps (cause in section 6) and hold at -2.1 ps.
- The die area goal of 78,000 um2 (the die is 91,448 um2).
