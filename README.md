# Stork-LLC

Stork-LLC is the snoop serialization point of one last-level-cache slice, built in
ASAP7 for an 800 MHz core clock. It is one stop of a bidirectional slotted ring: it
serializes Read and Write requests per line over four banks with 24-entry pending
tables, replays bounced snoops in order, fronts the LLC array and carries an
integrated thermal sensor. The design has three levels: a ring stop partition, a bank
partition placed four times, and the top with dispatch, acknowledge merge, LLC port,
AXI4-Lite registers, clocking and the sensor interface. The slice holds 24 SRAM macros.

![Bank partition, routed (run r013)](runs/ssp_bank_routed.png)

![Ring stop partition, routed (run r013)](runs/ssp_ring_stop_routed.png)

![Top, routed with the partitions in place (run r014)](runs/ssp_top_routed.png)

The design is **not signed off**; one of its three levels is. Every level has been
routed to GDS and given a whole `signoff run` (runs r013 to r015). The ring stop
partition ended **SIGNOFF PASS** in r015 (26 checks passed, among them DRC, LVS, IR,
power, gate simulation and timing at every corner: setup +6.5 ps, hold +1.1 ps; LVS
traces the GDS's metal and vias to the cells' pins, since the kit has no device deck),
once a threshold swap round (`make ring-vt`) had moved six registers to the R flavour
without touching a wire. The same round fixed the bank's hold (-3.1 to +3.3 ps), and
the bank's whole sign-off run ended SIGNOFF OPEN: 25 checks passed, open only on 14
router violations beside one SRAM's pins (six of them shorts). The top's only whole
sign-off run (r014) ended FAIL, mainly on timing (setup -598 ps, hold -112 ps, slews
to 1.36 ns) without the repairs after its global route, and on 124 router markers at
one bank corner. In r015 the top was placed again on the routed partitions' views,
with column fences that keep cells serving both sides of the ring stop out of the
columns beside it and with the channels between the banks left to wiring; its global
route overflow fell from 302 to 163. The repairs after its global route took setup
from -244 ps to -10 ps, but the flow's final estimate routed the design again and
read -70 ps, with a hold miss of -98 ps left at the snoop route's gated registers.
Those, its detailed route and its sign-off are the next steps. Every miss is listed in `signoff/pending` and in the
specification's open points. The SRAM macros have typical timing only, so every
timing figure that rests on them is an estimate.

RTL freeze: the RTL is frozen at commit 220a983, the last commit that changed `rtl/`.
The runs since found no RTL fault; a later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Targets and results

