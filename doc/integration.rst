==========================================
Stork-LLC Integration Notes
==========================================

1 Design
========

Stork-LLC is delivered to the chip as one hard block, ssp_top. It contains the ring stop
partition (u_ring_stop), four copies of the bank partition (u_bank0 to u_bank3), the
top-level logic and the thermal sensor u_tsensor, which stays a black box for the layout
of the analog team. The block connects to its two ring neighbours, the LLC array, an
AXI4-Lite master, the chip's clock, resets and scan, and the flip-chip supply bumps
above it. The block is not signed off. Its status and open points are given in the
README and in the Stork-LLC Specification, section 14.

Each bank holds six SRAM macros of the kit (four fakeregfile_64x64, two
fakeram7_256x34). Because the kit has no layout for them, their cells are empty in the
GDS, as is the sensor cell. Their timing is typical only (section 9).

2 Hand-off views
================

``make handoff`` collects the views from each level's final flow variant
(``flow/variants.mk``) into ``build/handoff`` (or ``HANDOFF_DIR``), reads each view back
with a tool that consumes it, and writes ``MANIFEST`` (each file with its generator,
source and commit) and ``SHA256SUMS``. A missing, stale or unreadable view makes it end
with exit status 1. The files are given in the following table.

============ =============================== ================================ ===============================================
Folder       Files                           Written by                       Read back
============ =============================== ================================ ===============================================
gds          ssp_top.gds                     ``make top-final``, with the     KLayout: top cell ssp_top holds ssp_bank four
                                             partitions' GDS merged           times, ssp_ring_stop and ssp_tsensor once
lef          ssp_top, ssp_bank,              ``make top-abstract``,           OpenROAD: pins equal to the netlist's ports
             ssp_ring_stop, ssp_tsensor      ``bank-abstract`` and
                                             ``ring-abstract``, and
                                             ``views/`` for the sensor
lib          LEVEL_ss, LEVEL_tt, LEVEL_ff    the same, one OpenROAD session   OpenROAD: pins, the corner's voltage, clock
             for the three levels and the    a corner                         insertion falling from ss to ff
             sensor
netlist      ssp_top, ssp_bank,              each level's final stage         OpenROAD: read_verilog and link_design
             ssp_ring_stop
spef         one a level                     OpenRCX in the final stage       OpenROAD: every driver with loads annotated
sdc          LEVEL_func, LEVEL_shift         ``scripts/handoff_sdc.tcl``      OpenROAD: read on the linked netlist, no
                                                                              object unknown
model        ssp_tsensor.v, ssp_tb_pkg.sv    ``models/``, ``tb/``             Verilator elaborates ssp_tsensor
power        power.txt, power_idle.txt       ``make power-idle``              measured on the final databases
doc          integration.rst                 this document
============ =============================== ================================ ===============================================

Each level has one SPEF for all timing corners, because the extraction rules of the kit
hold one corner. The Liberty views of the three levels carry the level name as their
library name at all corners, and only one corner can be loaded at a time. They declare
VDD and VSS as plain input pins.

The setup, hold and combinational arcs of a data input are tables of that input's slew
from 0 to 320 ps, and each data input carries a max_transition of 320 ps. Setup, hold
and clock-to-output arcs are also tables of the clock pin's slew from 0 to 160 ps, and
the clock pin carries a max_transition of 160 ps. Setup and hold
include the level's 5% derates. Clock-to-output and combinational delays are written
without derates, because the user's timer derates them. The clock-to-output arcs give
the latest arrival in the slow and typical views and the earliest in the fast view, so
the slow view serves setup and the fast view hold (run r021).

The sensor model reads its temperature code from the testbench package ``ssp_tb_pkg``,
which is handed over with it. ``make handoff-bad`` damages a collected hand-off (the
ring stop's LEF cut to two fifths, the GDS without the bank's cell) and requires the
read-back to reject each copy.

The views are collected from the final variants of run r027 (bank wire, ring stop vt,
top grid). Every file reads back, but the top's slow Liberty view gives a latest clock
insertion below those of its typical and fast views, which the read-back rejects. The
top is not signed off, and its slew and die area items stay open. The collected views
are therefore not a release.

3 Physical
==========

3.1 Die
-------

The die is a rectangle, long side east to west, derived by the top floorplan scripts
from the partitions' outlines, the columns beside the ring stop, the sensor rule and the
corridor above the sensor (Stork-LLC Specification, section 10.2). At 1.635:1 it is
longer than 3:2, because the columns set the width and the corridor sets the height. The
figures of the present top floorplan (runs r017 and r018, final layout of run r027) are
given in the following table.

