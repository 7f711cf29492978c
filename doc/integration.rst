==========================================
Stork-LLC Integration Notes
==========================================

1 Hand-off
==========

Stork-LLC is delivered to the chip as one hard block, ssp_top, with the two hardened
partitions (the ring stop and four copies of the bank) and the thermal sensor placed
inside it. The block connects to its two ring neighbours, the LLC array, an AXI4-Lite
master, the chip's clock, reset and scan, and the flip-chip supply bumps above it.

The hand-off set and its present state are given in the following table.

============================== ============================================ ==================
Item                           Content                                      State
============================== ============================================ ==================
GDS                            assembled block, partitions merged           not built (ring stop
                                                                            GDS built, r007)
LEF                            block abstract                               target written
                                                                            (make top-abstract),
                                                                            not built
Liberty                        block timing, one file per corner            as the LEF
netlist                        final netlist of every level                 ring stop only
SPEF                           extracted parasitics of every level          ring stop only
SDC                            top constraints, func and shift modes        written
sensor views                   LEF, Liberty (ss, tt, ff), behavioural model written
partition budgets              specification, section 12                    written
partition abstracts            LEF, Liberty slow, typical and fast          ring stop from its
                                                                            routed database;
                                                                            bank from its global
                                                                            route
idle and full-load power       standard-cell power of both bench windows    estimated (r011)
============================== ============================================ ==================

The repository builds every level from its RTL. The ring stop partition is routed to
GDS and has had its first whole sign-off run (OPEN, run r010). The bank partition is
globally routed; its detailed routing has not converged (run r011). The top is placed,
has its clock tree, and has been globally routed without finishing the repair that
follows (run r011). ``make handoff`` collects the set above and stops on the first
missing view, which it does today. The block is not signed off. The figures below name
the run that made them; those from unrouted levels are estimates.

The SDC is one file for both modes, chosen by SIGNOFF_MODE (func when unset, or shift).

2 Physical
==========

2.1 Die
-------

The die is a rectangle of 3:2, long side east to west. Its size is not fixed by hand.
The top floorplan scripts derive it from the outlines of the partitions' abstracts, the
sensor rule and the 12 um channel limit (specification, section 10.2). The die that
they derived for the top's clock tree and global route (run record r008) is given in
the following table.

================================= ==================== ===========================
Quantity                          Value                Rule
================================= ==================== ===========================
die                               368.28 x 238.14 um   1.55:1 at most, on the site grid
bank outline                      103.68 x 112.32 um   1.08 times as tall as wide
ring stop outline                 84.67 x 120.96 um    1.4 times as tall as wide
top columns beside the ring stop  27.1 um              placed logic, not a channel
channel between banks             11.1 um              at most 12 um
west column end to sensor centre  34.6 um              at least 13 um
================================= ==================== ===========================

The die follows the partitions' synthesized areas, so it is not final until the
partitions are routed.

2.2 Pins
--------

The ports are placed by interface on four edges, as given in the following table.

=============================== ======= ======= ====================================
Ports                           Edge    Pins    Span
=============================== ======= ======= ====================================
ring_w_i_*, ring_w_o_*          west    816     height band of the ring stop
ring_e_i_*, ring_e_o_*          east    816     height band of the ring stop
llc_*                           south   558     between the banks
axi_* (axi_phase included)      north   107     between the banks
scan_en, scan_mode, scan_in,    north   58      between the banks
scan_out
clk, rst_n, rst_axi_n           north   3       between the banks
=============================== ======= ======= ====================================

Pins on the west and east edges are on M4 and M6, and pins on the north and south edges
on M5 and M7. The ring band is the vertical extent of the ring stop, so the ring
neighbours' wires should meet the block at that height.

2.3 Layers
----------

The partitions route on M1 to M5 and their grids end in M5 straps. The top routes
signals on M2 to M7, with the ring wires crossing the banks on M6, and its grid joins
the partitions through M6 and M7. M8 and M9 carry the power mesh over the whole die.
The block uses every layer up to M9 over its whole area, so the chip routes nothing
over it. It connects to the block only at the edge pins and at the supply bumps.

2.4 Thermal sensor
------------------

The chip's thermal map fixes the sensor's centre at 40% of the die width from the west
edge and 35% of the die height from the south edge, which is (130.0, 75.8) um on the
die of section 2.1. The sensor is 16 x 16 um. It has a 5 um standard-cell keep-out on
every side, where no rows are left, and a routing blockage on M1 to M6 over its
outline. Its signal pins are on M7 at its north edge and its VDD and VSS pins are M8
straps across its width. The core's M8 straps are kept 5 um clear of it, and the M9
mesh joins its supply pins directly.

2.5 Supply bumps
----------------

The supply enters through flip-chip bumps on a 50 um pitch, in an array centred on the
die, with VDD and VSS alternating in a checkerboard. The die of section 2.1 takes 7 x 4
bumps. Each 16 um bump pad lands on the M9 straps of its net, which run every 8 um per
net, so every pad lands on two straps of its net wherever it sits. The chip's bump map
must match the block's array.

