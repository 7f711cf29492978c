==========================================
Stork-LLC Specification
==========================================

1 Design
========

Stork-LLC is the snoop serialization point of one last-level-cache slice. The client
processor has eight such slices, one at each stop of a bidirectional slotted ring. The
slice takes Read and Write requests for the lines it is home to, serializes them per
line, fronts the LLC array, and replays snoops that cores have bounced back to it. It is
built in ASAP7 for an 800 MHz core clock and contains an integrated thermal sensor.

The block has three levels. The ring stop and the bank are hardened partitions, and
the bank is hardened once and placed four times. The levels, their planned sizes and
the sizes of the first synthesis are given in the following table.

============== ====================== ========= ========= =====================================
Level          Instances              Plan      First     Contents
                                      cells     mapping
============== ====================== ========= ========= =====================================
ssp_top        one                    10,000    20,500    hash and dispatch, acknowledge
                                                          merge, write data routing, LLC
                                                          port, registers, clocking, sensor
                                                          interface, u_tsensor
ssp_ring_stop  u_ring_stop            21,000    30,200    slot pipelines, inject queues,
                                                          eject buffers, reservations
ssp_bank       u_bank0 to u_bank3     21,000    27,500    pending table, snoop pool, line
                                      each      each      buffer, victim state, LLC
                                                          sequencing
============== ====================== ========= ========= =====================================

The first-mapping figures are cell counts of the first generic ASAP7 mapping of the
RTL, not placed counts. The top's figure excludes the partitions. They put the slice at
about 161,000 cells and 24 SRAM macros, against a plan of 115,000 cells. Placed, with
scan flops, clock gates and the buffers of placement, the slice holds 192,072 cells
(four banks of 32,370, a ring stop of 32,948 and 29,644 in the top, run r006).
Routed, with the clock trees, hold buffers and repairs, it holds 217,370 cells (run
r014). The planned size of 115,000 cells was an estimate and is corrected to about
217,000 cells, the size measured at PT_DEPTH 24, the smallest legal depth.

The pending-table depth PT_DEPTH (parameter of ssp_bank) moves the size most. A bank
maps to about 31,800 cells at 32 entries and 27,500 at 24, so the slice is above the
plan at every legal depth (24 to 48). PT_DEPTH is therefore 24, the depth that comes
nearest. The line buffer keeps 32 lines per bank whatever the depth, so buffer slots
form a separate pool. With 24 entries and 32 slots the slot pool cannot run out
before the table, and the retry for a missing slot matters only at depths above 32.

Ports, slot formats, registers and the rules that the environment must obey are given
in the interface specification. Its section numbers are cited below as "interface,
section N".

2 Function
==========

2.1 Ring and slots
------------------

Each direction carries four rings: request (72 bits), snoop (48), acknowledge (16) and
data (272). Every ring moves one slot a cycle. Stops are numbered 0 to 7, increasing
clockwise, and this slice's stop number is CONTROL.stop_id. Clockwise traffic enters at
the west edge and leaves at the east edge, and counter-clockwise traffic does the
opposite.

Each ring and direction has a two-register slot pipeline. The ring-in register loads
every bit of the input port at every edge, the slot decision follows, and the
inject-or-pass register drives the output port. The decision therefore takes one cycle
and a slot crosses the stop in two. The two compares that the decision needs first
(a valid slot addressed to this stop, a slot tagged by this stop) are made from the
input port into flags registered beside the ring-in register, so the decision starts
from flops.

In the inject-or-pass register the valid bit and the reservation tag are loaded every
cycle. Destination and payload are loaded only when the outgoing slot is valid, through
a multiplexer that recirculates the register, so an empty slot keeps its tag and its
payload is held. No clock gate is used for this, because port registers stand behind
no separate clock gate. Header bits reset to 0 and payload bits have no reset, so the
payload is unknown in a four-state simulation until the first valid slot passes.

The stop copies CONTROL and STARVE into local registers every cycle. The copies have no
reset, so they follow the register block through a core reset, and a change takes
effect in the stop one clk cycle after it reaches the register.

Every slot is decided by the following rules, in order. Rules 1 and 2, where they
apply, end the decision.

1. A stop in reset drives an empty slot with no tag, whatever CONTROL.enable holds.
2. A disabled stop (CONTROL.enable = 0) passes the slot unchanged (valid, tag,
   destination and payload). It ejects, injects, marks and claims nothing.
3. A valid slot whose destination is this stop is ejected. A request always goes to the
   request lane of its direction. A snoop goes to the snoop eject buffer of its
   direction (8 entries) whatever its bounced flag, which is dropped. Data go to the data
   eject queue of its direction (5 words) when it has room and otherwise pass on for
   another lap. An acknowledge is ejected, dropped and counted as a protocol error,
   because the home expects none.
4. An empty slot whose tag is clear or is this stop's own may take the head of the
   matching inject queue (snoop, acknowledge and data rings). A slot ejected under rule
   3 counts as empty in the same cycle, so the stop can refill it at once, which full
   data throughput needs.
5. The reservation rules of section 2.2 mark or clear the tag. An ejected slot keeps its
   tag unless they clear it.

Eject room is judged at the start of the cycle, so a buffer popped in the same cycle
does not make room. A snoop that finds its eject buffer full passes on and is counted as
a protocol error each time it passes the stop. The credit rules make this impossible.
Data that pass on for lack of room are not counted. Requests are not blocked, and
both directions eject in the same cycle. The home does not inject requests or
reserve a request slot, and it passes tags on request slots unchanged. The ring stop does
not check the opcode of a request.

Replayed snoops and read data flits wait in inject queues of 4 entries for each ring and
direction. Every word takes the shorter path to its destination. The clockwise distance
is (dest - stop_id) mod 8 and the counter-clockwise distance is (stop_id - dest) mod 8,
and a tie (four hops) goes clockwise. A snoop is steered into a queue by the stop when
it is pushed, from the stop's copy of stop_id, and the snoop inject ready is high only
while both snoop queues have room, so that it does not wait on the decoded destination.
Read data are steered by the top. Each data queue has a separate inject port and ready,
and the stop gives the top its direction table (dat_inj_route, bit n set when stop n is
reached clockwise). The table is a register loaded from CONTROL.stop_id at the same
edge as the stop's copy of stop_id and the inject readies, so it does not lag them. Every
inject ready is a register, high while its queue has room after the edge and the stop
is enabled. A flit does not take the longer path. When its queue is full it waits in the
top, and the other direction carries on. Both flits of a Read have one destination, so
they share a queue and leave in order. A data slot carries src = stop_id as it stands in
the cycle of injection. Acknowledges are steered at the inject stage instead, as
described in section 2.7.

The snoop eject buffers of both directions are merged into one snoop stream to the top,
in arrival order. A queue of one bit per eject records the order, a clockwise eject is
entered first when both directions eject in one cycle, and one word a cycle leaves.
Data are not merged. Each direction's data eject queue holds 5 words (4 places and the
output register that drives its port) and feeds a separate stream to the top, so a write
flit from either ring reaches the top in the cycle after it is ejected whatever the
other direction carries.

A disabled stop keeps the words in its inject queues and takes no new ones (every
inject ready is 0). Its acknowledge lanes still enter the acknowledge queue, its eject
buffers and queues keep draining to the top, its starvation counters are cleared and
its outstanding reservations are kept.

2.2 Reservations
----------------

Each of the snoop, acknowledge and data rings has, in each direction, a starvation
counter. It counts the consecutive cycles in which that ring and direction had demand
and the stop injected nothing there. Demand on a snoop or data ring is a non-empty
inject queue of that direction. Demand on an acknowledge ring is a non-empty
acknowledge queue whose head prefers that direction, and acknowledges in the lanes are
not demand. The counter (9 bits, saturating) is cleared when the stop injects, when the
demand ends, while the stop is disabled and during reset. The ring is starved when the
count exceeds STARVE.count, so with STARVE.count = N a mark follows N + 1 waiting cycles
(17 at the reset value).

