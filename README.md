# Stork-LLC

Stork-LLC is the snoop serialization point of one last-level-cache slice, built in
ASAP7 for an 800 MHz core clock. It is one stop of a bidirectional slotted ring: it
serializes Read and Write requests per line over four banks with 24-entry pending
tables, replays bounced snoops in order, fronts the LLC array and carries an
integrated thermal sensor. The design has three levels: a ring stop partition, a bank
partition placed four times, and the top with dispatch, acknowledge merge, LLC port,
AXI4-Lite registers, clocking and the sensor interface. The slice holds 24 SRAM macros.

![Top-level placement](runs/ssp_top_placed.png)

The design is **not signed off**. Every level is synthesized and placed at full size;
no level has been routed yet. The open items are listed in `signoff/pending` and in
the specification's open points. The SRAM macros have typical timing only, so every
timing figure that rests on them is an estimate.

## Targets and results

The following table gives every target of the specification beside its measured
figure and the run that made it. The figures come from the RTL of commit 220a983 and
the flow of commit ef3292a; the runs are recorded in `runs/`. CI (`make test`) took 24 minutes on 15 cores. Placed timing is at the
slow corner with ideal clocks, before any clock tree at the top.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.25 ns, WNS >= 0 | placed: bank -32.3 ps, ring stop -27.1 ps, top +10.5 ps | r006 |
| Hold at FF | >= 0 | not judged yet (no clock tree at the top; -77 ps before repair) | r006 |
| Ring port budgets | 550 ps in and out | constrained at every level; met at the top's placement | r006 |
| LLC port budgets | 560 ps in, 500 ps out | constrained; met at the top's placement | r006 |
| AXI4-Lite budgets | 1.1 ns | constrained; axi_phase +10.5 ps | r006 |
| Utilization at start | banks 53%, ring stop 50% | 51.4%, 50% (floorplan rule check) | r006 |
| SLVT share | <= 25% | bank 7.2%, ring stop 6.7% (placed) | r006 |
| Die shape | about 3:2 | 355.3 x 237.1 um | r006 |
| Plain channels | <= 12 um | 10 um between banks | r006 |
| Routing layers | banks M5, ring stop M6, top M7 | banks and ring stop M5, top M7; not routed | r006 |
| Global route of the top | no overflow | 33,814 (open) | r006 |
| Acknowledge bound | <= 8 cycles | 8 | bench workload |
| Requests a cycle | >= 0.99 | 0.93 (open) | bench workload |
| Flits in, out a cycle | >= 0.99 | 0.89, 0.96 (open) | bench workload |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | signoff mutants |
| Placed cells | about 115,000 | 192,072: 4 x 32,370 (bank), 32,948 (ring stop), 29,644 (top) (open) | r001, r006 |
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
| `make lint` | Verilator lint of the RTL |
| `make bank-place`, `make ring-place` | a partition through placement in `build/` |
| `make bank-cts ring-cts SKIP_CTS_REPAIR_TIMING=1`, `make bank-abstract ring-abstract ABSTRACT_STAGE=4_cts` | partition views for the top |
| `make top-place`, `make top-report`, `make top-congestion` | the top through placement, its timing and a global route |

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
