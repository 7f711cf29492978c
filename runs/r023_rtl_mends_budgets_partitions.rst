==================================================================
r023 RTL Mends, Budgets Moved Between the Levels, Partitions Again
==================================================================

1 Run
=====

The machine was new and the build folder empty. Four faults of the RTL found by
directed tests at the slice's and the bank's ports, and two weakened checks, were
mended; seven statements of the documents were made exact. Two budgets between the
levels that r022 had found behind the top's setup misses were moved into the bank's
constraints, and the core reset got a second-stage register per partition. The ring
stop (RTL unchanged) and the bank (line buffer mend, new budgets) were laid out again
from an empty folder at four threads each, the bank pinned to CPUs 0 to 3 and the ring
stop to CPUs 4 to 7. The ring stop went through its whole sign-off run. The bank's
layout on the first line buffer mend and the new budgets was stopped in its detailed
route when the rate mend moved into the bank, and the bank on the final RTL was taken
to global route. The top was not laid out in this run: its RTL changed (LLC port, event counters, core reset), and its
layout of r022 is of the earlier RTL.

2 Faults mended
===============

Each test below was written from the documents, seen failing on the committed RTL
before its mend and passing after it.

- Stray LLC read flit taken as data of a Read whose request had not transferred. Before:
  ``BENCH FAIL cycle 2630: read data flit 0 wrong for Read line 0533f4d75 from stop 0
  tid 0``. Mend: a Read enters the LLC port's return order when its request transfers
  (commit 1d3c49e, kept in 2043fc3). Test: test=axi, stray_read_flits.
- The bank keeps a stray write flit for the next Write of its slot. Before: 4 of 21
  checks failed, ``FAIL stray_free_slot llc_wr_flit0: edge 304 data 5ea00000, expected
  0b170000``. Mend: the line buffer judges the slot at the take (commit e17a677). Test:
  make bank-port-tests, 21 of 21.
- A read and a clear of a counter at one aclk edge lose events. Before: all five
  counters, ``ACCEPTS read and cleared at one aclk edge: 995 events, 944 in the reads``.
  Mend: the clear keeps the increments of both edges (commit 1aba89e). Test: test=axi,
  counter_read_clear.
- The rates fall under 0.99 once the backlog builds. Before: 79 of 128 windows under
  0.99 (seeds 0 to 7, read latencies 6 and 10), lowest 0.965. Mend: each bank's write
  data output 5 flits deep, 10 open Writes (commits 2043fc3, 217f02c; section 3). Test: the
  workload run's windows, make workload-windows (still failing, section 3).

The sensor's timing views gave CODE 1.8 ns at every corner, which the timer took as
its earliest change too, so the hold check of the SENSOR_CODE capture registers could
not fail. The timer keeps one delay an arc (an arc with ``min_delay_flag`` beside the
1.8 ns arc was dropped on a one-register test with ``sta``), so the fast view now gives
0 ps and the slow and typical views 1.8 ns (commit 517fcf9). Hold of these registers is
judged at the fast corner only; the slow and typical corners keep the latest time, so
their hold on these ten registers is not judged. The top was not laid out on the new
view.

``make signoff`` counted a step as failed only on a non-zero exit, and ``signoff run``
exits 0 on SIGNOFF OPEN. Each sign-off step now needs one SIGNOFF PASS line per level
it signs off (commit 8eb13b1). On a copy of the bookkeeping with stand-in commands, an
OPEN verdict with exit 0, one FAIL of two and a missing verdict each failed and the
script exited 1.

3 Sustained rates
=================

The traces of the LLC port showed a bank's three-flit write data output draining only
while its bank owned the port's write queue, its line buffer's read port shared with
sends to cores, and the backlog held at the limit of 8 open Writes, after which every
bank's head was a Write and the request port stalled. Two mends were measured with
``make workload-windows`` (eight 3,000-cycle windows after a warm-up of 100 times the
read latency), seeds 0 to 7 at read latencies 6 and 10:

