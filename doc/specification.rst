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
the bank is hardened once and placed four times. The levels and their planned sizes are
given in the following table.

============== ====================== ========= ===============================================
Level          Instances              Cells     Contents
============== ====================== ========= ===============================================
ssp_top        one                    10,000    hash and dispatch, acknowledge merge, write data
                                                routing, LLC port, registers, clocking, sensor
                                                interface, u_tsensor
ssp_ring_stop  u_ring_stop            21,000    slot pipelines, inject queues, eject buffers,
                                                reservations
ssp_bank       u_bank0 to u_bank3     21,000    pending table, snoop pool, line buffer,
                                      each      victim state, LLC sequencing
============== ====================== ========= ===============================================

The slice holds about 115,000 placed cells and 24 SRAM macros. The pending-table depth
PT_DEPTH (parameter of ssp_bank) moves the size most. It is 32, and it may be set from
24 to 48 after the first synthesis so that the placed total comes nearest the plan. The
line buffer keeps 32 lines per bank whatever the depth, so buffer slots are a pool of
their own.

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

Each ring and direction has a two-register slot pipeline. The ring-in register captures
the input port, the slot decision follows, and the inject-or-pass register drives the
output port. The decision therefore takes one cycle and a slot crosses the stop in two.
Valid bits and reservation tags are clocked every cycle. Destination and payload bits
are loaded only when the outgoing slot is valid, so an empty slot keeps its tag and its
payload is held.

Every slot is decided by the first of the following rules that applies.

1. A stop in reset drives an empty slot with no tag, whatever CONTROL.enable holds.
2. A disabled stop (CONTROL.enable = 0) passes the slot unchanged. It ejects, injects
   and marks nothing.
3. A valid slot whose destination is this stop is ejected. A request always goes to the
   request lane of its direction. A snoop goes to the snoop eject buffer of its
   direction (8 entries). Data go to the data eject buffer of its direction (4 entries)
   when it has room and otherwise pass on for another lap. An acknowledge is ejected,
   dropped and counted as a protocol error, because the home expects none. The ejected
   slot leaves empty and keeps its tag unless rule 5 clears it.
4. An empty slot whose tag is clear or is this stop's own may take the head of the
   matching inject queue (snoop, acknowledge and data rings only, because the home never
   injects requests).
5. The reservation rules of section 2.2 mark or clear the tag.

A snoop that cannot be ejected for lack of room passes on and is counted as a protocol
error. The credit rules make this impossible. Requests are never blocked, and both
directions eject in the same cycle.

The stop injects in the direction of the shorter path to the destination. The clockwise
distance is (dest - stop_id) mod 8 and the counter-clockwise distance is (stop_id -
dest) mod 8. A tie (four hops) goes clockwise. Acknowledges are the exception and are
described in section 2.6.

2.2 Reservations
----------------

Each of the snoop, acknowledge and data rings has, in each direction, a starvation
counter. It counts the cycles in which its queue head waited (queue not empty, nothing
injected), and it restarts from zero when the stop injects. When the count exceeds
STARVE.count and the stop has no reservation outstanding on that ring and direction,
the stop marks the next passing slot whose tag is clear (rsv_valid = 1, rsv_owner =
stop_id). A slot that carries a tag is never marked, so no reservation is overwritten.

The tagged slot travels round the ring. Other stops never inject into it, and the
owner acts on it when it returns, as follows.

* The slot is empty and the queue is not. The owner injects and clears the tag.
* The slot is empty and the queue is empty too. The owner clears the tag.
* The slot is full (its message has not been ejected yet). The tag stays and the
  reservation remains outstanding for another lap.

A stop has at most one reservation outstanding per ring and direction. Each marking is
counted in the RESERVATIONS register.

2.3 Requests and serialization
------------------------------

A request that is ejected enters the request lane register of its direction together
with its bank index. The bank index is an XOR fold of the 34-bit line address in 2-bit
groups (line[1:0] ^ line[3:2] ^ ... ^ line[33:32]). Each bank takes one request a cycle
and never back-pressures. The top dispatches to every bank in the following order of
candidates.

1. The request held in that bank's hold register since the previous cycle. It always
   enters.
