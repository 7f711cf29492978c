==========================================
Stork-LLC Design Review
==========================================

The plan was reviewed before design work against the requirements alone, for faults
in ordinary operation (O), in limits, errors and mode changes (L), and in the budgets
(B). Each finding was shown with a failing case. A second review of the refined
protocol added the findings R1 to R6. Row F1 is a floorplan change found at the first
top placement, and row V1 a case raised against the RTL and shown not to occur. The
change to two data streams each way between the ring stop and the top was reviewed in
the same way. It found the fault S1, the risks S2 to S6, and the points S7 to S12 that
the specification had to state. The LLC port's per-bank staging queues, a first mend of the
sustained rates in run r023, were reviewed in the same way against the requirements
and the specification as it then stood; the review found the faults P1 and P2 and the
points P3 and P4, and the staging queues gave way to the bank's deeper write data
output (row P1). The held registers of the LLC port and the top's Done queue of 16
places, a second mend in run r024, were reviewed in the same way against the
specification as it now stands. That review found the fault P5, worked through the
cases P6 to P9 and found that they hold, and leaves the risks P10 and P11 open; the risk P12 is settled by the requirements' condition on full tables. Every
finding and its resolution are given in the following table. The last column gives the state of the covering test or run. All
twelve testbench runs pass on the RTL, and the four-state reset simulation passes.