================================= ==================== ===========================
Quantity                          Value                Rule
================================= ==================== ===========================
die                               386.64 x 236.52 um   about 3:2, 1.65:1 at most
die area                          91,448 um2           outline goal 78,000 um2
core inset                        1.08 um              four site widths
bank outline                      109.73 x 105.84 um   from the bank's LEF
ring stop outline                 84.67 x 120.96 um    from the ring stop's LEF
column beside the ring stop       30.18 um             halos of 2 um on both sides
channel between banks             11.07 um             at most 12 um, no rows
north strip above the upper banks 11.61 um             no rows, ring wires
west column end to sensor centre  35.85 um             at least 13 um
================================= ==================== ===========================

The partitions are placed as given in the following table (lower left corners).

=============== ==================== ============
Instance        Place (um)           Orientation
=============== ==================== ============
u_bank0         (7.074, 117.990)     MY
u_bank1         (269.784, 117.990)   R0
u_bank2         (7.074, 1.080)       R180
u_bank3         (269.784, 1.080)     MX
u_ring_stop     (150.984, 105.300)   R0
u_tsensor       (146.664, 74.790)    R0
=============== ==================== ============

The 77,579 um2 die of run r016 had 9 um columns and no corridor, and its global route
overflowed. On the present floorplan the global route of run r018 ends with an overflow
of 7. The top's final layout (run r027) ends with no detailed-router violation and
passes the sign-off routing and LVS checks. The die exceeds the outline goal, which
stays open (Stork-LLC Specification, section 14).

3.2 Pins
--------

The 2,358 signal pins are placed by interface, as given in the following table. The
regions are those of the present floorplan (runs r017 and r018).

======= ============================================= ====== ========================== ========
Edge    Ports                                         Pins   Region along the edge (um) Layers
======= ============================================= ====== ========================== ========
west    ring_w_i_* (408), ring_w_o_* (408)            816    y 105.30 to 226.26         M4, M6
east    ring_e_i_* (408), ring_e_o_* (408)            816    y 105.30 to 226.26         M4, M6
south   llc_*                                         558    x 118.80 to 267.78         M5, M7
north   axi_* with axi_phase (107), scan_* (58),      168    x 118.80 to 267.78         M5, M7
        clk, rst_n, rst_axi_n
======= ============================================= ====== ========================== ========

The ring region spans the height of the ring stop, and the ring wires of the
neighbouring slices should meet the block at that height. The north and south regions
lie between the halos of the banks. Port widths and functions are given in the
Stork-LLC Interface Specification, section 1.

3.3 Layers
----------

The layers are used as given in the following table.

================ ================================================================
Layer            Use
================ ================================================================
M1 to M5         routing of both partitions, whose grids end in M5 straps
M2 to M7         top routing, with clock nets on M4 to M7
M6               the ring's crossing over the banks, since M7 runs north to south
M5, M6, M7       top grid, which meets the partitions' M5 straps from M6
M8, M9           supply mesh over the whole die, fed from the bumps
================ ================================================================

The block uses all layers up to M9 over its whole area. The chip therefore routes
nothing over it and connects to it only at the edge pins and the bumps.

3.4 Supply and bumps
--------------------

VDD and VSS enter through flip-chip bumps on a 50 um pitch, with VDD and VSS
alternating in a checkerboard. The array is the largest whose pads stay 2 um inside
the die, shifted so that the sensor's centre lies between a VDD and a VSS column. The
die of run r017 takes 8 x 5 bumps, as given in the following table.

================ ================================================================
Quantity         Value
================ ================================================================
bump centres     x = 26.64 + 50 i um (i = 0 to 7), y = 26.52 + 50 j um (j = 0 to 4)
nets             VDD where i + j is even (the south-west bump), VSS elsewhere
pad              16 um, on the M9 straps of its net
M8, M9 straps    2.0 um wide, one of each net every 6 um
M7               0.544 um straps on a 5.4 um pitch, and a third 0.544 um strap
                 (VSS) in each gap over the south banks
M6               0.288 um straps on a 10.8 um pitch, and on a 2.7 um pitch over
                 the banks
M5               0.12 um straps on a 4.32 um pitch
================ ================================================================

Each pad lands on two straps of its net wherever it sits. The chip's bump map must
match this array, which moves with the die size. ``make top-power-sources`` writes the
feed points on the M9 straps under each pad into the sign-off configuration of the top,
and ``make top-signoff`` stops when the two differ.

3.5 Thermal sensor
------------------

