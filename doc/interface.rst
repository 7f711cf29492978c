==========================================
Stork-LLC Interface Specification
==========================================

1 Ports
=======

The slice has five interfaces: the ring on the west and east edges, the LLC array on the
south edge, and the AXI4-Lite registers, clocks, resets and scan on the north edge. The
directions below are those of the slice. Every port except the resets is synchronous to
clk or to a clock divided from it (specification, section 6).

1.1 Ring
--------

Each edge carries four rings in and four out, with the slot formats of section 2. The
ring ports are given in the following table.

=====  ======================================= ==========================================
Dir    Ports                                   Use
=====  ======================================= ==========================================
in     ring_w_i_req[71:0], ring_w_i_snp[47:0], clockwise slots from the western neighbour
       ring_w_i_ack[15:0], ring_w_i_dat[271:0]
out    ring_e_o_req, _snp, _ack, _dat          clockwise slots to the eastern neighbour
in     ring_e_i_req, _snp, _ack, _dat          counter-clockwise slots from the eastern
                                               neighbour
out    ring_w_o_req, _snp, _ack, _dat          counter-clockwise slots to the western
                                               neighbour
=====  ======================================= ==========================================

Every ring carries one slot a cycle and has no back-pressure. An input is captured by a
ring-in register at every rising clk edge, and an output is driven by an
inject-or-pass register. The payload of an empty slot is held and carries no meaning.
After reset it is unknown until the first valid slot passes the stop.

1.2 LLC array
-------------

The LLC array ports are given in the following table. All are synchronous to clk.

=================== ===== ======== ===================================================
Port                Dir   Width    Use
=================== ===== ======== ===================================================
llc_req_valid       out   1        an LLC request is offered
llc_req_ready       in    1        the array takes the request
llc_req             out   40       request (section 3)
llc_wr_valid        out   1        a write data flit is offered
llc_wr_ready        in    1        the array takes the flit
llc_wr_data         out   256      write data flit
llc_rd_valid        in    1        a read data flit is offered
llc_rd_ready        out   1        the slice takes the flit
llc_rd_data         in    256      read data flit
=================== ===== ======== ===================================================

1.3 AXI4-Lite
-------------

The register port is an AXI4-Lite slave on aclk with no protection signals. Its ports
are given in the following table.

=================== ===== ======== ===================================================
Port                Dir   Width    Use
=================== ===== ======== ===================================================
axi_awvalid         in    1        write address valid
axi_awready         out   1        write address taken
axi_awaddr          in    12       write byte address
axi_wvalid          in    1        write data valid
axi_wready          out   1        write data taken
axi_wdata           in    32       write data
axi_wstrb           in    4        byte strobes
axi_bvalid          out   1        write response valid
axi_bready          in    1        write response taken
axi_bresp           out   2        OKAY (00) or SLVERR (10)
axi_arvalid         in    1        read address valid
axi_arready         out   1        read address taken
axi_araddr          in    12       read byte address
axi_rvalid          out   1        read data valid
axi_rready          in    1        read data taken
axi_rdata           out   32       read data
axi_rresp           out   2        OKAY (00) or SLVERR (10)
axi_phase           out   1        on clk, high in the clk cycle that ends on a
                                   rising aclk edge
=================== ===== ======== ===================================================

1.4 Clocks, resets and scan
---------------------------

The remaining ports are given in the following table.

=================== ===== ======== ===================================================
Port                Dir   Width    Use
=================== ===== ======== ===================================================
clk                 in    1        core clock, 1.25 ns (10 ns in shift mode)
rst_n               in    1        core reset, asynchronous, active low
rst_axi_n           in    1        register reset, asynchronous, active low
scan_mode           in    1        1 in shift mode
scan_en             in    1        1 in shift mode, opens every clock gate
scan_in             in    28       chain inputs (specification, section 7)
scan_out            out   28       chain outputs
=================== ===== ======== ===================================================

2 Slot formats
==============

Bits [7:0] of every slot form the common header, given in the following table. A stop
reads its payload only when valid is 1.

========= ============ ==============================================================
Bits      Field        Meaning
========= ============ ==============================================================
[0]       valid        the slot carries a message
[3:1]     dest         destination stop
[4]       rsv_valid    the slot is reserved
[7:5]     rsv_owner    stop that holds the reservation
========= ============ ==============================================================

The request payload is given in the following table.

