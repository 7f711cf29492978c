===================================================================
r024 Held LLC Requests, Bank Routed Again, Top Trial on Early Views
===================================================================

1 Run
=====

The machine and its build folder were those of r023. The bank's layout on the RTL of
r023 was taken on from its global route at four threads (CPUs 0 to 3). Beside it, the
ring stop's timing views were written from its signed-off layout and the bank's early
views from its clock tree database, and the top was laid out as a trial on them to
global route at eight threads (CPUs 6 to 13). The remaining loss of the sustained rates
was traced in simulation and mended in the LLC port, which is part of the top, so
neither partition's RTL changed. The mend was reviewed (design review rows P5 to P12).

2 Sustained rates
=================

Each bank hands the LLC port one request at a time, from a single register in which it
alternates Reads and Writes. The port's type preference therefore saw only that one
request and could not reach the request of the other type behind it. Requests came in
runs of one type, and the three array ports, all at full load, lost cycles that they
never made up. A trace of seed 5 at read latency 6 (a probe in a copy of the bench):

.. code-block:: text

   cycle  req wr rd | heads  reads/writes open  owed
    1274  W   X  X  | WWWW    9/ 5   5   bank 0: a Read waits behind its Write
    1276  W   X  X  | WWWW    8/ 6   6   Reads preferred, only Writes offered
    1294  R   X  -  | R..W    8/ 6   6   read port idle 1294 to 1297
   15434  R   X  X  | RRRR   16/ 3   3   banks 1 to 3: a Write waits behind its Read
   15435  -   X  X  | RRRR   15/ 2   3   request port idle

Over cycles 1,305 to 16,304 of that run the port sat 661 cycles at 16 open Reads and
166 at 10 open Writes, with 65, 82 and 56 idle cycles at the request, write and read
ports and 863 retries. A request that is not granted at once now moves into a held
register of the port, so the bank loads its next request; each type keeps its order
within a bank, and a bank's Read and Write may pass each other, since they are never
for the same line (commit 4b826d9). In the same run there were then no cycles at either
limit, 2, 5 and 8 idle cycles and 17 retries. The Done queue of the acknowledge merge
holds 16 places (was 4), for the long runs below.

The held register keeps the request's type as one bit. As first written it stored the
whole request, and the top's trial placement reported four unconstrained endpoints,
``u_llc_port.held_req[39]`` for each bank: the bank ties the opcode's upper bit off,
its view has no arc for it, and synthesis had put the register's enable into a clock
gate, so the register's D pin saw only that pin. ``llc_req_ready`` was 1 in reset
(design review row P5); it is now gated by the reset.

Figures (make workload-windows: eight 3,000-cycle windows after a warm-up of 100
times the read latency):

========================================= ================ =================
Check                                     RTL of r023      This run
========================================= ================ =================
make workload-windows, seeds 0 to 7,      12 of 128 under  0 of 128 under
latencies 6 and 10                        0.99, lowest     0.99, lowest
                                          0.9817           0.9973
bench workload, seed 0, req / in / out    0.9997 / 0.9983  0.9993 / 0.9990
                                          / 0.9953         / 0.9973
ack_latency_max (every run)               8                8
top synthesized logic cells               27,395           28,873
========================================= ================ =================

The workload offers the port's full capacity, so every lost cycle leaves one more
transaction pending, and over 60 windows the tables fill after 19 to 35 windows. The
following table gives those runs, first with the held registers and a Done queue of 4
(a copy of the bench with its watchdog raised), then on this run's RTL with make
workload-long:

======================== ======================= =======================
Run (60 windows)         Done queue of 4         make workload-long
======================== ======================= =======================
seed 4, read latency 10  16 under 0.99, 0.9730   3 under 0.99, 0.9887
seed 7, read latency 10  10 under, 0.9797        0 under, 0.9900
seed 5, read latency 6   11 under, 0.9823        3 under, 0.9867
======================== ======================= =======================

make workload-long fails and is a listed miss outside CI; make workload-windows passes
and is now in CI. The bench's watchdog follows its windows (commit 436696a), and its
own run is unchanged.