A starved stop with no reservation outstanding on that ring and direction marks the
slot in its ring-in register when that slot carries no tag and the stop does not inject
into it. The outgoing slot gets rsv_valid = 1 and rsv_owner = stop_id, with its valid
bit and message unchanged. The marked slot is usually full, since an empty untagged slot
would have been taken; but the starvation count is cleared one edge after the demand
ends, so in that cycle a stop can mark an empty untagged slot, which then goes a lap
unused. Each marking is counted in RESERVATIONS. A slot
that carries a tag is never marked, so no reservation is overwritten, and a stop has at
most one reservation outstanding per ring and direction.

The tagged slot travels round the ring. Other stops do not inject into it, and the
owner acts on it when it returns, as follows.

* The slot is empty, or the owner ejects its message. The owner clears the tag and the
  reservation ends. If the owner has demand on that ring, it injects into the slot in
  the same cycle.
* The slot is full with a message for another stop. The tag stays and the reservation
  remains outstanding for another lap.

A slot that arrives with this stop's tag while the stop has no reservation outstanding
is handled in the same way.

A tag does not follow a change of its owner's number. A tag of a former stop_id is
not cleared, and the stop's outstanding reservation does not end, so that ring and
direction cannot reserve again until rst_n. CONTROL.stop_id may therefore be changed
only while the stop is disabled and its ring is idle.

2.3 Requests and serialization
------------------------------

A request that is ejected enters the request lane register of its direction together
with its bank index. The bank index is an XOR fold of the 34-bit line address in 2-bit
groups (line[1:0] ^ line[3:2] ^ ... ^ line[33:32]). Each bank takes one request a cycle
and does not back-pressure. Each bank has a hold register in the top, and at most one hold
register is occupied at any time. One priority flag serves all banks. It alternates
between the clockwise and the counter-clockwise lane in every cycle in which both lanes
hold a request, and the clockwise lane has priority first after reset. The top
dispatches every cycle as given in the following table.

=============================== ===========================================================
Request                         Outcome
=============================== ===========================================================
held request of bank b          enters b
priority lane, bank b           enters b, or b's hold register if b has a held request
other lane, the same bank b     b's hold register, or a dispatch retry if b has a held
                                request
other lane, another bank c      enters c, or c's hold register if c has a held request
=============================== ===========================================================

A dispatch retry is acknowledged like a bank decision (section 2.7) and counted in
RETRIES. A request with a reserved opcode is dispatched like any other, retried by its
bank, and counted once in PROTOCOL_ERRORS at dispatch.

Each bank holds one transaction per line. Its pending table of PT_DEPTH entries is
ordered by address and compared in full with every request, by line and by set. A
decision uses the table as it stands in the cycle after edge 3 together with the
request accepted one cycle earlier. An entry or slot released in the cycle after edge 4
serves only later requests. A request is retried when any of the following holds, and
is otherwise accepted. The conditions have no priority, and the bank reports no reason.

* The line is pending. A valid entry holds it, including an entry that has retired and
  still replays snoops, or the request accepted in the cycle before holds it.
* No pending entry is free.
* No line-buffer slot is free (possible only at depths above 32).
* The request's set holds 16 or more entries that have not retired, counting the
  request accepted in the cycle before. Retired entries that only replay snoops hold no
  way and are not counted.
* The victim state is being cleared after reset (section 8.4).
* The opcode is reserved.
* The victim-state write-back buffer of the set's macro has no room (section 8.3).

On Accept the bank allocates the lowest-numbered free pending entry (line, source stop,
tid, opcode) and the lowest-numbered free buffer slot, and at edge 8 a victim way
(section 8.3). The entry and the slot that the request one stage ahead may take are
skipped, and they serve as the fallback if that request is retried. A retried request
leaves no state in the bank. The requester resends it later, with the same or another
tid.

2.4 Transactions and retire events
----------------------------------

Cores keep their private caches coherent among themselves. The home serializes the
accesses to each line and fronts the LLC array, and it never waits for a snoop answer.
A transaction therefore retires on a data event alone, as follows.

Read (line L, from stop S, tid T)
   The Read is ready for its LLC read request (opcode Read, line, victim way) once its
   way is chosen at edge 8. The array returns two 256-bit flits, which fill the buffer
   slot of the oldest Read that the array owes the bank. The bank sends the flits of its
   Reads in array read order, flit 0 then flit 1, to S with tid T. The Read retires when
   the top takes its second flit from the bank for the ring stop.

Write (line L, from stop S, tid T)
   The core sends its two data flits only after it has received Accept, each tagged
   with its source stop, tid and flit number. The flits may arrive in either order, and
   a repeated flit number overwrites the earlier flit. The Write is ready when its way is
   chosen and both flits are in the buffer slot. The bank then issues an LLC write
   request (opcode Write, line, victim way) and, once the top's LLC port takes the
   request, the two flits, flit 0 first. The Write retires when the port takes the
   second flit into its write queue, from which the array takes the flits in request
   order, each after the Write's request transfer. The retire can therefore come before
   that transfer (section 2.5). Its Done (tid T, to S) then enters the bank's Done queue
   of 8 places in retire order. A Write starts to send its flits only when a Done place
   is reserved for it, so a stalled Done output stalls Writes and never loses a Done.

The buffer slot is freed at retire. The entry stays valid until its snoop queue is empty
and no snoop is being matched against it, and it is freed one cycle after retire at the
earliest.

Write data are routed by the top's transaction table of 128 entries, one per source
stop and tid. An entry holds the bank, the buffer slot and the flits already delivered.
It is written from the acknowledge lane register, one edge after the Write's Accept
enters a lane, and so no later than the Accept reaches the ring output. A flit hits
when its entry is open and its flit number has not been delivered yet. The entry closes
when the second flit is handed to its bank register. A flit that misses (no open entry,
or a flit number already delivered) is dropped and counted as a protocol error. A new
Accept for an open entry overwrites it, and an Accept in the same cycle as a delivery
to the entry wins.

Each eject stream enters a separate register in the top, from which the table is
looked up. Both streams are looked up in the same cycle. The top has one register per
bank, which holds a flit (slot, flit number and data) until its bank takes it and
drives that bank's dat_in port. A bank register loads when it is empty or its bank
takes the flit in that cycle. Flits for different banks move in the same cycle. When
both streams hold a flit for one bank, one moves and the other waits. One priority flag
serves all banks. It alternates in every cycle in which both streams hold a flit for one
bank and that bank's register loads, and the clockwise stream has priority first after
reset. A stream's ready to the ring stop is high while its register is empty or its
flit leaves in that cycle, and low in reset. The two flits of a Write name one bank, so
they cannot enter the table in the same cycle. An ejected write flit reaches its bank's
register two cycles after it leaves the ring stop. The bank takes core flits into a
two-place queue, so array read data that hold the line buffer's write port stall only
that bank's register.

Read data leave the banks through one inject register per direction in the top. A
bank's head flit is a candidate for the direction that dat_inj_route gives for its
destination, and each direction grants one bank a cycle, round robin, with a separate
pointer. A bank presents one head, so the two grants of a cycle are for different banks
and two flits can leave in one cycle, one on each ring. A direction's register loads only
in a cycle in which that direction's inject ready is 1, so no flit is steered while the
stop is disabled. Flits of different Reads may interleave, and each bank's flits keep
their order.

2.5 LLC array requests
----------------------

Inside a bank, Reads wait for the array in the order in which their ways were chosen,
and Writes in the order in which they became ready, the lowest entry first among Writes
that become ready in one cycle. When both wait, the bank alternates a read and a write.
A Read does not wait for write data. The bank's request output is a register that holds
until the top's LLC port takes it.

The port has a held register for each bank, which holds one request (40 bits and a
valid bit). It takes the request in a bank's register in every cycle in which the
bank's held register is empty or one of the bank's requests is granted, and the bank's
llc_req_ready is 1 in those cycles only. A request that is taken and not granted in the
same cycle moves into the held register, and the bank loads its next request, which is
of the other type when one waits. A bank therefore offers the port its held request and,
when the held register is empty or holds the other type, the request in its register.
That is at most one Read and one Write, each the oldest of its type. A held request is
granted before a request of its type in the bank's register, so Reads keep the bank's
order and so do Writes. A Read and a Write of one bank may be granted in either order.
The order is free because the bank holds one transaction per line, so they are never
for the same line.