========= ============ ==============================================================
Bits      Field        Meaning
========= ============ ==============================================================
[9:8]     opcode       0 Read, 1 Write, 2 and 3 reserved
[12:10]   src          requesting stop
[16:13]   tid          transaction id of the requester
[50:17]   line         line address, physical address [39:6]
[71:51]   (reserved)   sent as 0, ignored on receipt
========= ============ ==============================================================

The snoop payload is given in the following table.

========= ============ ==============================================================
Bits      Field        Meaning
========= ============ ==============================================================
[41:8]    line         line address
[44:42]   target       stop that bounced the snoop, and to which it is replayed
[46:45]   type         snoop type, carried unchanged by the home
[47]      bounced      1 for a snoop bounced to the home, 0 for a snoop to a core
========= ============ ==============================================================

The acknowledge payload is given in the following table.

========= ============ ==============================================================
Bits      Field        Meaning
========= ============ ==============================================================
[9:8]     kind         0 Accept, 1 Retry, 2 Done, 3 reserved
[13:10]   tid          transaction id of the request
[15:14]   (reserved)   sent as 0
========= ============ ==============================================================

The data slot carries a header and one 256-bit flit, as given in the following table.

========= ============ ==============================================================
Bits      Field        Meaning
========= ============ ==============================================================
[8]       flit         0 for the first half of the line, 1 for the second
[12:9]    tid          transaction id of the request
[15:13]   src          sending stop
[271:16]  data         flit data
========= ============ ==============================================================

Read data from the home carry dest = requester, src = this stop and the request's tid,
and flit 0 of a Read is injected before flit 1. Write data from a core carry dest =
home, src = the core's stop and the tid of its Write. A flit that finds its eject
buffer full goes round again, so the two flits of a Read may reach the core in either
order, and the two flits of a Write may reach the home in either order. Each flit
carries its flit number. A replayed snoop carries dest = target and bounced = 0, with
line, type and target unchanged.

3 LLC array port
================

A transfer takes place at a rising clk edge at which valid and ready are both 1. Valid
stays 1 and the payload stays stable until the transfer, on both sides. The request
word is given in the following table.

========= ============ ==============================================================
Bits      Field        Meaning
========= ============ ==============================================================
[39:38]   opcode       0 Read, 1 Write
[37:4]    line         line address
[3:0]     way          victim way chosen by the bank
========= ============ ==============================================================

The slice keeps the following rules.

* Every Write request is followed by its two flits on llc_wr, flit 0 first, each only
  after the request's transfer. Flits follow the order of the Write requests.
* At most 16 Read requests are outstanding (request taken, second flit not yet
  returned). At most 11 Write requests are outstanding (request taken, second flit not
  yet taken), which is reached only while llc_wr_ready is 0: 10 open Writes and one
  whose flits wait in the port's write queue.
* Requests are granted one a cycle, round robin over the banks. The port keeps a held
  register for each bank beside the bank's own request register, so each bank offers at
  most one Read and one Write, the oldest of each type. Writes are preferred while fewer
  than 5 granted Writes still owe their second flit to the array, and Reads otherwise.
  The round robin looks at the banks that offer an eligible request of the preferred
  type, and at those that offer one of the other type when none does (specification,
  section 2.5).
* Reads of one bank are issued in the bank's order, and so are its Writes. A Read and a
  Write of one bank may be issued in either order, since they are never for the same
  line.
* llc_rd_ready is 1 whenever the port's read queue has room, whatever llc_rd_valid
  holds. A read flit that arrives with no Read outstanding is taken, dropped and
  counted as a protocol error. A Read is outstanding after the edge that transfers its
  request, so a flit taken at that edge is dropped and counted too.
* Requests for one line are issued in the order in which the slice accepted their
  transactions, because each bank holds one transaction per line and retires it only
  after its request is granted, and the port keeps grant order. A Write retires when
  its second flit enters the port's write queue, which can be before its request
  transfers, so a later request for the line can follow it on llc_req while the array
  still waits for its data. The array's request order then decides what a read sees.

The array must meet the following obligations.

* It performs requests in llc_req order, so a read sees every earlier write.
* It returns two flits for every Read, flit 0 first, in the order of the Read requests.
  llc_rd_ready may be 0 for any number of cycles.
* Its port logic resets with rst_n and discards outstanding reads and partly written
  lines. While rst_n is asserted the slice holds llc_req_valid, llc_wr_valid and
  llc_rd_ready at 0.

