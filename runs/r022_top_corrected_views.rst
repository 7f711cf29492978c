======================================================
r022 Top Rebuilt on the Corrected Views, Its Own Views
======================================================

1 Run
=====

The build folder of r021 was still in place on the same machine. The partitions were
not built again: their timing views were written again with the clock pin slew of
fault (e) in r021 (commit b4b5140), at four threads each, the bank pinned to CPUs 0
to 3 and the ring stop to CPUs 4 to 7. The top was then built again from synthesis on
those views at fourteen threads on all fifteen CPUs (``make top-grt``, then
``make top-final`` and ``make top-eco``, ``TOP_CORES=14``; the swap round and the new
marker route of section 5.5 were run from the recipes of ``make top-swap`` and
``make top-fix`` without their prerequisites, as section 5.3 explains).
Beside the top's first stages, r021's routed top was taken through a repair round on
the new views (section 3) and through the top's own view script (section 4).

2 Partition views with the clock pin slew
=========================================

``make -j2 bank-abstract ring-abstract FLOW_CORES=4`` found both partitions' threshold
swap rounds up to date and wrote only their views, three corners each, one corner a
session, in about 17 min for both. The LEF abstracts came out byte for byte the same as
r021's, so the top's floorplan inputs did not change; its Liberty copies were
replaced, so ``make top-grt`` redid every stage from synthesis.

.. code-block:: text

   view_tables: .../ssp_bank/vt/ssp_bank_fast.lib: 2464 constraint tables, 2460 derated
   tables, 4 delay tables, 2544 clock arc tables, 2540 early tables, 1 clock arcs without
   an early arrival, 620 limited pins; clock slews 0, 40, 80, 160 ps, data slews 0, 40,
   80, 160, 320 ps
   view_tables: .../ssp_ring_stop/vt/ssp_ring_stop_fast.lib: 5724 constraint tables, 5724
   derated tables, 0 delay tables, 6008 clock arc tables, 6008 early tables, 0 clock
   arcs without an early arrival, 1435 limited pins; ...

The ring stop's setup on ``dat_ej_cw_ready``, the input of r021's worst path, now reads
81.9 ps at an ideal clock edge and 70.6 ps at a 40 ps clock edge for an 80 ps rising
input, and its hold 259.3 and 271.7 ps. The bank's fast view has one clock-to-output
arc without an earliest arrival from a register, as in r021; it keeps the latest
arrival.

3 Repair round on r021's routed top
===================================

The post-route repair round (``flow/scripts/route_eco.tcl``, the settings of
``make top-eco``) was run on a copy of r021's routed top with the new views, as
variant ``h021`` at ten threads. Its first attempt stopped in the second setup repair:

.. code-block:: text

   [ERROR GRT-0013] Net net30921 is not present in FastRouteCore structures when trying
   to merge with net net14468

