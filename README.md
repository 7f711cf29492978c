# Stork-LLC

Stork-LLC is the snoop serialization point of one last-level-cache slice, built in
ASAP7 for an 800 MHz core clock. It is one stop of a bidirectional slotted ring: it
serializes Read and Write requests per line over four banks with 24-entry pending
tables, replays bounced snoops in order, fronts the LLC array and carries an
integrated thermal sensor. The design has three levels: a ring stop partition, a bank
partition placed four times, and the top with dispatch, acknowledge merge, LLC port,
AXI4-Lite registers, clocking and the sensor interface. The slice holds 24 SRAM macros.

![Top, routed with the partitions in place (run r027, final variant)](runs/ssp_top_routed.png)

**The design is not signed off.** The ring stop and the bank are signed off on the
present RTL: each ends its whole sign-off run with SIGNOFF PASS (run r027). The top's
whole sign-off run on the present RTL (run r027) passes 27 checks, among them setup
(+0.8 ps) and hold (+11.1 ps) in every mode and corner, crossings, clocks, the static
drop (VSS 1.58% against 1.75%), routing, DRC, LVS and levels, and ends SIGNOFF OPEN on
two items: 17 pins over the slew limit at the far end of wires across a bank, and the
die area goal. Run r027 mended the core reset synchronizer (one second stage for the top
and every partition) and made the mend on the routed top by a scripted ECO, and added
ground straps on M7 over the south banks. Flat timing across both levels misses setup
by 0.6 ps on one path through bank 0's `llc_req_ready`.

Every sign-off miss is listed in `signoff/pending` and in the specification, section 14,
and the own checks' misses under Open below. The
SRAM macros have typical timing only, so every timing figure that rests on them is an
estimate.

