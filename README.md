# Stork-LLC

Stork-LLC is the snoop serialization point of one last-level-cache slice, built in
ASAP7 for an 800 MHz core clock. It is one stop of a bidirectional slotted ring: it
serializes Read and Write requests per line over four banks with 24-entry pending
tables, replays bounced snoops in order, fronts the LLC array and carries an
integrated thermal sensor. The design has three levels: a ring stop partition, a bank
partition placed four times, and the top with dispatch, acknowledge merge, LLC port,
AXI4-Lite registers, clocking and the sensor interface. The slice holds 24 SRAM macros.

![Top, routed with the partitions in place (run r017)](runs/ssp_top_routed.png)

**The design is not signed off.** Both partitions are: the bank and the ring stop
ended SIGNOFF PASS in their whole sign-off runs of run r016, rebuilt from the committed
flow on the two-stream RTL. The top was routed on these partitions in run r017, on a
91,448 um2 die (the outline goal of 78,000 um2 stays open). Its sign-off run without
the function and drc groups failed: setup -154.8 ps in func mode, hold -43.2 ps, 1,273
pins over the slew limit, 23 router violations with 6 shorts at one corner of bank 0,
and a static drop of 4.06% at the banks' supply nodes. Every miss is listed in
`signoff/pending` and in the specification, section 14. The SRAM macros have typical
timing only, so every timing figure that rests on them is an estimate.

RTL freeze: the RTL is frozen at commit 0b37729, which gave the slice two data streams
each way between the ring stop and the top (run r016). A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Targets and results

The following table gives every target of the specification beside its measured
figure, the run that made it and the commit that recorded that run. The runs are
recorded in `runs/`. Runs up to r015 used the single-stream RTL of commit 220a983, and
run r016 the two-stream RTL of commit 0b37729. Timing is at the slow corner (setup)
and the fast corner (hold) with 5% OCV.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, WNS >= 0 | bank +12.4 ps and ring stop +25.9 ps in their whole sign-off runs (both SIGNOFF PASS); top -154.8 ps on 387 endpoints in func mode and -808 ps in shift mode, in its sign-off run without the function and drc groups (open) | bank, ring stop r016; top r017 | 64b6a5d; this record |
| Hold at FF | >= 0 | bank +2.4 ps, ring stop +7.4 ps; top -43.2 ps, 21 endpoints (open) | bank, ring stop r016; top r017 | 64b6a5d; this record |
| Flat timing across both levels | WNS >= 0 | setup -758.8 ps, hold -124.5 ps with every level routed (open; not yet rerun on the two-stream partitions or the r017 top) | r014 | 15e7aaf |
| Ring port budgets | 550 ps in and out | constrained at every level; met in the ring stop's sign-off run | r016 | 64b6a5d |
| LLC and AXI4-Lite budgets | 560/500 ps, 1.1 ns | constrained at every level; met at the top's clock tree stage | r008 | 74b41f0 |
| Port registers within 62.5 ps of the mean arrival | every level and corner | bank 10.0 ps, ring stop 17.8 ps, top 39.0 ps at SS with 0 of 1,148 over (sign-off clocks checks); top clock slew 209.6 ps at 8 of 5,299 clock pins at TT against 60 ps (open) | r016; r017 | 64b6a5d; this record |
| Acknowledge bound | <= 8 cycles | 8 at the bench's seed and at seeds 1 to 8 | r016, bench workload | 0b37729 |
| Requests a cycle | >= 0.99 | 1.000 (seeds 1 to 8: 0.998 to 1.000) | r016, bench workload | 0b37729 |
| Flits in, out a cycle | >= 0.99 | 0.9997 and 0.991 (seeds 1 to 8: 0.997 to 1.001 and 0.991 to 0.997) | r016, bench workload | 0b37729 |
| Coverage, lines and branches | 90% each | top 100/98.7%, bank 100/100%, ring stop 100/96.3% | r016 | 64b6a5d |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30, 20 of 20; bank 28 of 30, 18 of 20; ring stop 27 of 30, 16 of 20 | r016 | 96ec8d7 |
| Utilization at start | banks 53%, ring stop 50% | 51.2% and 51.4% at floorplan (cells over rows); the ring stop keeps its outline with the two streams | r016 | 64b6a5d |
| SLVT share | <= 25% | 6.5% of 217,370 cells with every level routed (not yet measured on the two-stream partitions) | r014 | 15e7aaf |
| Die shape and area | about 3:2, area goal 78,000 um2 | 386.6 x 236.5 um, 1.635:1, 91,448 um2 (goal open): the 77,579 um2 die overflows at global route even with the corrected column fences (17,425 after five rounds) | r017 | eadd3b6 |
| Plain channels | <= 12 um | 11.07 um between banks | r016 | 64b6a5d |
| Routing layers | banks M5, ring stop M6, top M7 | bank and ring stop routed on M2 to M5: 0 router violations in both; top on M2 to M7: 23 router violations and 6 shorts, 22 of them at bank 0's upper east corner (open) | r016; r017 | 64b6a5d; this record |
| Top global route | no overflow | 12 after ten rounds on the 91,448 um2 die, with the column fences corrected (3,222 before the correction) | r017 | eadd3b6 |
| Static IR drop | 2.5% a rail, 1% at the sensor | bank 0.59% (4.1 mV), ring stop 0.15% (1.1 mV) in their sign-off ir checks, with ideal supplies at their pins; routed top in its sign-off ir check: 4.06% at the banks' supply nodes (open), the top's cells 0.91%, the sensor's node 2.4 mV (0.34%) | r016; r017 | 64b6a5d; this record |
| Idle power | <= 15% of full load | 10.57 of 88.29 mW, 12.0% with every level routed (not yet measured on the two-stream partitions) | r014 | 15e7aaf |
| Scan shift through every chain | all chains | bank 4 of 4 chains (6,225 flops) and ring stop 8 of 8 (8,000 flops) on their signed-off and final netlists, 0 mismatches (r016); top with both partitions 28 of 28 chains on the single-stream design (r011) | r016; r011 | d83887a; 8ffb07b |
| Four-state reset | no unknown control output | 33 outputs known at 721 samples, in the CI dry run on a clean clone | r016, CI | cba7970 |
| Placed cells | about 115,000, corrected to about 217,000 | 217,370 with every level routed (r014); bank 36,919 and ring stop 42,639 routed | r014; r016 | 15e7aaf; 64b6a5d |