2. The lane requests for that bank, with priority alternating between the clockwise and
   the counter-clockwise lane in every cycle in which both lanes hold a request. A lane
   request enters if the bank is free this cycle. Otherwise it moves to the bank's hold
   register, which is always free at that edge because the held request leaves. A lane
   request that finds the hold register taken is retried at once by the top (a dispatch
   retry).

Each bank holds one transaction per line. Its pending table of PT_DEPTH entries is
ordered by address and compared in full with every request, by line and by set. The
request is also compared with the one in the decision stage, which the bank decided one
cycle earlier. A request is retried for the first of the following reasons that
applies, and is otherwise accepted.

* The line is pending: a valid entry holds it, including an entry that is still
  draining its snoop queue, or the request decided in the cycle before holds it.
* No pending entry is free.
* No line-buffer slot is free.
* 16 entries of the request's set are already pending, counting the request decided in
  the cycle before.
* The victim state is being cleared after reset (section 8.3).
* The opcode is reserved (also counted as a protocol error).
* The victim-state write-back buffer of the set's macro is full.

On Accept the bank allocates a pending entry (line, source stop, tid, opcode), a buffer
slot and a victim way, and sends Accept. On Retry it allocates nothing. The requester
resends a retried request later, with the same or another tid.

2.4 Transactions and retire events
----------------------------------

Cores keep their private caches coherent among themselves. The home serializes the
accesses to each line and fronts the LLC array, and it never waits for a snoop answer.
A transaction therefore retires on a data event alone, as follows.

Read (line L, from stop S, tid T)
   After Accept the bank issues an LLC read request (opcode Read, line, victim way).
   The array returns two 256-bit flits, which are written to the buffer slot. The bank
   then sends flit 0 and flit 1 to S with tid T. The Read retires when its second flit
   has been handed to the ring stop, and its slot is freed then.

Write (line L, from stop S, tid T)
   The core sends its two data flits only after it has received Accept, each tagged
   with its source stop, tid and flit number. The flits of one Write may arrive in
   either order. When both are in the buffer slot, the bank issues an LLC write request
   (opcode Write, line, victim way) and then the two flits. The Write retires when the
   array takes the second flit. The bank then sends Done (tid T) to S and frees the
   slot.

Write data are routed by the top's transaction table, which has one entry per source
stop and tid. The entry holds the bank and the buffer slot. It is written when a Write
is accepted and cleared when both flits have been delivered to the bank. A data flit
with no valid entry is dropped and counted as a protocol error.

2.5 Bounced snoops and replay
-----------------------------

A core that receives a snoop for a line with a transaction outstanding at its home
bounces the snoop to the home (bounced flag 1, target = the bouncing stop). The ring
stop ejects it and merges both directions into one stream, oldest first. The top
hashes it to its bank like a request.

If the line's entry is valid, the snoop joins that entry's queue in arrival order. The
queues share a pool of 16 snoop entries per bank. If the line has no valid entry, the
snoop is replayed at once. A replay sends the snoop to its target with the bounced flag
cleared and the line, type and target unchanged.

When a line retires, its queued snoops are replayed in order. The entry stays valid for
matching until its queue is empty, so a new request to the line is retried and a later
bounced snoop joins the queue behind the earlier ones. Replays of one line therefore
leave the bank in the order in which its bounced snoops arrived.

2.6 Acknowledges
----------------

Each request gets exactly one Accept or Retry, and each accepted Write gets one Done.
Every cycle, the top moves at most two acknowledges into its two acknowledge lane
registers, oldest first. Bank decisions and dispatch retries go first, ordered by the
age of their requests. Done goes only into a lane that no request acknowledge needs in
that cycle, and only while the ring stop reports its acknowledge queue empty
(ack_queue_empty), so Done traffic can never fill the queue. Lane 0 holds the older
acknowledge when both lanes are valid. Decisions that find no lane wait in a small queue
in the top, older first. At most three decisions arise in one cycle and at most two on
average.