4 Registers
===========

4.1 Access
----------

The port decodes word addresses (bits [11:2] of axi_awaddr and axi_araddr) and ignores
bits [1:0]. A write is taken when address and data are both valid. awready and wready
are 1 together for the one aclk cycle that follows the first aclk edge that samples both
valids with no write response pending (the edge of the B transfer still counts as
pending), and the write is taken at the end of that cycle; the response follows on B.
arready follows the same rule with arvalid and the read response. One write and
one read may be outstanding, each until its B or R transfer. Every AXI output comes
from an aclk flop.

An access to an unmapped offset (0x018, 0x01C and every offset above 0x030) returns
SLVERR, the read returns 0 and the write changes nothing. Every other access returns
OKAY. Only byte 0 carries fields, and a write to CONTROL, STARVE or SENSOR_CTRL with
axi_wstrb[0] = 0 changes nothing. A write to ID, SENSOR_CODE or STATUS changes nothing,
and a write of any data and strobes to an event counter clears it. Reserved bits read 0
and ignore writes.

A written value takes effect in the core before its write response can be taken, and
in the ring stop one clk cycle after the register changes. A write and a read of one
register that are taken at the same aclk edge return the value before the write, so a
counter is read before it is cleared.

4.2 Register map
----------------

The registers are given in the following table. Reset values apply after rst_axi_n.

======= ================ ====== ============= ===========================================
Offset  Name             Access Reset         Contents
======= ================ ====== ============= ===========================================
0x000   ID               RO     0x5353_5001   block identification
0x004   CONTROL          RW     0x0000_0000   stop enable and stop number
0x008   STARVE           RW     0x0000_0010   starvation count
0x00C   SENSOR_CTRL      RW     0x0000_0000   sensor enable and trim
0x010   SENSOR_CODE      RO     0x0000_0000   last sensor code
0x014   STATUS           RO     (state)       clear in progress, acknowledge queue
0x020   ACCEPTS          RC     0x0000_0000   Accept decisions
0x024   RETRIES          RC     0x0000_0000   Retry decisions (bank and dispatch)
0x028   PARITY_ERRORS    RC     0x0000_0000   victim-state parity errors
0x02C   PROTOCOL_ERRORS  RC     0x0000_0000   protocol errors
0x030   RESERVATIONS     RC     0x0000_0000   reservations marked
======= ================ ====== ============= ===========================================

RC registers are read-only event counters that any write clears, whatever its data and
strobes. Each is 32 bits wide, counts every event of a clk cycle (several at once where
they coincide) and saturates at all ones. An event passes one clk register in the top
before it is counted, and an event of the ring stop reaches the top two cycles after it
occurs. A write clears the events counted before the aclk edge that takes it, which are
the events that a read taken at the same edge returns. Events counted at that edge and
later remain. rst_n leaves the counters unchanged. Events of the last few cycles
before a core reset may or may not be counted, and a decision whose acknowledge the
reset loses may be counted.

4.3 Fields
----------

The fields of the control and status registers are given in the following table.

=============== ======= ============= ================================================
Register        Bits    Field         Meaning
=============== ======= ============= ================================================
CONTROL         [0]     enable        1 enables the stop. When 0 the stop passes every
                                      slot unchanged and ejects, injects and marks
                                      nothing.
CONTROL         [6:4]   stop_id       this stop's number on the ring, changed only
                                      while enable is 0 and the ring is idle, and
                                      written in an earlier write than the one
                                      that sets enable
STARVE          [7:0]   count         starvation count before a reservation
SENSOR_CTRL     [0]     enable        drives the sensor's EN
SENSOR_CTRL     [7:4]   trim          drives the sensor's TRIM
SENSOR_CODE     [9:0]   code          code captured at the last sclk edge, 0 while the
                                      sensor is disabled and after rst_n until the
                                      third sclk edge at which the sensor interface
                                      is out of reset, then following the sensor
                                      again while it is enabled
STATUS          [3:0]   clearing      bit n is 1 while bank n is in reset or clears
                                      its victim state
STATUS          [8]     ack_empty     ack_queue_empty of the ring stop
=============== ======= ============= ================================================

STATUS reads the live state. PROTOCOL_ERRORS counts the events given in the following
list. None occurs while the environment obeys section 5.