## Closed and open

Done in run r017:

- The top's floorplan routes: 30 um columns beside the ring stop, a 7.5 um corridor between the sensor and the ring stop, a placement density of 0.30 and column fences that hold only the cells driving a bank's inputs took the global route's overflow from 52,705 to 12 (trials in `runs/r017_top_floorplan_route.rst`). The detailed route then ended at 23 violations.
- The global router's endless rounds (a clock net's non-default rule taken off after each ten) and the parasitic estimate that stopped after an antenna repair with no diode cell were fixed in the flow.
- The sign-off feed points are written from the floorplan's bumps (`make top-power-sources`), and `make top-signoff` stops when they differ.

Done in run r016:

- The sustained rates reach 0.99 at the bench's seed and at eight more seeds, with two data streams each way between the ring stop and the top, write data fetched at the grant and Writes preferred while few owe data to the array. The design review of the change and its covering cases are in `doc/design_review.rst`.
- The bank is signed off on its new outline. The router's last violations, at a line buffer's lower corner (r013) and where the two victim-state macros met, were removed in the floorplan script.
- The ring stop is signed off, rebuilt on the two-stream RTL with its outline kept and its south edge holding the four data streams. A new testbench case caught three of its six surviving mutants (27 of 30 against 26).
- The top's clock tree puts every clock gate, the registers north of the ring stop and the axi_phase register on branches of their own from the register tree's root. On the placed top every gate's registers came within 12.2 ps of the register tree.
- The top's grid keeps the top's cells at 1.09% and the sensor's pins at 0.46% on the placed top.
- The slice's size is a corrected estimate of about 217,000 cells, the size measured at PT_DEPTH 24, not a sign-off limit.
- CI: a dry run on a clean clone with an empty HOME passed 12 of 12 checks on commit f3a324a in 11 min 5 s with the machine's 15 CPUs (13 min 13 s on eight CPUs on commit a5a2fe4). An earlier dry run found two faults, fixed in commit cba7970.

Open:

- The top's timing on its final wiring (run r017): setup -154.8 ps on 387 endpoints and hold -43.2 ps in func mode, 1,273 slew pins over the limit, 8 clock pins over the clock slew limit, and the shift-mode misses from `rst_n` and `rst_axi_n` carried over from r014. The repairs at global route had left -115.1 ps on nine endpoints, the worst through the acknowledge merge's done arbiter, which was placed in the east strip. The post-route repair round (`make top-eco`) took setup to -101.1 ps on 8 endpoints and hold to +10 ps on its own estimates, and was stopped in its detailed route (72 violations after pass 3) at the end of the session, so none of its figures is signed off.
- The top's 23 router violations and 6 shorts at bank 0's upper east corner, beside the row strip above the upper banks that the taller die added.
- The static drop at the banks' supply nodes (4.06%), fed from the top's M6 straps onto the banks' M5 pins.
- The top's drc check, flat timing, scan shift at the top, idle power and the hand-off views (`make handoff`) on this layout.
- The die area goal of 78,000 um2: the die that routes is 91,448 um2. The goal die overflows at global route (17,425 after five rounds in r017, with the column fences corrected).
- About 1,160 hold buffers a bank sit behind input ports and 1,570 in front of SRAM inputs: the budgets' minimum input delay of 0 ps and the SRAM clock's late arrival, not yet changed. At the top, 256 of the 1,710 hold buffers of the tree stage sit behind the `llc_rd_data` inputs and 264 behind the ring input buffers, for the same budgets.
- Release 1.0 (section Release).

## Release

Release 1.0 has not been made. `make signoff` from a clean checkout does not give
SIGNOFF PASS at every level, since the top has not been routed on the present
partitions, and the top's misses have not yet had the three attempts that would let
the release go out with them listed as open.

## Using the repository

The project needs the sign-off command `signoff`, installed on the machine image, which
is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off. The
other tools are those of the image as well: OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with its slang front end, Verilator, Icarus Verilog and KLayout. `make model` also needs rumur, which it
installs from Debian's packages when it is missing.

| Command | What it does |
|---|---|
| `make test` | the CI checks (the test command): lock, design, bench, mutants and coverage on the RTL, the four-state reset simulation and its bad case, the bank through placement, early sign-off of every level, floorplan rules |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff run` of each level (partitions first), the own checks below and the hand-off (hours; outside CI) |
| `make handoff` | the hand-off views in `build/handoff`: assembled GDS, LEF, Liberty, netlists, SPEF, SDC, integration notes and the measured figures, each read back by a tool that consumes it; it fails while the top has no final database (`make handoff-bad`: its bad cases) |
| `make bench`, `make model`, `make lint` | the bench runs through `signoff`, the protocol models (rumur, outside CI), Verilator lint |
| `make bank-place`, `bank-cts`, `bank-grt`, `bank-route`, `bank-final`, `bank-vt`, `bank-eco`, `bank-abstract`, `bank-signoff` | the bank partition stage by stage (`ring-*` for the ring stop); `bank-vt` is the threshold swap round for the last hold misses, the partitions' final variant (`flow/variants.mk`, run r015); `bank-eco` is the post-route repair round with reroute, written as a variant of its own that the flow does not take (run r014) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-routed-report`, `top-signoff`, `top-abstract` | the top stage by stage, from the partitions' views, its routed figures and picture, and the top's own timing views and abstract |
| `make bank-early-views`, `ring-early-views`, `cell-counts` | a partition's LEF and timing views from its clock tree database, for a trial of the top before the partitions are routed; each level's cells by class from synthesis to routing |
| `make scan-shift-bank`, `scan-shift-ring`, `scan-shift-top`, `four-state`, `sim-checks-bad` | scan shift simulation of every chain, four-state reset simulation, and their bad cases |
| `make slvt`, `utilization`, `power-idle`, `ir-sensor`, `flat-timing`, `analysis-checks-bad` | SLVT share, utilization, idle against full-load power, static drop at the sensor's pins, flat timing across both levels, and their bad cases |

The own checks cover what the signoff command does not measure. Each prints a PASS or
FAIL line with its figure, exits non-zero on a failure or when it cannot run, and has
a committed bad case under `tests/cases/` that must make it fail.

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: the design as a datasheet, with the floorplan, clocking and
  budgets.
- `doc/interface.rst`: ports, slot formats, registers and the outcome wherever
  requests meet on one address or resource.
- `doc/design_review.rst`: the plan review's findings and the test or run that covers
  each.
- `doc/integration.rst`: die, pins, layers, sensor, bumps, clocks and budgets for
  chip integration.
- `doc/protocol_model.rst`: the protocol model check record.
- `runs/runs.rst`: the run table and a record of each run that decided something.