The port grants one request a cycle, round robin over the banks, starting after the
bank granted last. A Read is granted only while fewer than 16 Reads are counted, from
grant until the port takes the Read's second flit. A Write is granted only while fewer
than 10 Writes are open, from grant until its second flit enters the write queue. A held
request counts against neither limit. Writes are preferred while fewer than 5 Writes owe
data to the array (counted from grant until the array takes flit 1), and Reads
otherwise. The round robin looks at the banks that offer an eligible request of the
preferred type, and at the banks that offer an eligible request of the other type when
none does. The granted bank gives its request of the chosen type. The array returns a
Read only after the data of every earlier Write, so a Write granted early delays every
Read behind it, and the threshold keeps just enough write data queued to feed the write
port. Requests, write flits and read flits each pass a 2-entry queue at the port, and
requests leave on llc_req in grant order.

The owner of write data is recorded at the grant, and the owner's two flits are taken
from its bank before the next owner's. The bank starts to fetch a Write's data from its
line buffer at the edge at which the port takes the request, into the held register or
by a grant, so the data are fetched while the request waits in the held register or in
the request queue. Each bank's write data output holds 5 flits (section 8.1), so a bank
fetches ahead through a run of its own Writes while other banks own the write queue. A
held Write has no owner place, so its flits stay in the bank and it cannot retire before
its grant. A Write retires when its second flit enters the write queue. A count of
released Writes is raised when a Write request transfers and lowered when the array
takes a Write's flit 1, whose number the port keeps with a toggle on the array side. The
port offers a write flit while its write queue holds one and the count is not 0, so each
flit follows the transfer of its request. The count reaches at most 11 (ten open Writes
and one in the write queue). With both queues empty, a Write that is granted at the edge
G that takes it transfers at G+1, and its flit 0 enters the write queue at G+3 and can
be taken at G+4, because the bank starts to read it from its line buffer at G. The offer
follows the transfer by one cycle only when the flit was fetched while the request
waited. A Read enters the return order when its request transfers, and each read flit
goes to the bank at the head of the return order. A read flit that arrives while no
transferred Read is outstanding, including one taken at the edge of a Read's transfer,
is dropped and counted as a protocol error.

2.6 Bounced snoops and replay
-----------------------------

A core that receives a snoop for a line with a transaction outstanding at its home
bounces the snoop to the home (bounced flag 1, target = the bouncing stop). The ring
stop ejects it into the merged snoop stream (section 2.1), and the top passes it through
one stage register to the bank of its line, hashed like a request.

Each bank keeps bounced snoops in a pool of 16. A snoop is matched one cycle after the
bank takes it, against every valid entry, retired entries that still replay included.
If its line's entry is valid in that cycle, the snoop joins that entry's queue in
arrival order. Otherwise it goes straight to the replay queue, so a snoop whose line is
allocated in or after that cycle is replayed at once. A replay sends the snoop to its
target with the bounced flag cleared and the line, type and target unchanged.

After a line retires, its queued snoops move to the replay queue one a cycle, the lowest
retired entry first. A snoop that goes straight to replay in the same cycle goes first.
Replays leave the bank in replay-queue order, and the top collects them from the banks
round robin through one stage register. The entry stays valid for matching until its
queue is empty, so a new request to the line is retried and a later bounced snoop joins
the queue behind the earlier ones. Replays of one line therefore leave the bank in the
order in which its bounced snoops arrived.

2.7 Acknowledges
----------------

Each request gets exactly one Accept or Retry, and each accepted Write gets one Done.
The top expects each bank decision three cycles after the request's dispatch
cycle. A dispatch retry travels in the same record, so it reaches the lanes when a bank
decision would have. Every cycle, the top moves at most two acknowledges into its two
acknowledge lane registers, and lane 0 holds the older when both are valid. Request
acknowledges go first, in the following age order: decisions waiting in the top's queue,
the held request's decision, then the two requests of one dispatch cycle, priority lane
first. Decisions that find no lane wait in a queue of 4 entries. At most three
decisions arise in one cycle and two on average, so at most two wait. An overflow is
counted as a protocol error.

Done acknowledges wait in a queue of 16 in the top, which takes one from a bank each
cycle, round robin. At most one Done a cycle enters a lane, lane 0 when no request
acknowledge is placed and lane 1 when one is. It enters only while the ring stop reports
its acknowledge queue empty (ack_queue_empty), so Done traffic cannot fill that
queue.

Either lane may inject into either acknowledge ring. The ring stop chooses at the
inject stage from its acknowledge queue (32 entries, two pushes and two pops a cycle)
and both lanes. The candidates in age order are queue entry 0, queue entry 1, lane 0
and lane 1, and only the two oldest valid candidates are considered. An acknowledge slot
is free when the stop is enabled and the slot in the ring-in register is empty or
ejected in that cycle and carries no tag or this stop's tag. The oldest candidate takes
its shorter-path ring if that slot is free and the other ring otherwise. The second
candidate takes the ring left over, whatever its preference, if the first was
placed and that slot is free. A second acknowledge can therefore go the long way round,
up to 7 hops.

Lane acknowledges that are not placed are pushed into the queue, lane 0 first. Room is
judged from the occupancy at the start of the cycle, without credit for that cycle's
pops. A lane acknowledge that finds no room is dropped, the newer first, and counted as
a protocol error. ack_queue_empty is a register on the free-running clk, reset to 1 and
loaded with the occupancy after the cycle's pushes and pops. It shows the queue as it
stands at the start of the cycle in which the top sees it, so at most two Done
acknowledges can enter behind a flag that has just fallen.

2.8 Credits
-----------

The slice sizes its queues on the credits that every other stop obeys (interface,
section 5). A stop has at most four requests at this home without an acknowledge, so
at most 28 request acknowledges are owed. With the two Done acknowledges that can pass a
falling ack_queue_empty, the acknowledge queue holds at most 30 of its 32 entries. A
stop has at most two bounced snoops at this home that have not yet been replayed to it,
so at most 14 bounced snoops are in the slice. Every snoop eject buffer (8) and every
bank's snoop pool (16) therefore has room, and every bounced snoop is ejected on its
first pass. A snoop that went round the ring could be overtaken by a later snoop of its
line, which these sizes rule out.

3 Pipeline and acknowledge bound
================================

A request that appears on a ring input port in cycle 0 is captured at edge 1. The
registers on its path to the acknowledge are given in the following table.

======= =========== ===================================================================
Edge    Level       Register
======= =========== ===================================================================
1       ring stop   ring-in register
2       ring stop   request lane register of its direction (43-bit request word and
                    2-bit bank index)
