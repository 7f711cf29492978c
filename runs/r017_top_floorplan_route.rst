===================================================
r017 Top Floorplan for Routing and the Routed Top
===================================================

1 Run
=====

The partitions were those signed off in r016 (``vt`` variants of the bank and the ring
stop, their LEF, timing views and GDS). The top was synthesized once, and all trials
started from that netlist. Each trial ran in a separate build folder, pinned to
separate CPUs at four threads (ten for the last runs). Trials were judged at the global
route, by the overflow in the router report after its fifth round (``congestion-5.rpt``)
and, for the last ones, after its tenth.

2 Top floorplan
===============

2.1 Diagnosis
-------------

The 77,579 um2 die of r016 overflowed by 52,705. Widening the columns beside the ring
stop lowered the overflow but did not remove it, and the remainder always sat in one
place. It lay between the routing blockage of the sensor (M1 to M6 over its 16 x 16 um)
and the lower west corner of the ring stop, where the west column opens into the south
region. Nearly all of it was horizontal. The nets named in the report were the data of
the inject streams (``u_data_route.g_direction[*].out_data``) and the inject word
(``dat_inj_data``), as in this entry:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_11580_ ... net:u_data_route.g_direction\[0\].out_data\[56\] ...
     comment: capacity:3 usage:8 overflow:5
     bbox = (151.0500, 111.7200) - (151.6200, 112.2900)

The drivers of those nets were AO21 multiplexers placed in the west column (for
instance at x 135 to 149 um, y 111 to 116 um) and their loads the inject registers
below the south edge of the ring stop (x 166 to 184 um, y 100 um). The column fences
of r015 took all cells that touched the upper bank. The read-data multiplexers, which
take the outputs of bank 0, were therefore fenced into the column, and their 544
outputs had to cross to the inject registers through the 14.5 um gap between the
sensor and the ring stop.

2.2 Fixes
---------

- Column fences hold only the cells that drive an input of the column's upper bank
  (267 a side, against 1,152 and 581 before). Cells that read a bank's outputs are
  placed freely.
- The columns beside the ring stop are 30.2 um (side of 34 um with both halos).
- A 7.5 um corridor separates the sensor's keep-out from the ring stop's halo.
- The placement density target of the top is 0.30, because the wider die leaves room
  for it.
- The rounds of the global router ended in a loop in which it took the non-default
  rule off one clock net after each ten rounds and started again (r016 and all trials
  here). The rules are now taken off the clock nets before routing.
- ``repair_antennas`` after global routing finds no diode cell in the platform and
  left the design without global routes. The last parasitic estimate of the flow then
  stopped (EST-0005) after 44 minutes of repairs. The command is no longer run at that
  stage.

2.3 Trials
----------

The overflow of each trial after five rounds of the global router is given in the
following table.

============================================ ============ =========== ==============
Floorplan                                    Die (um2)    Aspect      Overflow
============================================ ============ =========== ==============
9 um columns (r016)                          77,579       1.53:1      46,293
20 um columns                                82,686       1.63:1      31,983
25 um columns                                84,875       1.67:1      26,595
30 um columns                                87,064       1.72:1      16,312
30 um columns, corridor 7.5 um               91,448       1.64:1      13,581
as above, density 0.30                       91,448       1.64:1      5,438
as above, new fence rule                     91,448       1.64:1      68
9 um columns, new fence rule, density 0.50   77,579       1.53:1      17,425
============================================ ============ =========== ==============