RTL freeze: the RTL was frozen at commit 0b37729, which gave the slice two data streams
each way between the ring stop and the top (run r016). A later RTL change needs a
reason from a report, a review or a failing test, named in its commit. Run r023
changed it for four failing tests (commits e17a677, 1aba89e, 1d3c49e, 2043fc3) and for
two setup misses of r022 (commit 3d40a56, the core reset's second stage per partition).
Run r024 changed the LLC port and the acknowledge merge for the failing rate check
`make workload-windows` (commit 4b826d9, design review rows P5 to P12). Run r027
returned the core reset synchronizer to one second stage, for the crossing fault that
the top's sign-off run of r026 found (commit af97c91).

## Targets and results

The following table gives every target of the specification beside its measured
figure, the run that made it and the commit that recorded that run. The runs are
recorded in `runs/`. Runs up to r015 used the single-stream RTL of commit 220a983, and
run r016 the two-stream RTL of commit 0b37729. Timing is at the slow corner (setup)
and the fast corner (hold) with 5% OCV.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, WNS >= 0 | ring stop +25.9 ps and bank +12.9 ps in their whole sign-off runs on the present RTL (SIGNOFF PASS, r027); top +0.8 ps in func mode and +4.605 ns in shift mode in its whole sign-off run on the present RTL (r027; the top is not signed off) | r027 | this record |
| Hold at FF | >= 0 | ring stop +7.4 ps, bank +2.2 ps in their whole sign-off runs (SIGNOFF PASS, r027); top +11.1 ps in func and shift mode (+22.2 ps at TT, +36.8 ps at SS), the sensor code capture included (r027) | r027 | this record |
| Flat timing across both levels | WNS >= 0 | setup -0.6 ps (open) and hold +2.2 ps with every level routed on the present RTL (r027; the top alone +0.8 and +11.1 ps); the setup miss runs from bank 2 through the LLC port into bank 0's `llc_req_ready`; hold counts the top's port budgets from the top's own reference registers since r027 | r027 | this record |
| Ring port budgets | 550 ps in and out | constrained at every level; met in the ring stop's sign-off run | r016 | 64b6a5d |
| LLC and AXI4-Lite budgets | 560/500 ps, 1.1 ns | constrained at every level; met at the top's clock tree stage | r008 | 74b41f0 |
| Port registers within 62.5 ps of the mean arrival | every level and corner | bank 13.9 ps (r026), ring stop 17.8 ps (r016) in their sign-off clocks checks; top 37.5 ps at SS (r027; 73.4 ps in r026 at the reset synchronizer copy that r027 removed); top clock slew 31.5 ps | r027; r026; r016 | this record; 64b6a5d |
| Acknowledge bound | <= 8 cycles | 8 in every run: the bench's seed, make workload-windows at read latencies 6 and 10 with seeds 0 to 7 (r024), and the three 60-window runs of make workload-long (r025) | r024, r025 | 3accddb, this record |
| Requests a cycle | >= 0.99 in every 3,000-cycle window while the outstanding lines fit in the pending tables | 0.9993 in the lowest of eight windows at the bench's seed; make workload-windows at read latencies 6 and 10, seeds 0 to 7: 0 of 128 windows under 0.99, lowest 0.9973 (any figure, every window judged; r024); make workload-long, 60 windows at three seeds: the 42 windows without a retry for a full table at 0.9973 or more (any figure); measured over all 180 windows, 6 under 0.99 (lowest 0.9867), each with over 1,100 requests retried for a full table (r025) | r024, r025 | 3accddb, this record |
| Flits in, out a cycle | >= 0.99 in every window while the outstanding lines fit in the pending tables | 0.9990 and 0.9973 in the lowest window at the bench's seed; make workload-windows: lowest 0.9983 and 0.9973 (r024); make workload-long: within the row above (r025) | r024, r025 | 3accddb, this record |
| Coverage, lines and branches | 90% each | top 100/98.7%, bank 100/100%, ring stop 100/96.3% | r016 | 64b6a5d |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30, 20 of 20; bank 28 of 30, 18 of 20; ring stop 27 of 30, 16 of 20 | r016 | 96ec8d7 |
| Utilization at start | banks 53%, ring stop 50% | 51.2% and 51.4% at floorplan (cells over rows); the ring stop keeps its outline with the two streams | r016 | 64b6a5d |
| SLVT share | <= 25% | 6.0% of 249,244 cells with every level routed on the present RTL (top 7.0%) | r027 | this record |
| Die shape and area | about 3:2, area goal 78,000 um2 | 386.6 x 236.5 um, 1.635:1, 91,448 um2 (goal open): the 77,579 um2 die overflows at global route even with the corrected column fences (17,425 after five rounds, r017) | r017; r018 | eadd3b6; 06e7bae |
| Plain channels | <= 12 um | 11.07 um between banks | r016 | 64b6a5d |
| Routing layers | banks M5, ring stop M6, top M7 | bank and ring stop routed on M2 to M5: 0 router violations and the routing check passed in both (the bank after a metal-only ECO that routes one net over its line buffer SRAMs, r026); top on M2 to M7: 0 router violations and the routing check passed on the final variant, and M7 ground straps over the south banks (r027) | r016; r027 | 64b6a5d; this record |
| Top global route | no overflow | 8 on the 91,448 um2 die on the final views before the repairs that follow global route, and 8 congestion markers after them (r025; 9 in r022, 7 in r018) | r025; r022; r018 | this record; 8591230; 06e7bae |
| Static IR drop | 2.5% a rail, 1% at the sensor | bank 0.70% (4.9 mV, r026), ring stop 0.15% (1.1 mV) in their sign-off ir checks, with ideal supplies at their pins; routed top in its sign-off ir check: VSS 1.58% (11.0 mV) at bank 2, VDD 1.43% (10.0 mV), partitions' supply nodes included (r027; 1.81% before the ground straps over the south banks); sensor pins 0.42% (2.9 mV) in the own check (r027) | r027; r026; r016 | this record; 64b6a5d |
| Idle power | <= 15% of full load | 11.48 of 92.41 mW, 12.4% with every level routed | r027 | this record |
| Scan shift through every chain | all chains | bank 4 of 4 chains (6,225 flops) and ring stop 8 of 8 (8,000 flops) on their signed-off and final netlists, 0 mismatches (r016); top with both partitions 28 of 28 chains (40,642 flops, 937 lockup latches, 1,952 shift cycles), 0 mismatches on the final variant | r016; r027 | d83887a; this record |
| Four-state reset | no unknown control output | 33 outputs known at 721 samples, 16 of 16 requests acknowledged (r027), and in every CI run | r027, CI | this record |
| Placed cells | about 115,000, corrected to about 217,000 | 249,244 with every level routed on the present RTL: top 49,513, each bank 39,273, ring stop 42,639 (r027); 217,370 on the RTL of r014 | r027; r014 | this record; 15e7aaf |

## Closed and open

Done in run r027 (`runs/r027_reset_mend_ground_straps.rst`):

- The core reset synchronizer has one first and one second stage again, whose output
  serves the top's own logic and every partition (commit af97c91), so every part of the
  slice leaves reset at one clk edge. The bench cannot tell the two structures apart (no
  flop resolves late in simulation); the top's crossings check failed before and passes
  now. Both partitions' benches run the slice's RTL, so both were signed off again
  (SIGNOFF PASS).
- The mend was made on the routed top by scripted stages: `make top-reset` merges the six
  second-stage copies into the copy on the branch of least slack and drives the other
  branches through one buffer (8 nets routed again, 0 router violations), and `make
  top-reset-swap` swaps three cells' thresholds for the 12.5 ps that the merge cost bank
  1's branch. The copy that failed the port register skew in r026 is gone (37.5 ps now).
- The static drop on VSS at the south banks (1.81%) was traced with the power grid
  solver to M9 and M7 among the top's layers. `make top-grid`, a metal-only stage, adds
  38 ground straps on M7 over banks 2 and 3, where the top routes almost nothing on M7:
  VSS 1.58% in the sign-off run.
- The top's whole sign-off run on the final variant (grid): SIGNOFF OPEN, 27 checks
  passed; open on their rows only the 17 slew pins and the die area goal.
- Flat timing counts the top's port budgets from the register that the top alone
  chose: the hold misses of r026 came from the flat session's own mean over every level's
  registers, which launched the LLC inputs 25 ps early. Hold passes flat (+2.2 ps); setup
  misses by 0.6 ps on one path into bank 0.
- Own checks on the layout of r027: SLVT 6.0%, utilization, scan shift of the top (28 of
  28 chains), four-state, idle power (12.4%) and the sensor's drop (0.42%) pass; flat
  timing fails on setup.
- The top's own timing views were written and the hand-off collected from the layout of
  r027: 34 files read back, one check fails (the top's slow view's clock insertion,
  section Release).
- CI: a dry run on a clean clone with an empty HOME passed 14 of 14 checks in 26 min 50 s
  on six CPUs (commit 9e08f1a).

Done in run r026 (`runs/r026_bank_signed_off_top_repair_round.rst`):

- The bank is signed off on its present RTL (SIGNOFF PASS, 27 checks; setup +12.9 ps,
  hold +2.2 ps, static drop 0.70%). Its last router marker, net5887 under the two
  abutting line buffer SRAMs, is routed over them on M5 and M4 by the metal-only ECO
  stage (`make bank-wire`, `flow/ssp_bank/wire_edit.def`). The route was found by a
  free-track search on the routed shapes (`make bank-track-search`), which finds no legal
  path through the band below the SRAMs. The stage's report gives the edit's wire length
  in um.
- The top on the present RTL and final views went through its repair round (setup -23.6
  ps after its reroute), threshold swaps (+0.8 ps) and marker route (no marker left). Its
  whole sign-off run meets setup (+0.8 ps) and hold (+11.1 ps) in both modes at every
  corner and clock slew (31.5 ps), and passes routing. It leaves open 17 slew pins, one
  port register's skew, the static drop on VSS (1.81% against 1.75%) and the die area
  goal, and found the reset synchronizer fault below (section Open). Its levels check
  failed on the ring stop's sign-off report and passed after the ring stop's run below.
- The ring stop's whole sign-off run again (SIGNOFF PASS), since its bench runs RTL that
  r024 changed; the top's levels check then passed.
- Own checks on the layout of r026: SLVT 6.0% of 249,256 cells (top 7.0%), utilization
  61.0% and 61.1%; flat timing fails (-0.6 ps setup, -6.8 ps hold).
- CI: a dry run on a clean clone with an empty HOME passed 14 of 14 checks in 26 min 54
  s on three CPUs beside the top's sign-off run (commit 253ff12).

Done in run r025 (`runs/r025_rates_bank_marker_top_final_views.rst`):

- The sustained rates are required while the outstanding lines fit in the pending
  tables. The stall probe counts the requests that a bank decides while its table has no
  free entry, and `make workload-long` judges only the windows without such a retry:
  it passes (15, 20 and 7 windows judged at seeds 4, 7 and 5, lowest 0.9973); the six
  windows under 0.99 of r024 (lowest 0.9867) each had over 1,100 such retries and are
  measured. The eight-window checks (bench, `make workload-windows`) judge every window.
- The bank's whole sign-off run on its present RTL: every check passes but routing
  (setup +12.9 ps, hold +2.2 ps, static drop 0.70%, DRC and LVS pass). Its one M3
  spacing marker stands in `signoff/pending`.
- `make bank-fix` runs the detailed route again after a DRT-1231 with the named pin's
  net rerouted too (`flow/scripts/fix_attempts.sh`). On the bank it then ran, but its
  first pass reworked every region (348 violations, 36 after five passes at 25 minutes
  a pass), and it was stopped. `make bank-wire`, a metal-only ECO from a routing file
  (`flow/ssp_bank/wire_edit.def`), moved the marker's via from under one line buffer
  SRAM to under its neighbour, which abuts it. The bank's final variant is wire.
- The top was laid out from synthesis on the final views: global route overflow 8
  before its repairs, 0 router violations in 9 passes (1 h 44 min at ten threads), setup
  -22.0 ps into bank 0's `req[31]` and 105 slew pins on the flow's extraction before the
  repair round.
- CI: a dry run on a clean clone with an empty HOME passed 14 of 14 checks in 21 min
  59 s on five CPUs beside the top's repair round (commit 71edc74).

Done in run r024 (`runs/r024_held_requests_bank_route_top_trial.rst`):

- Sustained rates: each bank offered the LLC port one request at a time and alternated
  Reads and Writes in it, so the port's type preference could not reach the request of
  the other type behind it, requests came in runs of one type, and the array ports lost
  cycles. A request that is not granted at once now moves into a held register of the
  port, and a bank's Read and Write may pass each other (never the same line); the Done
  queue of the acknowledge merge holds 16. `make workload-windows` passes (0 of 128
  windows under 0.99, was 12) and runs in CI; the bench's watchdog follows its windows,
  and `make workload-long` judges 60 windows (fails, 6 of 180).
- Design review rows P5 to P12 of the change: `llc_req_ready` was 1 in reset (mended),
  no ordering or deadlock fault, the ready's path timed at the top's trial placement
  (+60.9 ps), and the rate checks judged only a transient (now `make workload-long`).
- The top's synthesized logic: 28,873 cells in sign-off's size check against the
  ceiling of 30,000 (27,395 for the RTL of r023, whose record gave 24,896, a figure
  that could not be reproduced).
- The ring stop's timing views were written from its signed-off layout, the bank's early
  views from its tree stage, and the top was laid out to global route on them: r022's
  misses across the bank pins met (worst setup slack +32.6 ps, hold +14.7 ps, flow
  estimate), the SENSOR_CODE capture's hold met on the sensor's fast view (+40.3 ps).
  Three causes found there are mended in the top's flow (commit cdc713c): buffers beside
  distant partition clock pins (199.5 ps against 160 ps) and beside the sensor's CLK pin
  (a leaf routed round the sensor, since the global router keeps clock nets that reach
  registers on the signal layers), and a second slew repair after the last routes.
- The bank routed on the RTL of r023: 20 detailed route passes in 4 h 35 min at four
  threads left one M3 spacing marker beside a line buffer SRAM; the threshold swaps
  read setup +13.6 ps and hold +2.2 ps on the flow's extraction. `make bank-fix` (new)
  routes the markers' nets again with every cell and other
  wire kept, as the top's fix stage does; on this bank its detailed route stopped after
  12 min with DRT-1231 (a pin without access point on a net it had not touched) and 114
  violations at 40% of its first pass, so the flow keeps vt as the bank's final variant.
- CI: a dry run on a clean clone with an empty HOME passed 14 of 14 checks in 34 min 3 s
  on three CPUs beside the bank's and the top's flows (commit ef9c24a).

Done in run r023 (`runs/r023_rtl_mends_budgets_partitions.rst`):

- Four RTL faults mended, each with a test written from the documents that failed before
  its mend: a stray LLC read flit was taken as data of a Read whose request had not
  transferred (LLC port; test=axi); a bank kept a write flit for a slot with no Write
  waiting and gave it to the slot's next Write (line buffer; `make bank-port-tests`, a
  new directed bench at the bank's ports, now in CI); a read and a clear of a counter at
  one aclk edge lost the events between them (event counters; test=axi); the sustained
  rates fell to 0.965 once the backlog built (each bank's write data output is now 5
  flits deep and 10 Writes may be open; the workload run judges eight windows, and
  `make workload-windows` runs read latencies 6 and 10).
- A first mend of the rates put staging queues in the LLC port; its design review
  (rows P1 to P4) found that they took the top to 35,651 synthesized logic cells
  against its ceiling of 30,000, and the fetch-ahead moved into the banks (24,896); a
  7-flit bank output would have taken the bank's floorplan to 58.2% of its rows against
  53% (tolerance 3%), so it has 5 (55.1%).
- The sensor's fast view gives CODE its earliest change (0 ps), so the hold of the
  SENSOR_CODE capture is judged; `make signoff` fails unless every level it signs off
  ends SIGNOFF PASS; `make top-eco`, `top-swap` and `top-fix` are redone only when the
  content of their inputs changed.
- The bank's `rst_n` (400 ps outside) and `wake` (1,070 ps from the clock at the pin,
  which its root gate takes) have budgets of their own, and the core reset's second
  stage is kept once per partition: r022's two kinds of top setup miss started there.
  On the bank's tree stage the reset's arc to `dat_in_ready` fell from 241 to 85 ps and
  the wake arc and gate setup from 288 to 175 ps.