The chip's thermal map fixes the sensor's centre at 40% of the die width from the west
edge and 35% of the height from the south edge, which is (154.66, 82.79) um on the
present die. Its surroundings are given in the following table.

======================= ===============================================================
Item                    Value
======================= ===============================================================
outline                 16 x 16 um at (146.664, 74.790) um
standard-cell keep-out  5 um on every side, (141.66, 69.79) to (167.66, 95.79) um,
                        with no rows
corridor                7.5 um from the keep-out to the ring stop's halo, which
                        carries the data streams from the ring stop's south edge
                        to the west column
routing blockage        M1 to M6 over the outline
signal pins             16 on M7 at its north edge (CLK, EN, TRIM[3:0], CODE[9:0])
supply pins             VDD and VSS straps on M8 across its width (two of each)
supply straps           the core's M8 straps are kept 5 um clear of it, and the M9
                        mesh joins its supply pins directly
======================= ===============================================================

The sensor is clocked by sclk, needs 300 ps setup and 50 ps hold on EN and TRIM, gives
CODE 1.8 ns after the edge at the latest, with its earliest change at the edge itself,
and draws 1 mW (Stork-LLC Specification, section 9).

4 Clocks and resets
===================

4.1 Clocks
----------

The block has one clock input. The divided clocks are clock-gate pulses of clk
generated inside the block, and all crossings between the clocks are synchronous and
timed. The clocks are given in the following table.

=========== ========== ========== ==============================================
Clock       func       shift      Source and waveform
=========== ========== ========== ==============================================
clk         1.25 ns    10 ns      port clk
aclk        2.5 ns     clk        gate on clk, every 2nd cycle, high 0.625 ns
sclk        10 ns      clk        gate on clk, every 8th cycle, high 0.625 ns
axi_phase   output     output     flop on clk, high in the clk cycle that ends
                                  on a rising aclk edge
=========== ========== ========== ==============================================

The AXI4-Lite port runs on aclk, and the chip's master aligns to axi_phase. The sensor
and its interface run on sclk, which has no port. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on all clocks.

4.2 Resets
----------

rst_n and rst_axi_n are asynchronous and active low. Each domain releases through a
separate two-stage synchronizer, which scan_mode bypasses. The domains and what a reset of
one alone does are given in the following table.

========== ======= ====================== ===============================================
Domain     Clock   Reset while            Effect of this reset alone
========== ======= ====================== ===============================================
core       clk     rst_n low              The ring stop, banks, top core logic and LLC
                                          port are reset. Ring outputs carry empty
                                          untagged slots, ring inputs are ignored and the
                                          LLC port moves nothing. Registers and counters
                                          keep their values. Each bank then clears its
                                          victim state in 256 cycles and retries
                                          meanwhile.
sensor     sclk    rst_n low              The sensor interface is reset, and SENSOR_CODE
                                          reads 0.
axi        aclk    rst_axi_n low          The register block and event counters are
                                          reset. The AXI port takes nothing and drops a
                                          pending response, and the stop is disabled with
                                          stop_id 0.
divider    clk     both low               The clock divider and axi_phase are reset.
========== ======= ====================== ===============================================

Both resets must be asserted together at power-up, since only then are the divider and
axi_phase reset. Either alone leaves aclk, sclk and axi_phase running. rst_n must be
held for at least 16 clk cycles. All agents on the ring must share rst_n and present
slots from the third rising clk edge after it rises (Stork-LLC Interface Specification,
section 7). The resets are bounded at 1.25 ns from pin to flop, without a hold check.

5 Timing at the boundary
========================

5.1 Block ports
---------------

The block's port budgets are external delays, counted from the mean clock arrival at
the block's registers, as given in the following table.

=============================== ======= ============ ============ ===================
Ports                           Clock   Input (max)  Output (max) Inside the block
=============================== ======= ============ ============ ===================
ring_w_i_*, ring_e_i_*          clk     550 ps                    670 ps
ring_w_o_*, ring_e_o_*          clk                  550 ps       670 ps
llc_* inputs                    clk     560 ps                    660 ps
llc_* outputs                   clk                  500 ps       720 ps
axi_* except axi_phase          aclk    1.1 ns       1.1 ns       1.37 ns
axi_phase                       clk                  1.1 ns       120 ps
scan_in, scan_en, scan_mode     clk     1.1 ns                    8.87 ns (shift)
scan_out                        clk                  1.1 ns       8.87 ns (shift)
=============================== ======= ============ ============ ===================

