=======================================================================
r027 Core Reset Synchronizer Mended, Ground Straps over the South Banks
=======================================================================

1 Run
=====

The checkout was laid anew over the build folder of r026. The tracked files' dates were
set back to 2026-12-24, and the top's copies of the bank's views and its canonical
synthesis file to the dates of r026 (2026-12-25 05:56 and 06:12), so that no ORFS stage
of the top was redone. Every top stage of this run was started by the ORFS command
that its make target runs, not by ``make top-*``, whose view copy would have removed the
top's placement (see r026, section 4). The partitions' sign-off runs used CPUs 0 to 3
(bank, four threads) and 4 to 6 (ring stop, three threads); the top's merge stage ran at
ten threads and its sign-off at twelve on CPUs 0 to 11.

2 The core reset synchronizer
=============================

The top's whole sign-off run of r026 failed crossings on ``rst_n``: the first stage of
the core reset synchronizer fed the six copies of its second stage that commit 3d40a56
made in r023. A first stage still resolving at the next clk edge can then be taken
differently by the copies, and the partitions and the top's logic leave reset a cycle
apart, while interface section 7, rule 8 needs one shared core reset.

``rtl/ssp_reset_sync.sv`` now has one first and one second stage, and its output is given
``OUTPUTS`` times behind the scan bypass (commit af97c91). The release edge of interface
section 7 is kept, and the chain has the structure that the crossing scheme asks for
(each stage but the last feeds the next flip-flop alone). The plan's two-stage
synchronizer per domain (specification, section 6.2) is kept, so this is no change of
the architecture. Specification section 6.2 and the crossing entry of
``signoff/ssp_top.toml`` follow. In simulation no flip-flop resolves late, so no bench
test tells the two structures apart; the sign-off's crossings check is the check that
failed before and passes after (section 6). Verilator lint is clean.

3 The partitions' sign-off on the mended RTL
============================================

Both partitions' benches run the slice's RTL, so both were run whole again with
``--record`` on their unchanged layouts (the command itself, as in r026):

.. code-block:: text

   signoff run signoff/ssp_bank.toml --record (wire variant), 4 threads
   SIGNOFF PASS ssp_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record
   signoff run signoff/ssp_ring_stop.toml --record (vt variant), 3 threads
   SIGNOFF PASS ssp_ring_stop: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

Their figures are those of r026 (setup +12.9 and +25.9 ps, hold +2.2 and +7.4 ps, bank
power 33.07 mW, ring stop 17.22 mW).

4 The merge on the routed top
=============================

The top was routed with six second-stage copies, so the mend was made on its routed
database by a scripted stage, ``reset`` (``flow/ssp_top/reset_merge.tcl``, ``make
top-reset``), on the final variant of r026 (fix). It keeps the copy on the branch of
least setup slack under the register's RTL name, drives the other five branches from
it through one buffer, and removes the other copies with the tie cells and the buffers
that fed only them. The eight changed nets are routed again with every other wire in
place:

.. code-block:: text

   reset_merge: copy 0 ... setup slack 184.4 ps     copy 3 ... setup slack 11.1 ps
   reset_merge: copy 1 ... setup slack 137.1 ps     copy 4 ... setup slack 200.4 ps
   reset_merge: copy 2 ... setup slack 119.3 ps     copy 5 ... setup slack 33.9 ps
   copy kept           3 (setup slack before 11.1 ps), renamed
                       u_clocking.u_core_reset_sync.stage2_n$_DFF_PN0_
   fan-out buffer      u_clocking.u_core_reset_sync.fanout_buffer (BUFx6f_ASAP7_75t_SL)
   cells removed       8: place17592 place20296 hold25635 and five tie cells
   nets routed again   8
   router violations   0
   setup WNS (ps)      -1.4
   hold WNS (ps)       10.8
   wall time (min)     64.5

The kept copy is bank 1's (its clock pin at 566 ps against the port registers' mean of
548 ps at SS). The removed copy for the top's own logic was the register that failed the
port register skew in r026 (621 ps). The detailed route visits every region of the top
in each pass: its first pass took 28 minutes and left 28 violations, its second 0.

A first start of the stage was stopped by the kernel's out-of-memory killer at 32 GB,
while both partitions' sign-off runs were still going; it was started again alone.

The merged register also drives the buffer's input, which put 1.6 fF more on its output
and cost bank 1's branch 12.5 ps (setup -1.4 ps to the ring stop's ``dat_ej_cw_ready``
through bank 1's ``rst_n`` to ``dat_in_ready`` arc). The threshold swaps in place of r020
(``flow/scripts/route_swap.tcl``) were run on it as the stage ``reset_swap`` (``make
top-reset-swap``): three swaps, ``_36229_`` NOR2x1 and ``_36552_`` AO21x1 to SLVT on that
path and ``_34165_`` NOR2x2 on bank 3's, setup +0.8 ps, hold +10.8 ps, 17 slew pins, as
before the merge.

5 The static drop on VSS
========================

