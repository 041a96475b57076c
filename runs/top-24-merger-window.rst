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
global route        10,247       -2.0                    0 overflow, 1,798,693 um
detailed route      4,865        -365.9      -64.3       0 violations, 193,802 cells
first ECO round                  -72.6                   stopped in its route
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

Detailed route and the first ECO round
======================================

The detailed route took 4,865 s at 10 threads and ended with 0 violations
and 0 antenna violations. The flow's route report (``make
top-report-route`` with the flow of commit 54c10bf, one corner a
session) read:

======================================  ==========================================
Figure                                  Route stage
======================================  ==========================================
functional setup at SS                  -365.9 ps (TNS -101,480.9 ps)
hold at FF                              -64.3 ps, 450 endpoints failing
top registers' clock at SS              777.1 to 1,052.7 ps (hold stage: 874.0
                                        to 976.5 ps on estimates)
cells, rows used                        193,802, 62.97%
======================================  ==========================================

The worst path runs from ``u_merger.select_bank[9]`` into
``u_merger.g_skid[1].stored_beat[105]`` and carries three HB4xp67 delay
cells (79.0, 193.2 and 133.0 ps); the capture clock passes
``clock_balance46403``, 230.6 ps, whose input reads 552 ps of slew:

.. code-block:: text

   clkbuf_3_7_1_clock_feed_1_net40055/Y (BUFx12) -> 28 clock_balance inputs
     100 to 165 um away, 57.6 fF, about 330 um of M4/M5
   clock_balance46403/A slew at SS:   317.1 ps placement estimates (hold stage)
                                      627.1 ps global route estimates
                                      552.5 ps routed

The branch balance had raised late gates' clock pins onto that builder net
and put their delay stages at the gates (design review F15), so the first
stage of each chain hung on the far end of a long net. Its slew stayed
under the 320 ps limit on placement estimates, so no stage mended it. The
global route's estimates then put the registers behind those gates about
135 ps later than the hold stage had (``u_merger.g_skid[1]`` at 1,024.6 ps
against 889.6 ps), and its hold repair added 9,784 delay cells for 6,092
endpoints, up to -108.6 ps (the stage took 10,247 s). Per group, the routed
clock put the merger 105 ps later and the ingress registers 64 ps earlier
than the hold stage's estimates.

The first ECO round (12 threads) read -775.9 ps setup and -64.3 ps hold on
the extracted wires, put 96 buffers on routed wires that missed slew, 27
clock pins of that net behind repeaters among them, and its setup repair
went from -399.5 to -72.6 ps on its own terms with the delay cells still
in the paths (the round does not remove buffers). The round was stopped
in its detailed route: the fault lies in the tree, and the rounds cannot
take out the global route's delay cells.

Where the run ended
===================

Commit 544be74 mends the tree stage (``flow/ddu_top/clock_repeat.tcl``):
every clock pin over 80 ps at SS on placement estimates gets BUFx12f
repeaters from its driver, one chain for each 60 um square of such pins,
and the branches are balanced again. On this run's tree database the step
put 112 repeaters on 29 nets, left no clock pin over 80 ps, and brought
the top registers' spread on estimates from 102.5 to 77.3 ps (script
outside the repository, read on ``cts_tree.odb``). The top runs again from
the tree stage as run top-24's successor; this run's databases from the
tree on are replaced by it.