========================================= ============ ============== ===============
Design                                    Windows      Lowest window  Top logic cells
                                          under 0.99
========================================= ============ ============== ===============
committed before (8 open, outputs of 3)   79 of 128    0.965          24,468
port staging queues, 4 flits a bank       2 of 128     0.9843         35,651
  the same, 3 flits a bank (seeds 0-3)    4 of 64      n/a            n/a
  the same, 2 flits a bank (seeds 0-3)    several      0.981          29,645
  the same, 1 flit a bank (seeds 0-3)     all          0.66           n/a
bank write data output of 7 flits         5 of 128     0.9877         24,896
bank write data output of 5 flits         12 of 128    0.9817         24,896
========================================= ============ ============== ===============

The staging queues (commit 1d3c49e) took the top past its locked ceiling of 30,000
synthesized logic cells, the fault of the design review's row S1 again. The review of
the change (``doc/design_review.rst``, rows P1 to P4) simulated the alternative that
the design now has: no flit storage in the top, 10 open Writes, and a deeper write
data output in each bank (commit 2043fc3, 7 flits). The CI dry run of that commit then
failed the bank's floorplan check:

.. code-block:: text

   utilization at floorplan: 5324.2 um2 of cells in 9143.1 um2 of rows = 58.2%
   FAIL utilization: 58.2% at floorplan, target 53%

The output therefore holds 5 flits (commit 217f02c): 5038.4 um2, 55.1%, within the
check's 3% of tolerance. Lowest window per run, req / in / out, with 5 flits:

====== ========================== ==========================
Seed   Latency 6                  Latency 10
====== ========================== ==========================
0      0.9997 / 0.9983 / 0.9953   0.9960 / 0.9950 / 0.9943
1      0.9993 / 0.9990 / 0.9977   0.9997 / 0.9983 / 0.9983
2      0.9993 / 0.9993 / 0.9973   0.9993 / 0.9993 / 0.9987
3      0.9980 / 0.9977 / 0.9937   0.9963 / 0.9933 / 0.9880
4      0.9917 / 0.9913 / 0.9880   0.9897 / 0.9890 / 0.9887
5      0.9860 / 0.9863 / 0.9887   0.9853 / 0.9843 / 0.9887
6      0.9977 / 0.9983 / 0.9950   0.9933 / 0.9930 / 0.9920
7      0.9867 / 0.9873 / 0.9860   0.9900 / 0.9880 / 0.9817
8      0.9997 / 0.9993 / 0.9980   not run
====== ========================== ==========================

Twelve windows of 128 stay under 0.99 and ack_latency_max is 8 in every run, so the
check fails and is a listed miss; CI does not run it. The bench's own workload run
(seed 0, latency 6) passes: 0.9997, 0.9983 and 0.9953 in its lowest window. In the
failing windows of the staging variant a bank's table had filled, retries raised the
acknowledge load to about 1.9 of the two lanes a cycle and the bank's Done queue of 8
filled, which stops the bank's write data fetch; a Done queue of 24 places closed
those windows only in part (review row P2). The remaining loss was not traced further.
A deeper output needs a larger bank outline, which moves the top's floorplan.

4 Budgets between the levels
============================

r022's top missed setup on two kinds of path that cross a bank's pins. Both were timed
on this run's bank (``/opt/orfs`` run script on its databases):

.. code-block:: text

   placed bank, old budgets:  wake -> u_root_gate.u_icg/ENA   arc 94 ps
   tree stage, old budgets:   wake -> ENA 177 ps (INVx1 at 239 ps of slew), setup 110.6 ps
                              rst_n -> dat_in_ready 241 ps (placed)
   tree stage, rst_n 400 ps:  rst_n -> dat_in_ready 85 ps
   tree stage, wake 1,100 ps from the pin:  slack -4.5 ps (arc 82 ps, setup 90.8 ps)
   tree stage, wake 1,070 ps from the pin:  slack +22.1 ps (arc 84 ps, setup 91 ps), bank +19.8 ps

