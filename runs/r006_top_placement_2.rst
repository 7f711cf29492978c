=====================================================
r006 Top Placement with the Partitions' Own Abstracts
=====================================================

1 Run
=====

The bank was placed a third time at its new outline (103.68 x 112.32 um), and the ring
stop at 84.67 x 120.96 um, both routing on M1 to M5 (``make bank-place``,
``make ring-place``). Each then had a stock clock tree built without timing repair
(``make bank-cts ring-cts SKIP_CTS_REPAIR_TIMING=1``), and its abstract was written
from that stage one corner a session (``make bank-abstract ring-abstract
ABSTRACT_STAGE=4_cts``). The top was synthesized against these views, floorplanned
by the top scripts, placed (``make top-place``, 8 threads), timed
(``make top-report``) and globally routed with two congestion rounds
(``make top-congestion``).

2 Partition figures
===================

The following lines are from the placed reports of both partitions.

.. code-block:: text

   ssp_bank:      cells 32370, area 4736.3 um2, scan flops 6225, clock gates 39
                  SLVT 7.2% of cells
                  worst slack max -32.3   tns max -147.3   worst slack min -0.1
                  llc_wr_data[146] (output)   190.0  222.3  -32.3 (VIOLATED)
   ssp_ring_stop: cells 32948, area 5001.2 um2, scan flops 7741, clock gates 57
                  SLVT 6.7% of cells
                  worst slack max -27.1   tns max -82.0    worst slack min -0.4
                  lane_ccw_req[15] (output)   190.0  217.1  -27.1 (VIOLATED)

The floorplan rule check passed on both (``make bank-check``, ``make ring-check``).
The stock trees put the registers 337 ps (bank) and 372 ps (ring stop) behind the
partition's clock pin at the slow corner, which the abstracts carry as their clock
tree delay.

3 Top figures
=============

The following table gives the top's figures.

===================================== =============================================
Figure                                Value
===================================== =============================================
Die                                   355.32 x 237.06 um
Top cells after synthesis             23,165 (6 blocks included)
Setup WNS, TNS (SS, ideal top clock)  +10.5 ps, 0
Worst setup paths                     axi_phase +10.5 ps, u_bank1/wake +44.2 ps
Hold WNS (FF, before repair)          -77.1 ps
Global route overflow                 33,814 (M6 15,239, M4 8,426, M2 5,463)
M6 use over banks 0 and 1             27% and 26% of the tracks
===================================== =============================================

The abstracts written at placement stage, before any clock tree, gave each partition
a clock tree delay of about 5 ns, from the root gate's unbuffered nets, and put the
top at -4.6 ns. They were replaced by the abstracts above.

4 Diagnosis
===========

With the ring stop kept below M6, the overflow fell from 251,857 (r004) to 33,814 and
is now spread over M2, M4 and M6 around the centre column instead of piling up over
the ring stop. It is not yet zero. The hold misses come from the ideal top clock
against the partitions' own insertion delay, which the top's tree is to balance. The
picture is committed as the README's layout picture.

5 Next
======

The remaining overflow is the next floorplan work (wider top columns or a second
horizontal layer for the 256-bit data and LLC buses, and pin spreading on the ring
stop's north and south edges), together with the top's clock tree balanced against
the partitions' 337 and 372 ps.
