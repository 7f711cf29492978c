==================================
r002 Sustained Workload Throughput
==================================

1 Run
=====

The bench's sustained workload (``+test=workload``) was run on the first complete RTL,
through ``signoff run signoff/ssp_top.toml --only bench`` and in a local Verilator build
with counters at the data ports of the top.

2 Before
========

The bench printed the following lines.

.. code-block:: text

   FIGURE req_per_cycle 0.7723
   FIGURE flit_in_per_cycle 0.7460
   FIGURE flit_out_per_cycle 0.8000
   NOTE second read flit on the ring 154 cycles after the array returned it, on average
   NOTE 2616 data flits for this stop found the eject buffer full and went round again

3 Diagnosis
===========

The ring stop merges both data eject buffers into one stream of one flit a cycle, and
the top routes that stream to the banks through one register. A bank's line buffer
has one write port. While it was writing read data from the array, its write-data
ready was low and the flit at the head of the eject stream waited, whichever bank the
flits behind it were for. The eject stream stalled in about 25% of the cycles in which
it held a flit, which matches the share of array read data that one bank receives in
pairs of flits. Flits that found the eject buffers full went round the ring again and
took slots that read data needed, so read data waited in the banks and the cores ran
out of transaction identifiers.

4 Fix
=====

The bank's line buffer now takes core write-data flits into a two-place queue and
writes them when array read data does not hold the port. The ready to the top is low
only while that queue is full.

5 After
=======

The following lines are from the same run after the fix.

.. code-block:: text

   FIGURE req_per_cycle 0.9187
   FIGURE flit_in_per_cycle 0.9253
   FIGURE flit_out_per_cycle 0.9293
   FIGURE ack_latency_max 8

The rates are still short of the 0.99 goals. The data eject and inject streams run at
full use, and the remaining stalls (about 5% at each end) come from bank write-port
conflicts and busy data slots. A second change, a data inject ready that followed the
direction of the pushed flit, gave no measurable gain and put a path from the top
through the ring stop back to the top into one cycle, so it was withdrawn. The goals
are listed as open.