Two further trials failed in placement: density 0.30 without the corridor
(DPL-0036, cells left in the 2 um between the sensor's keep-out and the ring stop), and
routability-driven global placement (GPL-0307, divergence). A trial with the ring stop
moved east of the sensor (94,043 um2) overflowed by 5,138 with the old fence rule. The
trial before the fence correction (density 0.30, corridor) ended its ten rounds at
3,222, mostly on M6 (1,225) in the same gap.

The outline goal of 78,000 um2 stays open. The goal die still overflows with the
corrected fence rule. The die that routes is 91,448 um2 (386.64 x 236.52 um, 1.635:1).
It is longer than 3:2 because the columns set the width and the corridor sets the
height.

3 Global route
==============

The final global route of the chosen floorplan reported the following usage.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              973075        410360           42.17%             1 /  0 /  1
   M3             1228869        553450           45.04%             0 /  1 /  2
   M4             1052143        553799           52.64%             2 /  0 /  5
   M5              997969        348461           34.92%             0 /  1 /  1
   M6             1264051        373053           29.51%             1 /  0 /  2
   M7             1954602        217046           11.10%             0 /  1 /  1
   Total          7470709       2456169           32.88%             4 /  3 / 12

``repair_design`` then ran for 23 minutes single-threaded and added 1,472 buffers on
804 nets, and ``repair_timing`` ran for 10 minutes. On the parasitics of the global
route, these repairs left setup at -115.1 ps on 9 endpoints (TNS -428 ps) and hold met
with 127 hold buffers. The worst path runs from ``done_valid`` of bank 0 through the
done arbiter of the acknowledge merge to ``done_ready`` of bank 2:

.. code-block:: text

   u_bank0/done_valid (ssp_bank)          482.91    807.63 v
   _40037_/Y (AND3x1_ASAP7_75t_R)          48.33   1149.85 ^   at x 382.5 um
   wire16885/Y (BUFx16f_ASAP7_75t_R)       39.29   1215.58 ^
   u_bank2/done_ready (ssp_bank)          191.15   1406.74 ^   at x 116.5 um, slew 577 ps

The arbiter cells were placed in the east strip beside bank 1, next to the east output
ports of the acknowledge ring, which the merge also drives. The path therefore crosses
the die twice (about 530 um of wire). The placement of the merge logic is not changed
in this run. The repair round on the routed top (``make top-eco``) is the stage meant
to take the last misses.

4 Detailed route
================

Detailed routing took 69 minutes at ten threads (peak 30 GB) and ended its 15 passes
with 23 violations (27,318 after pass 0, 596 after pass 3, 142 after pass 9). The
remaining markers are given by class in the following table.

============================ ============
Class                        Markers
============================ ============
Short                        12
Lef58EolKeepOut              6
Metal Spacing                3
other                        2
============================ ============

Twenty-two of them lie within 3 um of the upper east corner of bank 0, at x 117 to
120 um and y 222 to 225 um, on nets of the bank's uppermost ports
(``bank_llc_wr_data``) and of the top's cells in the new row strip above the upper
banks, which the taller die added. The last one is at x 214 um, y 90 um. No antenna
violation was found.

5 Sign-off run of the routed top
================================

The final stage wrote the GDS with the signed-off GDS of the partitions merged
(6_final, 8 minutes). The sign-off command was run on it with the layout, logic and
timing groups (``signoff run signoff/ssp_top.toml --only
size,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals`` with a
separate output folder, seven threads, 24 minutes). The function group (bench,
coverage, mutants), gatesim, equiv, rtl, drc, rebuilt, faults and record were left out.
The verdict is therefore partial, and the goals check could not read the testbench
figures. The run ended as follows.

.. code-block:: text

   SIGNOFF FAIL ssp_top (not signed off): 11 passed; failed: macros, ir, levels, goals;
   open: routing, lvs, slack, clocks, electrical; not applicable: antenna

The following table compares the figures with those of the previous routed top.

=================================== ======================== =========================
Figure                              r014 (single stream)     r017
=================================== ======================== =========================
die                                 87,702 um2               91,448 um2
router violations                   124                      23
LVS shorts                          7                        6
setup WNS, func, SS                 -597.6 ps (2,012)        -154.8 ps (387 endpoints)
hold WNS, func, FF                  -112.2 ps (446)          -43.2 ps (21 endpoints)
slew pins over, SS                  1,959                    1,273
port registers from mean, SS        118.6 ps (521 over)      39.0 ps (0 over)
clock slew pins over, TT            27                       8
static drop                         passed                   4.06% at the banks' nodes
=================================== ======================== =========================

The macros and levels checks failed only on two pending rows under which nothing
fails any more (the bank LEF and the partition GDS of r014). Those rows were removed.
The static drop is worst at the supply nodes of the banks (28.4 mV on VDD with 27.2 mW
a bank). The cells of the top reach 6.35 mV (0.91%), the ring stop 9.4 mV and the
sensor 2.4 mV. The banks are fed onto their M5 pins from the M6 straps of the top
(0.288 um every 10.8 um a net), and this part of the top grid has not changed since
r016.

Setup on the final wiring is worse than the estimate of the global route (-115.1 ps on
nine endpoints), and 1,273 pins exceed the 320 ps slew limit at SS (worst 0.72 ns). The
worst func path ends at ``u_bank1/wake``. The shift-mode misses (setup -808 ps from
``rst_n`` and output setup -937 ps from ``rst_axi_n`` to ``axi_arready``) are those of
r014 and were not traced in this run.

6 Repair round
==============

The post-route repair round (``make top-eco``, ``flow/scripts/route_eco.tcl`` on the
top) stopped in its first run in ``repair_design`` on a net whose global route did not
match its pins:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_data_route.head_data\[4\]$_DFFE_PP_/QN' and net '_04479_' at grid (146775, 104595)

The round now takes placement estimates for the nets that it changes
(``ECO_ESTIMATE = placement`` for the top). Its second run, at 14 threads, repaired on
those estimates and the parasitics of the final wiring, with the results given in the
following table.

=============================== ============= =============
Figure (the round's own timer)  before        after repair
=============================== ============= =============
setup WNS, SS                   -154.8 ps     -101.1 ps
setup violating endpoints       333           8
setup TNS                       -11.05 ns     -0.18 ns
hold WNS, FF                    -43.2 ps      +10.0 ps
slew violations repaired        766           (492 buffers, 98 resized)
=============================== ============= =============

It then routed 2,101 changed nets again, and its detailed route restarted over most
of the die. The router reported 28,716 violations after pass 0, and 1,401, 700 and 72
after passes 1 to 3. The route was stopped in pass 4 to end the session. It left no
database, and the sign-off command did not judge its figures. The worst setup endpoint
left after the repair is ``u_ring_stop/dat_ej_ccw_ready``.

Flat timing (``make flat-timing``) was run across both levels, with the signed-off
netlists and parasitics of the partitions and those of the routed top:

.. code-block:: text

   setup at the slow corner: flat WNS -260.0 ps, TNS -109177.7 ps; top alone WNS -154.8 ps
   hold at the fast corner: flat WNS -43.2 ps, TNS -384.3 ps; top alone WNS -43.2 ps
     -260.0  u_bank0/u_buffer.u_done_queue.valid -> u_bank2/u_buffer.done_credit[3]
             (u_bank0/done_valid, u_bank2/done_ready)

The worst flat paths run through the done arbiter of section 3.

7 Not run or not checked
========================

- The top's drc, the function group, gatesim, equiv and rtl checks on this layout.
- Scan shift at the top, idle power and the separate drop check of the sensor on this
  layout.
- The dies of the trials were judged by global-route overflow alone. Only the chosen
  one was routed in detail.
