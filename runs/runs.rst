====================
Stork-LLC Run Record
====================

1 Runs
======

The following table lists every run that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, with ideal
clocks before the clock tree. Hold is at the fast corner. Overflow and DRC count are
given once the level has been routed, except the top's overflow in r008, which is that
of global route. Row r009 gives flat timing across both levels, estimated on the clock tree
databases. Row r010 is the ring stop's whole sign-off run, whose figures
``signoff run --record`` writes to ``runs/signoff.csv``, and the DRC column there is
sign-off's count. The bank row of r011 gives the detailed router's count after its
pass 12 (the thirteenth, counted from 0), the last one finished when it was recorded.
The bank row of r012 gives its count after pass 7, the last one seen before the machine was shut
down. In r013 the DRC column of the bank is the detailed router's count after its 20
passes, the same count that sign-off's routing check gave. The top's row there is its
global route, without the repairs that follow it. The bank's row of r014 gives the figures of
its repair round (flow extraction, router count), whose result was not taken. The
top's row is its whole sign-off run, with the overflow of its global route and the
router's count. The partitions' rows of r015 are their whole sign-off runs on the
threshold swap variant (the ring stop signed off). The top's row is its global route
with the repairs that follow it, on the flow's final estimate. In r016 the partitions'
rows are their whole sign-off runs on the two-stream RTL, both signed off. The top's
row is its placed trial with the partitions' early views, with timing after the repairs of the clock tree stage and the overflow of
the global route of the placed design. In r018 the top's global route row gives timing
after the repairs that follow it, on the router's estimate. Its sign-off row is the run
without the function and drc groups, with the overflow of the global route before its
repairs, and the repair round's row is that round's own extraction after its reroute.
The rows of r019 follow those of r018, with the hold of the sign-off row in shift mode
(func mode +7.9 ps).
In r020 the repair round's row is its sign-off run without the function and drc
groups, and the sign-off row is the whole sign-off run of the top's final variant (the
repair round followed by threshold swaps in place).
In r021 the partitions' rows are their whole sign-off runs after a build from an empty
folder, and the top's row is its global route on the partitions' new timing views, with
timing after the repairs that follow it on the router's estimate, and the flat rows
are the flat check on that database and on the routed top. The routed row is the
sign-off command's slack group on the routed top before any repair round.
In r022 the top was rebuilt on the views with the clock pin slew: its global route row
gives timing after the repairs that follow it on the router's estimate, the routed row
the flow's own report before the repair round, the sign-off row the slack, electrical,
clocks and routing groups on the final variant (repair round, threshold swaps, two nets
routed again), and the flat row the flat check on that variant.
In r023 the ring stop's row is its whole sign-off run, laid out again from an empty
build folder, and the bank's row its flow's report after the repairs that follow
global route, on the RTL of r023 (not routed further in that run).
In r024 the bank's row is its routed threshold swap variant on the flow's extraction,
with the detailed router's count after its 20 passes, and the top's row its trial on
the bank's early views at global route, with timing after the repairs that follow it
on the router's estimate and the overflow before them.
In r025 the bank's row is its whole sign-off run on the wire variant (not signed off:
one routing marker), and the top's rows are the flow's own reports on the final views:
after the repairs that follow global route, with the overflow before them, and routed
before its repair round.
In r026 the bank's and the ring stop's rows are their whole sign-off runs (SIGNOFF PASS),
the top's repair round row the round's own report after its reroute, the top's sign-off
row its whole sign-off run on the final variant (swaps and marker route after the round;
the overflow is that of r025's global route), and the flat row the own flat check on it.
In r027 the partitions' rows are their whole sign-off runs on the mended RTL (SIGNOFF
PASS), the top's merge row the stage's own extraction, and the top's sign-off row its
whole sign-off run on the final variant (grid), with the flat row the own flat check on
it (hold with the top's reference registers).
Area is standard-cell area without macros.

===== ================= ============= ========= ========== ========= ========== ===== ============
Run   Level             Stage         WNS (ps)  TNS (ns)   Hold (ps) Overflow   DRC   Area (um2)
===== ================= ============= ========= ========== ========= ========== ===== ============
r001  all               synthesis     n/a       n/a        n/a       n/a        n/a   see record
r002  ssp_top (RTL)     bench         n/a       n/a        n/a       n/a        n/a   n/a
r003  ssp_bank          placement     -100.5    -39.75     +0.1      not routed n/a   4587
r003  ssp_ring_stop     placement     -77.2     -18.78     -0.3      not routed n/a   4770
r004  ssp_top           placement     -8.3      -0.008     -16       251,857    n/a   2960
r005  ssp_bank          placement     -45.2     -0.156     -0.2      not routed n/a   4739
r005  ssp_ring_stop     placement     -24.2     -0.056     -0.4      not routed n/a   4998
r006  ssp_bank          placement     -32.3     -0.147     -0.1      not routed n/a   4736
r006  ssp_ring_stop     placement     -27.1     -0.082     -0.4      not routed n/a   5001
r006  ssp_top           placement     +10.5     0          -77.1     33,814     n/a   see record
r007  ssp_bank          global route  -0.3      n/a        +4.3      0          n/a   see record
r007  ssp_ring_stop     routed        +1.6      0          +2.4      0          0     5684.5
r008  ssp_top           clock tree    +2.6      0          -37.1     239        n/a   see record
r009  all               own checks    -150.1    -28.7      -130.2    n/a        n/a   see record
r010  ssp_ring_stop     sign-off      -0.2      -0.0002    +1.1      0          0     5684.5
r011  ssp_bank          detailed rte  n/a       n/a        n/a       0          81    unfinished
r011  ssp_top           clock tree    +3.8      0          +10.0     220        n/a   see record
r011  all               flat, est.    -98.9     -7.42      -14.1     n/a        n/a   see record
r012  ssp_bank          global route  +0.1      n/a        +5.0      0          n/a   see record
r012  ssp_bank          detailed rte  n/a       n/a        n/a       0          97    unfinished
r012  ssp_ring_stop     global route  +2.4      n/a        +5.1      0          n/a   see record
r012  ssp_top           global route  n/a       n/a        n/a       313        n/a   see record
r013  ssp_ring_stop     sign-off      +6.5      0          -0.5      0          0     5679.6
r013  ssp_bank          sign-off      +4.7      0          -3.1      0          14    5243.1
r013  ssp_top           global route  -442.2    -218.4     n/a       302        n/a   see record
r014  ssp_bank          repair round  +8.4      0          +4.1      0          5     not taken
r014  ssp_top           sign-off      -597.6    -364.1     -112.2    302        124   3900.2
r014  all               flat, routed  -758.8    -1122.2    -124.5    n/a        n/a   see record
r015  ssp_ring_stop     sign-off      +6.5      0          +1.1      0          0     5679.6
r015  ssp_bank          sign-off      +4.7      0          +3.3      0          14    5243.1
r015  ssp_top           global route  -69.7     -0.28      -73.2     242        n/a   see record
r016  ssp_top (RTL)     bench         n/a       n/a        n/a       n/a        n/a   n/a
r016  ssp_bank          sign-off      +12.4     0          +2.4      0          0     5238.7
r016  ssp_ring_stop     sign-off      +25.9     0          +7.4      0          0     5988.3
r016  ssp_top           clock tree    +1.0      0          +10.0     52,705     n/a   4846.9
r017  ssp_top           global route  -115.1    -0.43      +10.0     12         n/a   see record
r017  ssp_top           detailed rte  n/a       n/a        n/a       12         23    see record
r018  ssp_top           global route  -19.4     n/a        +5.9      7          n/a   see record
r018  ssp_top           sign-off      -74.6     -4.79      -16.0     7          0     5536.1
r018  all               flat, routed  -179.5    -108.7     -34.6     n/a        n/a   see record
r018  ssp_top           repair round  -252.4    -45.79     -9.7      7          1     not taken
r019  ssp_top           global route  -12.9     n/a        +19.7     16         n/a   see record
r019  ssp_top           sign-off      -32.6     -0.08      -26.1     16         0     6118.8
r019  all               flat, routed  -111.5    -18.94     +0.1      n/a        n/a   see record
r020  ssp_top           repair round  -15.6     -0.02      +8.2      16         0     6253.1
r020  ssp_top           sign-off      -7.9      -0.01      +8.2      16         0     6253.1
r020  all               flat, routed  -107.1    -7.40      -2.1      n/a        n/a   see record
r021  ssp_bank          sign-off      +12.4     0          +2.4      0          0     5238.7
r021  ssp_ring_stop     sign-off      +25.9     0          +7.4      0          0     5988.3
r021  ssp_top           global route  -32.6     -0.08      +11.2     15         n/a   see record
r021  all               flat, est.    +7.3      0          +2.4      n/a        n/a   see record
r021  ssp_top           routed        -118.5    -0.86      -2.8      15         0     see record
r021  all               flat, routed  -109.6    -23.60     -2.8      n/a        n/a   see record
r022  ssp_top           global route  -14.3     -0.03      +8.0      9          n/a   see record
r022  ssp_top           routed        -80.6     -2.47      -9.7      9          0     see record
r022  ssp_top           sign-off      -52.7     -0.12      +2.6      9          0     6960.7
r022  all               flat, routed  -52.0     -6.17      +2.1      n/a        n/a   see record
r023  ssp_ring_stop     sign-off      +25.9     0          +7.4      0          0     5988.3
r023  ssp_bank          global route  +10.3     0          +4.7      0          n/a   see record
r024  ssp_bank          routed        +13.6     0          +2.2      n/a        1     see record
r024  ssp_top (trial)   global route  +32.6     0          +14.7     37         n/a   see record
r025  ssp_bank          sign-off      +12.9     0          +2.2      0          1     5603.2
r025  ssp_top           global route  +14.0     0          +8.9      8          n/a   see record
r025  ssp_top           routed        -22.0     -0.15      +1.0      8          0     see record
r026  ssp_bank          sign-off      +12.9     0          +2.2      0          0     5603.2
r026  ssp_ring_stop     sign-off      +25.9     0          +7.4      0          0     5988.3
r026  ssp_top           repair round  -23.6     -0.13      +10.8     8          0     see record
r026  ssp_top           sign-off      +0.8      0          +11.1     8          0     6981.2
r026  all               flat, routed  -0.6      -0.00      -6.8      n/a        n/a   see record
r027  ssp_bank          sign-off      +12.9     0          +2.2      0          0     5603.2
r027  ssp_ring_stop     sign-off      +25.9     0          +7.4      0          0     5988.3
r027  ssp_top           reset merge   -1.4      n/a        +10.8     8          0     see record
r027  ssp_top           sign-off      +0.8      0          +11.1     8          0     6979.0
r027  all               flat, routed  -0.6      -0.00      +2.2      n/a        n/a   see record
===== ================= ============= ========= ========== ========= ========== ===== ============

2 Records
=========

Each record gives the tool's lines, the diagnosis, the fix and the figures
before and after.

- r001 First Synthesis and Table Depth
- r002 Sustained Workload Throughput
- r003 Partition Placement, First Pass
- r004 Top Placement with Stand-in Views
- r005 Partition Placement, Second Pass
- r006 Top Placement with the Partitions' Own Abstracts
- r007 Partition Clock Tree, Routing and First Sign-off
- r008 Top Floorplan Rework, Clock Tree and Route
- r009 Own Checks on the Clock Tree Databases
- r010 Ring Stop Whole Sign-off and a Post-route Repair Try
- r011 Bank Detailed Routing, Top Rebuild and Partition Clock Balance
- r012 Bank Placement for the Router, Routing and Top Global Route
- r013 Rebuild from the Committed Files and Partition Sign-off
- r014 Bank Repair Round, First Routed Top and Its GDS
- r015 Threshold Swap Round, Ring Stop Sign-off and Top Channels
- r016 Two Data Streams, Partitions Rebuilt and the 77,600 um2 Die
- r017 Top Floorplan for Routing and the Routed Top
- r018 Top Cause Fixes: Done Arbiter, North Strips and Grid
- r019 Top Repair Margins, Arbiter Fences and Clock Nets
- r020 Top Repair Round, Threshold Swaps and Shift-mode Clocks
- r021 Clean Rebuild of the Partitions and Their Timing Views
- r022 Top Rebuilt on the Corrected Views, Its Own Views
- r023 RTL Mends, Budgets Moved Between the Levels, Partitions Again
- r024 Held LLC Requests, Bank Routed Again, Top Trial on Early Views
- r025 Rates While the Tables Fit, Bank Marker Routed Again, Top on Final Views
- r026 Bank Signed Off on Its Present RTL, Top Through Its Repair Round
- r027 Core Reset Synchronizer Mended, Ground Straps over the South Banks