3       bank        bank input register (edge 4 for a request held one cycle in the
                    top's hold register)
4       bank        match vectors (line against every pending entry and the decision
                    stage, set count)
5       bank        decision register (Accept or Retry, entry and buffer slot
                    allocated)
6       top         acknowledge lane register (lane 0 or lane 1)
7       ring stop   inject-or-pass register, which drives ring_*_o_ack
======= =========== ===================================================================

The acknowledge leaves on an output port in cycle 7. The held request of a same-bank
pair leaves in cycle 8, and so does a decision that waits one cycle in the top's queue.
A decision waits only when a held request is decided together with two others, and the
held request is older and takes a lane first. No stage on this path may take a flight
register, so the floorplan keeps every stage within one cycle (section 10). The data
paths between the ring stop, the top and the banks share no register with this path.

The bound is 8 cycles from the request's arrival to its acknowledge on an output port,
and it holds whenever an acknowledge slot is free. An acknowledge that leaves later
than cycle 8 is delayed by one cycle for each cycle, from cycle 7 after its request's
arrival, in which both acknowledge outputs leave the stop occupied (valid, or empty with
another stop's tag). The testbench measures the worst case over every request as
ack_latency_max and asserts this rule.

A held request is not pushed to cycle 9 by the acknowledge lanes. Each request gives
one decision, and a held request takes no lane in the cycle in which it is held, so
with two lanes a cycle at most one decision waits in the top's queue, and it leaves in
the next cycle. The acknowledge-bound part of the pairs run drives requests on both
ring inputs in every cycle with repeated same-bank pairs and checks every acknowledge
against the cycle that these rules predict. It saw 171 held requests and 56 dispatch
retries, with at most one decision waiting (bench run pairs).

4 Throughput
============

The slice accepts one request a cycle and moves one 32-byte flit each way a cycle. A
workload of half Reads and half Writes to distinct lines, arriving on both ring inputs
at a mean of one request a cycle, loads every port at that rate. It yields one read flit
out and one write flit in per cycle on the ring, one LLC request per cycle, and one flit
per cycle on each LLC data port. The testbench reports the accepted requests per cycle
(req_per_cycle), the write flits taken from the ring per cycle (flit_in_per_cycle) and
the read flits put on the ring per cycle (flit_out_per_cycle) over a steady-state
window. Each must reach 0.99.

The ring stop carries data in two eject streams and two inject streams, one of each per
ring direction, of one flit a cycle each. The top looks up both eject streams in the
same cycle and has a register per bank, and each bank moves one flit a cycle through
each port of its line buffer (section 8.1). In the testbench's workload the cores send
write data on their shorter path to the home and the home sends read data on its
shorter path, so with requests spread evenly over the seven other stops each direction
carries 4/7 or 3/7 of one flit a cycle. The design does not rely on that split. An
environment that sends all write data on one ring loads that ring's eject stream at
one flit a cycle, which leaves it no spare capacity.

The rate holds while the outstanding lines fit in the tables. Each bank takes a quarter
of the requests, so by Little's law a transaction may stay pending for at most
PT_DEPTH / 0.25 = 96 cycles (24 entries) on average before the table fills. The 32-slot
line buffer would allow 128. This time covers the LLC latency, the data flits' trip on
the ring, and for a Write the acknowledge's trip to the core and the data's return. The
cores' 112 tids likewise allow a tid to be held for about 113 cycles at 0.99 requests a
cycle. At full load the testbench measures a tid held for 53.4 cycles on average (38.2
at a quarter of the load), so neither table limits the rate. The acknowledge rings
carry up to two acknowledges a cycle against a mean of 1.5 at full load (one per request
and one Done per Write).

The sustained workload (testbench run test=workload under signoff run --only bench)
runs eight 3,000-cycle windows after a warm-up of 100 times the array's read latency (6
cycles by default). Each figure is the lowest window's, and each window must reach 0.99.
The bench's request mix moves with its seed. make workload-windows runs the same windows
at read latencies 6 and 10, for seeds 0 to 3 unless WORKLOAD_SEEDS names others. The
following table gives the bench's own run at seed 0 and the lowest window of seeds 0 to
7 at both latencies (run r024). None of those 128 windows is under 0.99.

==================== ============== ================ ========
Figure               Bench seed 0   Seeds 0 to 7     Goal
==================== ============== ================ ========
req_per_cycle        0.9993         0.9993           0.99
flit_in_per_cycle    0.9990         0.9983           0.99
flit_out_per_cycle   0.9973         0.9973           0.99
ack_latency_max      8              8                8
==================== ============== ================ ========

The ring streams have spare capacity, and the losses are at the LLC array port, whose
three ports (request, write data, read data) run at full load, so none of them can make
up a lost cycle. Each bank offers the port a Read and a Write through its held register
in the port and its own request register (section 2.5), so the type preference reaches a
waiting request of either type and the grants do not come in runs of one type. A run of
Writes holds the Reads behind their data and idles the read data port, and a run of
Reads fills the 16 read places and idles the request and write data ports. A bank
fetches the data of its taken Writes into its write data output of 5 flits (section
8.1), so that a run of one bank's Writes, or a bank whose line buffer's read port is
busy with read data for the ring, does not leave the write port idle, and 10 open Writes
keep the request port from stalling behind Writes. Five flits take the bank's cells to
55.1% of its rows at the floorplan, within the floorplan check's 3% of tolerance over
53%, and seven would take them to 58.2%.

The workload offers the port's full capacity, so every lost cycle leaves one more
transaction pending, and over a long run the pending tables fill. The rates are required
while the outstanding lines fit in the tables, so a window in which a bank retries a
request for a full table is measured and not held to 0.99. make workload-long runs 60
windows for seeds 4 and 7 at read latency 10 and seed 5 at latency 6, counts in each
window the requests that a bank decided while its table had no free entry, and judges
only the windows without such a retry (the eight-window checks above judge every
window). In these runs (run r025) the first such retries come in windows 14, 6 and 7,
and from windows 17, 25 and 11 on every window has them, about 1,000 to 1,300 a window
once the tables stay full. The 15, 20 and 7 judged windows are all at 0.99 or more
(lowest 0.9983, 0.9973 and 0.9983). Of the other windows 3, 0 and 3 fall under 0.99
(lowest 0.9887, 0.9900 and 0.9867), each with 1,131 to 1,239 requests retried for a
full table. While the tables are full, cycles are lost when every request that the banks
offer is of a type at its limit, when a write flit reaches the port a cycle late, and
when a bank runs out of Done places. The retried requests raise the acknowledge load to
nearly the two lanes a cycle, Done acknowledges wait for a free lane, and a bank whose
Done queue of 8 is full starts no Write's data fetch, so the write data port idles behind
that bank. The top's Done queue has 16 places for this reason; with 4 places 10 to 16
windows of each 60-window run fell under 0.99, the lowest at 0.9730 (run r024).

5 Protocol decisions
====================

The protocol is model-checked in Murphi with two small models, one of the messages and
one of the bank pipeline, cycle by cycle. Their content, sizes and what they leave out
are recorded in the protocol model record. The models rest on the following decisions,
each of which closes a failing case that they are built to find. Each is stated as a
rule in section 2.

1. The home never waits for a snoop answer. If a retire waited for snoop answers, a
   snoop bounced back and queued behind its own line would wait for itself.
2. A Read retires when the top takes its second flit from the bank, and a Write when the
   top's LLC port takes its second flit. The array performs requests in order and a read
   waits for every earlier write's data, so a later Read of the line sees the Write even
   when the Done reaches the core before the array has the data.
3. Data flits of a Write are sent only after Accept and carry source, tid and flit
   number. Flits sent with the request would have no buffer slot after a Retry, and
   could be taken for the data of a later Write with the same tid.
4. A line's entry stays valid until its snoop queue is empty. A request accepted at
   retire, or a bounced snoop replayed at once, would overtake snoops still queued.
5. The match compares the request with the one accepted in the cycle before, and the set
   count includes it. Without that, two requests for one line in consecutive cycles are
   both accepted.
6. The victim is chosen among the ways that no pending entry of the set holds, from a
   victim word read with a bypass of any pending write-back to the same set, and with
   the choice of the previous request forwarded when its set is the same. A word read
   without them lacks the way allocated one or two cycles before.
7. Snoop credits and buffer sizes let every bounced snoop be ejected on its first pass.
   A snoop that goes round can be overtaken by a later one of the same line, and a
   snoop ring full of snoops that cannot be ejected deadlocks.

5.1 Model-checked properties
----------------------------

The following table lists the properties that the models check, with the result of the
last run of both models (rumur, all five runs without error). State counts, run times
and what the models leave out are recorded in the protocol model record. Liveness and
deadlock are checked only at the smallest sizes of that record.

================================================ ================= ===========
Property                                         Model             Result
================================================ ================= ===========
At most one transaction per line at the home     messages, bank    no error
No Accept while the line is pending              bank              no error
A Read returns the last completed Write's data   messages          no error
Replays of a line leave in bounced order         messages, bank    no error
Every request gets exactly one Accept or Retry   messages          no error
Every accepted transaction retires               messages          no error
Every bounced snoop is replayed                  messages, bank    no error
No victim is a way held by the set's entries     bank              no error
An allocation sees every earlier write-back      bank              no error
An unexpected message in a state is an error     messages          no error
No deadlock                                      messages, bank    no error
================================================ ================= ===========


6 Clocks and resets
===================

6.1 Clocks
----------

All clocks derive from the port clk and are synchronous. The divided clocks are
clock-gate pulses of clk, so every crossing between them is timed. The clocks are given
in the following table.

======= ===================================== ============ ============
Clock   Source                                func         shift
======= ===================================== ============ ============
clk     port clk                              1.25 ns      10 ns
aclk    clock gate on clk, every 2nd cycle    2.5 ns       clk
sclk    clock gate on clk, every 8th cycle    10 ns        clk
======= ===================================== ============ ============

One 3-bit counter, 0 after its reset, drives both gates. The aclk gate is enabled while
the count is odd and the sclk gate while it is 7, both decoded from flops. The first
aclk edge is the second clk edge after the counter's reset ends, and the first sclk edge
the eighth. The AXI4-Lite port runs on aclk. Its master aligns to the output axi_phase,
which is high in the clk cycle that ends on a rising edge of aclk. It comes from a separate
flop that holds the complement of the counter's bit 0 and drives the pin from its
inverting output, so synthesis can neither merge it with the counter nor add logic
after it. The sensor and its interface run on sclk.

Each bank has a clock gate at its root. Its enable is the OR of the bank's reset, the
victim-state clear, a wake from the top, and the bank's work flag. The work flag is
a register set by any valid pipeline stage, pending entry, snoop, queued LLC request,
read owed by the array, buffered write-back, output queue or Done, so the gate stays
open for one cycle after the last activity. The top raises wake in the cycle that ends
with every transfer edge into the bank, so the gate passes that edge, and holds it for
three cycles after. A request raises it while the ring stop's lane register holds it
(lane valid and lane bank), whatever its dispatch outcome, and the held request, a
snoop, a data flit and an LLC read flit raise it in the cycle in which the top presents
them. Only the lane terms arrive late in the cycle, so they join the wake at its last
gate.

The ring stop's root gate covers its inject queues, the snoop eject buffers with their
order queue, the buffers of both data eject queues, and the acknowledge queue. It is
open while reset is asserted, while a queue or buffer holds an entry, while an
acknowledge lane or any inject port (snoop, clockwise data, counter-clockwise data) is
valid, and while a ring-in register holds a valid snoop or data slot for this stop. The
slot registers, lane registers, eject output registers with their room counts, inject
readies, direction table, configuration copies, starvation counters, reservation flags,
event counters and ack_queue_empty have no gate.

The top has no root gate. Its data registers (the lookup register of each eject stream,
the four bank registers and the two inject registers) load only when a flit moves in,
and synthesis turns each such load enable into a separate clock gate, as it does for
every enabled group of at least 8 flip-flops that drives no port of the level. Their
valid flags, pointers and the priority flag are clocked every cycle.

Port registers at every level stand behind no separate clock gate or branch. They
must be clocked within 62.5 ps (5% of the period) of the mean clock arrival of their
level at every corner, and port budgets count from that mean. The top's tree balances
each partition's insertion delay against the top's registers. Each partition's clock
pin has a separate branch from the clk port. Delay buffers on the early branches bring
the partitions' registers (pin arrival plus the partition's internal tree) within half
a buffer of the latest partition's, and delay buffers at the root of the top's register
tree bring the top's registers to the partitions' mean at the slow corner (run r011).

