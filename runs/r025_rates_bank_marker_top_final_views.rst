=============================================================================
r025 Rates While the Tables Fit, Bank Marker Routed Again, Top on Final Views
=============================================================================

1 Run
=====

The machine and its build folder were those of r024; the checkout was laid anew, so
every tracked file was newer than the build's results. ORFS follows dates, and its first
call in this run (the bank's views) began the bank's synthesis again; it was stopped
within a minute, before any result but ``1_1_yosys_canonicalize.rtlil`` and
``clock_period.txt`` was rewritten. The tracked files' dates were then set back to
before the build (``git ls-files | xargs touch -d``), those two files' dates too, and
ORFS then found the bank up to date. No result of r024 was used without its inputs'
content being unchanged: the bank's RTL, constraints and flow settings are those of
r024 (``flow/scripts/eco_stage.sh`` found the swap variant up to date by content).

The bank's timing views were written from its swap variant (vt, three sessions, one
corner each, CPUs 12 to 14, 18 minutes). The bank's fix stage ran at four threads (CPUs
0 to 3). Beside it the top was laid out from synthesis on the bank's and the ring stop's
final views at ten threads (CPUs 4 to 13). The sustained rate checks ran on CPU 14.

2 Sustained rates while the outstanding lines fit in the tables
===============================================================

The requirements hold the rates "while outstanding lines fit in the table". The check of
60 windows of r024 judged every window, also those in which the pending tables were
full, so it asked for more than the requirements. The stall probe (``tb/ssp_stall_probe.sv``,
built in by ``tb/workload_seeds.sh``) now counts the requests that a bank decides while
its table has no free entry (``s4_valid`` and no free entry at the decision, the
condition "No pending entry is free" of specification, section 2.3), and each WINDOW line
of the bench ends in that window's count and whether the window is judged. With
``+judge_filled=0`` (``--unfilled`` of the script, used by make workload-long) a window
with such a retry is measured and not held to 0.99. The eight-window checks (the bench's
test=workload under sign-off, make workload-windows) judge every window as before.

make workload-long on the present RTL:

======================== ========== ============= ============ ===================
Run (60 windows)         Judged     Lowest judged Windows with Measured in them:
                         windows    (any figure)  full-table   under 0.99, lowest
                                                  retries
======================== ========== ============= ============ ===================
seed 4, read latency 10  15         0.9983        45 (from 14) 3, 0.9887
seed 7, read latency 10  20         0.9973        40 (from 6)  0, 0.9900
seed 5, read latency 6   7          0.9983        53 (from 7)  3, 0.9867
======================== ========== ============= ============ ===================

Every window from 17, 25 and 11 on has retries for a full table, about 1,000 to 1,300
a window once the tables stay full; each of the six windows under 0.99 had 1,131 to
1,239. The acknowledge bound is 8 in every run. make workload-long passes (12 minutes on
one CPU). make workload-windows (seeds 0 to 3, latencies 6 and 10, every window judged)
passes with the new WINDOW lines, and the bench under sign-off passes 15 of 15 with the
figures of r024 (0.9993 / 0.9990 / 0.9973).

The check was seen to fail on a bad input: with the probe's count held at 0 (a copy of
the bench) every window is judged, and make workload-long fails on seed 5 (windows 33,
43 and 59, lowest 0.9867). A WINDOW line of another form fails the run as unparsed; the
first version of the parser did, on a field count, and was corrected.

A weakness of the narrowed check: on the RTL of r023, before the held requests, whose
eight-window check had 12 of 128 windows under 0.99, make workload-long also passes,
since its tables fill in the first windows and only 4, 5 and 2 windows are judged
(lowest measured 0.9680, 0.9440 and 0.9620). The eight-window checks are the ones that
catch such a loss.

3 The bank's last router marker
===============================

