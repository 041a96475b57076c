===================================================
top-24 Top with the merger's five-entry window
===================================================

Uniform new keys at full rate stalled the input after 20,000 to 72,000
cycles on the RTL of commit 4cc0b4f (design review F22). A trace of the
merger's select stage on a 100,000-cycle run with 16-beat batches (seed 1,
a copy of the testbench and RTL outside the repository) listed every cycle
in which fewer than four keys left while results waited. Of 169 such
cycles, 146 were empty TLAST beats in which one queue still held its end
marker at the head, the four keys before it having left in the cycle
before. All of them came after the queues held a backlog; the other 23
fell in the first 1,500 cycles of each run. The marker had been at the
fifth entry of a queue whose last four keys of the batch filled the
merger's four-entry window:

.. code-block:: text

   LOST 111012 keys=0 complete=1 rr=1 | ... q4 a2 d0 f1:m1k0 ...
   LOST 116408 keys=0 complete=1 rr=1 | ... q4 a8 d0 f1:m1k0k0k0k0k0k0k1 ...

Commit 54c10bf gives the merger a five-entry flag window. A marker at the
fifth entry that ends the current batch leaves with the four keys ahead of
it, so the queue gives five entries and ``out_release`` reads 5, which the
slice's credit adder already takes. The slice's RTL is unchanged. The same
trace then showed no empty TLAST beat, and the testbench's sustained runs
(commit 3cd9664) give 4.0000 with no stall for every batch length on seeds
1 to 3. The same commit moves each ``queue_remove`` register to the driver
of its D pin after the timing-driven placement, for the wire that run
top-23 left behind the select logic.

The top runs from synthesis with the flow of commit 54c10bf and the slice
views of run 018 (thread counts pinned as before: 10 up to detailed route,
12 for the ECO rounds).

Stages reached
==============

The figures are given in the following table for each stage that ended in
this run (functional setup at SS from the flow's own report, hold at FF).

==================  ===========  ==========  ==========  ===========================
Stage               Elapsed (s)  Setup (ps)  Hold (ps)   Note
==================  ===========  ==========  ==========  ===========================
synthesis           351                                  141,040 cells (138,869 in top-23)
floorplan, grid     172
placement           1,759        -0.7        -0.2        142,375 cells, 49.45% of rows
tree (cts)          6,170                                top registers 874.0 to 976.5 ps
trunk               675                                  slices' branches, 8 delay stages
hold                832          -63.2       +8.0        29,454 delay cells, 183,702 cells
global route                     -2.0                    0 overflow, 1,798,693 um
==================  ===========  ==========  ==========  ===========================

At placement the repair ended at +0.5 ps on its own terms (from -97.1 ps
on ``u_merger.g_queue[7].available``, 2,567 endpoints), and the report's
worst paths are the crossbar's key nets into ingress queue 2 (-0.7 ps on
four endpoints). The 24 ``queue_remove`` registers were moved to their
drivers, and their worst slack in the report is +327.2 ps, where run
top-23's tree stage read -30.2 ps on one of them. The floorplan check
passes on this placed top.

The hold stage's report reads -63.2 ps functional setup. Its worst paths
are ``m_axis_tready`` into the output register's clock gate and
``u_merger.select_valid`` into ``u_merger.g_queue[7].available``, whose
capture clock arrives at 743.5 ps against 879.1 ps at the launch register,
135.6 ps earlier (28.6 ps of it returned as reconvergence pessimism):

.. code-block:: text

   u_merger.select_valid -> u_merger.g_queue[7].available[4]    -62.5 ps
     clock network delay 879.1 ps at launch, 743.5 ps at capture
     place38153/Y (BUFx16f) 100.3 ps, place34385/Y (BUFx12f) 132.9 ps

The global route's setup repair, with reconvergence pessimism removal off
as before, went from -141.1 ps (``u_slice_3/in_key[0]``, 309 endpoints) to
-2.0 ps on its own terms, where run top-23's ended at -31.0 ps. The route
had 0 overflow (21.3% of the resources used, M2 the fullest at 34.6%).

Where the run stands
====================

At the end of this record the global route's hold repair and database
were being written, and the detailed route, the three ECO rounds, the
final stage and the stream-out were still to run; each stage that ends is
kept by its content stamp in the build folder. The early capture clock of
the merger's ``available`` registers is the first thing to read in the
ECO rounds' paths.