6.2 Resets
----------

The inputs rst_n (core) and rst_axi_n (registers) are asynchronous and active low. Each
domain has a separate two-stage reset synchronizer (asynchronous assertion, synchronous
release, bypassed by scan_mode) on the clock of the logic that it resets, as given in
the following table.

========== ======= ================================ ====================================
Domain     Clock   Asserted while                   Logic reset
========== ======= ================================ ====================================
core       clk     rst_n is low                     ring stop, banks, top core logic
divider    clk     rst_n and rst_axi_n are both     clock divider, axi_phase
                   low
axi        aclk    rst_axi_n is low                 register block, event counters
sensor     sclk    rst_n is low                     sensor interface
========== ======= ================================ ====================================

The core synchronizer has one first and one second stage, so every partition and the
top's own logic leave reset at the same clk edge. Its output is given six times, one
for the top's own logic and one for each partition, and the layout drives each from the
second stage through a branch of its own, so that a partition's reset does not pass the
top's reset tree. Functional flops reset synchronously. The divided domains synchronize on their
clocks, so their flops see at least one edge in reset after the divider starts at
power-up. Either reset alone leaves aclk, sclk and axi_phase running. A reset of each
domain alone acts as follows.

rst_n alone
   The ring stop, the banks, the top's core logic and the sensor interface are reset.
   The stop drives empty untagged slots and ejects and injects nothing, so messages that
   meet the stop in reset are lost. Every agent on the ring must therefore share one
   core reset. The LLC port accepts and issues nothing, and the array's port logic
   resets with rst_n and drops the work outstanding. The registers and the event
   counters keep their values, and the stop's copies of CONTROL and STARVE follow them,
   so the stop resumes with its programmed values. SENSOR_CODE reads 0 after the reset.
   Each bank then clears its victim state (section 8.4) and retries every request
   meanwhile. rst_n must be held for at least 16 clk cycles, so that the sclk domain
   sees it.

rst_axi_n alone
   The register block and the five event counters are reset, and events are not counted
   while the reset lasts. The AXI port accepts nothing until the reset ends, and a write
   or read response that is pending is dropped. The core sees the reset values from the
   next aclk edge, so the stop is disabled, its number is 0, STARVE.count is 16 and the
   sensor is disabled. Software must write the stop's number into CONTROL.stop_id
   and then enable the stop again, in a later write. Transactions in the banks complete,
   and their acknowledges and data wait in the stop's queues. Both data inject readies
   fall, so the top's inject registers hold their flits with the direction that they were
   given, and later read data wait in the banks. The eject queues drain to the banks.

The port behaviour during and after each reset is given in the interface specification
(interface, section 7).

7 Modes and design for test
===========================

The block has two modes, given in the following table.

======== ========== ========= ============ ==========================================
Mode     scan_mode  scan_en   clk          Notes
======== ========== ========= ============ ==========================================
func     0          0         800 MHz      functional operation
shift    1          1         100 MHz      rst_n and rst_axi_n held high
======== ========== ========= ============ ==========================================

Scan is full and mux-D. Every functional flop has a scan twin because functional flops
reset synchronously. In shift mode scan_en opens every clock gate through its test
enable, so all flops shift on clk, and scan_mode takes each reset synchronizer's output
from its pin. Every level declares its scan ports in RTL, with scan_out tied to 0 and
scan_in unloaded, and its chains are stitched by placement in the flow. No chain ends on the first stage of a synchronizer. The top-level chains
map to the levels as given in the following table.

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


8 Memories
==========

Each bank contains six SRAM macros of the kit, used through wrappers. The project writes
behavioural models of both macros, with the pins of the kit's LEF. The kit's
timing views of both are typical-only, so figures that rest on them are estimates.

8.1 Line buffer
---------------