* An acknowledge addressed to this stop.
* A snoop that finds its eject buffer full, each time it passes the stop.
* A lane acknowledge dropped for lack of room in the acknowledge queue.
* A request with a reserved opcode, once per arrival.
* A write data flit with no open transaction-table entry, or with a flit number that
  has already been delivered.
* An LLC read flit with no Read outstanding.
* An overflow of the top's decision queue.

5 Environment rules
===================

The slice's buffers are sized on the following rules, which every other stop and the
array must obey.

1. A stop has at most 4 requests at this home without Accept or Retry.
2. A stop has at most 2 bounced snoops at this home that have not yet been replayed to
   it. The credit returns when the replayed snoop arrives.
3. A stop uses each tid for one transaction at a time at this home. The tid is free
   again after Retry, once the core has both the Accept and the two data flits of a
   Read, or after Done of a Write. The data of a Read may reach the core before its Accept, because
   acknowledges and data travel on different rings.
4. A core sends the two data flits of a Write only after it has received Accept, and
   after Retry it resends only the request.
5. A core bounces a snoop to the line's home when it has a transaction for that line
   outstanding there, with dest = home, bounced = 1 and target = its own stop.
6. A core always takes the acknowledges and read data addressed to it.
7. A stop does not inject into a slot tagged by another stop, marks only untagged slots,
   and clears its own tags as in the specification, section 2.2.
8. Every agent on the ring shares one core reset and presents slots from the third clk
   edge after rst_n rises (section 7).
9. Software changes CONTROL.stop_id only while the stop is disabled, its ring is idle
   and the slice has no transaction outstanding. It writes stop_id in one write and sets
   CONTROL.enable in a later one, never both in one write, because a stop that is
   enabled at the same edge as its number changes may eject or steer by the old number
   in that cycle. After rst_axi_n alone it writes the stop's number and then, in a
   second write, sets CONTROL.enable.
10. The LLC array obeys section 3.

6 Conflicts and ordering
========================

Requests and messages can meet on one address or resource in the following cases. The
outcome is fixed unless it is stated to be free.

Same line from two cores
   The first request to reach its bank's decision is accepted. The other is retried
   while the line is pending, including while its snoop queue drains. Two requests for
   one line in one cycle always go to one bank, so the second is held one cycle and
   retried at its decision, or retried at once by the dispatch. A resend is accepted
   once the line has retired and its snoop queue is empty.

Same bank from both request lanes in one cycle
   With no held request for that bank, the lane with priority enters the bank and the
   other is held one cycle. Both are decided, and their acknowledges leave in cycles 7
   and 8. With a request already held for that bank, the held one enters, the lane with
   priority is held, and the other is retried at once (a dispatch retry, counted in
   RETRIES). A lane request for another bank that has a held request is held itself.
   One priority flag serves every bank. It alternates in every cycle in which both
   lanes hold a request, and the clockwise lane has it first after reset. The full
   dispatch table is given in the specification, section 2.3.

Same set
   A request is retried when 16 or more entries of its set have not retired, counting
   the request accepted in the cycle before. Retired entries that still replay snoops
   are not counted.

Bounced snoop against retire
   A bounced snoop whose line has a valid entry, pending or still replaying, joins the
   entry's queue and is replayed after every earlier bounced snoop of that line. A snoop
   whose line has no valid entry is replayed at once. Either way replays of one line
   leave the bank in the order in which its bounced snoops arrived at the bank. A
   bounced snoop and a request for the same line that arrive at the slice close
   together meet in a free order, so the snoop is replayed at once or waits for the new
   transaction. Inside the bank the order is fixed. A snoop is matched one cycle after
   the bank takes it, and it is replayed at once if its line is allocated in or after
   that cycle.

Buffer slots exhausted
   At PT_DEPTH 24 the pending table fills before the 32 buffer slots of a bank, so this
   case cannot occur. At depths above 32, every request to a bank whose slots are all
   allocated is retried. A Read frees its slot when the top takes its second flit, and a
   Write when the top's LLC port takes its second flit into its write queue.

Pending table full
   With PT_DEPTH valid entries in a bank, retired entries that still replay snoops
   included, every request to it is retried.

Victim-state clear
   Every request to a bank that clears its victim state is retried. Bounced snoops to
   it are replayed at once, because it holds no entry.

Write and read of one register
   The read returns the value before the write (section 4.1).