Either lane may inject into either acknowledge ring. The ring stop chooses at the
inject stage from both registered lanes and its acknowledge queue (32 entries, two
pushes and two pops a cycle). The candidates in age order are the queue, then lane 0,
then lane 1. The free slots are the clockwise and counter-clockwise acknowledge slots in
the ring-in registers that are empty and carry no tag or this stop's tag. The oldest
candidate takes its shorter-path ring if that slot is free and the other one otherwise,
and the next candidate takes what is left. Lane acknowledges that are not placed enter
the queue. An overflow of the queue is counted as a protocol error, and the credit rules
make it impossible.

2.7 Credits
-----------

The slice sizes its queues on the credits that every other stop obeys (interface,
section 5). A stop has at most four requests at this home without an acknowledge, so
at most 28 request acknowledges are owed and the acknowledge queue of 32 always has
room. A stop has at most two bounced snoops at this home that have not yet been replayed
to it, so at most 14 bounced snoops are in the slice. Every snoop eject buffer (8) and
every bank's snoop pool (16) therefore has room, and every bounced snoop is ejected on
its first pass. A snoop that went round the ring could be overtaken by a later snoop of
its line, which these sizes rule out.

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

The acknowledge leaves on an output port in cycle 7, or in cycle 8 for a held request.
The bound is 8 cycles from the request's arrival to its acknowledge on an output port.
A decision finds no lane only when a held request is decided together with two others.
The held request is older and takes a lane first, and the decision that waits one cycle
in the top's queue still leaves in cycle 8. No stage on this path may take a flight
register, so the floorplan keeps every stage within one cycle (section 10).