The following table gives every target of the specification beside its measured
figure and the run that made it. The runs are recorded in `runs/`; r007 to r009 used
the RTL of commit 220a983 and the flow of commit 74b41f0; r010 and r011 the same RTL
and the flow of commit 728fd35 with the changes that their records name; r013 the same
RTL, every level rebuilt from the committed flow of its record; r014 the same RTL and
r013's databases, with the flow of its record; r015 the same RTL and r013's partition
databases, with the flow of its record. Timing is at the slow
corner (setup) and the fast corner (hold) with 5% OCV. The CI checks (`make test`) passed
12 of 12 in 39 minutes 11 seconds on a clean clone of commit 98f51e6 with an empty HOME,
beside the top's detailed route of r015 (run record r015, section 4).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, WNS >= 0 | ring stop +6.5 ps (signed off) and bank +4.7 ps in their whole sign-off runs (r015); top -597.6 ps in its whole sign-off run, routed without the repairs after global route (open, r014) | r014, r015 |
| Hold at FF | >= 0 | ring stop +1.1 ps (signed off) and bank +3.3 ps in their whole sign-off runs, after the threshold swap round; top -112.2 ps (446 endpoints, open, r014) | r014, r015 |
| Flat timing across both levels | WNS >= 0 | setup -758.8 ps, hold -124.5 ps, every level routed with its extracted parasitics (open) | r014 |
| Ring port budgets | 550 ps in and out | constrained at every level; every ring stop output met in its sign-off run | r013 |
| LLC and AXI4-Lite budgets | 560/500 ps, 1.1 ns | constrained at every level; met at the top's clock tree stage | r008 |
| Port registers within 62.5 ps of the mean arrival | every level and corner | ring stop 16.0 ps, bank 9.3 ps (sign-off clocks checks pass, r013); top 118.6 ps at SS, 521 of 1,152 over (open, r014) | r013, r014 |
| Acknowledge bound | <= 8 cycles | 8, including the paired-arrival bursts | bench pairs |
| Requests a cycle | >= 0.99 | 0.93 (open) | bench workload |
| Flits in, out a cycle | >= 0.99 | 0.89, 0.96 (open) | bench workload |
| Coverage, lines and branches | 90% each | top 100/98.8%, bank 100/100%, ring stop 100/96.6% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30, 20 of 20; bank 28 of 30, 18 of 20; ring stop passes | signoff mutants, r014 |
| Utilization at start | banks 53%, ring stop 50% | 51.2%, 50.0% at floorplan (cells over free area); 56.8% and 57.9% routed | r013 |
| SLVT share | <= 25% | 6.5% of 217,370 cells (top 7.8%, bank 6.5%, ring stop 5.9%, every level routed) | r014 |
| Die shape | about 3:2 | 368.3 x 238.1 um (1.55:1) | r008 |
| Plain channels | <= 12 um | 11.1 um between banks | r008 |
| Routing layers | banks M5, ring stop M6, top M7 | bank and ring stop M5, top M7; ring stop routing check passes; bank's fails on 14 router violations (open, r013, r015), top's on 124 (open, r014) | r014, r015 |
| Top global route | no overflow | 163 before its repairs, 242 after them (open), from 302 in r013 and r014 | r015 |
| Static IR drop | 2.5% a rail, 1% at the sensor | ring stop 0.17%, bank 0.58% (sign-off ir checks, supplies at their pins, r013); sensor 1.08% (open) and top cells up to 4.5% (open) with every level routed (r014) | r013, r014 |
| Idle power | <= 15% of full load | 10.57 of 88.29 mW, 12.0% (every level routed) | r014 |
| Scan shift through every chain | all chains | top with both partitions 28 of 28 chains, 36,662 flops (tree-stage top, bank at global route); bank 4 of 4 and ring stop 8 of 8 on their final (threshold swap) netlists | r011, r015 |
| Four-state reset | no unknown control output | 33 outputs known at 721 samples | r009 |
| Placed cells | about 115,000 | 217,370, every level routed (open) | r014 |

## Using the repository

The tools are those of the machine image: OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and the
installed sign-off command `signoff`, which is the project's sign-off. Only its
verdict SIGNOFF PASS counts as signed off. `make model` also needs rumur, which it
installs from Debian's packages when it is missing.

| Command | What it does |
|---|---|
| `make test` | the CI checks (the test command): lock, design, bench, mutants and coverage on the RTL, the four-state reset simulation and its bad case, the bank through placement, early sign-off of every level, floorplan rules |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff run` of each level (partitions first), the own checks below and the hand-off (hours; outside CI) |
| `make handoff` | the hand-off views in `build/handoff`: assembled GDS, LEF, Liberty, netlists, SPEF, SDC, integration notes and the measured figures |
| `make bench`, `make model`, `make lint` | the bench runs through `signoff`, the protocol models (rumur, outside CI), Verilator lint |
| `make bank-place`, `bank-cts`, `bank-grt`, `bank-route`, `bank-final`, `bank-vt`, `bank-eco`, `bank-abstract`, `bank-signoff` | the bank partition stage by stage (`ring-*` for the ring stop); `bank-vt` is the threshold swap round for the last hold misses, the partitions' final variant (`flow/variants.mk`, run r015); `bank-eco` is the post-route repair round with reroute, written as a variant of its own that the flow does not take (run r014) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-routed-report`, `top-signoff`, `top-abstract` | the top stage by stage, from the partitions' views, its routed figures and picture, and the top's own timing views and abstract |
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