Each bank buffers 32 lines in four fakeregfile_64x64 macros (1R1W, separate read and
write clocks, both on the bank's clock). The four macros stand side by side to form 256
bits, one flit per address, at address {slot[4:0], flit}. Read data are valid after the
read clock edge that sampled the read enable. Each macro is used through the wrapper
ssp_lbuf_ram, whose macro instance is u_mem. The bank instances are u_lbuf0 to u_lbuf3.

Each port moves one flit a cycle. The write port takes array read data first and core
write data from the bank's two-place queue otherwise. The read port serves read data
for the ring and write data for the array. Each of these outputs has a queue whose
head is a register, three places toward the ring and five toward the array, so that a
bank fetches ahead through a run of its own Writes while another bank's flits hold the
LLC port's write queue. A read starts when its queue has room, counting the
read in flight but not the ready of the same cycle, so the ready from the top only
loads the head. When both outputs wait, one that already holds two flits yields the
port, and otherwise they alternate. Either output can stream one flit a cycle alone.

8.2 Victim state
----------------

Victim state covers 512 sets of 16 ways per bank. The set is line[8:0]. Two single-port
fakeram7_256x34 macros hold the even and the odd sets (macro = set[0], address =
set[8:1]), read data one cycle later. They are used through the wrapper ssp_vstate_ram
(instances u_vstate_even and u_vstate_odd, macro u_mem). The victim word is given in
the following table.

========== ============ ================================================================
Bits       Field        Meaning
========== ============ ================================================================
[14:0]     plru         pseudo-LRU tree over 16 ways
[30:15]    in_flight    ways held by pending entries of the set
[31]       p0           even parity over [14:0]
[32]       p1           even parity over [22:15]
[33]       p2           even parity over [30:23]
========== ============ ================================================================

The zero word has valid parity. The pseudo-LRU tree has node 0 at its root, and node n
has the children 2n + 1 (lower ways) and 2n + 2. A node bit of 0 sends the search to the
lower half. The choice follows the bits but never enters a subtree whose ways are all
held, and it sets the bits on its path to point away from the chosen way. Only
allocation updates the tree, and the zero word chooses way 0 first.

The pending table is the authority on in-flight ways. The ways held by a set are those
of its valid entries that have not retired and whose way is chosen. The in-flight field
read from the macro is never used. The word is written back with the updated tree and
with in-flight set to the held ways plus the new way. Because a set has at most 16 such
entries, the new one included, a free way always exists.

8.3 Victim-state port schedule
------------------------------

Each macro serves one access a cycle, in the following order of priority.

1. The clear after reset (section 8.4).
2. The read for the request accepted at edge 5, sampled at edge 6.
3. The write of the oldest word in that macro's write-back buffer.

The read word arrives in the cycle after edge 6 and passes two stages, as given in the
following table.

====== ===========================================================================
Edge   Action
====== ===========================================================================
6      the macro samples the read address
7      the newest buffered write-back of the same set replaces the read word
       (bypass), parity is checked, and the set's held ways are taken from the
       pending table
8      the result of the previous request is forwarded if its set is the same, the
       pseudo-LRU choice is made, the way is written into the entry and the new
       word into the write-back buffer
====== ===========================================================================

Each macro has a write-back buffer of 4 words. A request is retried when, for the macro
of its set, the buffered words and the accepted requests for that macro in the decision
register and in both stages, counted in the cycle before the decision edge, come to 4 or
more. Writes that may drain before the word
lands are not credited.

8.4 Parity repair and clear
---------------------------

Parity is generated at every write and checked at every read. Each read with a parity
error gives one evt_parity_error pulse at edge 7 and one count in PARITY_ERRORS, also
when a buffered write-back replaces the word. A bad word that is used is rebuilt with
its pseudo-LRU bits cleared. Its in-flight bits come from the pending table as for every
word, so a parity error never yields a way in flight. The rebuilt word returns to the
macro through the normal write-back, which is the repair.

After the bank's reset both macros are written with zero words, addresses 0 to 255 in
parallel, one address at each of the first 256 clk edges at which the bank is out of
reset. The bank's clearing output is high during reset and falls at the last of those
edges, STATUS shows it for each bank, and the bank retries every request until the
clear ends.

9 Thermal sensor
================

The thermal sensor ssp_tsensor (instance u_tsensor) is a black box of 16 x 16 um, clocked
by sclk at 100 MHz. Its pins and timing are given in the following table.

========== =========== ===========================================================
Pin        Direction   Timing and use
========== =========== ===========================================================
CLK        input       sclk
EN         input       setup 300 ps, hold 50 ps to CLK rise
TRIM[3:0]  input       setup 300 ps, hold 50 ps to CLK rise
CODE[9:0]  output      may change from CLK rise, valid 1.8 ns after it, 0 while EN is low
VDD, VSS   supply      core supply, pins on M8, strapped to the M8 and M9 grid
========== =========== ===========================================================

The sensor draws 1 mW. The project writes its LEF, its Liberty views and its
behavioural model. The LEF is a 16 x 16 um block that obstructs M1 to M6, with 16
signal pins on M7 at its north edge and VDD and VSS straps on M8 across its full width.
The slow, typical and fast Liberty views carry the same constraints and power (as
leakage). The timer takes one delay an arc, so the slow and typical views give CODE its
latest time (1.8 ns) and the fast view its earliest (0 ps): setup of the SENSOR_CODE
capture is judged at the slow corner and its hold at the fast corner. The model drives CODE
at every CLK rise, 0 while EN is low and otherwise the temperature code set by the
testbench (ssp_tb_pkg::tsensor_temp_code) plus TRIM taken as a signed offset (-8 to +7),
limited to 0 to 1023.

The sensor interface drives EN and TRIM from sclk registers loaded from SENSOR_CTRL at
every sclk edge, and it captures CODE into SENSOR_CODE at every sclk edge. A capture
samples the code launched by the previous sclk edge at the edge that launches the next,
so CODE has 8.2 ns of setup margin less its wire, and its hold margin is the sensor's
CLK arrival less the capture registers' clock arrival and hold time, which the fast view
prices.
Because the sensor drives 0 while EN is low, SENSOR_CODE reads 0 once the sensor is
disabled. A write to SENSOR_CTRL reaches SENSOR_CODE within three sclk periods of the
aclk edge that takes it. The sensor's reading depends on its supply, which is why its
supply pins have their own IR limit (section 11).

10 Floorplan
============

10.1 Arrangement
----------------

The die is a rectangle with its long side east to west, at 1.635:1 on the present
floorplan (section 10.2). The ring stop is a tall block in a centre column, with the
top's columns beside it, the top's north region (clocking, resets, registers) above it
and the top's south region (LLC port, sensor) below it. The banks stand in the four
corners with their ports facing the centre column. Thin top strips on the west and east
edges hold the ring port buffers. A strip along the north edge carries the upper ring
wires to the columns. It has rows only over the centre column, because cells above the
upper banks blocked the router at the uppermost bank pins (run r017). The channels
between the upper and lower banks have no rows either. The done arbiter of the
acknowledge merge is held below the middle of the ring stop, where the done pins of all
banks lie within about 80 um. The arrangement is sketched below.

::

                    north: clk, resets, axi_, scan_
    +---+--------------------------------------------------+---+
    | W |  top north strip                                 | E |
    |   +----------+----------------------------+----------+   |
    | s | bank 0   |  top north                 | bank 1   | s |
    | t | (MY)     +---+--------------------+---+ (R0)     | t |
    | r |          | t |                    | t |          | r |
    | i |==========| o |  ring stop         | o |==========| i |
    | p | ring on  | p |  ring pins on its  | p | ring on  | p |
    |   | M6 over  |   |  west and east     |   | M6 over  |   |
    |   +----------+ W |  edges             | E +----------+   |
    |   | bank 2   +---+--------------------+---+ bank 3   |   |
    |   | (R180)   |  top south, sensor         | (MX)     |   |
    +---+----------+----------------------------+----------+---+
                    south: llc_

The bank is laid out with its ports on its west edge and its six macros in an L along
its north and east edges, pins facing its logic. Pin channels are counted in the bank's
area. The orientations MY, R0, R180 and MX then put every bank's port edge towards the
centre column. The ring stop has its ring pins spread over the full height of its west
and east edges and its lane, inject and eject ports on its north and south edges. It
routes on M1 to M5 and its grid ends in M5, so M6 stays free over it and the top's
east-west nets can cross the centre column. The first top placement, with the ring
stop blocking M1 to M6, left the top's east-west nets no horizontal layer across the
centre and overflowed there. M7 runs north to south, so the ring crosses the banks on
M6 alone. 816 wires on a 64 nm
M6 pitch need 52 um, which is about two thirds of the M6 tracks over 90 um of edge once
the power straps are counted.

Plain channels are at most 12 um. The sensor's centre lies 40% of the die width from the
west edge and 35% of its height from the south. It has a 5 um standard-cell keep-out and
a routing blockage on M1 to M6. The west column (strip, bank and channel) must therefore
end at least 13 um (half the sensor plus the keep-out) short of 40% of the die width.
A corridor of 7.5 um is left between the keep-out of the sensor and the halo of the ring
stop. Through it the data streams at the south edge of the ring stop pass north of the
sensor to the west column.

10.2 Size derivation
--------------------

Each partition is sized from its synthesized netlist by the floorplan size script,
and the die from the partitions' outlines by the top floorplan script. The plan
estimated 21,000 cells a partition and a die of about 290 x 195 um. The synthesized
partitions are about 50% larger (section 1), so every outline and the die grow.

A partition's core area is its cell area with the scan flops' extra area, divided by the
starting utilization, plus the macros and their 1.08 um halos. The bank is made slightly
wider than tall. With 9 um columns, the four banks and the centre column gave a die of
about 3:2 within the outline goal of 78,000 um2 (run r016). The ring stop is made 1.4
times as tall as wide, so that it stands between the keep-out of the sensor and the
north strip of the top. The figures of the size scripts are given in the following table
(bank: run r005, outline of run r016; ring stop: the two-stream RTL, run r016).

============================================ ===================== =======================
Quantity                                     ssp_bank              ssp_ring_stop
============================================ ===================== =======================
synthesized cells, flip-flops                32,302, 6,225         33,166, 8,000
cell area with scan flops                    4,715 um2             5,039 um2
starting utilization, at floorplan           53%, 51.2%            50%, 51.4%
macros with halos                            2,249 um2             none
core area                                    11,153 um2            9,802 um2
outline (die of the partition)               109.73 x 105.84 um    84.67 x 120.96 um
============================================ ===================== =======================

The ring stop keeps its outline with the two data streams, at 51.4% instead of 50%.
Sized at 50% it would be 87.26 um wide, and the die of run r016 would have been
347.8 x 225.2 um (78,309 um2), over the outline goal.

The die of the top follows from these outlines. Its width is the larger of two figures.
The columns give 2 x (edge 1.08 + strip 6 + bank 109.73 + side 34) + ring stop
84.67 = 386.29 um, where the side of 34 um is the 2 um halos of the bank and the ring
stop with a 30 um top column between them. The sensor rule gives (west column end
118.81 + 8 + 5) / 0.40 = 329.5 um. The height is the larger of two banks with an 11 um
channel, 224.84 um, and the centre column, (sensor half 8 + keep-out 5 + halo 2 +
corridor 7.5 + ring stop 120.96 + halo 2 + north strip 7 + edge 1.08) / 0.65 =
236.22 um. On the placement grid the die is 386.64 x 236.52 um (91,448 um2, 1.635:1).
It has 30.18 um top columns beside the ring stop and an 11.07 um channel between the
banks, and the west column ends 35.85 um short of the centre of the sensor (13 um
needed). The upper banks keep the channel above the lower banks, and the height beyond
that becomes a strip of rows about 11.6 um deep along the north edge. The die is longer
than 3:2 because the columns set its width and the corridor sets its height.

The top's logic lies south of the ring stop, around the LLC port and the data
steering, and in the north strip. About 2,600 nets cross the line of the ring stop's
lower edge towards the upper banks. They pass the ring stop in the columns on M3 and
M5 and over it on M7, since the ring stop leaves M6 free for the east-west nets. Each
north bank has 1,255 signal pins on the edge that faces the column, and at the pitches
of M3 and M5 the column must be about 30 um wide to carry them. The 29 um columns of
runs r008 to r015 gave a die of 87,702 um2. Run r016 narrowed them to 9 um (side 13 um,
no corridor, die 344.5 x 225.2 um, 77,579 um2). That die overflowed by 52,705 at the
global route of the placed top, mostly around the sensor and along the south edge of
the ring stop.

The present floorplan was chosen by global-route trials of the top placed on the views
of the signed-off partitions (run r017). Their overflows, after five and after ten
rounds of the global router, are given in the following table.

========= ========= ========= ============ =========== ========== ==========
Columns   Corridor  Density   Fence rule   Die         5 rounds   10 rounds
========= ========= ========= ============ =========== ========== ==========
9 um      none      0.50      r015         77,579 um2  46,293
20 um     none      0.50      r015         82,686 um2  31,983
25 um     none      0.50      r015         84,875 um2  26,595
30 um     none      0.50      r015         87,064 um2  16,312
30 um     7.5 um    0.50      r015         91,448 um2  13,581
30 um     7.5 um    0.30      r015         91,448 um2  5,438      3,222
30 um     7.5 um    0.30      r017         91,448 um2  68         12
9 um      none      0.50      r017         77,579 um2  17,425
========= ========= ========= ============ =========== ========== ==========

The present floorplan is the seventh row. The density is the placement target for the
cells of the top. Under the fence rule of run r015, each cell that served one upper
bank alone was fenced into the column of that bank during global placement. The
read-data multiplexers of the inject streams then sat in the west column, and their 544
outputs crossed between the sensor and the lower west corner of the ring stop. The rule
of run r017 fences only the cells that drive an input of the upper bank of the column.
Cells that read the outputs of a bank are placed freely.

The outline goal of 78,000 um2 stays open, and the best routable die is 91,448 um2.
Three attempts at the goal are recorded: r015 (87,702 um2, with one data stream), r016
(77,579 um2) and r017 (the goal die with the fence rule of run r017, last row).

The channels between the upper and lower banks carry wires only. They have no rows,
since cells placed there drove the upper banks' lowest ports round the bank's corner,
where global routing overflowed (runs r014, r015).

11 Power grid and IR drop
=========================

The bank's grid ends in M5 straps, which are its supply pins, and so does the ring
stop's. The top joins both from M6 and M7 and carries an M8 and M9 mesh fed by
flip-chip bumps on a 50 um pitch, VDD and VSS alternating. The sensor's VDD and VSS pins
on M8 are strapped to the M8 and M9 mesh.

The static drop of a partition adds to the top's, so the limit is shared out between
the levels as given in the following table (supply 0.7 V at the typical corner).

======================================= ========= =========
Share                                   Limit     At 0.7 V
======================================= ========= =========
inside a partition (bank, ring stop)    0.75%     5.3 mV
top, bumps to partition pins and cells  1.75%     12.3 mV
total per rail                          2.5%      17.5 mV
sensor supply pins, bumps to pins       1%        7.0 mV
======================================= ========= =========

The drop is computed at the power of the sustained workload, with 1.5 mW for each
fakeregfile_64x64, 2 mW for each fakeram7_256x34 and 1 mW for the sensor. The macros
alone draw 40 mW.

The partitions draw about 105 mW of the slice's 129 mW through the top's grid, so the
top's drop is set mostly by the spread of the bump current through M8 and M9. Their
straps are 2 um wide, the widest that M8 allows, at the 1 um spacing of wide metal,
with one strap of each net every 6 um. The current of each bank enters its M5 pins
through the M6 straps that cross them. Each bank therefore carries a separate M6 grid
of one 0.288 um strap of each net every 2.7 um, under M7 straps every 5.4 um. These
straps cost the top no routing, because only about 70 nets of the top cross a bank on
M6 (run r017). M6 stays 0.288 um wide, because the deck wants a V5 cut as tall as the
M6 strap above it. Over the south banks the top routes almost nothing on M7, and a
ground strap is added there in the middle of each gap between the M7 pairs, since the
drop on VSS at these banks was 1.81% with each bank at 33.07 mW (run r027). The pitches are given in the Stork-LLC Integration Notes, section 3.4.

The bumps form the largest 50 um array whose pads stay 2 um inside the die (8 x 5 on
the present die, from (26.64, 26.52) um). The array is shifted so that the sensor's
centre lies as near midway between a VDD and a VSS column, and as near a row, as the
die allows. Each pad feeds all M9 straps of its net under it along its length.

The drop on the placed top is estimated by ``make top-ir-estimate`` from the bumps of
the floorplan. Each partition draws the full-load power of its sign-off run, and the
cells of the top take the default activity of the timer. At the banks the estimate read
28.0 mV where the sign-off run of r017 read 28.4 mV. The following table gives the
estimate for the grid of run r017 on the placement of that run, and for the present
grid on the placement of run r018.

=============================== ================= ================= ===========
Node (VDD, VSS)                 Grid of r017      Present grid      Limit
=============================== ================= ================= ===========
top cells, worst                4.3, 3.7 mV       3.6, 3.8 mV       12.3 mV
sensor                          1.9, 1.9 mV       1.9, 1.9 mV       7.0 mV
ring stop supply pins           9.2, 9.8 mV       6.8, 7.9 mV       12.3 mV
bank supply pins, worst         28.0, 27.0 mV     7.8, 10.1 mV      12.3 mV
=============================== ================= ================= ===========

12 Partition budgets
====================

12.1 Top-level ports
--------------------

The top-level budgets are the external delays of the environment. The part of the cycle
that is left for the slice is given in the following table, with the 30 ps setup
uncertainty taken off.

=============== ======= ========== ========== ============================================
Ports           Clock   External   Inside     Notes
=============== ======= ========== ========== ============================================
ring inputs     clk     550 ps     670 ps     to the ring-in register
ring outputs    clk     550 ps     670 ps     from the inject-or-pass register
LLC inputs      clk     560 ps     660 ps     to the top's LLC port registers
LLC outputs     clk     500 ps     720 ps     from the top's LLC port registers
AXI ports       aclk    1.1 ns     1.37 ns    2.5 ns period
axi_phase       clk     1.1 ns     120 ps     register beside its pin
scan ports      clk     1.1 ns     8.87 ns    shift mode, 10 ns period
=============== ======= ========== ========== ============================================

12.2 Partition port budgets
---------------------------

The budgets inside the levels follow from the edge table of section 3. Every delay
counts from the mean clock arrival at the partition's registers, with a period of
1,250 ps and 30 ps of setup uncertainty. A port driven by a port register leaves at
1,030 ps, which keeps 220 ps inside for clock to output and an output buffer. The ring
ports get the slice's 550 ps plus the top's share between the die edge and the ring
stop, a strip buffer (35 ps) and about 130 um of M6 over a bank with one repeater
(85 ps). The budgets of the partition constraints are given in the following table as
delays outside the partition.

=============== ===================================================== ========= ==========
Level           Ports                                                 Input     Output
=============== ===================================================== ========= ==========
ssp_ring_stop   ring_w_i_*, ring_e_i_*, ring_w_o_*, ring_e_o_*        670 ps    670 ps
ssp_ring_stop   lane_*, ack_queue_empty, evt_* (registers)            (none)    1,030 ps
ssp_ring_stop   ack_lane0_*, ack_lane1_*, cfg_*, rst_n, scan_*        250 ps    (none)
ssp_ring_stop   dat_inj_*, snp_inj_* words, their readies and         600 ps    700 ps
                dat_inj_route
ssp_ring_stop   dat_ej_*, snp_ej_* words and their readies            700 ps    800 ps
ssp_bank        req_valid, req (lane 220 ps, dispatch 580 ps)         800 ps    (none)
ssp_bank        wake (from the clock at the pin, which the root gate  1,070 ps  (none)
                takes)
ssp_bank        snp_in_*, dat_in_*, llc_rd_* words                    600 ps    700 ps
ssp_bank        readies from the top (dat_out, llc_req, llc_wr, done, 700 ps    (none)
                snp_out)
ssp_bank        dec_*, clearing, evt_*, done_*, snp_out_*, dat_out_*,  (none)    1,030 ps
                llc_req_*, llc_wr_* (registers)
ssp_bank        rst_n (the top's reset register beside the bank)      400 ps    (none)
ssp_bank        scan_*                                                250 ps    (none)
=============== ===================================================== ========= ==========

The dispatch path between edge 2 and edge 3 therefore has 580 ps in the top. Every
output of both partitions comes from a register, so an arrival at a partition pin is a
clock to output plus wire. The accept readies (the bank's snp_in_ready, dat_in_ready and
llc_rd_ready, the ring stop's inject readies) are the exception: each is a gate or two
from its queue's full register and the reset input, within the 520 ps that the table
leaves inside the partition. In the bank the reset input's 400 ps leave 120 ps for its
arc to each of these readies, since that arc continues through the top's eject stream
readies into the ring stop in the same cycle. The bank's outputs are the head registers of small queues
(three places for read data, five for write data, eight for Done), whose ready from the top
only loads the head, and the ring stop's eject words come from an output register.

Three readies from the top are formed in the same cycle as the word that they answer.
A bank's llc_req_valid and the opcode of its request register reach the top about
190 ps after the edge, and its llc_req_ready is due at the bank 700 ps after the edge.
In between, the LLC port chooses the type from the open counts, grants round robin
among the four banks' held and register requests (section 2.5) and frees the held
register, which is a gate after the grant.

A bank's dat_out_valid and dat_out_dest reach the top about 190 ps after the edge, and
its dat_out_ready is due at the bank 700 ps after the edge. In between, the top selects
the route bit of the head's destination from dat_inj_route (a registered 8-to-1
select), grants round robin per direction, and crosses about 2 x 130 um between a north
bank and the south region. The eject stream readies (dat_ej_cw_ready, dat_ej_ccw_ready)
follow the table lookup of the stream's register and the free state of the target
bank's register, which depends on that bank's dat_in_ready, and are due at the ring
stop 700 ps after the edge. The three paths start from registers of the top or of the
bank, and none passes through the ring stop and back.

13 Timing targets and sign-off
==============================

13.1 Targets
------------

Timing is closed at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF, 0.77 V, 0 C) for hold, with extracted parasitics and 5% OCV derates on cells
and nets (10% on the typical-only macros). The targets are given in the following
table.

=========================================== ===========================================
Target                                      Value
=========================================== ===========================================
core clock                                  800 MHz at SS, hold also at FF
uncertainty                                 30 ps setup, 8 ps hold
port budgets                                sections 12.1 and 12.2
port-register clock arrival                 within 62.5 ps of the level's mean
acknowledge bound                           8 cycles (section 3)
request, write flit and read flit rates     0.99 per cycle each while the outstanding
                                            lines fit in the pending tables (section 4)
SLVT share                                  at most 25% of cells
static IR drop                              section 11
idle standard-cell power                    at most 15% of full load
starting utilization                        53% in the banks, 50% in the ring stop
plain channels                              at most 12 um
routing layers                              banks and ring stop M1 to M5,
                                            top M1 to M7, M8 and M9 power
=========================================== ===========================================

Idle power is measured with the ring clocked and empty after the sustained workload has
drained, and full load during the workload's steady state. Both windows are reported by
the testbench.

13.2 Sign-off
-------------

Sign-off is the installed command signoff, configured in signoff/ for ssp_bank,
ssp_ring_stop and ssp_top. Each configuration includes its level's locked limits, and
the partitions are run whole before the top. CI runs the lock, design and bench checks,
the early check on every level, and the flow of the bank through global placement. The
project's scripts cover what the command does not measure, as listed below.

* A scan shift simulation through all 28 chains.
* A four-state simulation (Icarus) in which no control output (every valid, ready,
  slot valid and tag bit, and axi_phase) is unknown after reset.
* Flat timing across the levels, from each level's final netlist and parasitics, one
  corner at a time.
* The static drop at the sensor's supply pins.
* Idle power against full load, from the workload's two windows.
* The SLVT share of every level.
* Utilization and the floorplan rules (keep-outs, pin sides, macro orientation,
  channels, routing layers and scan chains).

A target that is not yet met stands in signoff/pending with its figure. The design is
signed off when one full run gives SIGNOFF PASS at every level and these scripts pass.

14 Open points
==============

The points that the current design leaves open are given in the following table.

========================================= ========== ===============================================
Point                                     Section    State
========================================= ========== ===============================================
die area                                  10.2       outline goal of 78,000 um2 open, with
                                                     91,448 um2 as the best routable die (global
                                                     route overflow 7 and 0 router violations in
                                                     run r018); the goal die overflowed in runs
                                                     r016 and r017 (17,425 after five rounds with
                                                     the fence rule of run r017)
ready paths of the data streams           12.2       the read data and LLC request arbiters are
                                                     fenced below the ring stop (run r019); run r023
                                                     moved the budgets of a bank's wake and of its
                                                     rst_n to dat_in_ready arc into the bank; the
                                                     top on the present RTL meets setup in its
                                                     sign-off slack group (+0.8 ps at SS, run r027)
sensor code hold                          9          judged at the fast corner only; the slow and
                                                     typical views keep the latest time; met in the
                                                     top's sign-off slack group of run r027 (hold
                                                     +11.1 ps worst over all endpoints at FF)
routing and sign-off                      13         ring stop and bank signed off on the present
                                                     RTL (run r027), the bank after a metal-only ECO
                                                     routed its last marker's net over its line
                                                     buffer SRAMs (run r026); the top on the present
                                                     RTL (run r027: the reset synchronizer's copies
                                                     merged on the routed top, threshold swaps in
                                                     place, ground straps added on M7 over the south
                                                     banks) has 0 router violations; its whole
                                                     sign-off run leaves open 17 slew pins at the far
                                                     end of wires across a bank and the die area goal
flat timing                               13         setup -0.6 ps across both levels on the top of
                                                     run r027 (top alone +0.8 ps), on a path from
                                                     bank 2 through the LLC port into bank 0's
                                                     llc_req_ready; hold met (+2.2 ps)
========================================= ========== ===============================================
