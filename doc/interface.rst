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
and flit 0 of a Read is injected before flit 1.
Write data from a core carry dest = home, src = the core's stop and the tid of its
Write. A replayed snoop carries dest = target and bounced = 0, with line, type and target
unchanged.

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

The slice keeps the following order.

* Every Write request is followed by its two flits on llc_wr, flit 0 first, each only
  after the request's transfer. Flits follow the order of the Write requests.
* At most 16 Read requests are outstanding (request taken, second flit not yet
  returned).
* The slice issues no request for a line while an earlier request of that line is
  outstanding at the array, because each bank holds one transaction per line.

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

A write is taken when address and data are both valid, and awready and wready rise
together for one aclk cycle. Its response follows on B. One write and one read may be
outstanding. Address bits [1:0] are ignored, and axi_wstrb enables each byte. A read or
write of an unmapped offset returns SLVERR, and the read returns 0 and the write changes
nothing. Every other access returns OKAY. A write to a read-only register changes
nothing, except that it clears an event counter. Reserved bits read 0 and ignore
writes.

A written value takes effect in the core before its write response is given. A write
and a read of one register that are taken in the same aclk cycle return the value
before the write.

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
0x020   ACCEPTS          RC     0x0000_0000   Accept acknowledges sent
0x024   RETRIES          RC     0x0000_0000   Retry acknowledges sent (bank and dispatch)
0x028   PARITY_ERRORS    RC     0x0000_0000   victim-state parity errors
0x02C   PROTOCOL_ERRORS  RC     0x0000_0000   protocol errors
0x030   RESERVATIONS     RC     0x0000_0000   reservations marked
======= ================ ====== ============= ===========================================

RC registers are read-only event counters that any write clears, whatever its data and
strobes. Each is 32 bits wide, counts every event of a clk cycle (several at once where
they coincide) and saturates at all ones. Whether an event in the aclk cycle of a clear
is counted is free.

4.3 Fields
----------

The fields of the control and status registers are given in the following table.

=============== ======= ============= ================================================
Register        Bits    Field         Meaning
=============== ======= ============= ================================================
CONTROL         [0]     enable        1 enables the stop. When 0 the stop passes every
                                      slot unchanged and ejects, injects and marks
                                      nothing.
CONTROL         [6:4]   stop_id       this stop's number on the ring
STARVE          [7:0]   count         starvation count before a reservation
SENSOR_CTRL     [0]     enable        drives the sensor's EN
SENSOR_CTRL     [7:4]   trim          drives the sensor's TRIM
SENSOR_CODE     [9:0]   code          code captured at the last sclk edge, 0 while the
                                      sensor interface is in reset
STATUS          [3:0]   clearing      bit n is 1 while bank n clears its victim state
STATUS          [8]     ack_empty     1 while the stop's acknowledge queue is empty
=============== ======= ============= ================================================

The protocol errors counted are an acknowledge addressed to this stop, a data flit with
no transaction-table entry, a request with a reserved opcode, a snoop that found its
eject buffer full, and an overflow of the acknowledge queue. None occurs while the
environment obeys section 5.

5 Environment rules
===================

The slice's buffers are sized on the following rules, which every other stop and the
array must obey.

1. A stop has at most 4 requests at this home without Accept or Retry.
2. A stop has at most 2 bounced snoops at this home that have not yet been replayed to
   it. The credit returns when the replayed snoop arrives.
3. A stop uses each tid for one transaction at a time at this home. The tid is free
   again after Retry, after the second data flit of a Read, or after Done of a Write.
4. A core sends the two data flits of a Write only after it has received Accept, and
   after Retry it resends only the request.
5. A core bounces a snoop to the line's home when it has a transaction for that line
   outstanding there, with dest = home, bounced = 1 and target = its own stop.
6. A core always takes the acknowledges and read data addressed to it.
7. A stop never injects into a slot tagged by another stop, marks only untagged slots,
   and clears its own tags as in the specification, section 2.2.