- Seven statements of the specification and the interface were made exact.
- The ring stop was laid out again from an empty build folder on a new machine and
  ended SIGNOFF PASS with the layout figures of r016 and r021. The bank on the final RTL
  reached global route: setup +10.3 ps, hold +4.7 ps, overflow 0 on the flow's estimate.
- CI: a dry run on a clean clone with an empty HOME passed 13 of 13 checks in 19 min 1 s
  on eleven CPUs beside the bank's flow (commit 217f02c).

Done in run r022 (`runs/r022_top_corrected_views.rst`):

- The partitions' views were written again with the clock pin's slew (fault e of r021); their LEF abstracts did not change. The top was built again from synthesis on them at fourteen threads: overflow 9 before the repairs after global route (15 in r021), -14.3 ps on the flow's estimate after them (-32.6 ps), detailed route to 0 violations in 42 min 28 s.
- Repair round, threshold swaps and a new scripted stage (`make top-fix`), which routes again the nets at the round's last router markers with every cell and other wire kept: two M2 spacing markers beside the sensor's and bank 1's obstructions, which the round's last six passes had left, went to 0 in 21 min. Routed setup went from -80.6 to -52.7 ps, hold from -9.7 to +2.6 ps; the routing check passed.
- Flat timing agrees with the top alone within 4 ps (setup -52.0 ps, hold +2.1 ps, which passes flat for the first time on a routed top). The setup misses are budgets between the levels that the faulty views had hidden: a bank's `wake` into its root clock gate, and the reset through a bank's `dat_in_ready` and the data route's same-cycle ready into the ring stop.
- The repair round stopped with GRT-0013 when its setup repair removed a buffer that the incremental global route did not know; it now keeps every buffer. The top's own timing views (`make top-abstract`) stopped on the AXI inputs' reference-pin budgets; each input now keeps the clock of its own budget, and the views were written for r021's routed top.
- Scan shift through all 28 chains of the top passed on the final variant; SLVT share 6.4%. CI: a dry run on a clean clone with an empty HOME passed 12 of 12 checks in 12 min 9 s on twelve CPUs (commit 33d2659), and in 10 min 27 s on fifteen CPUs (commit 8591230).