The bound holds whenever an acknowledge slot is free. An acknowledge that leaves later
than cycle 8 is delayed by one cycle for each cycle, from cycle 7 after its request's
arrival, in which both acknowledge outputs leave the stop occupied (valid, or empty with
another stop's tag). The testbench measures the worst case over every request as
ack_latency_max and asserts this rule.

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

The rate holds while the outstanding lines fit in the tables. Each bank takes a quarter
of the requests, so by Little's law a transaction may stay pending for at most
PT_DEPTH / 0.25 = 128 cycles (32 entries) on average before the table fills. The
32-slot line buffer gives the same figure. This time covers the LLC latency, the data
flits' trip on the ring, and for a Write the acknowledge's trip to the core and the
data's return. The acknowledge rings carry up to two acknowledges a cycle against a
mean of 1.5 at full load (one per request and one Done per Write).

5 Protocol decisions
====================

The protocol is model-checked in Murphi with two small models, one of the messages and
one of the bank pipeline, cycle by cycle. Their content, sizes and what they leave out
are recorded in the protocol model record. The models rest on the following decisions,
each of which closes a failing case that they are built to find. Each is stated as a
rule in section 2.

1. The home never waits for a snoop answer. If a retire waited for snoop answers, a
   snoop bounced back and queued behind its own line would wait for itself.
2. A Read retires when its second flit is handed to the ring stop, and a Write when the
   array takes its second flit. The array performs requests in order, so a later Read of
   the line sees the Write.
3. Data flits of a Write are sent only after Accept and carry source, tid and flit
   number. Flits sent with the request would have no buffer slot after a Retry, and
   could be taken for the data of a later Write with the same tid.
4. A line's entry stays valid until its snoop queue is empty. A request accepted at
   retire, or a bounced snoop replayed at once, would overtake snoops still queued.
5. The match compares the request with the one decided in the cycle before, and the set
   count includes it. Without that, two requests for one line in consecutive cycles are
   both accepted.
6. The victim is chosen among the ways that no pending entry of the set holds, from a
   victim word read with a bypass of any pending write-back to the same set. A word
   read without the bypass lacks the way allocated one cycle before.
7. Snoop credits and buffer sizes let every bounced snoop be ejected on its first pass.
   A snoop that goes round can be overtaken by a later one of the same line, and a
   snoop ring full of snoops that cannot be ejected deadlocks.

5.1 Model-checked properties
----------------------------

The following table lists the properties that the models check. Results, state counts
and run times are recorded in the protocol model record, and each counterexample found
becomes a testbench run.

================================================ ================= ===========
Property                                         Model             Result
================================================ ================= ===========
At most one transaction per line at the home     messages, bank    open
No Accept while the line is pending              bank              open
A Read returns the last completed Write's data   messages          open
Replays of a line leave in bounced order         messages, bank    open
Every request gets exactly one Accept or Retry   messages          open
Every accepted transaction retires               messages          open
Every bounced snoop is replayed                  messages, bank    open
No victim is a way held by the set's entries     bank              open
An allocation sees every earlier write-back      bank              open
An unexpected message in a state is an error     messages          open
No deadlock                                      messages, bank    open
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

The AXI4-Lite port runs on aclk. Its master aligns to the output axi_phase, which is
registered on clk and high in the clk cycle that ends on a rising edge of aclk. The
sensor and its interface run on sclk.

Each bank has a clock gate at its root. Its enable is the OR of the bank's reset, the
victim-state clear, a wake from the top, and the bank's own registered work flag. The
top raises wake in every cycle in which it presents a transfer to the bank (request,
held request, snoop, data flit, LLC read flit) and in the cycle before, and holds it for
three cycles after. The work flag covers every pipeline stage, pending entry, snoop pool
entry, victim write-back and LLC queue. The ring stop's root gate covers only its queues
and eject buffers. It is open while reset is asserted and whenever a queue or buffer
holds an entry or a push is presented. The slot path and the lane registers have no
gate.

Port registers at every level stand behind no clock gate or branch of their own. They
must be clocked within 62.5 ps (5% of the period) of the mean clock arrival of their
level at every corner, and port budgets count from that mean. The top's tree balances
each partition's insertion delay against its own registers.

6.2 Resets
----------

The inputs rst_n (core) and rst_axi_n (registers) are asynchronous and active low. Each
goes through a two-stage reset synchronizer (asynchronous assertion, synchronous
release). Functional flops reset synchronously. The dividers and axi_phase have a third
synchronizer, on the AND of both resets, so they are reset only while both resets are
asserted. Either reset alone therefore leaves aclk, sclk and axi_phase running.

A reset of each domain alone acts as follows.

rst_n alone
   The ring stop, the banks, the top's core logic and the sensor interface are reset.
   The stop drives empty untagged slots and ejects and injects nothing, so messages that
   meet the stop in reset are lost. Every agent on the ring must therefore share one
   core reset. The LLC port accepts and issues nothing, and the array's port logic
   resets with rst_n and drops the work outstanding. The registers keep their values.
   After the reset each bank clears its victim state (section 8.3) and retries every
   request meanwhile. rst_n must be held for at least 16 clk cycles, so that the sclk
   domain sees it.

rst_axi_n alone
   The register block alone is reset. The AXI port accepts nothing until the reset
   ends. The core sees the reset values from the next aclk edge, which disables the stop
   (CONTROL.enable = 0) until software enables it again. Transactions in the banks go on,
   and their acknowledges and data wait in the stop's queues.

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
from its pin. Each partition declares its scan ports in RTL and stitches its own chains
by placement. No chain ends on the first stage of a synchronizer. The top-level chains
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
its own behavioural models of both macros, with the pins of the kit's LEF. The kit's
timing views of both are typical-only, so figures that rest on them are estimates.

8.1 Line buffer
---------------

Each bank buffers 32 lines in four fakeregfile_64x64 macros (1R1W, separate read and
write clocks, both on the bank's clock). The four macros stand side by side to form 256
bits, one flit per address, at address {slot[4:0], flit}. Read data are valid after the
read clock edge that sampled the read enable. Each macro is used through the wrapper
ssp_lbuf_ram, whose macro instance is u_mem. The bank instances are u_lbuf0 to u_lbuf3.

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

The zero word has valid parity. The pending table is the authority on in-flight ways.
At allocation the word is read, with a bypass of any pending write-back to the same
set, and the victim is the pseudo-LRU choice among the ways that no pending entry of the
set holds. The word is written back with the updated pseudo-LRU bits and with in-flight
set to the ways of the set's pending entries plus the new way. Because a set has at most
16 pending entries, a free way always exists.

8.3 Parity repair and clear
---------------------------

A word read with a parity error is counted in PARITY_ERRORS and rebuilt with its
pseudo-LRU bits cleared and its in-flight bits taken from the pending table. The victim
is chosen from the rebuilt word, so a parity error never yields a way in flight. After
the bank's reset both macros are written with zero words, in parallel, in 256 cycles.
STATUS shows the clear for each bank, and the bank retries every request until it ends.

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
CODE[9:0]  output      valid 1.8 ns after CLK rise, 0 while EN is low
VDD, VSS   supply      core supply, pins on M8, strapped to the M8 and M9 grid
========== =========== ===========================================================

The sensor draws 1 mW. Its layout view obstructs M1 to M6 and has its signal pins on
M7. The project writes its LEF, its Liberty views (slow, typical and fast) and its
behavioural model.

The sensor interface drives EN and TRIM from sclk registers loaded from SENSOR_CTRL, and
captures CODE on sclk into SENSOR_CODE. A capture samples the code launched by the
previous sclk edge, so CODE has 8.2 ns of margin. A change of SENSOR_CTRL reaches
SENSOR_CODE within four sclk periods. The sensor's reading depends on its supply, which
is why its supply pins have their own IR limit (section 11).

10 Floorplan
============

10.1 Arrangement
----------------

The die is a rectangle of about 3:2, long side east to west. The ring stop is a tall
block in a centre column, with the top's columns beside it, the top's north region
(clocking, resets, registers) above it and the top's south region (LLC port, sensor)
below it. The banks stand in the four corners with their ports facing the centre column.
Thin top strips on the west and east edges hold the ring port buffers. The
arrangement is sketched below.

::

                    north: clk, resets, axi_, scan_
    +---+----------+----------------------------+----------+---+
    | W | bank 0   |  top north                 | bank 1   | E |
    |   | (MY)     +---+--------------------+---+ (R0)     |   |
    | s |          | t |                    | t |          | s |
    | t |==========| o |  ring stop         | o |==========| t |
    | r | ring on  | p |  ring pins on its  | p | ring on  | r |
    | i | M6 over  |   |  west and east     |   | M6 over  | i |
    | p +----------+ W |  edges             | E +----------+ p |
    |   | bank 2   +---+--------------------+---+ bank 3   |   |
    |   | (R180)   |  top south, sensor         | (MX)     |   |
    +---+----------+----------------------------+----------+---+
                    south: llc_

The bank is laid out with its ports on its west edge and its six macros in an L along
its north and east edges, pins facing its logic. Pin channels are counted in the bank's
area. The orientations MY, R0, R180 and MX then put every bank's port edge towards the
centre column. The ring stop has its ring pins spread over the full height of its west
and east edges and its lane, inject and eject ports on its north and south edges. M7
runs north to south, so the ring crosses the banks on M6 alone. 816 wires on a 64 nm
M6 pitch need 52 um, which is about two thirds of the M6 tracks over 90 um of edge once
the power straps are counted.

Plain channels are at most 12 um. The sensor's centre lies 40% of the die width from the
west edge and 35% of its height from the south. It has a 5 um standard-cell keep-out and
a routing blockage on M1 to M6. The west column (strip, bank and channel) must therefore
end at least 13 um (half the sensor plus the keep-out) short of 40% of the die width.

10.2 Size derivation
--------------------

The sizes follow from the planned cell counts, a mean cell area, the starting
utilizations (53% in the banks, 50% in the ring stop) and the macros. The planned
figures are given in the following table. The first synthesis sets the final figures,
which replace these estimates.

=========================================== ================ ============================
Quantity                                    Plan             Derivation
=========================================== ================ ============================
mean cell area, about 30% scan flops        0.14 um2         estimate
bank standard-cell area                     5,550 um2        21,000 x 0.14 / 0.53
bank macros                                 1,690 um2        4 x 8.36 x 28 + 2 x 8.93 x 42
bank macro pin channels (4 um)              780 um2          4 um along each pin edge
bank outline                                89 x 90 um       8,020 um2 at 90 um height
ring stop standard-cell area                5,880 um2        21,000 x 0.14 / 0.50
ring stop outline                           65 x 90 um       height set by the ring pins
top standard-cell area (own logic)          1,400 um2        10,000 x 0.14, placed sparse
edge strip width                            4 um             ring port buffers
west column (strip, bank, channel)          103 um           4 + 89 + 10
die width                                   290 um           (103 + 13) / 0.40
die height                                  195 um           2 x 90 + 10 + 2 x 2.5 margin
centre column                               84 um            290 - 2 x 103
top columns beside the ring stop            9.5 um each      (84 - 65) / 2
sensor centre                               (116, 68.3) um   0.40 x 290, 0.35 x 195
sensor keep-out                             x 103 to 129,    16 um + 2 x 5 um
                                            y 55.3 to 81.3
ring stop span                              y 83 to 173      above the keep-out
=========================================== ================ ============================

The die width is set by the sensor rule and the bank column, and the height by two
banks. The top's own logic fits in the centre column at low density, which leaves room
for the dispatch and data steering wires between the banks and the ring stop.

11 Power grid and IR drop
=========================

The bank's grid ends in M5 straps, which are its supply pins. The ring stop's grid
ends in M6. The top joins both from M6 and M7 and carries an M8 and M9 mesh fed by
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

12.2 Paths between the levels
-----------------------------

The budgets inside the levels follow from the edge table of section 3. All figures are
in picoseconds of the 1,220 ps left after uncertainty. A partition port
that is driven by a port register, or that drives one, keeps 200 ps inside the
partition (clock to output and an output buffer, or an input buffer and setup at the
slow corner). Handshake ports, whose valid, ready or data pass through logic inside the
partition, keep 450 ps, which leaves 320 ps for the top. No path runs combinationally
from an input port of a partition to an output port. The resulting paths are given in
the following table.

==================================== ============ ========== ============ =========
Path                                 Source       Top        Sink         Total
==================================== ============ ========== ============ =========
ring input to ring-in register       550 outside  300        370          1,220
inject-or-pass register to output    370          300        550 outside  1,220
edge 2 to 3, lane to bank input      200          820        200          1,220
edge 5 to 6, decision to lane        200          1,020      in the top   1,220
edge 6 to 7, lane to inject stage    in the top   200        1,020        1,220
handshake between partition and top  450          320        450          1,220
wake to the bank's root gate         in the top   600        620          1,220
==================================== ============ ========== ============ =========

The top's 300 ps on the ring paths covers the edge strip's buffer and about 110 um of
M6 over a bank with its repeaters. The dispatch path gets the cycle less clock to
output at the ring stop and the input buffer and setup at the bank. The bank's root
gate is clocked ahead of its registers by the bank's insertion delay, so the 620 ps of
the wake path inside the bank includes that delay.

12.3 Partition port constraints
-------------------------------

The constraints of each partition follow from section 12.2. They are given in the
following table as delays outside the partition, measured from the mean clock arrival.

=============== ================================================ ========== ==========
Level           Ports                                            Input      Output
=============== ================================================ ========== ==========
ssp_ring_stop   ring_w_i_*, ring_e_i_*, ring_w_o_*, ring_e_o_*   850 ps     850 ps
ssp_ring_stop   lane_*, ack_queue_empty, evt_*                   (none)     1,020 ps
ssp_ring_stop   ack_lane0_*, ack_lane1_*                         200 ps     (none)
ssp_ring_stop   dat_inj_*, dat_ej_*, snp_inj_*, snp_ej_*, cfg_*  770 ps     770 ps
ssp_bank        req_valid, req                                   1,020 ps   (none)
ssp_bank        dec_*, clearing, evt_*                           (none)     1,020 ps
ssp_bank        wake                                             600 ps     (none)
ssp_bank        done_*, snp_in_*, snp_out_*, dat_in_*,           770 ps     770 ps
                dat_out_*, llc_*
both            scan_in, scan_out (shift mode)                   1.1 ns     1.1 ns
=============== ================================================ ========== ==========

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
port budgets                                sections 12.1 and 12.3
port-register clock arrival                 within 62.5 ps of the level's mean
acknowledge bound                           8 cycles (section 3)
request, write flit and read flit rates     0.99 per cycle each (section 4)
SLVT share                                  at most 25% of cells
static IR drop                              section 11
idle standard-cell power                    at most 15% of full load
starting utilization                        53% in the banks, 50% in the ring stop
plain channels                              at most 12 um
routing layers                              banks M1 to M5, ring stop M1 to M6,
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
project's own scripts cover what the command does not measure, as listed below.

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
