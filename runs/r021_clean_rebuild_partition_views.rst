===========================================================
r021 Clean Rebuild of the Partitions and Their Timing Views
===========================================================

1 Run
=====

This run started on a new machine with an empty build folder, so every level was built
again from the committed files. The partitions were built side by side at four threads
each, the bank pinned to CPUs 0 to 3 and the ring stop to CPUs 4 to 7, at commit
1169aac. The top was then built on the partitions' new views at fourteen threads on
all fifteen CPUs, at commit 15857fc.

2 Build from an empty folder
============================

The first command, ``make -j2 bank-abstract ring-abstract``, stopped at once for both
partitions:

.. code-block:: text

   make[1]: *** No rule to make target '.../base/2_1_floorplan.sdc', needed by
   '.../base/2_floorplan.sdc'.  Stop.

ORFS writes ``2_1_floorplan.sdc`` with the floorplan database but gives it no rule of
its own. Under a parallel make the jobserver reaches the ORFS make, which then asks for
the file before the floorplan has run. In the earlier sessions the build folder held
the file already, so ``make signoff`` had never been started from an empty folder.
ORFS is now called with ``-j1`` (commit 1169aac).

3 Partitions
============

Both partitions were built through their threshold swap round, their views and their
whole sign-off runs. The following table gives the figures of this run. Both sign-off
runs gave exactly the figures that ``runs/signoff.csv`` holds from r016, and
``signoff run --record`` left the file unchanged.

=============================== ======================== ========================
Figure                          Bank                     Ring stop
=============================== ======================== ========================
detailed route                  2 h 10 min, 10 passes    1 h 15 min, 7 passes
router violations by pass       15,151 ... 29, 29, 1, 1, 0  15,143 ... 6, 6, 0
sign-off verdict                SIGNOFF PASS, 27 passed  SIGNOFF PASS, 26 passed
setup, func, SS                 +12.4 ps                 +25.9 ps
hold, func, FF                  +2.4 ps                  +7.4 ps
power at the workload           27.2 mW                  14.4 mW
sign-off run time (4 threads)   17 min                   18 min
=============================== ======================== ========================

The scan shift checks passed again on the rebuilt partitions:

.. code-block:: text

   SCAN SHIFT PASS ssp_bank: 4 of 4 chains, 0 missing, 6225 flops, 148 lockup latches, 1813 shift cycles, 0 mismatches
   SCAN SHIFT PASS ssp_ring_stop: 8 of 8 chains, 0 missing, 8000 flops, 190 lockup latches, 1256 shift cycles, 0 mismatches

The bank's detailed route held 29 violations through passes 5 and 6 and reached 0 in
pass 9. A copy of its global route was routed at eight threads beside it, to see
whether the thread count decides the end. Its first three passes gave the same counts
(15,151, 2,695 and 2,309), and it was stopped when the four-thread route ended. A
global placement of the bank at eight threads gave the same database as at four
threads, while its global route stage did not (the database hashes differ). The flow
therefore keeps four threads for both partitions.

4 Partition timing views
========================

The flat timing check of r020 read setup -107.1 ps across the levels where the top
alone read -7.9 ps. Four faults of the partitions' Liberty views were found, each by
timing a block through its view and through its netlist.

a. Input slew. ``write_timing_model`` gives an input's setup and hold as one number,
   and a combinational arc as a table of the output load alone, at the input slew that
   the constraints set. The views were written with an ideal input edge, while the top
   drove the banks' ``llc_rd_data`` pins with slews up to about 240 ps. Each corner's
   view is now merged from models written at input slews of 0, 40, 80, 160 and 320 ps
   (``flow/scripts/view_tables.py``), so that constraints and combinational arcs are
   tables of the input's slew. Each data input carries ``max_transition`` 320 ps, the
   end of the tables.
b. Output load. The copy of the constraints from which the views are written kept
   ``set_load 10 [all_outputs]``, and the model added those 10 fF to its own load
   index. On the bank's ``snp_out[0]`` the view gave 247.1 ps at 1.44 fF, against
   235.6 ps for the latest arrival of the bank alone.