3 Clocks and resets
===================

3.1 Clocks
----------

The block has one clock input. The divided clocks are made inside it as clock-gate
pulses of clk and are not ports. The clocks are given in the following table.

======= ============ ============= ===========================================
Clock   func         shift         Source
======= ============ ============= ===========================================
clk     1.25 ns      10 ns         port clk
aclk    2.5 ns       clk           gate on clk, every 2nd cycle
sclk    10 ns        clk           gate on clk, every 8th cycle
======= ============ ============= ===========================================

The AXI4-Lite port runs on aclk. The chip's AXI4-Lite master is clocked in step with
aclk and aligns to the output axi_phase, which is high in the clk cycle that ends on a
rising aclk edge (specification, section 6.1). The sensor runs on sclk and has no port
of its own.

3.2 Resets
----------

The reset inputs are given in the following table. Both are asynchronous and active low,
and each enters through its own two-stage synchronizer.

=========== ========================================== ==================================
Port        Resets                                     Minimum width
=========== ========================================== ==================================
rst_n       ring stop, banks, top core logic, sensor   16 clk cycles
            interface, LLC port
rst_axi_n   register block and event counters          none given
both low    clock divider and axi_phase                none given
=========== ========================================== ==================================

Both resets must be asserted together at power-up, because only then are the divider
and axi_phase reset. Either reset alone leaves aclk, sclk and axi_phase running.

A stop in reset drives empty slots and ignores its ring inputs, so messages that meet it
are lost. Every agent on the ring must therefore share rst_n, and the LLC array's port
logic must reset with it. Agents present slots and LLC transfers from the third rising
clk edge after rst_n rises (interface specification, section 7). In shift mode both
resets are held high.

4 Timing at the boundary
========================

The port budgets are external delays, counted from the mean clock arrival at the
block's registers. The budgets are given in the following table.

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

Every minimum delay is 0, so hold is checked against inputs that change at the clock
edge. The inside figures take off 30 ps of setup uncertainty. In shift mode the ring
and LLC ports keep their func budgets and the AXI ports are timed against clk. In func
mode scan_in and scan_out carry no setup check, because scan_en holds them off every
functional path. The resets are bounded at 1.25 ns from pin to flop, without a hold
check.

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF. The chip
must present no weaker driver and no larger load, or the budgets no longer hold.

The neighbours own the external part. Each ring neighbour is a stop one slice away,
which must deliver its slots within 550 ps and capture ours with at most 550 ps of its
own. The LLC array and the AXI4-Lite master keep the figures of the table in the same
way, the master against aclk as marked by axi_phase.

Note that the block allows its ring outputs 670 ps but requires its ring inputs by
550 ps. Two such slices side by side close the ring path only when the output delay
actually reached, plus the wire between them, stays within 550 ps. This is checked at
chip level with the block's Liberty views.

5 Modes and test
================

The block has two modes. In func mode scan_mode and scan_en are 0 and clk runs at
800 MHz. In shift mode both are 1, clk runs at 100 MHz and both resets are held high.
Scan is full and mux-D. In shift mode scan_en opens every clock gate through its test
enable, so aclk and sclk become clk and every flop shifts on clk, and scan_mode takes
each reset synchronizer's output from its pin. The 28 chains are stitched by placement
within each level, and the top-level ports map to the levels as given in the following
table.

============================ ============= =========
scan_in and scan_out bits    Level         Chains
============================ ============= =========
[3:0]                        ssp_top       4
[11:4]                       u_ring_stop   8
[15:12]                      u_bank0       4
[19:16]                      u_bank1       4
[23:20]                      u_bank2       4
[27:24]                      u_bank3       4
============================ ============= =========

6 Power and IR drop
===================

The static drop limit of 2.5% per rail is shared between the levels, because their drops
add. The shares are given in the following table (0.7 V at the typical corner).

======================================= ========= =========
Share                                   Limit     At 0.7 V
======================================= ========= =========
inside a partition (bank, ring stop)    0.75%     5.3 mV
top, bumps to partition pins and cells  1.75%     12.3 mV
total per rail                          2.5%      17.5 mV
sensor supply pins, bumps to pins       1%        7.0 mV
======================================= ========= =========

The drop is judged at the power of the sustained workload, with 1.5 mW for each of the
16 fakeregfile_64x64 macros, 2 mW for each of the 8 fakeram7_256x34 macros (40 mW in
all) and 1 mW for the sensor.

The supply enters at the bumps on M9 (section 2.5) and reaches the partitions through
M8, M7 and M6, down to their M5 supply pins. The sensor's pins are joined from M9. The
macros' timing views are typical-only, so power and drop figures that rest on them are
estimates. Idle standard-cell power, with the ring clocked and empty, must stay within
15% of full load. Neither figure has been measured yet.

7 Environment rules
===================

The block's queues and buffers are sized on rules that the chip must keep. They are
given in full in the interface specification, and the following table lists where.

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
(interface specification, section 4.3), and the others can lose or reorder messages.