That repair starts by removing buffers, which merges two nets, and the incremental
global route had no record of a net that ``repair_design`` had made a moment before.
The second setup repair now keeps every buffer (``-skip_buffer_removal``, commit
33d2659). In the second attempt the round repaired 814 slew violations with 817
buffers, and took setup on its own extraction from -107.6 ps (32 endpoints) to
-69.7 ps by threshold swaps and sizing within the cells' outlines, and to -69.2 ps by
any move (8 endpoints, the worst into the ring stop's ``dat_ej_cw_ready``). Its detailed
route of all nets from their guides went 36,304, 12,836, 10,590, 3,533, 2,560, 2,318
and 2,142 violations in its first seven passes (70 min at ten threads, 33 GB). It was
stopped there, since the top of section 5 needed the memory for its own detailed
route; its result was not taken.

4 The top's own timing views
============================

``make top-abstract`` had not yet been run with the view script of r021. On r021's
routed top (a copy as variant ``r021v``) its first attempt stopped at once:

.. code-block:: text

   Error: write_views.tcl, 89 axi_araddr[0] already has an input delay with a reference
   pin, which OpenSTA can't replace or unset: leave the port out of the earlier
   set_input_delay

For the derate offsets the script set every input's delay to 0 at the first clock
(clk), while the top's AXI inputs count from a register of aclk. Each input now keeps
the clock of its own budget: the clocks are tried in turn, and the script stops if
none takes the input (commit 33d2659). For a partition, with one clock, nothing
changes. The views were then written at two threads in 335 s (slow), 366 s (fast) and
310 s (typical):

.. code-block:: text

   view_tables: .../r021v/ssp_top_fast.lib: 4358 constraint tables, 4358 derated tables,
   0 delay tables, 4572 clock arc tables, 4572 early tables, 0 clock arcs without an
   early arrival, 1173 limited pins; clock slews 0, 40, 80, 160 ps, data slews 0, 40,
   80, 160, 320 ps

A reading of the slow view found that the AXI4-Lite inputs and outputs carry no
setup, hold or clock-to-output arc: ``write_timing_model`` gives none for registers of
aclk, a clock generated at a clock gate inside the top. Integration therefore has the
AXI4-Lite interface's timing only from its budgets (1.1 ns in and out of aclk) and the
top's SDC, not from the Liberty view. This stays open.

5 Top on the corrected views
============================

5.1 Clock tree and global route
-------------------------------

Synthesis took 53 s, global placement 2 min 35 s and the clock tree stage 9 min 19 s.
The tree came out as in r021: nine delay buffers ahead of the register tree put the
top's registers 1.7 ps after the partitions' registers at the slow corner (partition
target 605.3 ps, clock pins 231.7 to 248.9 ps), and every gate's registers within
12.2 ps of the register tree. The stage's repairs ended at +40.1 ps setup and +20.0 ps
hold on the placement estimate, with 1,964 hold buffers.

The global route stage took 1 h 19 min. Its route ended at an overflow of 9 before the
repairs (15 in r021). The repairs inserted 1,674 buffers on 1,140 nets for slew,
repaired setup to -8.0 ps on 7 endpoints against the 40 ps margin (-27.8 ps in r021),
and left hold at +8.0 ps with 81 hold buffers. The flow's estimate at the end of the
stage read setup -14.3 ps, total -27.6 ps (r021: -32.6 ps and -77.7 ps).

5.2 Detailed route
------------------

The detailed route ended at 0 violations after 6 passes (26,780, 6,718, 5,523, 462, 16,
0) in 42 min 28 s at fourteen threads, with a peak of 35.5 GB. The flow's report on the
routed database (its own extraction, both corners loaded) read setup -80.6 ps with a
total of -2.47 ns, and hold -9.7 ps. By endpoint at the slow corner:

.. code-block:: text

   u_bank0/req[2] (ssp_bank)                     1527.5 1608.1  -80.6 (VIOLATED)
   u_ring_stop/dat_ej_cw_ready (ssp_ring_stop)   1337.4 1402.3  -64.9 (VIOLATED)
   u_bank0/wake (ssp_bank)                       1102.9 1154.1  -51.2 (VIOLATED)
   u_bank1/dat_out_ready (ssp_bank)              1264.4 1310.0  -45.6 (VIOLATED)
   u_ring_stop/dat_ej_ccw_ready (ssp_ring_stop)  1308.0 1343.2  -35.3 (VIOLATED)

Most of the failing endpoints are bank 0's ``req`` inputs, which the ring stop drives
across the top to bank 0 in the die's north-west quarter.

5.3 Repair round (variant eco)
------------------------------

``make top-eco`` ran the post-route repair round at fourteen threads in 55.1 min:

.. code-block:: text

                                    before   repaired      after
   setup WNS (ps)                    -80.6      -39.2      -52.7
   setup TNS (ps)                  -2470.4      -67.7     -453.4
   setup violating endpoints            68          5         39
   hold WNS (ps)                      -9.7       10.0        7.3
   hold violating endpoints              4          0          0
   max slew violations                 139          4         46
   cells added                         971
   nets routed again                 53104
   router violations                     2

The setup repair stopped at bank 0's ``wake`` input, which the ring stop drives into
the bank's root clock gate. Its detailed route went 30,755, 7,327, 5,692, 367, 16, 8,
8 and then 2 markers in each of its last six passes, both M2 spacing markers where a
wire runs beside a macro's obstruction:

.. code-block:: text

   violation type: Metal Spacing
     srcs: obstruction: ... net:net31546
     bbox = (146.6510, 84.0780) - (146.6640, 84.0960) on Layer M2
   violation type: Metal Spacing
     srcs: inst:u_bank1 net:net30150
     bbox = (269.7710, 214.0560) - (269.7840, 214.0740) on Layer M2

The first net runs from a buffer at (159.3, 68.9) round the sensor's west edge
(x = 146.664) to two gates above it; the second joins two buffers along bank 1's west
edge (x = 269.784).

A slip in the sequence cost time here: ``make top-swap`` makes ``top-eco`` first, and
the phony target ran the repair round a second time. It was stopped in its repairs
after 8 min, before it had written a result, and the swap round was started from its
recipe alone. The first round's results were unchanged (their files date from before).

5.4 Threshold swaps in place (variant swap)
-------------------------------------------

The swap round (``flow/scripts/route_swap.tcl``) took 7 min:

.. code-block:: text

                                 before      after
   setup WNS (ps)                    -52.7      -52.7
   setup violating endpoints            39          7
   hold WNS (ps)                       7.3        2.6
   max slew violations                 46         39
   threshold swaps in all: 194

It also reported a clock pin at 156.2 ps of slew at the slow corner,
``u_data_route.dat_inj_data[287]$_DFFE_PP_/CLK``, and swapped the leaf buffer that
drives it to SLVT. That leaf net (``clknet_leaf_31__24243_``, five registers) reaches
from x = 130.3 to x = 168.3 um, and this register sits at (168.3, 93.7), just above the
sensor's routing obstruction, 23.5 um east of its leaf buffer at (144.7, 100.2); the
register and the buffer were in the same places before the repair round.

5.5 Nets at the last markers routed again (variant fix)
-------------------------------------------------------

The two markers were fixed at their cause by routing their nets again rather than by
a manual edit: ``make top-fix`` (``flow/scripts/route_fix.tcl``, commit c34494f) reads
the swap round's database and the repair round's marker report, takes the wires off
the nets that the markers name and the nets of the cells within 1 um of them, and
routes those nets again from their guides with every cell and every other wire in
place. No cell lay within 1 um of either marker:

.. code-block:: text

   markers             2 in .../reports/asap7/ssp_top/eco/6_route_eco_drc.rpt
   nets routed again   2: net30150 net31546
   router violations   0
   antenna violations  0
   wall time (min)     21.0

The router's passes read 3, 2, 1, 1 and 0 markers (the last a stubborn tiles pass).
This variant is now the top's final variant (``flow/variants.mk``, and the variant of
``signoff/ssp_top.toml``).