Done in run r021 (`runs/r021_clean_rebuild_partition_views.rst`):

- On a new machine with an empty build folder, `make signoff` could not start: ORFS under a parallel make asked for `2_1_floorplan.sdc` before writing it. ORFS now runs with `-j1`. Both partitions were then rebuilt from the committed files and ended SIGNOFF PASS with exactly the figures of r016 (`runs/signoff.csv` unchanged); their scan shift checks passed again.
- The partitions' timing views had four faults, each found by timing a block through its view and its netlist: one input slew for all constraints, a 10 fF load added to every output, no derates on setup and hold, and the latest clock-to-output arrival in the fast view. The views are now merged from models at five input slews (`flow/scripts/view_tables.py`), with derate offsets on setup and hold and the earliest arrivals in the fast view. On a small block they match the netlist within 0.33 ps. A fifth fault, the clock pin taken at an ideal edge, was corrected after the top was built (tables of the clock slew as well, within 1.2 ps on the small block).
- On the corrected views the flat check passed at the top's global route (setup +7.3 ps, hold +2.4 ps). The routed top (0 router violations in 38 min 50 s at fourteen threads) reads -109.6 ps flat and -118.5 ps alone before its repair round: the views now agree with the flat design, and the miss is the top's own, on its path into the ring stop's `dat_ej_cw_ready`.
- CI: a dry run on a clean clone with an empty HOME passed 12 of 12 checks in 9 min 56 s on twelve CPUs (commit 15857fc), and in 13 min 14 s on six CPUs beside the top's route (commit 80591cd).