The top's sign-off run of r026 read 1.81% (12.7 mV) on VSS at bank 3 against the top's
1.75%. The power grid solver of the flow (``analyze_power_grid``, the bumps' feed points
of ``signoff/ssp_top.toml``, each bank at 33.07 mW and the ring stop at 17.22 mW) on the
layout of r026 gave 13.60 mV on VSS at the same node of bank 3 and 9.47 mV on VDD. Its
worst VSS node of each bank: bank 3 13.60, bank 2 13.18, bank 1 11.68 and bank 0 11.26 mV.
Scaled as sign-off read bank 3, bank 2 was over the budget too.

The resistance of one layer at a time was cut to a tenth:

=============== ========================= ==============================
Layer           Worst VSS drop (mV)       Note
=============== ========================= ==============================
none            13.60                     the layout of r026
M9              10.39
M8              11.73
M7              10.83
M6              11.41
M5              5.88                      the banks' own supply pins
V5 to V8        12.00
=============== ========================= ==============================

Of the top's own layers M9 and M7 weigh most. M8 and M9 are full (2 um straps at a 3 um
pitch), but the top routes almost nothing on M7 over the south banks (36 segments over
bank 3, all at x = 269.8 to 274.5 um and one at 281.0 um). The stage ``grid``
(``flow/ssp_top/grid_edit.tcl``, ``make top-grid``) is a metal-only change on the
reset_swap variant. It adds one ground strap, 0.544 um wide like the grid's, in the
middle of each gap between the M7 pairs over banks 2 and 3, 102.9 um long over the
bank's M6 ground straps. Each strap has the grid's own via arrays, down to every M6
ground strap and up to every M8 ground strap that it crosses. A strap that would come
within 1 um of a signal shape on M7 is left out:

.. code-block:: text

   straps added        38 on M7, 102.888 um long, 2128 via arrays
   left out            2 within 1.0 um of a signal on M7, at x = 113.780 270.380

The same edit on the layout of r026 gave a worst VSS drop of 11.84 mV in the solver (bank
2), against 13.60 mV.

6 The top's sign-off
====================

The pending rows of the core reset synchronizer's crossing, the port register skew and
the VSS drop were removed before the whole run. A first start with the crossing row still
in place read crossings failing only on that row ("nothing fails under the pending
row"), and was stopped. The whole run (``signoff run signoff/ssp_top.toml --record``,
twelve threads on CPUs 0 to 11, 72 minutes) then gave:

.. code-block:: text

   signoff run signoff/ssp_top.toml --record (grid variant), run r027
   PASS  lock, placement, size, structure, design, crossings (6 of 6), bench (15 of 15),
         coverage, grid, parasitics, slack (33 of 33), corners, equiv, macros, power,
         gatesim (24 of 24), rtl, mutants, ir (2 of 2), exceptions, clocks (16 of 16),
         constrained, sdc (22 of 22), routing (6 of 6), lvs (7 of 7), drc (3 of 3),
         levels (2 of 2)
   OPEN  electrical   7 of 13 items passed: 17 slew pins at SS, 15 at TT, 14 at FF
   OPEN  goals        4 of 5 items passed: die_area_um2 91448 (at most 78000)
   SIGNOFF OPEN ssp_top (not signed off): 27 passed; open: electrical, goals;
   not applicable: frozen, antenna, rebuilt, faults, record

Figures of the whole run:

============================== ======================================================
Figure                         Top, final variant of r027 (r026 in brackets)
============================== ======================================================
setup, func, SS                +0.8 ps, bank 2's llc_req[38] to bank 0's
                               llc_req_ready (+0.8 ps)
recovery, func, SS             +324.2 ps, rst_n to the first stage
hold, FF                       +11.1 ps (+11.1 ps)
port register skew             37.5 ps at SS (73.4 ps at the removed copy)
clock slew                     31.5 ps (31.5 ps)
static drop                    VSS 1.58% (11.0 mV) at bank 2, VDD 1.43% (10.0 mV) at
                               bank 3 (VSS 1.81% at bank 3)
power                          176.66 mW on the bench's workload (176.71 mW)
standard-cell area             6,979.0 um2 (6,981.2 um2)
wire                           1.3686e6 um; 0 router and 0 DRC violations
============================== ======================================================

The equiv check compares the final netlist with the top's synthesis netlist of r025,
which still has the six copies; it passed, since merged registers are among the cases
it handles, and the rtl check compares the final netlist with the mended RTL. The top
was not synthesized again. The crossings, clocks and ir groups pass, so the three rows
are closed. The electrical
group leaves the 17 slew pins of r026 (section 9), and the goals group the die area.
The top is not signed off.

7 Flat timing
=============

The flat check's hold misses of r026 (-6.8 ps on the top's ``llc_rd_data`` inputs into
the LLC port's read FIFO, +18.8 ps in the top's own session) came from the port
budgets' reference. The top's SDC counts its port budgets from the register nearest the
mean clock arrival (``at_mean_arrival``). In the flat session that mean takes in the
partitions' registers as well, so another register was chosen, and the inputs launched
about 25 ps earlier at the fast corner than in the top's own session. A new session of
``scripts/flat_timing.tcl`` reads the top alone and writes the registers that its SDC
chose (``clk``: ``u_llc_port.u_write_fifo.store[0][121]$_DFFE_PP_/CLK``, ``aclk``:
``u_axi_regs.sensor_trim[2]$_SDFFE_PN0P_/CLK``); the flat session passes them to the SDC
(``port_reference``, which falls back to ``at_mean_arrival`` in every other session), so
the budgets are those that the top was signed off with (commit 8724597).