5.6 Sign-off
------------

The sign-off command was run on the final variant with the slack, electrical, clocks
and routing groups (``-D variant=fix``, fourteen threads, output folder
``build/signoff_r022``):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 138 s
     fail slew/func/SS: 39 pins over; worst output1644/A 0.5083 ns (at most 0.32),
     wire23794/A 0.4916 ns (at most 0.32)
   OPEN  slack        32 of 33 items passed, 138 s
     fail setup/func/SS: -0.052704 ns (at least 0), u_ring_stop/lane_cw_bank[1] to
     u_bank0/wake; 3 of 14431 endpoints miss, by 0.1223 ns in all
   PASS  routing      6 of 6 items passed, 446 s
   FAIL  clocks       14 of 16 items passed, 632 s
     fail slew/func/TT: 146.9 ps (at most 60), u_data_route.dat_inj_data[287]$_DFFE_PP_/CLK;
     1 of 5309 pins over
     fail slew/shift/TT: the same pin

Hold was met in both modes at every corner: +2.6 ps at FF, +12.5 ps at SS and
+18.6 ps at TT. Setup at TT and FF read +73.1 and +90.4 ps, and shift-mode setup
+4.585 ns at SS. The port registers' skew was 38.0 ps. The slew pins are at SS 39, at
TT 34 and at FF 31, the same in shift mode; the worst lie on long wires that a buffer
of the repairs drives toward an output port (``output1644``). The groups function,
power, ir, drc, lvs and the others were not run on this layout.