- ``rst_n`` has its own budget of 400 ps outside (was 250), so its arc to each ready
  stays within 120 ps (commit 0fd3443).
- ``wake`` is timed from the clock at the bank's pin, which the root gate takes, at
  1,070 ps (commit ad3d9b4). Against the registers' mean arrival the old 400 ps left
  the bank about 540 ps that it did not use.
- The core synchronizer's second stage is kept once for the top and once for each
  partition, so a partition's reset starts at a register beside it rather than at the
  end of the top's reset tree (commit 3d40a56); the bench passed unchanged.

The bank was started three times before these figures held: each budget change was
judged on the tree stage of a run started from an empty folder, since a stage's stamp
redoes the tree stage after a constraint edit but keeps the placement made on the old
constraints. The top's gain from these moves is not measured: the top was not laid out.

5 Partitions
============

The ring stop (RTL unchanged, budgets unchanged) was built from an empty folder to its
threshold swap variant in 3 h 30 min (detailed route 2 h 45 min at four threads, 0
violations after 7 passes: 15,143, 2,167, 1,308, ... 26, 6, 6, 0) and its whole sign-off
run took 31 min:

.. code-block:: text

   SIGNOFF PASS ssp_ring_stop: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

Its layout figures equal r016's and r021's: setup +25.9 ps at SS, hold +7.4 ps at FF,
port skew 17.8 ps, 42,639 placed cells, 0 DRC, IR drop 0.17%. The sign-off record's
bench figures follow the new workload run (lowest window 0.9993 / 0.999 / 0.998 with
the staging port of commit 1d3c49e, which the ring stop's sign-off bench ran on) and
its power the activity of that port (17.27 mW against 14.36 mW). The later RTL commits
change only the bank and the LLC port, not the ring stop's layout; its sign-off run
was not repeated on them.

The bank was laid out three times:

=============================================== ============ =========================
Bank RTL and budgets                            Stage        Figures (flow estimate)
=============================================== ============ =========================
line buffer mend, new budgets, output 3 flits   global route setup +10.3 ps, hold +5.0 ps;
                                                             detailed route stopped in
                                                             pass 3 (14,172, 2,238,
                                                             1,862 markers)
the same, output 7 flits                        clock tree   setup +8.9 ps
final RTL, output 5 flits                       global route setup +10.3 ps, hold +4.7 ps,
                                                             overflow 0
=============================================== ============ =========================

On the final bank's global route database, timed on placement estimates:

.. code-block:: text

   wake (in) 1071.8 -> u_root_gate.u_icg/ENA 1156.9, setup 90.5 ps: slack +21.5 ps
   rst_n (in) 755.8 -> dat_in_ready (out) 833.0: slack +36.0 ps

The bank was not routed on the final RTL, so it is not signed off on it; on this
machine its detailed route alone ran over 2 h at four threads.

6 CI and flow
=============

``make top-eco``, ``top-swap`` and ``top-fix`` now redo their stage only when the
content of its inputs changed (``flow/scripts/top_stage.sh``, commit a2d0ec7). CI runs
the bank port tests beside the flows (commit 719b571).

A dry run of ``.ci/run`` on a clean clone of commit 2043fc3 with an empty HOME failed
the bank's floorplan check (58.2% against 53%, section 3); a second, on commit 217f02c,
stopped in its mutants check on a proof file that another process removed (the first
run's processes had been stopped and its clone made again at the same path while one
was still alive). A third, on a new clone of commit 217f02c at a new path with an empty
HOME, passed 13 of 13 checks in 19 min 1 s on eleven CPUs beside the bank's flow:
bench 15 of 15, mutants 29 of 30 and 20 of 20 (top), lines 100%, branches 98.7%, the
bank port tests 21 of 21.