On the final variant (grid):

.. code-block:: text

   hold at the fast corner: flat WNS 2.2 ps, TNS 0.0 ps; top alone WNS 11.1 ps
   FLAT TIMING PASS: hold at fast WNS 2.2 ps, TNS 0.0 ps
   setup at the slow corner: flat WNS -0.6 ps, TNS -0.6 ps; top alone WNS 0.8 ps
     -0.6  0.8  u_bank2/u_llc.request_write$_DFFE_PP_/QN ->
                u_bank0/u_llc.u_read_order.g_stage[2].upper[3]$_SDFFE_PN0P_/D
                (u_bank2/llc_req[38], u_bank0/llc_req_ready)
   FLAT TIMING FAIL: setup at slow WNS -0.6 ps, TNS -0.6 ps

The worst hold path is now a bank's own (+2.2 ps, as in the bank's sign-off). The setup
miss is unchanged: the path's top cells are SLVT already, and bank 0's part after its
input buffer (an RVT OR3x1 at 176 ps slew) is 1.4 ps slower than the bank's timing view
gives for ``llc_req_ready``. It stays a listed miss.

8 Own checks
============

On the final variants (bank wire, ring stop vt, top grid):

============================== ===========================================================
Check                          Result
============================== ===========================================================
``make slvt``                  PASS, 6.0% of 249,244 cells, top 7.0% (limit 25%)
``make utilization``           PASS, bank 61.0%, ring stop 61.1%
``make flat-timing``           FAIL, setup -0.6 ps (section 7); hold PASS, +2.2 ps
``make scan-shift-top``        PASS, 28 of 28 chains, 40,642 flops, 937 lockup latches,
                               1,952 shift cycles, 0 mismatches (26 min)
``make four-state``            PASS, 33 control outputs known at all 721 samples, 16 of 16
                               requests acknowledged
``make power-idle``            PASS, idle 11.484 mW is 12.4% of full load 92.406 mW
``make ir-sensor``             PASS, sensor pins 2.873 mV (VDD) and 2.925 mV (VSS), 0.42%
============================== ===========================================================

The top's own timing views were written from the final variant, one corner a session
(the commands of ``make top-abstract``, about 7 minutes a corner), and the hand-off was
collected (``make handoff``, 34 files, 203 s). Every file reads back, and one check
fails:

.. code-block:: text

   HANDOFF FAIL: ssp_top func: clock insertion does not fall from ss to ff
   (215.53412, 472.49237, 389.92612 ps)

The slow view's ``max_clock_tree_path`` gives 215.5 ps on the rise and 681.1 ps on the
fall, where the layout report gives the slow registers 514.7 to 661.5 ps. The cause was
not looked into; the hand-off is not a release.

The first call of ``make ir-sensor`` came before ``make power-idle`` had written the
activity it reads, and it failed on the missing file, as it should; it passed once
called after it.

9 The slew pins
===============

The 17 slew pins were looked into and not mended. Each is the one load of a net from a
BUFx16f in the column between the ring stop and bank 1 (or bank 0) to a buffer or an
output port's buffer at the die's edge, across a whole bank. The route of the worst
(``net32192`` to ``place18118/A``, 0.407 ns) is about 215 um long: it leaves its driver on
M2 and M3 westward and down to the channel between the banks (about 50 um of M2 and M3
in the column beside the ring stop, where the cells fill 91% of the area), runs east on
M6 in the channel and rises on M7 at the bank's east edge. A repeater inside the wire
would have to stand in the channel between the north and south banks, which has no
placement rows (no cell, no filler), so a legalized repeater lands at the die's edge
next to the load and leaves the long part of the wire whole. A trial of such a stage
on the layout of r026 (not committed) showed this. The mend needs rows in the channels
or a route of these nets on M6 and M7 from their drivers, both changes of the top's
floorplan or global route.

10 CI
=====

A dry run of ``.ci/run`` on a clean clone of commit 9e08f1a with an empty HOME passed 14
of 14 checks in 26 min 50 s on six CPUs (9 to 14), beside the top's timing views and
layout report. It synthesizes the top from the mended RTL and runs its early sign-off
with the new crossing entry. Later commits change documents, the pending rows and
this record only.

11 Not done in this run
=======================

* The 17 slew pins and the die area goal (pending rows), and the flat setup miss of
  0.6 ps.
* A new layout of the top from synthesis on the mended RTL: the merge was made on the
  routed top, and the top's synthesis netlist, which the equiv check reads, still has
  the six copies.
* The cause of the top's slow view's clock insertion (hand-off read-back).
* The top's placement on the bank's views of r026 (its copies are those of r025, at
  most 0.13 ps apart).