Counter clear and event
   An event counts either in the read taken with the clear or after it, never in
   neither (section 4.2).

Two acknowledges in one cycle
   Both leave in one cycle when both acknowledge slots are free. The older takes its
   shorter-path ring and the other takes the ring left over, which may be the long way
   round. Two acknowledges to one core may therefore arrive in either order, except that
   Done always follows the Accept of its Write. The data of a Read may reach the core
   before its Accept.

Data eject queue full
   A data flit for this stop that finds its direction's eject queue full passes on and
   returns after a lap. The two flits of a Write may therefore arrive in either order,
   and flits of different Writes interleave. The same holds for the flits of a Read at
   its core.

Eject and inject on one slot
   A slot that this stop ejects counts as empty in the same cycle, and the stop may
   inject into it at once.

Two directions eject in one cycle
   Requests from both directions are ejected in the same cycle. Snoops from both
   directions are merged in arrival order, and of two that were ejected in the same
   cycle the clockwise one goes first. Write data are not merged. Each direction feeds
   a separate stream to the banks, so write flits of different streams have no order
   between them.

Two write flits for one bank in one cycle
   Flits of the two eject streams that name one bank in the same cycle enter that bank
   one after the other. A priority flag shared by all banks decides which goes first. It
   alternates whenever the bank's register loads in such a cycle, and the clockwise
   stream goes first after reset. The two flits of one Write may arrive this way, in
   either order, and the Write completes when both are in its slot. The same flit number
   of one Write on both streams is taken once, and the repeat is dropped and counted.

Read data on both rings in one cycle
   Read flits of two banks can leave in the same cycle, one on each ring, each on the
   shorter path to its destination. Both flits of one Read use one ring and leave in
   flit order. Flits of different Reads, and of different banks, may leave in either
   order.

Done before the array takes the Write's request
   A Write retires when the LLC port takes its second flit into the write queue. While
   llc_req_ready holds the Write's request in the port, its Done can reach the core
   before the request transfers. A later request for the line is issued behind the
   Write's, so the array's request order still makes a later Read see the Write.

Reservations between stops
   Each stop marks only untagged slots and has at most one reservation outstanding per
   ring and direction, so two starved stops reserve different slots. A full slot keeps
   its owner's tag. A stop injects only into an empty slot that is untagged or carries
   its own tag.

Unexpected messages
   An acknowledge addressed to this stop is dropped. A write data flit with no open
   transaction-table entry, or with a flit number already delivered, is dropped. A
   request with a reserved opcode is retried. An LLC read flit with no Read outstanding
   is dropped. Each is counted in PROTOCOL_ERRORS. A snoop addressed to this stop is
   taken as a bounced snoop whatever its bounced flag.

LLC requests of one bank and of several banks
   The banks are granted round robin, and a Read and a Write of one bank may be issued
   in either order (section 3). Write flits follow their requests' order, and read
   flits return to the banks in the order of the Read requests.

7 Resets
========

No port accepts a transfer while the logic behind it is in reset. The behaviour of the
ports during a reset of each domain alone is given in the following table.

=========== =================================================== =============================
Reset       Ports during the reset                              Unaffected
=========== =================================================== =============================
rst_n       ring outputs carry empty untagged slots and ring    AXI port, registers and
            inputs are ignored. llc_req_valid, llc_wr_valid     counters, axi_phase, aclk
            and llc_rd_ready fall with rst_n and stay 0.        and sclk
            SENSOR_CODE reads 0 afterwards, until the
            third sclk edge at which the sensor interface
            is out of reset, and then follows the sensor
            again while it is enabled.
rst_axi_n   awready, wready, arready, bvalid and rvalid fall    ring and LLC ports,
            with rst_axi_n and stay 0, and a pending response   axi_phase, aclk and sclk
            is dropped. Registers and counters hold their
            reset values, so the stop is disabled with
            stop_id 0 and passes every slot.
=========== =================================================== =============================

A reset is asserted asynchronously and released through a two-stage synchronizer. The
first rising clk edge after rst_n rises counts as edge 1, and the core logic leaves
reset at edge 2. A slot presented at edge 2 may be lost, so agents that share the core
reset present slots from edge 3. llc_req_valid, llc_wr_valid and llc_rd_ready stay 0
until edge 2, and an LLC transfer at edge 3 is taken. The AXI outputs stay 0 until the
second rising aclk edge after rst_axi_n rises, and a transfer presented from the third
aclk edge is taken. Work in progress when a reset begins is lost, and the array discards
its outstanding work with rst_n. The minimum width of rst_n and the victim-state clear that follows
it are given in the specification, section 6.2.