8. Every agent on the ring shares one core reset.
9. The LLC array obeys section 3.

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
   With no held request, the lane with priority enters the bank and the other is held
   one cycle. Both are decided, and their acknowledges leave in cycles 7 and 8. With a
   request already held for that bank, the held one enters, the lane with priority is
   held, and the other is retried at once (a dispatch retry, counted in RETRIES).
   Priority alternates between the lanes in every cycle in which both hold a request,
   and the clockwise lane has it first after reset.

Same set
   A request is retried when 16 valid entries of its set are pending, counting the
   request decided in the cycle before and entries that drain their snoop queues.

Bounced snoop against retire
   A bounced snoop whose line has a valid entry, pending or draining, joins the
   entry's queue and is replayed after every earlier bounced snoop of that line. A
   snoop whose line has no valid entry is replayed at once. Either way replays of one
   line leave the bank in the order in which its bounced snoops arrived at the bank. A
   bounced snoop and a request for the same line that reach the bank in the same cycle
   meet in a free order, so the snoop is replayed at once or waits for the new
   transaction.

Buffer slots exhausted
   With all 32 buffer slots of a bank allocated, every request to that bank is retried.
   A Read frees its slot when its second flit is handed to the ring stop, and a Write
   when the array takes its second flit.

Pending table full
   With PT_DEPTH valid entries in a bank, draining ones included, every request to it
   is retried.

Victim-state clear
   Every request to a bank that clears its victim state is retried. Bounced snoops to
   it are replayed at once, because it holds no entry.

Write and read of one register
   The read returns the value before the write (section 4.1).

Two acknowledges in one cycle
   Both leave in one cycle when both acknowledge slots are free, the older on its
   shorter-path ring. Two acknowledges to one core may therefore arrive in either
   order, except that Done always follows the Accept of its Write.

Data eject buffer full
   A data flit for this stop that finds its direction's eject buffer full passes on and
   returns after a lap. The two flits of a Write may therefore arrive in either order,
   and flits of different Writes interleave.

Two directions eject in one cycle
   Requests from both directions are ejected in the same cycle. Snoops and data from
   both directions are merged oldest first, and the order of two that were ejected in
   the same cycle is free.

Reservations between stops
   Each stop marks only untagged slots and has at most one reservation outstanding per
   ring and direction, so two starved stops reserve different slots. A full slot keeps
   its owner's tag. A stop injects only into an empty slot that is untagged or carries
   its own tag.

Unexpected messages
   An acknowledge addressed to this stop is dropped. A data flit with no
   transaction-table entry is dropped. A request with a reserved opcode is retried.
   Each is counted in PROTOCOL_ERRORS. A snoop addressed to this stop is taken as a
   bounced snoop whatever its bounced flag.

LLC requests of several banks
   The order among banks on llc_req is free. Write flits follow their requests' order
   and read flits return to the banks in the order of the Read requests.

7 Resets
========

No port accepts a transfer while the logic behind it is in reset. The behaviour of the
ports during a reset of each domain alone is given in the following table.

=========== =================================================== =============================
Reset       Ports during the reset                              Unaffected
=========== =================================================== =============================
rst_n       ring outputs carry empty untagged slots and ring    AXI port, registers,
            inputs are ignored. llc_req_valid, llc_wr_valid     axi_phase, aclk and sclk
            and llc_rd_ready are 0.
rst_axi_n   awready, wready, arready, bvalid and rvalid are 0.  ring and LLC ports,
            Registers hold their reset values, so the stop is   axi_phase, aclk and sclk
            disabled and passes every slot.
=========== =================================================== =============================

A reset is asserted asynchronously and released through a two-stage synchronizer. The
first rising clk edge after rst_n rises counts as edge 1. The core logic leaves reset at
edge 2, and a slot or LLC transfer present at edge 3 is taken. The AXI port takes a
transfer presented at the third rising aclk edge after rst_axi_n rises. Work in
progress when a reset begins is lost, and the array discards its own with rst_n. The
minimum width of rst_n and the victim-state clear that follows it are given in the
specification, section 6.2.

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
The time budgets are given in the specification, section 12.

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
       cfg_starve_count[7:0]                       STARVE.count