All minimum delays are 0. Each input is driven by BUFx4_ASAP7_75t_R and each output
drives 10 fF. The chip must present no weaker driver and no larger load. In shift mode
the ring and LLC ports keep their func budgets and the AXI ports are timed on clk. The
block allows its ring outputs 670 ps but requires its ring inputs by 550 ps. Two slices
side by side therefore close the ring path only when the output delay reached, plus the
wire between them, stays within 550 ps. This must be checked at chip level with the
block's Liberty views.

5.2 Partition budgets
---------------------

The partition constraints (``flow/constraints/ssp_bank.sdc`` and
``ssp_ring_stop.sdc``) give each port the delay outside the partition that the edge
table of the acknowledge path (Stork-LLC Specification, section 3) and the top
floorplan leave. A port register keeps 220 ps inside, which gives an output budget of
1,030 ps. The ring ports get the 550 ps of the slice plus 120 ps for the strip buffer
of the top and its M6 run over a bank.

The budgets are given in the following table, as maximum delays outside the partition,
counted from the partition's mean clock arrival (period 1,250 ps, minimum delays 0).

=============== ======================================================== ======== ========
Level           Ports                                                    Input    Output
=============== ======================================================== ======== ========
ssp_ring_stop   ring_w_i_*, ring_e_i_*, ring_w_o_*, ring_e_o_*           670 ps   670 ps
ssp_ring_stop   lane_cw_*, lane_ccw_*, ack_queue_empty, evt_*, scan_out             1,030 ps
ssp_ring_stop   ack_lane0_*, ack_lane1_*, cfg_*, rst_n, scan_en,          250 ps
                scan_mode, scan_in
ssp_ring_stop   dat_inj_*, snp_inj_* words, and their readies             600 ps   700 ps
ssp_ring_stop   dat_ej_*, snp_ej_* words, and their readies               700 ps   800 ps
ssp_bank        req_valid, req                                            800 ps
ssp_bank        wake                                                      400 ps
ssp_bank        snp_in_*, dat_in_*, llc_rd_* words, and their readies     600 ps   700 ps
ssp_bank        done_ready, snp_out_ready, dat_out_ready, llc_req_ready,  700 ps
                llc_wr_ready
ssp_bank        dec_*, done_*, snp_out_*, dat_out_*, llc_req_*,                    1,030 ps
                llc_wr_*, clearing, evt_*, scan_out
ssp_bank        rst_n, scan_en, scan_mode, scan_in                        250 ps
=============== ======================================================== ======== ========

The partitions' sign-off configurations hold the same figures as port limits.

5.3 Constraint files
--------------------

The committed constraints are one file a level for both modes, selected by
SIGNOFF_MODE. They find the register nearest the mean clock arrival in the session with
procedures of the sign-off command. The hand-off files are those constraints resolved
on the final database of each level with its parasitics, one file a mode. In them each
budget refers to the clock pin of that register (``-reference_pin``), and they read
without those procedures.

In the OpenROAD timer, holding scan_en at 1 disables the CLK to GCLK arc of each clock
gate as constant. In such a session no register behind a gate has a clock arrival, as
seen on the bank, whose registers all sit behind its root gate. The shift files
therefore take their reference register with the scan controls free and apply the case
analysis after it. A shift-mode analysis in that timer reaches only the ungated
registers.

6 Scan
======

Scan is full and mux-D. In shift mode (scan_mode and scan_en at 1, clk at 100 MHz, both
resets held high) scan_en opens all clock gates. Both divided clocks then become clk,
and all flops shift on clk. The 28 chains are stitched by placement within each level
and map to the ports as given in the following table. Lockup latches join the chains
where they pass from one clock branch to another and add no shift cycle.

============== ============= ====== ============================ =============== =======
scan_in,       Level         Chains Flops a chain                Lockup latches  Run
scan_out bits
============== ============= ====== ============================ =============== =======
[3:0]          ssp_top       4      1,307, 1,308, 1,308, 1,308   16, 20, 18, 14  r019
[11:4]         u_ring_stop   8      1,000 (8,000 in all)         7 to 45         r016
[15:12]        u_bank0       4      1,556, 1,556, 1,556, 1,557   22, 44, 55, 27  r016
[19:16]        u_bank1       4      as u_bank0                   as u_bank0      r016
[23:20]        u_bank2       4      as u_bank0                   as u_bank0      r016
[27:24]        u_bank3       4      as u_bank0                   as u_bank0      r016
============== ============= ====== ============================ =============== =======

The slice holds 38,131 scan flops and 850 lockup latches, and the longest chain takes
1,557 shift cycles (15.6 us at 100 MHz). The partitions' chains are those of their
final variants of run r016. The top's are those of its placement in run r019, which its
final variant keeps. The shift simulation of the routed top (``make scan-shift-top``,
run r019 layout) passed 28 of 28 chains with no mismatch in 1,813 shift cycles (the
longest chain followed by 256 compared cycles).