8 Partition ports
=================

8.1 Words
---------

The partitions pass requests and snoops as packed words without ring headers. Widths
and field positions are defined in the package ssp_pkg. The request word (43 bits) is
{opcode[42:41], src[40:38], tid[37:34], line[33:0]} and the snoop word (39 bits) is
{type[38:37], target[36:34], line[33:0]}. Every valid and ready pair transfers at a
rising clk edge at which both are 1, with the rules of section 3. Every partition port
is driven by a register or ends in logic that reaches a register within the partition.
In reset every valid and ready output of a partition is 0, and so is every valid and
ready that the top drives into a partition (among them dat_ej_cw_ready,
dat_ej_ccw_ready, dat_inj_cw_valid, dat_inj_ccw_valid, and each bank's dat_in_valid and
dat_out_ready). Data outputs are not reset. In RTL every scan_out is 0 and scan_in has
no load until the chains are stitched. The time budgets are given in the specification,
section 12.

8.2 ssp_ring_stop
-----------------

The ring stop (instance u_ring_stop) has the ports given in the following table, in
addition to the ring ports of section 1.1.

=====  =========================================== =========================================
Dir    Ports                                       Use
=====  =========================================== =========================================
in     clk, rst_n                                  clock, synchronized core reset
in     scan_en, scan_mode, scan_in[7:0]            scan
out    scan_out[7:0]                               scan
in     cfg_enable, cfg_stop_id[2:0],               CONTROL.enable, CONTROL.stop_id,
       cfg_starve_count[7:0]                       STARVE.count, copied every cycle into
                                                   registers without reset
out    lane_cw_valid, lane_cw_req[42:0],           clockwise request lane register (edge 2)
       lane_cw_bank[1:0]                           with its bank index
out    lane_ccw_valid, lane_ccw_req[42:0],         counter-clockwise request lane register
       lane_ccw_bank[1:0]                          (edge 2)
in     ack_lane0_valid, ack_lane0_dest[2:0],       acknowledge lane 0 from the top (edge 6),
       ack_lane0_kind[1:0], ack_lane0_tid[3:0]     the older when both are valid
in     ack_lane1_valid, ack_lane1_dest[2:0],       acknowledge lane 1 from the top (edge 6)
       ack_lane1_kind[1:0], ack_lane1_tid[3:0]
out    ack_queue_empty                             acknowledge queue empty after this
                                                   cycle, registered, reset to 1
in     dat_inj_cw_valid, dat_inj_cw_dest[2:0],     read data flit for the clockwise inject
       dat_inj_cw_tid[3:0], dat_inj_cw_flit,       queue, src = stop_id at injection
       dat_inj_cw_data[255:0]
out    dat_inj_cw_ready                            flit taken, registered, 1 while that
                                                   queue has room after the edge and the
                                                   stop is enabled, 0 in reset
in     dat_inj_ccw_valid, dat_inj_ccw_dest[2:0],   the same for the counter-clockwise
       dat_inj_ccw_tid[3:0], dat_inj_ccw_flit,     inject queue
       dat_inj_ccw_data[255:0]
out    dat_inj_ccw_ready                           as dat_inj_cw_ready
out    dat_inj_route[7:0]                          bit n is 1 when the shorter path to stop
                                                   n is clockwise (a tie of four hops
                                                   clockwise), registered from
                                                   cfg_stop_id at the edge at which the
                                                   stop's copy of it loads, no reset
out    dat_ej_cw_valid, dat_ej_cw_src[2:0],        write data flit ejected from the
       dat_ej_cw_tid[3:0], dat_ej_cw_flit,         clockwise ring, from that direction's
       dat_ej_cw_data[255:0]                       output register
in     dat_ej_cw_ready                             flit taken
out    dat_ej_ccw_valid, dat_ej_ccw_src[2:0],      the same for the counter-clockwise ring
       dat_ej_ccw_tid[3:0], dat_ej_ccw_flit,
       dat_ej_ccw_data[255:0]
in     dat_ej_ccw_ready                            flit taken
in     snp_inj_valid, snp_inj[38:0]                replayed snoop, dest = target
out    snp_inj_ready                               snoop taken, registered, 1 while both
                                                   snoop queues have room, 0 while disabled