The top's size: run r023 gave 24,896 synthesized logic cells for its RTL, which this
run could not reproduce; the same RTL synthesized to 27,395 (``make top-netlist``) and
27,401 (the trial's synthesis with the partitions' views). The size check of sign-off,
run alone on the present RTL's netlist from a CI dry run, passed at 28,873 cells
against the ceiling of 30,000.

3 Design review
===============

The review (rows P5 to P12) read the change against the documents and ran the bench,
make workload-windows, the 60-window runs, the four-state reset simulation, lint, a
simulation of the LLC port alone with random bank and array models (12 runs of 400,000
cycles, which caught each of three altered copies of the port) and a stand-alone
synthesis of the port. It found the ready at 1 in reset (P5, mended), no ordering or
deadlock fault (P6, P7), no bound on Done latency in the documents (P8), three
statements made false and one missing (P9, stated now), the ready path's timing open
(P10), and rate checks that judged only a transient (P12, now make workload-long). Not
run by the review: timing in the top's flow, mutants, coverage, scan and the protocol
models, which do not model the LLC port.

On the top's trial placement of the present RTL (bank early views, ideal clocks,
wires estimated from placement) the four ``llc_req_ready`` paths have 60.9 to 152.3 ps
of slack, the worst at bank 1:

.. code-block:: text

   u_bank1/llc_req_ready (ssp_bank)      810.54  749.65   60.89 (MET)
   u_bank0/llc_req_ready (ssp_bank)      817.42  734.75   82.68 (MET)

4 Top trial on the bank's early views
=====================================

The top was synthesized from the RTL of r023 and laid out to global route with the
bank's early views and the ring stop's final views (8 threads, 1 h 26 min for the
global route stage). Figures from a script that reads the committed constraints with
both corners (setup at SS, hold at FF):

==================== ======================== ========== ========== =================
Stage                Setup WNS / TNS           Hold WNS   Slew pins  Clock pins over
                                                                     60 ps (SS)
==================== ======================== ========== ========== =================
placement            -86.6 / -222.1 ps         -66.7 ps   0          n/a
clock tree           +33.7 ps / 0              +19.9 ps   1          4
global route         +32.6 ps / 0              +14.7 ps   10         5
==================== ======================== ========== ========== =================

r022's setup misses crossed a bank's pins. On this trial they are met at every stage
after the tree: ``lane_cw_bank[1]`` to bank 0's ``wake`` +69.5 ps at global route (the
worst ``wake`` +40.2 ps at bank 2), bank 0's ``rst_n`` to ``dat_in_ready`` +134.0 ps
(worst of any bank +63.2 ps), and the same-cycle readies into ``dat_ej_cw_ready`` and
``dat_ej_ccw_ready`` +43.1 and +39.2 ps. r022 read -14.3 ps at this stage and -80.6 ps
routed, so these are no proof of the routed top. The ten SENSOR_CODE capture registers
meet hold at the fast corner on the sensor's new fast view: +40.3 to +44.7 ps at global
route. The early views carry about 40 ps more clock latency than a routed bank, so the
hold figures are indicative.

Three causes were found at global route. The banks' clock pins stood 70 to 100 um from
their halfway buffers (``u_bank2/clk`` 199.5 ps, ``u_bank3/clk`` 160.1 ps against the
bank view's 160 ps). The sensor's CLK pin shared a leaf with the sensor interface's
registers, and the leaf was routed round the sensor (98.5 um for 47.4 um between its
pins, 83.4 ps): the global router keeps a net that clocks registers on the signal
layers, so the clock layer range does not reach leaf nets, which is also the likely
cause of r022's clock pin at 146.9 ps. Eight data pins ended over the slew limit (worst
582 ps against 320 ps) on nets that the last incremental routes had detoured to up to
2.4 times their length. Commit cdc713c gives each distant partition clock pin and the
sensor's CLK pin a buffer beside it and repairs slews once more after the power
recovery's routes. Tried on the trial's databases:

- pin buffers, tree and global route redone: bank clock pins under 44 ps, but the stage
  ended at -5.2 ps setup on 3 endpoints (bank 1's registers 9 ps early after the
  partition balancing, which moves in 25 ps steps, and a ``wake`` net routed longer);