c. Derates. The model leaves the level's 5% derates out, while the top applies its own
   derates to the view's arcs only. Each input's setup and hold now take the change of
   the input's slack that the derates make, with the input delay at the clock edge.
   On the bank at the slow corner this adds 18 to 36 ps to the setup constraints. The
   input budgets count from a register's clock arrival, which the derates move as well.
   The first version of the offsets included that move (32.6 ps on ``dat_in_data[0]``
   instead of 18.2 ps) and was replaced before the top was built.
d. Earliest arrival. The model's clock-to-output arc is the latest arrival, and one
   Liberty table serves both checks. The fast view serves hold, so its clock-to-output
   arcs now take the earliest arrival from the registers at each load of the table,
   without derates (``snp_out[0]``: 223.6 ps against 224.0 ps for the bank alone). The
   slow and typical views keep the latest arrival. The combinational arc of the bank
   (``rst_n`` to ``dat_in_ready``) keeps the latest delay in all views.

e. Clock pin slew. The models took the partition's clock pin at an ideal edge. On
   the routed bank alone, the setup slack of ``wake`` into the root clock gate falls
   by 16.6 ps when the clock edge at the pin slows from 0 to 80 ps, because the clock
   gate's setup time grows with its clock slew. After the top of section 5 had been
   built, the views were extended (commit b4b5140): the models are written at clock
   pin slews of 0, 40, 80 and 160 ps as well, setup and hold become tables of both
   slews, and the clock-to-output arcs tables of the clock slew and the load. Each
   clock pin carries ``max_transition`` 160 ps. On the small block below, with clock
   slews of 30 and 90 ps, the views agreed with the netlist within 1.2 ps on the
   optimistic side, and up to 5.4 ps on the pessimistic side between table points.
   The bank's fast view took 3 min 46 s to write.

The merged views were compared with the netlist of a small block (an input through a
buffer into a flop, a flop to an output, and two combinational arcs), inside a wrapper
with 5% derates and input slews of 20, 100 and 250 ps. The setup and hold of the data
input and of the combinational arc agreed within 0.33 ps, and the fast view's
clock-to-output hold agreed exactly. The single model written at 0 ps differed by
53.9 ps at 250 ps.

