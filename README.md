# Stork-LLC

Stork-LLC is the snoop serialization point of one last-level-cache slice, built in
ASAP7 for an 800 MHz core clock. It is one stop of a bidirectional slotted ring: it
serializes Read and Write requests per line over four banks with 24-entry pending
tables, replays bounced snoops in order, fronts the LLC array and carries an
integrated thermal sensor. The design has three levels: a ring stop partition, a bank
partition placed four times, and the top with dispatch, acknowledge merge, LLC port,
AXI4-Lite registers, clocking and the sensor interface. The slice holds 24 SRAM macros.

![Top-level placement](runs/ssp_top_placed.png)

The design is **not signed off**. No level has been routed yet; the open items are
listed in `signoff/pending` and in the specification's open points.

## Targets and results

The following table gives every target of the specification beside its measured
figure and the run that made it (commit named in the run record).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.25 ns, WNS >= 0 | placed, ideal clocks: bank -100.5 ps, ring stop -77.2 ps, top -8.3 ps (stand-in views) | r003, r004 |
| Hold at FF | >= 0 | not yet judged (no clock tree) | - |
| Ring port budgets | 550 ps in and out | constrained; met at placement of the top (stand-in views) | r004 |
| LLC port budgets | 560 ps in, 500 ps out | constrained | r004 |
| AXI4-Lite budgets | 1.1 ns | constrained; axi_phase -8.3 ps at placement | r004 |
| Utilization at start | banks 53%, ring stop 50% | 51.7%, 49.7% | r003 |
| SLVT share | <= 25% | bank 10.5%, ring stop 4.2% (placed) | r003 |
| Die shape | about 3:2 | 325.1 x 216.5 um (stand-in partition shapes) | r004 |
| Plain channels | <= 12 um | 10 um between banks | r004 |
| Acknowledge bound | <= 8 cycles | 8 | bench workload |
| Requests a cycle | >= 0.99 | 0.92 | bench workload |
| Flits in, out a cycle | >= 0.99 | 0.93, 0.93 | bench workload |
| Placed cells | about 115,000 | about 161,000 (generic mapping) | r001 |
| Static IR drop | 2.5% a rail, 1% at the sensor | not yet run | - |
| Idle power | <= 15% of full load | not yet run | - |

## Using the repository

The tools are those of the machine image: OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and the
installed sign-off command `signoff`, which is the project's sign-off. Only its
verdict SIGNOFF PASS counts as signed off. `make model` also needs rumur, which it
installs from Debian's packages when it is missing.

| Command | What it does |
|---|---|
| `make test` | the CI checks (the test command): lock, design, bench and mutants on the RTL, the bank through placement, early sign-off of every level, floorplan rules |
| `make bench` | the twelve bench runs through `signoff` |
| `make model` | the protocol models (rumur), outside CI |
| `make bank-place`, `make ring-place`, `make top-place` | a level through placement in `build/` |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: the design as a datasheet, with the floorplan, clocking and
  budgets.
- `doc/interface.rst`: ports, slot formats, registers and the outcome wherever
  requests meet on one address or resource.
- `doc/design_review.rst`: the plan review's findings and the test or run that covers
  each.
- `doc/protocol_model.rst`: the protocol model check record.
- `runs/runs.rst`: the run table and a record of each run that decided something.