.. csv-table::
   :header: "Id", "Failing case", "Severity", "Fix or reason", "Covered by", "Status"
   :widths: 4, 32, 7, 32, 17, 8

   "O1", "Requests for this slice arrive on both ring inputs in one cycle. With one request eject a cycle the second is passed on and returns a lap (16 cycles) later.", "high", "A request for this stop is not passed on. Each direction ejects into a separate request lane in the same cycle.", "test=pairs", "bench passes"
   "O2", "One acknowledge merge register serves both rings. Two busy slots in a sustained run delay every later acknowledge, and one leaves after 9 cycles with its own ring's slot free.", "high", "Two acknowledge lanes, a 32-entry queue and two acknowledges a cycle, with the other ring taken when the preferred slot is busy (refined by R6). Done uses only a lane that no request acknowledge needs.", "test=ack_busy", "bench passes"
   "O3", "Gating the payload by slot valid also froze the reservation tag. An empty reserved slot lost its tag, or a full slot's tag was copied onto the next empty slot.", "medium", "Valid bits and tags are clocked every cycle. Only destination and payload are loaded under slot valid.", "test=starvation, mutants", "bench passes, mutants pass"
   "O4", "After a retire a new request to the line was accepted before the queued snoops were replayed, and a later bounced snoop overtook them.", "medium", "The entry stays valid for matching until its snoop queue is empty, and later bounced snoops join the queue.", "test=snoops, bank pipeline model", "bench passes, model passes"
   "O5", "The bank's root gate opened only ahead of a request. A bounced snoop to an idle bank got no clock, and the wake fell before the work flag took over.", "high", "Gate enable is reset or clear or wake or work flag. The wake is high in the cycle that ends with every transfer edge and holds three cycles. The work flag covers every stage, queue, entry and write-back.", "test=snoops (the gate opens for a bounced snoop and closes within four cycles of the last message), test=workload (no SRAM clock edge in an idle window), idle power script", "bench passes; the bank's mutants that hold the gate open are caught (run record r014)"
   "L1", "The victim-state clear after reset needs 256 clocked cycles. With the bank's gate closed it never ran, and the bank retried every request for ever.", "high", "The clear is a term of the gate enable.", "test=resets, four-state reset simulation", "bench passes, four-state simulation passes (run r009)"
   "L2", "A root gate on the ring stop's slot path, closed by a control write or by the AXI reset, repeats the last slot every cycle and drops every arriving slot.", "high", "The slot path has no gate. A disabled stop passes every slot unchanged, a stop in reset drives empty slots, and the ring's agents share one core reset.", "test=disable, test=resets", "bench passes"
   "L3", "The 17th request to one set of 16 ways is accepted and then finds every way in flight.", "high", "The match stage counts the set's pending entries and retries the 17th request. A parity error is repaired from the pending table.", "test=resources, test=parity", "bench passes"
   "L4", "Under rst_n alone the divider either stops aclk and sclk, so an AXI read never completes, or runs aclk at 800 MHz. Without a reset it is unknown.", "high", "The dividers and axi_phase have their own synchronizer and are reset only while both resets are asserted.", "test=resets, four-state reset simulation", "bench passes, four-state simulation passes (run r009)"
   "L5", "A synchronous reset asserted while a bank's gate is closed never reaches the bank's flops.", "high", "Reset is a term of the bank's gate enable, and the ring stop's gate is open while reset is asserted.", "four-state reset simulation, test=resets", "bench passes, four-state simulation passes (run r009)"
   "B1", "Banks 0 and 1 had about 400 port wires to the ring stop and no route, because the ring stop blocks M1 to M6, the ring takes the M6 tracks over the banks and M7 runs north to south.", "high", "The ring stop stands in a centre column with top columns beside it. Banks sit in the corners with ports facing the centre, and the ring pins spread over the ring stop's full edge height.", "placement and global route of ssp_top (runs r004, r006, r008, r013, r015)", "open: global route overflow 239 after the top columns were widened (r008), 302 in the rebuild (r013), 163 with column fences and cell-free channels between the banks (r015), see F1"
   "B2", "The ring output budget was charged with the full insertion delay behind root and slot-valid gates (640 ps against 520 ps).", "low", "None needed, because port budgets count from the mean clock arrival of the level's registers. Kept as a rule: port registers within 62.5 ps of that mean, behind no gate or branch of their own.", "signoff timing of every level (port skew), flat timing", "ring stop and bank clocks checks pass in their whole sign-off runs, port registers within 16.0 ps and 9.3 ps of the mean (r013); open: flat timing fails by 89.7 ps setup and 26.7 ps hold with the top at global route (r013)"
   "B3", "Behind a single request eject, two consecutive pairs of same-cycle arrivals queue, and the fourth request is acknowledged 9 cycles after its arrival.", "high", "Each bank takes one request a cycle. The second of a same-bank pair waits one cycle in a hold register and is acknowledged in cycle 8, and a request that cannot enter then is retried at once (see row V1).", "test=pairs, test=workload", "bench passes"
   "B4", "The sensor's keep-out (x 95 to 121 um on a 270 um die) overlapped bank 2's port edge.", "medium", "The west column ends at least 13 um short of 40% of the die width, which makes the die about 290 x 195 um.", "floorplan rules check in CI, placement of ssp_top (runs r004, r006)", "placed"
   "B5", "Six macros in one column need 196 um against a 90 um bank edge, and stacked register files face a macro's back.", "medium", "The macros stand in an L along the bank's two outer edges, pins facing the logic, with pin channels counted in the bank's area.", "placement, routing and sign-off of ssp_bank (runs r003, r005, r007, r013)", "globally routed without overflow (r007, r013); open: 14 detailed-route violations beside one SRAM's pins after 20 passes (r013)"
   "R1", "No rule said who snoops or what retires a line. A home that waits for snoop answers deadlocks on a snoop bounced back and queued behind its own line, and the bench and the RTL could retire at different events.", "high", "Cores snoop among themselves and the home never waits for snoop answers. A Read retires when the top takes its second flit from the bank, a Write when the top's LLC port takes its second flit, ahead of the array in request order. Bounced snoops are queued at the home.", "test=snoops, test=workload, message model", "bench passes, model passes"
   "R2", "The data flits of a retried Write reach the home with no buffer slot, and cannot be told from those of a later Write with the same tid.", "high", "A core sends its flits only after Accept, each tagged with source, tid and flit number. The top routes them by its transaction table and drops and counts a flit with no entry.", "test=conflicts", "bench passes"
   "R3", "A starved stop marked a slot already reserved by another stop, whose reservation was lost. A tag whose owner had nothing to send was never cleared and kept a slot empty on every lap.", "high", "Only untagged slots are marked, with one reservation outstanding per stop, ring and direction. The owner clears its tag when it claims the slot or when the slot returns while its queue is empty.", "test=starvation", "bench passes"
   "R4", "A bounced snoop that found the eject buffer full went round again and arrived after a later snoop of its line. A snoop ring full of snoops that cannot be ejected deadlocks.", "high", "Snoop credits (two per stop, 14 in the slice), eject buffers of 8 and snoop pools of 16, so every bounced snoop is ejected on its first pass.", "test=snoops, message model", "bench passes, model passes"
   "R5", "After rst_n alone the LLC array still returned flits of reads issued before the reset and took flits of a partly written line, which the slice took for new transactions.", "high", "The array's port logic resets with rst_n and drops its outstanding work. The slice holds its LLC valid and ready outputs low during reset.", "test=resets, with read data owed and a write half sent", "bench passes"
   "R6", "The acknowledge ring was chosen at the decision, two cycles before the slot is seen. Two decisions that prefer one ring wait behind each other while the other ring's slot passes free.", "high", "Either lane may enter either ring. The ring stop chooses at the inject stage from both registered lanes and its queue, oldest first, the shorter-path ring if free and the other otherwise.", "test=ack_busy, test=pairs", "bench passes"
   "F1", "The first top placement: the ring stop blocked M1 to M6 and M8 and M9 carry power only, so the top's east-west nets had no horizontal layer across the centre column, and global routing overflowed over the ring stop and banks 0 and 1.", "high", "The ring stop routes on M1 to M5 and its grid ends in M5, so M6 stays free over it. The bank is made nearly square so that two banks and the centre column fit a 3:2 die.", "global route of ssp_top (runs r006, r008, r013)", "open, overflow 239 (r008), 302 (r013)"
   "V1", "Requests arrive on both ring inputs in every cycle and same-bank pairs repeat. The two acknowledge lanes might then be just enough for the decisions, so that a decision waiting in the top's queue is never caught up and a held request is acknowledged in cycle 9.", "medium", "None needed. A held request takes no lane in the cycle in which it is held, so at most one decision waits and it leaves in the next cycle (specification, section 3).", "test=pairs (acknowledge-bound bursts, every acknowledge checked against its predicted cycle)", "bench passes"
   "S1", "The streams get their buffering in the top by deepening the LLC port's write queue of 256-bit flits. The top's synthesized cells then pass the locked ceiling of 30,000 (1.5 x 20,000).", "high", "The write queue stays at 2 flits. The buffering is in the ring stop, a data eject queue of 5 words and a data inject queue of 4 per direction.", "size check of signoff for ssp_top", "not run in this review, checked by every full sign-off run"
   "S2", "The direction table dat_inj_route lags cfg_stop_id. The top then steers the first read flits after a change of stop_id by the old number, so they take the long way round.", "medium", "The table is a register loaded from CONTROL.stop_id at the same edge as the stop's copy of stop_id and the inject readies. Software writes stop_id in an earlier write than enable.", "test=disable (stop_id_with_read_data: the number is restored in the write that sets enable, with read data waiting in every bank for cores whose shorter path turns), test=resets", "bench passes; the case fails with the table loaded from the stop's copy, one edge late"
   "S3", "The rate argument rests on the streams' capacity only. The cores' 112 tids allow a tid to be held about 113 cycles at 0.99 requests a cycle, and a longer hold limits the rate before any stream does.", "medium", "None needed in the design. The workload measures the hold time and fails when 0.99 requests a cycle would need more than 112 tids.", "test=workload", "a tid is held 66.9 cycles at full load and 38.1 at a quarter of the load (bench seed)"
   "S4", "Each bank's dat_out_ready is formed in the cycle of its dat_out_valid and dat_out_dest, through the route bit of dat_inj_route, the round-robin grant of each direction and about 2 x 130 um of wire, and is due at the bank 700 ps after the edge.", "medium", "None yet. Both ends are registers and the path does not pass through the ring stop.", "flat timing", "open until flat timing is run on the changed design"
   "S5", "The top has no root gate, and its new flit registers (two lookup, four bank and two inject registers) add flops on the free-running clock, which count against the idle power limit of 15% of full load.", "low", "Each flit register loads only when a flit moves in, so synthesis gives it a clock gate of its own. The ring stop's new queues stand behind its root gate.", "idle power script, from the windows of test=workload", "open, not yet measured on the changed design"
   "S6", "The second eject and inject streams put 1,072 signal pins on the ring stop's south edge, which may not fit its pin pitch on the outline of the present floorplan.", "medium", "None yet. The outline and the die are derived again from the new synthesis.", "placement of ssp_ring_stop, floorplan rules check in CI", "open until the ring stop is placed"
   "S7", "The reset list did not say what rst_axi_n alone does to the new streams.", "clarification", "Both inject readies fall with enable, the top's inject registers hold their flits with the direction that they were given, and the eject queues drain to the banks.", "test=resets (register_reset_in_full_buffers: both eject queues full and read data in the top at the reset, every Write with both flits ejected reaches the array while the stop is disabled)", "bench passes; the case fails when the inject readies ignore enable"
   "S8", "The testbench's LLC expectations followed the old limit of 4 open Writes.", "clarification", "The bench takes the limit from the specification, now 10 open Writes (run r023; 8 before). Behind a stalled write port 11 Writes are at the array (10 open and one in the write queue), and one Write has its Done.", "test=resources (write_backpressure, requests_held)", "bench passes"
   "S9", "The two flits of one Write can arrive on different streams, in one cycle or apart, and one flit number can arrive on both.", "clarification", "Flits for one bank in one cycle enter it one after the other under a priority flag that alternates. The Write completes when both flits are in its slot, and a repeated flit number is dropped and counted.", "test=conflicts (split_write_flits, same_bank_streams), test=axi (repeated_flit_both_rings, and table_entries_both_streams, in which every table entry takes one flit from each stream and every repeat is counted)", "bench passes"
   "S10", "Both data eject queues can be full at once.", "clarification", "A flit that finds its direction's queue full passes on for another lap, and the other direction carries on.", "test=starvation (full_buffers_both_ways, read_data_behind_busy_rings), test=resets", "bench passes"
   "S11", "Each reset can meet data in mid-transfer on the new streams.", "clarification", "Stated per reset domain. A core reset drops the work in the streams. A register reset disables the stop and keeps it (row S7).", "test=resets (reset_in_full_buffers for rst_n, register_reset_in_full_buffers for rst_axi_n, each followed by accesses in the first cycles after the reset)", "bench passes"
   "S12", "The acknowledge bound must hold while data pass in both directions.", "clarification", "The data paths share no register with the acknowledge path.", "test=pairs (pairs_with_data: every acknowledge at its predicted cycle with write data on both inputs, read data on both rings, Done acknowledges and passing snoop slots), test=ack_busy", "bench passes, ack_latency_max 8"
   "P1", "The staging queues (4 banks x 4 flits of 256 bits, 4,096 flops) take the top's synthesized logic to 35,651 cells against the locked ceiling of 30,000 (24,468 before), the fault of row S1 again.", "high", "No flit storage in the top. The fetch-ahead is in each bank's write data output with 10 open Writes at the port; the top synthesizes to 24,896 logic cells. The review simulated 7 places (5 of 128 windows under 0.99 at read latencies 6 and 10, seeds 0 to 7), which took the bank to 58.2% of its rows at the floorplan against 53% (tolerance 3%); the design has 5 places (55.1%; 12 of 128 windows, lowest 0.9817), against 2 of 128 with the staging queues (row P2).", "size check of signoff for ssp_top (make top-netlist), the bank's floorplan check, make workload-windows", "top under its ceiling; rates open (P2)"
   "P2", "Some windows stay under 0.99 once a bank's table fills (run r023: 12 of 128 windows at read latencies 6 and 10, seeds 0 to 7, lowest 0.9817). With the staging queues a Done queue of 24 places (one per pending entry) closed such windows only in part (0.9893 and 0.9897), so the loss is not only the Done queue.", "high", "The loss was traced to each bank's single request register, which hid a waiting request of the other type from the port's type preference, so grants came in runs of one type that idled one of the array's ports. The held registers of the LLC port (rows P5 to P10) let the preference reach a waiting Read or Write of every bank, and the top's Done queue of 16 places shortens the loss once the tables are full. A loss remains over long runs (row P12).", "make workload-windows, test=workload", "make workload-windows passes with 0 of 128 windows under 0.99 (lowest 0.9973, seeds 0 to 7, read latencies 6 and 10, run r024, and again with the Done queue of 16 in this review); open over 60 windows (row P12)"
   "P3", "The interface said a Read is outstanding from the edge that transfers its request, which read literally makes a flit taken at that edge its data.", "clarification", "Outstanding after that edge; a flit taken at the edge is dropped and counted.", "test=axi (stray_read_flits, second trial)", "bench passes"
   "P4", "Rows S1 and S8 give the old limits.", "clarification", "Row S8's limits are now 10 open Writes and 11 at the array behind a stalled write port (test=resources).", "test=resources (write_backpressure, requests_held)", "bench passes"
   "P5", "With the held registers, each bank's llc_req_ready was the empty state of its held register or the bank's grant. The held valid bits reset to 0, so the ready was 1 in every cycle of a core reset, against the rule that every ready that the top drives into a partition is 0 in reset (interface, section 8.1).", "low", "The ready is gated by the top's core reset, as the eject stream readies are. Nothing could transfer, because the bank holds its llc_req_valid at 0 in reset, but the port rule holds again.", "port simulation of this review (ssp_llc_port alone, eight core resets in mid-traffic a run); no kept test, since the bench cannot see partition ports", "fixed in the RTL under review; the port simulation saw the ready at 1 in 38 to 42 reset cycles a run before the fix and in none after"
   "P6", "A bank's Write waits in its held register at 10 open Writes and the bank's next request, a Read, is granted first, or a held Read at 16 Reads lets a Write pass. The bank's requests then reach llc_req out of the order in which the bank handed them over.", "clarification", "None needed. Two requests of one bank that wait in the port together are never for one line, because a bank holds one transaction per line and neither can retire before its grant (a held Write has no owner place, and a Read retires after its data). The in-flight bits keep them off one way of a set for the same reason. Reads keep the bank's order and so do Writes, because a held request is granted before a request of its type in the bank's register. One grant pushes both the request queue and the write data owner queue, so write flits follow llc_req order, and the return order is pushed at each Read's transfer, so every bank receives its read flits in its own order. The interface (sections 3 and 6) states that a Read and a Write of one bank may be issued in either order.", "every bench run (the scoreboard checks each read against the array in llc_req order), port simulation of this review", "bench passes (signoff run --only lock,design,bench, 15 of 15 items); the port simulation (four bank models that alternate Reads and Writes as the bank does, an array model, random stalls) checked each bank's Read and Write order on llc_req, every write flit against llc_req order and every read flit against its bank's order in 12 runs of 400,000 cycles without an error, and it caught three altered copies of the port (held request ignored at the grant, held request granted for either type, ready taken from the grant without the request queue's full flag)"
   "P7", "Cases worked through for deadlock: a held Write at 10 open Writes with a Read behind it, a held Read at 16 Reads with a Write behind it, the request queue full, and a held Write whose flits the bank has already fetched into its write data output of 5 flits, with a Done place reserved for it.", "clarification", "None needed. In the first two cases the request of the other type is granted from the bank's register. A limit falls as granted Writes' flits and Reads' data move, and neither waits on a held request. With the request queue full nothing is granted, and a bank waits with its held register full. A bank takes its next Write only when its held Write is granted, so the held Write is the bank's youngest taken Write. Its flits stand behind every granted Write's flits of that bank and never block the head that the owner queue waits on, and it keeps two output places and one Done place until its grant. No document bounds the wait of a held request, and none is needed, since the port acts after the acknowledge.", "test=resources (write_backpressure, requests_held), port simulation of this review", "bench passes; in the port simulation, with phases of a stalled write port, stalled read data, a stalled request port and one bank fetching nothing, no run stood still for 3,000 cycles, Reads passed a held Write at 10 open Writes 5,261 to 8,943 times a run and Writes passed a held Read at 16 Reads 11,817 to 16,126 times, and with random stalls alone a held request waited at most 26 cycles"
   "P8", "The top's Done queue grows from 4 to 16 places. Done acknowledges then leave the banks sooner and might take lanes or ring slots that request acknowledges need, or fill the ring stop's acknowledge queue.", "clarification", "None needed. A Done still enters a lane only when no request acknowledge is placed and ack_queue_empty is 1, so request acknowledges keep the lanes, at most two Done acknowledges pass a falling flag whatever the depth, and the acknowledge queue holds at most 30 of its 32 entries (specification, section 2.8). The requirements bound Accept and Retry only, and no document bounds Done. A Done can now wait behind 15 others in the top instead of 3, but it leaves its bank's Done queue sooner, which frees that bank's Write fetch (specification, section 4). The depth changes no order, and a Done still follows its Write's Accept.", "test=pairs, test=ack_busy, test=workload, make workload-windows", "ack_latency_max 8 in the bench run and in all 16 runs of make workload-windows (seeds 0 to 7, read latencies 6 and 10)"
   "P9", "The change made three statements false: the port grants among the banks whose head has the preferred type (interface, section 3, and specification, section 2.5), a bank reads a Write's flit 0 from its line buffer after the grant (specification, section 2.5), and the top's Done queue has 4 places (specification, section 2.7). Specification, section 12.2 also names two readies that the top forms in the same cycle as the word that they answer, but llc_req_ready is a third, which the change makes deeper.", "clarification", "Interface, sections 3, 6 and 8.3, and specification, sections 2.4, 2.5, 2.7 and 4 now state a held register for each bank, at most one Read and one Write offered by a bank, a free order between a bank's Reads and Writes, the fetch from the edge that takes the request with llc_wr_ready 0 for any time after it, and 16 Done places. Read against the RTL, these statements hold. Section 12.2 must add llc_req_ready and its path (row P10).", "reading of the documents against the RTL", "stated; specification, section 12.2 now names llc_req_ready as a third same-cycle ready, with its budget and path"
   "P10", "A bank's llc_req_ready is due at the bank 700 ps after the edge, and the bank's llc_req_valid and llc_req leave it at about 220 ps. Between them lie the wire to the LLC port in the south region and back (about 130 um each way from a north bank), the choice between the held and the register request for each type, the OR over the banks and the type choice, the round robin over four banks, the request queue's full flag, the held valid bit and the core reset.", "medium", "None yet. If the top's timing misses on this path, the grant can be taken out of the ready, for example with one held register per type in each bank and a ready that is 1 while the held register of the offered type is empty (about 160 more flops).", "timing of ssp_top in signoff, flat timing", "open, not yet timed in the top's flow; a stand-alone synthesis of the port in this review (yosys and ABC with the SS RVT cells, repair without wires, an estimate only) gave 12 gate levels and 679 ps from the request pins to the ready, against 10 levels and 670 ps before the change, so it shows the added depth, but both versions miss the 480 ps that the budgets leave the top, and the result rests on the top's flow. The top's trial placement on the bank's early views (run r024, ideal clocks, wires estimated from placement) gives the four readies 60.9 to 152.3 ps of slack, the worst at bank 1 (749.6 ps arrival through 13 cells from writes_owed). Routed timing is open"
   "P11", "The held registers (4 x 40 flops, with the type kept as one bit) and 12 more Done places (84 flops) add to the top's own logic, whose locked ceiling is 30,000 cells.", "low", "None needed.", "size check of signoff for ssp_top, make top-netlist", "28,107 logic cells and 5,531 flops with both parts, against 27,395 and 5,275 before the change in the same flow on one machine (run r024; run r023 gave 24,896 for the earlier RTL); the top was not synthesized again in this review, and a stand-alone synthesis of the port grew by 939 cells"
   "P12", "make workload-windows and test=workload judge eight 3,000-cycle windows after a warm-up of 100 times the read latency, about 25,000 cycles in all. The workload offers the port's full capacity, so each lost cycle leaves one more transaction pending, the backlog grows through those windows, and the tables fill only after 19 to 35 windows (run r024). Both checks therefore judge a transient and not the steady state of specification, section 4, and the bench's watchdog of 40,000 cycles stops any run before the tables fill.", "medium", "Settled by the requirements' condition. The requirements hold the rates while the outstanding lines fit in the table, so a window in which a bank retries a request for a full table is measured and not held to 0.99 (specification, section 4). The bench's watchdog follows its windows plusarg, and a check of 60 windows at the three named seeds runs outside CI, counts each window's retries for a full table and judges the other windows.", "make workload-windows (8 windows, every window judged, in CI); make workload-long (60 windows at the three seeds, windows without a retry for a full table judged, outside CI)", "make workload-windows passes, and make workload-long passes on the present RTL (run r025): 15, 20 and 7 windows judged, lowest 0.9983, 0.9973 and 0.9983. The measured windows with retries for a full table keep the figures of the 60-window runs: seed 4 at read latency 10 has 3 windows under 0.99 (24, 36 and 49, lowest 0.9887), seed 7 at latency 10 none (lowest 0.9900) and seed 5 at latency 6 three (33, 43 and 59, lowest 0.9867), each with 1,131 to 1,239 requests retried for a full table"

Bench runs are named by their plusargs, and the cases in parentheses are the bench's
tasks within a run. The message and bank pipeline models are run by make model. Flow
runs are recorded in the run record.