7 IR drop
=========

The static drop limit of 2.5% a rail is shared between the levels, because their drops
add. The shares and the measured figures are given in the following table (0.7 V at
the typical corner).

===================================== ======== ======== ================================= =====
Share                                 Limit    At 0.7 V Measured                          Run
===================================== ======== ======== ================================= =====
inside the bank                       0.75%    5.3 mV   0.58% VDD, 0.56% VSS              r013
inside the ring stop                  0.75%    5.3 mV   0.175% (1.2 mV)                   r010
top, bumps to partition pins, cells   1.75%    12.3 mV  1.58% (11.0 mV), worst rail       r027
total per rail                        2.5%     17.5 mV  not measured across levels
sensor supply pins, bumps to pins     1%       7.0 mV   0.41% VDD, 0.42% VSS              r027
===================================== ======== ======== ================================= =====

The partition figures take ideal supplies at their pins. The top figure is the worst
rail (VSS, at bank 2) of the sign-off IR check on the routed top of run r027, on the present die
(386.64 x 236.52 um with its 8 x 5 bumps). The grid is fed on the M9 straps under the
bumps, and the analysis includes the supply nodes of the partitions, each drawing the
full-load power of its sign-off run. The sensor figures come from a separate check on the same
layout (``make ir-sensor``, 2.873 mV VDD and 2.925 mV VSS). The drop is computed at the
power of the sustained workload, with the figures of the Stork-LLC Specification
(section 11): 1.5 mW for each fakeregfile_64x64, 2 mW for each fakeram7_256x34 and 1 mW
for the sensor.

8 Power
=======

Full load is the standard-cell power of the sustained workload's steady-state window,
and idle is that of the window after it has drained, with the ring clocked and empty.
Both come from the workload run on the final routed netlist of each level with the
extracted parasitics of the flow, at the typical corner (``make power-idle``, run r027).
The figures are given in the following table.

=============== ============ =========== =========== ==========
Level           Instance     Full (mW)   Idle (mW)   Idle/full
=============== ============ =========== =========== ==========
ssp_top         top cells    27.618      5.902       21.4%
ssp_ring_stop   u_ring_stop  17.894      5.303       29.6%
ssp_bank        u_bank0      11.663      0.070       0.6%
ssp_bank        u_bank1      11.830      0.070       0.6%
ssp_bank        u_bank2      11.708      0.070       0.6%
ssp_bank        u_bank3      11.693      0.070       0.6%
slice           all          92.406      11.484      12.4%
=============== ============ =========== =========== ==========

Idle is 12.4% of full load against the 15% limit. The SRAMs and the sensor are not
included. At the specification's figures they add 40 mW (24 macros) and 1 mW, so the
slice draws about 133 mW at full load, an estimate. The netlists are those of the
partitions' final variants (bank wire, ring stop vt) and of the top's final variant
(grid) of run r027.

9 Estimates
===========

Both SRAM macros have typical timing views only. Their arcs take a 10% derate at every
corner in place of the 5% on kit cells. The following rest on them and are estimates:

* the setup and hold of the bank at the macro pins, and all flat timing figures
  through them,
* the bank's Liberty views and, through them, the top's, wherever a path passes a
  macro,
* the SRAM power in section 8 and the IR drop of section 7, which use the
  specification's per-macro figures instead of a measurement.

The Liberty views of the sensor give one set of figures at all corners, and its arcs
therefore take the same 10% derate.

10 Environment rules
====================

The block's queues and buffers are sized on rules that the chip must keep. They are
given in full in the Stork-LLC Interface Specification, and the following table lists
where.

========================================================= ==============================
Rule                                                      Interface specification
========================================================= ==============================
at most 4 requests per stop without Accept or Retry       section 5, rule 1
at most 2 bounced snoops per stop not yet replayed        section 5, rule 2
one transaction per tid and stop at this home             section 5, rule 3
Write data only after Accept, request alone after Retry   section 5, rule 4
snoop bounce format, acknowledges and data always taken   section 5, rules 5 and 6
reservation tags                                          section 5, rule 7
shared core reset, slots from the third clk edge          section 5, rule 8, section 7
stop_id changed only while disabled and idle              section 5, rule 9
LLC array: order, two flits per Read, reset with rst_n    section 3
========================================================= ==============================

The block does not enforce these rules. Some breaches are counted in PROTOCOL_ERRORS
(Stork-LLC Interface Specification, section 4.3), and the others can lose or reorder
messages.