The bank's 20 detailed route passes of r024 left one M3 spacing marker: net5887, from
the hold buffer ``hold5889`` to ``u_lbuf1.u_mem/wdata_in[38]``, jogged from M2 to the
free M2 track at y = 76.725 um through a VIA23 at x = 57.681 um, under the SRAM's bottom
edge. The via's M3 enclosure ends at y = 76.739 um and the macro's M3 obstruction begins
at 76.752 um, 13 nm away against the 18 nm that the layer needs.

The fix stage (``make bank-fix``, ``flow/scripts/route_fix.tcl``) takes the wires off
the marker's net and runs the detailed router with every other wire in place. On the
bank it stopped in r024 with DRT-1231 on a pin of an untouched net
(``u_table.entry_line[289]`` D). 'signoff help
closing' gives the cure: take that net's wires off too and run again. The stage now
does so (``flow/scripts/fix_attempts.sh``, commit 72f5cf6). In this run its second
attempt ran past the error, but the router's first pass reworks every region, not only
the marker's:

.. code-block:: text

   pass                      violations   wall time (4 threads)
   0  (first)                348          32 min 40 s
   1                         338          34 min 25 s
   2                         338          16 min 30 s
   3                         39           18 min 34 s
   4  (guides tiles)         36           25 min 10 s   one thread
   5  (guides tiles)         stopped at 60%