Done in run r020 (`runs/r020_top_repair_round_swaps.rst`):

- Shift mode names aclk and sclk as clk itself at their gates' outputs, so the AXI4-Lite budgets count from the AXI registers' own branch in both modes. The shift-mode hold miss of r019 (-26.1 ps) was that of a budget counted from the wrong registers; it now reads +18.2 ps on r019's layout.
- The post-route repair round ran on r019. Started with the kept wires, the router stopped on a pin access error (DRT-1231) at a pin that the round had not touched, so the round now routes every net again from the global route's guides (`ECO_ROUTE_ALL`): 0 router violations in 82.8 min at eight threads. Sign-off: setup -32.6 to -15.6 ps, slew pins 258 to 26, routing and LVS pass.
- A round of threshold swaps in place (`make top-swap`) followed, moving no cell or wire: 26 swaps took setup to -7.9 ps on 2 endpoints, slew pins to 13 and the clock slew under its limit. It is the top's final variant.
- The hand-off views were collected again from the final variant (`make handoff`, 34 files, each read back). CI: a dry run on a clean clone with an empty HOME passed 12 of 12 checks in 13 min 10 s on five CPUs (commit e45cec4).
- The cause of the flat setup miss was found: the top drives the banks' `llc_rd_data` pins with slews up to about 240 ps, which the banks' scalar timing views do not price. The fix (a slew limit at partition inputs in the top's repairs) needs the top placed and routed again.

Done in run r019 (`runs/r019_top_margins_arbiters.rst`):

- The repairs of the placement, clock tree and global route stages work with margins for the gap between the flow's estimate and sign-off's extraction seen in r018 (setup 40 ps, hold 20 ps, slew 25%, capacitance 20%), and slews are repaired again after the timing repairs at global route. The hold margin more than tripled the tree stage's hold buffers (4,600 against 1,350).
- The read data and LLC request arbiters are fenced below the ring stop beside the done arbiter. The worst path of r018 (-74.6 ps through the read data arbiter) is gone.
- Clock nets whose sinks span more than 60 um are split between their driver and a copy (18 nets).
- Sign-off: setup -74.6 to -32.6 ps, 227 to 5 endpoints; func hold met; slew pins 1,398 to 258; clock slew 78.6 to 60.7 ps. Flat timing -179.5 to -111.5 ps (setup) and -34.6 to +0.1 ps (hold).
- The post-route repair round was rewritten to keep the routes of the nets that it does not change. On r018 it read -30.2 ps at sign-off, but its database lost the router's patches and failed the routing check. The fix was not run again.

Done in run r018 (`runs/r018_top_cause_fixes.rst`):

- The acknowledge merge's done arbiter, combinational from every bank's `done_valid` to every bank's `done_ready`, is fenced below the ring stop's middle during placement. Its paths went from the worst of r017 (-115.1 ps at global route, -260.0 ps flat) to +238 ps at global route.
- The strips above the upper banks have no rows, and the top's detailed route ends at 0 violations (23 in r017, 22 of them at bank 0's upper corner).
- Each bank has its own M6 grid (0.288 um straps every 2.7 um a net) under M7 straps every 5.4 um. The static drop at the banks' supply nodes fell from 4.06% to 1.49% in the sign-off ir check. `make top-ir-estimate` gives the drop on the placed top from the floorplan's bumps.
- Shift mode holds both resets high, as the specification's mode table states, so the shift-mode misses of r014 and r017 are gone (+4.53 ns).
- The post-route repair round routes the whole design globally when it works on placement estimates, since the incremental route had left 451 of its nets unrouted. Its reroute on this layout read -252.4 ps on its own extraction, so its result was not taken.
- The top's drc check passed on this layout (188 sampled windows), and `make top-abstract` and `make handoff` collected and read back every hand-off view (34 files with their manifest, full load 88.4 mW, idle 11.2 mW) from it and the partitions' signed-off databases.
- CI: a dry run on a clean clone with an empty HOME passed 12 of 12 checks in 10 min 6 s on ten CPUs (commit 06e7bae).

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

