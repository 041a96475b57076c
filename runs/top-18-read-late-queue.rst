=============================================
top-18 Top with the read-late ingress queue
=============================================

The top ran again from synthesis with the ingress queue of finding F9, which
works out its next state for a read and for no read and lets the slice's
late ``in_ready`` select one at the registers (commit 4a4339e, proven equal
to the earlier queue by ``make queue-equiv``). The build folder was empty on
a new machine, so the slice was rebuilt first (run 016, identical to run
014, whole sign-off PASS at commit 6bfed29). The top ran with
``TOP_THREADS=10`` beside the slice's sign-off run. It reached the clock
tree stage only: the timing repair on the built tree printed no progress in
85 minutes and was stopped there. It was slow rather than stalled, at
about 30 s an iteration (see below). Nothing after the tree (hold,
global route, detailed route, ECO, sign-off) was run on this netlist.

RTL checks on the new queue
===========================

``make queue-equiv`` proves the queue equal to the one before it (4,388 of
4,388 matched points and a SAT miter, 121 s), and it fails on a copy with
the read un-negated in ``tail_waiting`` (``make queue-equiv-bad``). Sign-off's
RTL checks at the top on the RTL of commit 4a4339e (``signoff run --only
lock,design,bench,coverage,mutants -j 8``, 1,006 s) all passed:

=========  ==========================================================
Check      Result
=========  ==========================================================
bench      12 of 12; 4.000 keys a cycle uniform and hot, 13-cycle
           miss latency
coverage   3 of 3 items
mutants    28 of 30 caught, 19 of 20 in control (one more equivalent)
=========  ==========================================================

The three survivors all lie in the new queue: ``can_merge`` inverted in
the no-read case of queue 0, bit 1 of the count adder stuck at 0 in queue
6's read case, and ``shifted_at[43]`` inverted in queue 0. They are listed
in the README, and no test for them has been written yet. Commit 2e7a2cd
writes each outcome as a concatenation, since Icarus rejected the named
assignment pattern in the four-state run; ``make queue-equiv`` proves that
text equal as well.

Synthesis and placement
=======================

The stage times and results are given in the following table.

========================  =========  ====================================================
Stage                     time (s)   result
========================  =========  ====================================================
synthesis                 403        112,155 cells, 14,785 um2 (top-17: 86,832 cells,
                                     12,458 um2)
floorplan, grid           19, 180    unchanged die, 649.44 x 324.72 um
placement, first try      stopped    repair_timing began at -2,600.4 ps on 15,224
                                     endpoints, all behind scan_en
placement                 1,130      setup +8.8 ps, hold +0.6 ps (ideal clocks);
                                     111,075 cells, 37.9% of the rows, 8.34% SLVT
========================  =========  ====================================================

In the first try the timing-driven placer's repair had hung the 19,874
loads of ``scan_en`` on one chain of about 60 buffers, each driving about
30 loads and the next buffer, 2.6 ns at SS to the far end:

.. code-block:: text

      2   17.9   51.5   41.4   41.4 v scan_en (in)
     23   33.5   34.3   56.7   98.1 v wire11170/Y (BUFx24_ASAP7_75t_L)
     33   36.5   32.6   41.8  139.9 v load_slew11169/Y (BUFx16f_ASAP7_75t_L)
     ...
     27   39.8   34.2   42.1 2632.4 v load_slew10560/Y (BUFx24_ASAP7_75t_L)
                54.9   14.8 2647.2 v u_slice_3/scan_en (ddu_slice)

repair_timing had printed no progress after 15 minutes, so the run was
stopped. The placement stage now removes those buffers and builds a tree by
location for ``scan_en``, as the slice flow does (1,092 buffers of BUFx4f,
at most 24 loads each, commit 4cc2412). The second placement met timing
with ideal clocks. Its worst path is a test path (``test_mode`` to
``u_slice_7/core_rst_n``, +8.8 ps); the first functional data path runs
from the crossbar's key register to a queue entry (+34.7 ps), and no path
from a slice's ``in_ready`` is among the 25 worst endpoints. In run top-17
those paths set the worst slack at every stage.
The first endpoints of the placed report (SS, ideal clocks):