out    lane_cw_valid, lane_cw_req[42:0],           clockwise request lane register (edge 2)
       lane_cw_bank[1:0]                           with its bank index
out    lane_ccw_valid, lane_ccw_req[42:0],         counter-clockwise request lane register
       lane_ccw_bank[1:0]                          (edge 2)
in     ack_lane0_valid, ack_lane0_dest[2:0],       acknowledge lane 0 from the top (edge 6),
       ack_lane0_kind[1:0], ack_lane0_tid[3:0]     the older when both are valid
in     ack_lane1_valid, ack_lane1_dest[2:0],       acknowledge lane 1 from the top (edge 6)
       ack_lane1_kind[1:0], ack_lane1_tid[3:0]
out    ack_queue_empty                             registered, acknowledge queue empty
in     dat_inj_valid, dat_inj_dest[2:0],           read data flit to inject, src = stop_id
       dat_inj_tid[3:0], dat_inj_flit,
       dat_inj_data[255:0]
out    dat_inj_ready                               flit taken
out    dat_ej_valid, dat_ej_src[2:0],              write data flit ejected, both directions
       dat_ej_tid[3:0], dat_ej_flit,               merged
       dat_ej_data[255:0]
in     dat_ej_ready                                flit taken
in     snp_inj_valid, snp_inj[38:0]                replayed snoop, dest = target
out    snp_inj_ready                               snoop taken
out    snp_ej_valid, snp_ej[38:0]                  bounced snoop, both directions merged,
                                                   oldest first
in     snp_ej_ready                                snoop taken
out    evt_protocol_error[1:0]                     protocol errors in this cycle (0 to 2)
out    evt_reservation[1:0]                        reservations marked in this cycle
=====  =========================================== =========================================

8.3 ssp_bank
------------

The bank (parameter PT_DEPTH = 32, instances u_bank0 to u_bank3) has the ports given in
the following table. Bank n receives the requests and snoops whose bank index is n.

=====  =========================================== =========================================
Dir    Ports                                       Use
=====  =========================================== =========================================
in     clk, rst_n                                  clock, synchronized core reset
in     scan_en, scan_mode, scan_in[3:0]            scan
out    scan_out[3:0]                               scan
in     wake                                        opens the root clock gate
in     req_valid, req[42:0]                        request into the input register (edge 3)
out    dec_valid, dec_accept, dec_write,           decision register (edge 5), with the
       dec_src[2:0], dec_tid[3:0], dec_slot[4:0]   buffer slot of an accepted Write
out    done_valid, done_src[2:0], done_tid[3:0]    a Write has retired
in     done_ready                                  Done taken
in     snp_in_valid, snp_in[38:0]                  bounced snoop
out    snp_in_ready                                snoop taken
out    snp_out_valid, snp_out[38:0]                snoop replay
in     snp_out_ready                               replay taken
in     dat_in_valid, dat_in_slot[4:0],             write data flit for a buffer slot
       dat_in_flit, dat_in_data[255:0]
out    dat_in_ready                                flit taken
out    dat_out_valid, dat_out_dest[2:0],           read data flit for the ring
       dat_out_tid[3:0], dat_out_flit,
       dat_out_data[255:0]
in     dat_out_ready                               flit taken
out    llc_req_valid, llc_req[39:0]                LLC request of this bank
in     llc_req_ready                               request taken
out    llc_wr_valid, llc_wr_data[255:0]            LLC write flit of this bank
in     llc_wr_ready                                flit taken
in     llc_rd_valid, llc_rd_data[255:0]            LLC read flit for this bank
out    llc_rd_ready                                flit taken
out    clearing                                    victim-state clear in progress
out    evt_accept, evt_retry, evt_parity_error     one-cycle event pulses
=====  =========================================== =========================================

The top routes each LLC read flit to the bank whose Read is oldest, from a return-order
queue of 16 entries, and sends write flits to the array in the order of the Write
requests that it passed on. It routes write data flits to the bank and slot held in its
transaction table for the flit's source and tid.