- The top's layout was placed on the bank's wire views of r025, which differ from those
  of r026 by at most 0.13 ps; sign-off times it with the present ones. The top's copies
  of the bank's views were not replaced, so the next `make top-*` copies them and its
  stage stamps then remove the top's placement.
- `make workload-long` judges only the windows without retries for a full table, so it
  is weak: the RTL of r023, whose eight-window check failed in 12 of 128 windows, passes
  it too (its tables fill in the first windows and only 2 to 5 are judged). The
  eight-window checks catch such a loss.
- 17 pins over the slew limit at SS (worst 0.407 ns against 0.32 ns at `place18118/A`), 15
  at TT and 14 at FF. Each is the one load of a net that crosses a whole bank from a
  BUFx16f in the column beside the ring stop, routed with some 50 um on M2 and M3 in that
  column (91% full). The channels between the banks have no placement rows, so no
  repeater can stand inside these wires; a mend needs rows there or these nets routed on
  M6 and M7 from their drivers (r027).
- Flat timing: setup -0.6 ps across both levels (r027; the top alone +0.8 ps), from bank
  2's `request_write` through the LLC port into bank 0's `llc_req_ready`, whose path in
  bank 0 is 1.4 ps slower than the bank's timing view gives. The path's top cells are
  SLVT already.