A top built on the early views (the partitions' clock tree databases) with fault (a)
alone fixed was placed and globally routed as a trial (``build/top_trial``). The flat
check on it no longer listed the ``llc_rd_data`` paths. Its worst flat paths, into the
banks' root clock gates and out of bank 3's ``snp_out``, still read 30 to 46 ps worse
than the top alone. The early views and the flat check estimate the partitions'
parasitics in different ways, so the trial could not tell how much of that gap the
views made. Timing the routed bank's ``snp_out[0]`` through its view and through its
netlist found faults (b) to (d).

5 Top on the new views
======================

The top was synthesized, placed and globally routed again on the partitions' views of
section 4. Its global route ended at an overflow of 15 before the repairs (16 in r019).
The repairs that follow it inserted 1,707 buffers on 1,172 nets for slew, repaired
setup to -27.8 ps on 7 endpoints against their 40 ps margin, and left hold at
+11.2 ps. The flow's global route estimate then read the following:

.. code-block:: text

   u_data_route.bank_in_data[772]$_DFFE_PP_/D   1726.74  1759.36  -32.62 (VIOLATED)
   u_ring_stop/dat_ej_cw_ready (ssp_ring_stop)  1336.97  1363.57  -26.60 (VIOLATED)
   u_ring_stop/dat_ej_ccw_ready (ssp_ring_stop) 1306.61  1325.12  -18.52 (VIOLATED)

The flat check was run on this global route database with the partitions' signed-off
databases (``make flat-timing``, the top's parasitics estimated from its placement):

.. code-block:: text

   setup at the slow corner: flat WNS 7.3 ps, TNS 0.0 ps; top alone WNS 6.4 ps, TNS 0.0 ps
   FLAT TIMING PASS: setup at slow WNS 7.3 ps, TNS 0.0 ps
   hold at the fast corner: flat WNS 2.4 ps, TNS 0.0 ps; top alone WNS 10.9 ps, TNS 0.0 ps
   FLAT TIMING PASS: hold at fast WNS 2.4 ps, TNS 0.0 ps

The following table compares the flat check across the last runs. The figures of
r019 and r020 are those of the routed top with the earlier views.

========================== ============== ============== ==============================
Figure                     r019, routed   r020, routed   r021, global route
========================== ============== ============== ==============================
flat setup, slow           -111.5 ps      -107.1 ps      +7.3 ps
flat hold, fast            +0.1 ps        -2.1 ps        +2.4 ps (inside the bank)
========================== ============== ============== ==============================

The worst flat setup paths now run from the ring stop's lane registers through the
banks' ``wake`` inputs into their root clock gates. There the top alone still reads
34 to 41 ps more than the flat design (+41.3 against +7.3 ps). The views take the
partition's clock pin at an ideal edge, while the top drives it with a slew, and the
root clock gate is the first cell behind that pin. On the bank alone this accounts for
16.6 ps (fault e of section 4, which this top does not include). Bank 3's ``snp_out``
hold paths now read 4 ps lower at the top alone than in the flat design (+11.6 against +15.5 ps), where r020 read them 13 to 18 ps higher.

The detailed route of this top ended at 0 violations after 8 passes (27,490, 6,850,
5,920, 339, 39, 2, 2, 0) in 38 min 50 s at fourteen threads, with a peak of 35.3 GB.
The final stage merged the partitions' GDS. The sign-off command was run on this routed
database (variant base) with the slack, electrical, clocks and routing groups only
(``-D variant=base``, eleven threads, separate output folder):

.. code-block:: text

   fail setup/func/SS: -0.11848 ns (at least 0), u_data_route.lookup_tid[3]$_DFFE_PP_/QN
   to u_ring_stop/dat_ej_cw_ready; 41 of 14431 endpoints miss, by 0.8632 ns in all
   fail hold/func/FF: -0.00281 ns (at least 0), u_data_route.head_data[282]$_DFFE_PP_/QN
   to u_data_route.bank_in_data[26]$_DFFE_PP_/D; 2 of 14456 endpoints miss
   fail slew/func/SS: 152 pins over; worst _36289_/A1 0.5171 ns (at most 0.32)
   PASS  routing      6 of 6 items passed

The flat check on the routed top read setup -109.6 ps and hold -2.8 ps, with the top
alone at -118.5 ps and -2.8 ps on the same paths. The views and the flat design now
agree within 9 ps, and the top alone is the more pessimistic of the two, where r020
differed by 99 ps the other way. The misses are the top's own. The worst setup paths
run from the top's ``lookup_tid`` registers into the ring stop's ``dat_ej_cw_ready``
input, which the flow's global route estimate read at -26.6 ps. That gap between the
estimate and the extraction on this path was not traced in this run. The routed base of
r019 read -32.6 ps and 258 slew pins before its repair round.

6 CI
====

A dry run of ``.ci/run`` on a clean clone of commit 15857fc with an empty HOME passed
12 of 12 checks in 9 min 56 s, pinned to twelve CPUs while the top's global route ran.
A second dry run on commit 80591cd, pinned to six CPUs beside the top's detailed route,
passed 12 of 12 in 13 min 14 s.

7 Not run
=========

The top's post-route repair round, threshold swaps, whole sign-off run, the hand-off views and the project checks other
than flat timing were not run on this layout. The top must be built again from
synthesis on the views with fault (e) corrected. The top's own Liberty view (``make top-abstract``) is written by the same
script; it sets one clock on every input for the derate offsets, which serves the
top's related clocks, and it was not written in this run.