5.7 Flat timing and own checks
------------------------------

``make flat-timing`` on the final variant, with both partitions' signed-off databases
and every level's extracted parasitics:

.. code-block:: text

   setup at the slow corner: flat WNS -52.0 ps, TNS -6174.3 ps; top alone WNS -52.7 ps,
   TNS -122.3 ps
   FLAT TIMING FAIL: setup at slow WNS -52.0 ps, TNS -6174.3 ps
   hold at the fast corner: flat WNS 2.1 ps, TNS 0.0 ps; top alone WNS 2.6 ps, TNS 0.0 ps
   FLAT TIMING PASS: hold at fast WNS 2.1 ps, TNS 0.0 ps

The worst flat path is the top's worst path (-52.0 flat against -52.7 ps alone), from
the ring stop's ``lane_cw_bank[1]`` through bank 0's ``wake`` into its root clock
gate. The next paths run from the core reset synchronizer through bank 0's ``rst_n``
to ``dat_in_ready`` combinational arc, the top's data route and the ring stop's
``dat_ej_cw_ready`` into its eject registers (-49.8 flat, -46.1 ps alone). Sign-off's three failing endpoints are the first of these (-52.7 ps) and two of the
second kind (-46.1 and -23.5 ps). The flat
total is larger because each of the ring stop's registers behind one input counts in
the flat design, where the top alone counts the input once. Hold passed flat for the
first time on a routed top. The same check on the swap variant read the same worst
figures (-52.0 and +2.1 ps).

``make scan-shift-top`` on the final variant with both partitions' final netlists:
``SCAN SHIFT PASS ssp_top: 28 of 28 chains, 0 missing, 38131 flops, 852 lockup
latches, 1813 shift cycles, 0 mismatches``.

``make slvt`` on the final variant: ``SLVT PASS: 6.4% of 238826 cells over the slice,
worst level ssp_top 9.3% (limit 25%)``. The routed top holds 48,511 cells (5,490 hold
buffers) at 71.2% utilization, by ``make top-routed-report``, whose picture is
``runs/ssp_top_routed.png``.

5.8 What the misses are
-----------------------

With the views corrected, the top alone and the flat design agree within 4 ps, and
the remaining setup misses are budgets between the levels, not estimates:

- ``wake`` into each bank's root clock gate. The gate sits at the bank's clock pin,
  so the bank's input has the bank's insertion delay less to arrive than its other
  inputs, and the ring stop launches it from a register at the end of the top's tree.
- ``rst_n`` to ``dat_in_ready`` in the bank, combinational, then the top's same-cycle
  ready logic and the ring stop's eject registers: the data route's ready follows its
  table lookup in the same cycle, by the design of the data route.
- The ring stop's ``req`` outputs to bank 0, across the top (-80.6 ps before the
  repair round, met after it).

Each of these needs either a budget moved between levels (the partitions' SDC, and
their sign-off again) or the clock skew between the levels set for it, which the
top's tree does not yet do; neither was tried in this run.

6 CI
====

A dry run of ``.ci/run`` on a clean clone of commit 33d2659 with an empty HOME passed
12 of 12 checks in 12 min 9 s, pinned to twelve CPUs beside the top's repair round. A
second dry run on commit 8591230, with the final variant, the new stage and the pending
rows in place, passed 12 of 12 in 10 min 27 s on all fifteen CPUs.

7 Not run
=========

The top's whole sign-off run (function, power, ir, drc, lvs and the other groups), its
hand-off views from the final variant (``make top-abstract``, ``make handoff``), the
four-state check and the power and sensor drop checks were not run on this layout.
The views of section 4 were written for r021's routed top, not for this one.