- The sensor's slow and typical views keep CODE's latest time (1.8 ns), since the timer takes one delay an arc, so the SENSOR_CODE capture's hold is judged at the fast corner only (met in the top's sign-off of r027).
- The top's tree stage added 5,286 hold buffers on the layout of r025 and r026 (5,052 in
  r024's trial, 2,797 of them on scan inputs; 1,964 in r022); not looked into.
- The top's own timing views of r027 fail one read-back check of `make handoff`: the slow
  view's latest clock insertion (rise, 215.5 ps) is below the typical (472.5 ps) and fast
  (389.9 ps) views' (cause not looked into). The top's own Liberty views give the AXI4-Lite ports no timing arcs: `write_timing_model` writes none for the registers of aclk, a clock generated at a clock gate inside the top, so integration has that interface's timing from its budgets and the top's SDC only.
- The die area goal of 78,000 um2: the die that routes is 91,448 um2. The goal die overflows at global route (17,425 after five rounds in r017, with the column fences corrected).
- About 1,160 hold buffers a bank sit behind input ports and 1,570 in front of SRAM inputs: the budgets' minimum input delay of 0 ps and the SRAM clock's late arrival, not yet changed. The top's tree stage added 4,600 hold buffers under r019's 20 ps hold margin.
- A constraint edit is detected by a partition's flow at its tree stage, which keeps the placement made on the old constraints; a clean rebuild places on the new ones. r023's partitions were started from an empty build folder after each budget change.
- Release 1.0 (section Release).

## Release

Release 1.0 has not been made. The ring stop and the bank are signed off on the present
RTL; the top is not: its whole sign-off run of r027 ends SIGNOFF OPEN on 17 slew pins
and the die area goal, and flat timing misses setup by 0.6 ps. A release needs `make
signoff` from a clean checkout, which fails unless every level ends SIGNOFF PASS. On
this machine a partition takes about 4 h from an empty folder to the end of its sign-off
run at four threads (r023, r024); the top took about 4 h 6 min from synthesis to its
final stage at ten threads (r025), about 3 h more for its repair round, swaps and
marker route (r026) and about 1 h 40 min for the stages of r027, so the partitions and
the top together are longer than one working session.