- the sensor buffer, by hand on the global route database: CLK pin 16.8 ps, code
  capture hold +40.2 ps; with both buffers, the tree and a global route without repairs
  gave no clock pin over 60 ps;
- the second slew repair, by hand on the global route database: 10 slew pins to 2 (the
  two bank clock pins), setup and hold unchanged.

The three together were then run through the tree stage and into global route from
the trial's placement (ten threads): after the tree's repairs setup read +37.7 ps and
hold +20.0 ps, and the global route overflowed by 25 before its repairs (37 on the
unchanged flow). Its global route repairs had not ended with this run. The tree stage added 5,052 hold buffers (1,964 in r022), 2,797 of
them on scan inputs; this was not looked into.

5 Open and not run
==================

- The bank's sign-off on its present RTL: one router marker, and the fix stage's
  DRT-1231 (section 6).
- The top's hold buffers: a separate analysis of the trial's tree stage (its buffers
  taken out and hold timed again at the fast corner) put 2,757 of the 3,705 endpoints
  under the 20 ps margin on scan inputs with +16.5 ps of their own (median, skew about
  0), and 512 at the LLC port's read queue from the ``llc_rd_data`` inputs at -51.0 ps
  (a real miss of the 0 ps minimum input delay under the 5% derates). Repairing scan
  inputs at 5 ps and the rest at 20 ps took a scratch repair from 5,071 to 2,414
  buffers. This is not yet in the flow.
- The top was not laid out on the present RTL with final views, so it is not signed
  off; its pending rows stay those of r022.
- make workload-long fails (6 of 180 windows under 0.99, lowest 0.9867).
- The comment of ``ssp_bank_llc`` on its write data queue says "writes whose request
  the array took"; the bank's request is taken by the LLC port. It is left until the
  bank's RTL is next changed, since any edit of that file redoes the bank's layout.

6 Bank
======

The bank's RTL is that of r023, whose global route the run took on (setup +10.3 ps,
hold +4.7 ps, overflow 0). Its detailed route at four threads took 4 h 34 min 37 s for
its 20 passes and left one marker. Markers after each pass:

.. code-block:: text

   16652 3070 2463 383 177 129 64 40 38 38 21 11 11 2 2 2 1 1 1 1 1

   violation type: Metal Spacing
           srcs: inst:u_lbuf1.u_mem net:net5887
           bbox = (57.6720, 76.7390) - (57.6900, 76.7520) on Layer M3

The threshold swap round then read, on the flow's extraction:

.. code-block:: text

   vt_swap: before, setup 13.6 ps, hold -0.7 ps
   vt_swap: after 6 swaps, setup 13.6 ps, hold 2.2 ps

A sign-off run on the swap variant was started and stopped, since its routing check
could not pass with the marker. A new stage routes again the nets at the router's last
markers on the swap variant, with every cell and every other wire kept, as the top's
fix stage does (``make bank-fix``, variant fix, ``route_fix.tcl``). It found the one
marker's net (``net5887``), but its detailed route, which walks the whole bank even for
one net, stopped after 12 min:

.. code-block:: text

   route_fix: 1 markers, 1 nets routed again: net5887
       Completing 30% with 114 violations.
   [ERROR DRT-1231] Pin u_table.entry_line\[289\]$_DFFE_PP_/D does not have access point
   Error: route_fix.tcl, 123 DRT-1231

The pin belongs to a net that the stage had not touched. The flow therefore keeps vt as
the bank's final variant, and the bank is not signed off on its present RTL.
``signoff help closing`` gives a cure for this error (destroy the wires of the nets it
names too, and route again); it is not yet in the stage, and why the
first pass raised 114 violations in untouched regions was not looked into. The bank's
picture (``runs/ssp_bank_routed.png``) is of the routed database before the swap round.

7 CI
====

CI runs ``make workload-windows`` beside the other checks. A dry run of ``.ci/run`` on
a clean clone of commit ef9c24a with an empty HOME passed 14 of 14 checks in 34 min
3 s on three CPUs beside the bank's and the top's flows. The later commits of this run
add the bank's fix target and change the documents; CI builds no layout past
placement, so they were checked with ``make -n``, ``signoff validate`` and the early
sign-off runs of the bank and the top only.