out    snp_ej_valid, snp_ej[38:0]                  bounced snoop, both directions merged in
                                                   arrival order (clockwise first in one
                                                   cycle), from an output register
in     snp_ej_ready                                snoop taken
out    evt_protocol_error[1:0]                     count (0 to 3) of protocol errors,
                                                   delivered two cycles after the events
out    evt_reservation[1:0]                        count (0 to 3) of reservations marked,
                                                   delivered two cycles after the events
=====  =========================================== =========================================

Events beyond three in one cycle carry into later cycles through a backlog of 15
events, so no event is lost while the backlog has room. Under the environment rules of
section 5 it never fills.

8.3 ssp_bank
------------

The bank (parameter PT_DEPTH = 24, instances u_bank0 to u_bank3) has the ports given in
the following table. Bank n receives the requests and snoops whose bank index is n.

=====  =========================================== =========================================
Dir    Ports                                       Use
=====  =========================================== =========================================
in     clk, rst_n                                  clock, synchronized core reset
in     scan_en, scan_mode, scan_in[3:0]            scan
out    scan_out[3:0]                               scan
in     wake                                        opens the root clock gate
in     req_valid, req[42:0]                        request into the input register (edge 3)
out    dec_valid, dec_accept, dec_write,           decision register (edge 5). dec_slot is
       dec_src[2:0], dec_tid[3:0], dec_slot[4:0]   the allocated slot when dec_accept is 1.
                                                   dec_write is 1 for a Write and 0 when
                                                   dec_valid is 0.
out    done_valid, done_src[2:0], done_tid[3:0]    a Write has retired, from the Done queue
                                                   (8 places, retire order)
in     done_ready                                  Done taken
in     snp_in_valid, snp_in[38:0]                  bounced snoop
out    snp_in_ready                                registered, 1 when a pool place is free
                                                   after the current edge; the replay
                                                   register is not one of the pool's 16
                                                   places, so a bank holds up to 17
                                                   snoops
out    snp_out_valid, snp_out[38:0]                replay register, the bounced word
                                                   unchanged, held until taken
in     snp_out_ready                               replay taken
in     dat_in_valid, dat_in_slot[4:0],             write data flit for a buffer slot
       dat_in_flit, dat_in_data[255:0]
out    dat_in_ready                                flit taken, 0 only while the two-place
                                                   write data queue is full
out    dat_out_valid, dat_out_dest[2:0],           read data flit for the ring, in array
       dat_out_tid[3:0], dat_out_flit,             read order, flit 0 then flit 1
       dat_out_data[255:0]
in     dat_out_ready                               flit taken
out    llc_req_valid, llc_req[39:0]                LLC request register of this bank, held
                                                   until taken
in     llc_req_ready                               request taken by the top's LLC port, into
                                                   its held register or by a grant
out    llc_wr_valid, llc_wr_data[255:0]            LLC write flit of this bank
in     llc_wr_ready                                flit taken
in     llc_rd_valid, llc_rd_data[255:0]            LLC read flit for this bank
out    llc_rd_ready                                1 whenever the bank is out of reset
out    clearing                                    1 during reset and the victim-state
                                                   clear that follows
out    evt_accept, evt_retry, evt_parity_error     one-cycle event pulses. evt_accept and
                                                   evt_retry come with dec_valid, and
                                                   evt_parity_error at edge 7 for each bad
                                                   read.
=====  =========================================== =========================================

A write data flit for a slot whose Write waits for data is written from the cycle after
dec_valid of its Accept, and a repeated flit number overwrites the earlier flit. A flit
for a slot that waits for no data, and an LLC read flit with no read owed, are taken and
dropped without a count, because the top already filters both.

The top routes each LLC read flit to the bank whose Read is oldest, from a return-order
queue of 16 entries, and sends write flits to the array in the order of the Write
requests that it passed on. The bank starts to fetch a Write's flits at the edge that
takes its request, and the top takes them only after it has granted the Write and taken
the flits of every Write granted before it, so llc_wr_ready can stay 0 for any number
of cycles after that edge. It routes write data flits to the bank and slot held in its
transaction table for the flit's source and tid. Each bank's dat_in port is driven by a
separate register in the top. A bank takes at most one write flit and gives at most
one read flit a cycle.