The hand-off views were collected from the final variants of r027 (`make handoff`, 34
files) after the top's own timing views were written from its final variant. Every
file reads back but one check fails: the top's slow Liberty view gives a latest clock
insertion (rise) of 215.5 ps, below its typical (472.5 ps) and fast (389.9 ps) views,
whose cause was not looked into. They are not a release.

## Using the repository

The project needs the sign-off command `signoff`, installed on the machine image, which
is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off. The
other tools are those of the image as well: OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with its slang front end, Verilator, Icarus Verilog and KLayout. `make model` also needs rumur, which it
installs from Debian's packages when it is missing.

| Command | What it does |
|---|---|
| `make test` | the CI checks (the test command): lock, design, bench, mutants and coverage on the RTL, the bank port tests, the sustained rates in every window (`make workload-windows`), the four-state reset simulation and its bad case, the bank through placement, early sign-off of every level, floorplan rules |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff run` of each level (partitions first), the own checks below and the hand-off (hours; outside CI); it exits non-zero unless every level ends SIGNOFF PASS and every own check passes |
| `make handoff` | the hand-off views in `build/handoff`: assembled GDS, LEF, Liberty, netlists, SPEF, SDC, integration notes and the measured figures, each read back by a tool that consumes it; it fails while the top has no final database (`make handoff-bad`: its bad cases) |
| `make bench`, `make model`, `make lint` | the bench runs through `signoff`, the protocol models (rumur, outside CI), Verilator lint |
| `make bank-place`, `bank-cts`, `bank-grt`, `bank-route`, `bank-final`, `bank-vt`, `bank-fix`, `bank-wire`, `bank-track-search`, `bank-eco`, `bank-abstract`, `bank-signoff` | the bank partition stage by stage (`ring-*` for the ring stop); `bank-vt` is the threshold swap round for the last hold misses, the partitions' final variant (`flow/variants.mk`, run r015); `bank-fix` routes again the nets at the router's last markers on it, again after each DRT-1231 (runs r024, r025; the flow does not take it); `bank-wire` is the metal-only ECO of `flow/ssp_bank/wire_edit.def` on it, the bank's final variant (runs r025, r026); `bank-track-search` prints again the new routing of that file from a free-track search on the swap variant's shapes (`flow/scripts/track_shapes.tcl`, `flow/scripts/track_search.py`, run r026); `bank-eco` is the post-route repair round with reroute, written as a variant of its own that the flow does not take (run r014) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-swap`, `top-fix`, `top-reset`, `top-reset-swap`, `top-grid`, `top-routed-report`, `top-ir-estimate`, `top-signoff`, `top-abstract` | the top stage by stage, from the partitions' views; its post-route repair round (variant eco, which routes every net again), the threshold swaps in place after it (variant swap, run r020), the route of the nets at the round's last router markers (variant fix, run r022), the merge of the core reset synchronizer's second-stage copies with a reroute of the changed nets (variant reset), threshold swaps after it (variant reset_swap) and the ground straps on M7 over the south banks (variant grid, the top's final variant), all of run r027, each redone only when the content of its inputs changed; its routed figures and picture, the static drop estimate of the placed top, and the top's own timing views and abstract from the final variant |
| `make bank-early-views`, `ring-early-views`, `cell-counts` | a partition's LEF and timing views from its clock tree database, for a trial of the top before the partitions are routed; each level's cells by class from synthesis to routing |
| `make bank-port-tests`, `workload-windows` | directed write data tests at the bank's own ports; the sustained rates and the acknowledge bound in each of eight 3,000-cycle windows at read latencies 6 and 10 and seeds 0 to 3 (both in CI) |
| `make workload-long` | the sustained rates and the acknowledge bound in 60 windows, past the point where the pending tables fill, for seeds 4 and 7 at read latency 10 and seed 5 at read latency 6; a window in which a bank retried a request for a full table is measured and not held to 0.99, since the rates are required while the outstanding lines fit in the tables (passes, 42 of 180 windows judged, run r025; outside CI) |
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