.. code-block:: text

   Endpoint                                          Required  Actual   Slack
   u_slice_7/core_rst_n (ddu_slice)                    700.95  692.18    8.77
   u_slice_3/core_rst_n (ddu_slice)                    700.95  683.30   17.64
   u_crossbar.g_queue[0].u_queue.g_entry[15]
     .stored_key[41]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   1055.29 1020.54   34.75

The floorplan check (``flow/check_floorplan.py``) passes every item on this
placed top, the ``m_axis_tuser`` pins now on the east edge among them. The
placed top is shown in runs/top-18-place.png (slices in blue, keep-out in
red, top cells in orange, pins in green).

Clock tree
==========

The tree was built as in run top-17. Its figures at SS, on the tree stage's
placement estimates, are given in the following table.

====================================  ==============  ==============
Figure                                top-17          top-18
====================================  ==============  ==============
Balance stages                        6,234           9,312
Top registers' arrival (ps)           715 to 771      737.0 to 806.7
Port registers' arrival (ps)          within 21 ps    775.6 to 806.7
                                      of the mean     (mean 768.1)
Slices' core_clk pins (ps)            not recorded    561.1 to 562.7
Skew, registers and slice leaves      64.2            69.7 (target 40)
====================================  ==============  ==============

Timing repair on the tree stopped the run. With ``scan_en`` and
``test_mode`` low, the worst setup slack was -149.2 ps on 547 endpoints,
at the enable of the input skid buffer's clock gate
(``u_ingress.g_skid[1].u_skid_gate``), whose clock arrives about 150 ps
before its registers. repair_timing printed no progress line in 85
minutes at 10 threads. A stack sample showed it in the timer's arrival and
required-time updates after each move.

A second try started from the same placement in a separate build folder at
4 threads, with the gates' delay stages placed ahead of any repair (510
stages at the clock pins of gates whose enables missed). It began its
repair at -81.8 ps on 2,669 endpoints, worst at a queue entry's key gate
enable, and printed no progress line in the next 25 minutes either. That
order was a trial and is not kept in the flow, which only adds the write
of the tree database ahead of its repair.

Sessions on that second try's tree database (written before the repair)
measured the timer itself:

====================================================  ==========
Timing update on the built tree                       time (s)
====================================================  ==========
full update, 3 threads                                115.4
full update, 1 thread                                 160.3
after one cell resized, 3 threads                     7.8
full update with CRPR off, 4 threads                  24.8
full update with CRPR on again, 4 threads             83.4
full update with ideal clocks, 4 threads              30.1
full update with propagated clocks again, 4 threads   86.9
full update, ideal clocks, no slice models, 4 thr.    23.5
placed database, full update, ideal clocks, 4 thr.    22.7
SS corner alone, full update, 4 threads               51.9
====================================================  ==========

A last session on that database ran the same repair with ``-verbose`` at 8
threads. It printed a line at each iteration and moved the worst slack from
-149.2 to -101.2 ps in 27 iterations, in about 14 minutes. Without
``-verbose`` the repair prints only rarely, so both tries were slow rather
than stalled. Every move costs at least 8 s, and at about 30 s an iteration
a repair of several hundred endpoints takes hours. The propagated tree and its
reconvergence pessimism removal take about two thirds of a full update, but
even with ideal clocks a full update takes 30 s. The placed database takes as long with
ideal clocks, and the tree without the slices' timing models no less, so
neither the tree's buffers nor the models account for that part. The SDC
holds six exceptions only. The cause, and why run top-17 on a similar tree
finished its repair within its 3,020 s tree stage, is not yet known. The
next step is to time the update on this database with the corners, the
ports' input and output budgets and the clock gates' checks taken out one
group at a time. This slow repair is open and comes before any other work on
this top.

Not run
=======

Hold, global route, detailed route, the ECO, the final stage and the
whole sign-off were not reached, so run top-18 gives no routed timing of
the F9 queue. The top's sign-off figures in the README remain those of run
top-17.