The guides tiles passes ran on one thread. At that pace the fifteen passes left would
have taken hours, so the run was stopped. Two trials followed, neither kept in the
flow. The router was given the access points that the database holds from the first
route (``-no_pin_access``; every one of the bank's 135,961 connected pins has one), so
that the kept wires still meet their pins. On the swap variant it stopped at once with
DRT-0218 (a guide not connected to its net) on ``net4295``, the output net of the
swapped buffer ``place4297``. On the database before the swaps it ran, and had 114
violations at 30% of its first pass, as the stage had without the option (114 and
115), so recomputed access points were not the cause of the new violations. That trial
was stopped there.

The marker was then mended by a metal-only ECO, a scripted stage like the others
(``make bank-wire``, variant wire, ``flow/scripts/wire_edit.tcl`` with the routing in
``flow/ssp_bank/wire_edit.def``, commit 455d0fb). The net now leaves its M4 wire at x =
52.101 um, west of the SRAM, on an M3 track that is free from y = 71.34 to 76.725 um,
and takes the same free M2 track east under the SRAM to its old route. The detour over
M5 and the jog under the SRAM are taken off. The free track was found from the swap
variant's DEF, with the vias' enclosures of the tech LEF. No cell moved and no other
wire changed. The final report and the GDS were made again from the edited database.
The stage's report prints the wire lengths as SWIG pointers, not numbers; this is not
yet mended.

The sign-off command then ran whole on the wire variant (``make bank-signoff``, four
threads, 40 minutes). The edit cleared the marker at ``u_lbuf1.u_mem`` and made one of
the same kind at the next SRAM: ``u_lbuf0.u_mem`` abuts ``u_lbuf1.u_mem`` on its west
side (x = 44.604 to 52.964 um), so the new VIA23 at x = 52.101 um lies under the bank's
other line buffer SRAM, 13 nm from its M3 obstruction. The free track was checked against
the other nets' shapes only, not against the macros, which is the cause. The two SRAMs
cover the M2 track at y = 76.725 um from x = 44.604 to 61.334 um, so the net can reach
that track only beyond them; west of them the M2 track is taken up to x = 43.44 um, and
no M3 track between x = 41.985 and 44.57 um is free from y = 71.44 to 76.725 um, and
east of them no M3 track between x = 61.39 and 64.09 um is free over the height needed
(all found from the swap variant's DEF). The flow keeps the wire variant as the bank's
final variant (it holds the same one marker, moved) and the stage in the tree; a route
for this net that keeps clear of the SRAMs' bottom edge is open.

.. code-block:: text

   signoff run signoff/ssp_bank.toml (wire variant), run r025
   PASS  lvs, grid, electrical, parasitics, corners, slack (36 of 36), crossings,
         power, equiv, ir, exceptions, clocks, constrained, sdc, bench (15 of 15),
         coverage, rtl, gatesim, drc (3 of 3), mutants, macros, placement, size,
         structure, design, lock
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M3: 1 ... inst:u_lbuf0.u_mem and net5887 at 52.101 76.745 um
   SIGNOFF FAIL ssp_bank (not signed off): 26 passed; failed: routing

   setup +12.9 ps (func, SS), hold +2.2 ps (FF), clock skew 55.2 ps, clock slew 48.0 ps
   static drop 0.70% (4.9 mV), power 33.07 mW on the bench's workload
   39,273 placed cells, 65.8% of the core, 251,626 um of wire, 1 router violation
   coverage 100% lines and branches, mutants 90% (all and control)

The same run on the swap variant (before the edit) failed only routing (the marker at
``u_lbuf1.u_mem``) and record, whose figures are those of r021 on the earlier line buffer.
The run on the wire variant wrote its figures with ``--record`` to ``runs/signoff.csv``;
that file was set back to the figures of r021, the bank's last signed-off build, since
this run is not signed off. The bank's timing views were written from the wire variant
(18 minutes, three sessions). They differ from the swap variant's in 4 to 5 lines a
corner, by at most 0.0015 ps.

4 The top on the partitions' final views
========================================

The top was laid out from synthesis on the bank's views from its swap variant and the
ring stop's final views, ten threads on CPUs 4 to 13 (``make top-fix``), with the flow
of commit cdc713c (buffers beside distant partition clock pins and beside the sensor's
CLK pin, and a second slew repair after the last routes). Figures from the flow's own
reports (setup at the slow corner on the flow's estimate or extraction):

========================= ============ ======================================================
Stage                     Wall time    Figures
========================= ============ ======================================================
synthesis to placement    19 min       timing-driven placement as in r024's trials
clock tree                14 min 44 s  setup +34.1 ps, hold +20.0 ps (the margins), 5,286
                                       hold buffers; partitions' registers at 589 to 612 ps
global route and repairs  1 h 39 min   overflow 8 before repairs; repair_design 38 min (1,048
                                       slew pins); setup +14.0 ps and hold +8.9 ps after
                                       repairs, 3 slew pins; 309 more hold buffers; 8
                                       congestion markers left
detailed route            1 h 44 min   9 passes to 0 violations, 33.7 GB peak
final stage               9 min        setup -21.98 ps (TNS -149.7 ps) into ``u_bank0/req[31]``,
                                       hold +0.97 ps (aclk), 105 slew pins (worst -81.5
                                       ps), on the flow's extraction
========================= ============ ======================================================

The global route's repair of setup started from -114.1 ps at ``u_bank0/llc_req_ready``,
the held-request ready of the LLC port (design review row P10), and met it. When the
bank's wire views were written, the top's copies of the bank's views and GDS were
updated before its final stage, and its stage stamps were written for them without
removing the stages already made (``flow/ssp_top/stage_settings.sh`` run on an empty
results folder), since the views differ by at most 0.0015 ps; a rebuild from the
committed files places the top on the wire views. The top's final stage merged the wire
variant's GDS. The repair round (variant eco), the threshold swaps and the marker route
were still running when this record was written; the top's sign-off was not run.

.. image:: ssp_top_routed_r025.png
   :alt: The top routed on final views, before the repair round (run r025)

5 Not done in this run
======================

* The top's repair round, swaps, marker route and whole sign-off run, flat timing, the
  top's views and the hand-off. The pending rows of the top are still r022's.
* The bank's last marker (above). The bank is not signed off on its present RTL.
* The top's flat timing and SLVT share on this layout.

CI: a dry run of ``.ci/run`` on a clean clone of commit 71edc74 with an empty HOME
passed 14 of 14 checks in 21 min 59 s on five CPUs (0 to 3 and 14) beside the top's
repair round.
