=============================================
top-15 Whole flow again with the pin fix, and the global route's overflow
=============================================

The build folder was empty on a new machine, so both levels ran again from
synthesis with the committed scripts: the slice with
``make slice-views slice-gds SLICE_THREADS=8`` and the top with
``make top-gds TOP_THREADS=14`` from commit 2935b56, whose floorplan keeps
the west and east pins off the grid's strap bands (commit 85afdfc).

Slice and CI
============

The slice ran from synthesis to its GDS and views in 23 minutes and gave
the figures of run 012 again. Its whole sign-off run (``signoff run
signoff/ddu_slice.toml -j 4 --record``, 1,933 s, the top's placement
running beside it) passed all 27 checks; ``runs/signoff.csv`` was
unchanged. A CI run of commit 2935b56 in a clean worktree with an empty
HOME (``.ci/run``) passed in 9 min 20 s.

Top, synthesis to hold
======================

========================  =========  ==================================================
Stage                     time (s)   result
========================  =========  ==================================================
synthesis                 180        87,643 cells (as in runs top-8 and top-14)
floorplan, grid           12, 151    595 pins, none on a strap band
placement                 905        the slice's sign-off run beside it
clock tree                2,774      529 gates to ICGx3, 2,811 balance stages, 246 gate
                                     enable stages, 15,960 hold buffers
trunk                     268        22 repeaters, 3 balance stages
hold                      359        6,454 endpoints, 7,066 HB4xp67; hold +9.59 ps
                                     (placement estimates)
========================  =========  ==================================================

Global route, first run
=======================

The stage's first route converged after 15 of its 30 extra iterations
(overflow 0, 15.16% used; functional setup after it as in run top-14).
Repair then added buffers and, in two hold rounds, 1,830 and 103 delay
cells (1,791 and 111 endpoints below 10 ps), and the repaired netlist was
routed again in full. That route ran out of its 30 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             2331632        583304           25.02%             3 /  0 / 75
   M5             2145147        125067            5.83%             2 /  0 /  7
   M6             1423701        292179           20.52%             1 /  0 / 265
   Total         11617679       1783872           15.35%             6 /  0 / 347
   [ERROR GRT-0116] Global routing finished with congestion.
   elapsed 3338.44 s

The congestion report names three gcells, all in the spine above slice 2
(x = 495.9 to 496.5 um, y = 155.6 to 168.7 um), each one track over
(capacity 20 to 22, usage 21 to 23), among the output queues' gated
clock nets and the merger's fetched data. The spine is the only way for
east-west wires past the slices (M2, M4 and M6 run horizontally and the
slices block M1 to M6), and the stage wrote no database, so its 56
minutes were lost. In run top-14, without the pin fix, the same route
converged; the pins moved by the fix changed the placement.

Global route, second run
========================

Two runs of the stage started side by side from the same ``hold.odb``
(8 and 6 threads): A with 100 extra iterations for the route after
repair, B with the same and 5% instead of 15% held back on M4 to M7 for
that route, since the overflow lay on the spine's horizontal layers,
which carry no cell pins above M3 (their 0.15 holds back capacity that
the straps, counted as obstructions, do not use). Both gave the first
route of the first run again (overflow 0 after 15 extra iterations,
functional setup before repair as before). B's route after repair
converged in 3 extra iterations and 77 s:

.. code-block:: text

   M4             2574643        592594           23.02%             0 /  0 /  0
   M6             1613506        290353           18.00%             0 /  0 /  0
   Total         12473979       1731129           13.88%             0 /  0 /  0
   elapsed 2654.71 s

A was still at its 28th of 100 extra iterations when B finished and was
stopped; it wrote no database. B's setting is the stage's now (commit
69a47b8), and its ``grt.odb`` went on to the detailed route.

The stage report (``make top-report-grt TOP_THREADS=2``, one corner a
session, global-route parasitics):

.. code-block:: text

   functional_wns_ps -75.7        functional_tns_ps -201.3       (SS)
   hold_wns_ps       -10.8        hold_failing 5                 (FF)
   clock_mean_ps     761.5        slice_clock_ps 535.9 to 544.9  clock_slew_ps 68.0
   cells 119677   buffers 39833   row_use_pct 39.30   slvt_pct 4.59   overflow 0

The worst functional path is a test output: ``u_slice_3/scan_out[0]`` to
the ``scan_out[12]`` port on the south edge, 325 ps in one wire behind a
BUFx12f (-75.7 ps against the 40% output budget). Next come the clock
gate enables fed by ``m_axis_tready`` (-42.5 ps), whose input path
carries two HB4xp67 hold cells that repair put there for the input's
minimum delay. The hold misses are five ``u_beat_merge.merged_count``
inputs from the ingress skid registers (-10.8 ps). Both are for the ECO.

Detailed route
==============

``make top-route TOP_THREADS=13`` on B's global route (with ``-o`` for
``grt.odb``, which the new stage script would otherwise have rebuilt),
while the global route's stage report ran beside it at 2 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48996.   (iteration 0, 10 min)
   [INFO DRT-0199]   Number of violations = 13376.
   [INFO DRT-0199]   Number of violations = 10794.
   [INFO DRT-0199]   Number of violations = 852.
   [INFO DRT-0199]   Number of violations = 53.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   elapsed 2330.82 s, max resident 12174280 kB

No marker is left: the 14 M6 markers of run top-14 at the west pins are
gone with the pins kept off the strap bands.

.. image:: top-15-route.png

The picture is ``route.odb`` written to DEF and drawn by
``flow/ddu_top/picture.py --width 900`` with the kit's cell LEFs and the
slice's LEF, then reduced to 64 colours: slices in blue, the monitor
keep-out in red, top cells in the spine and the south gap, pins in green.

The stage report
(``make top-report-route TOP_THREADS=2``, extracted parasitics):

.. code-block:: text

   functional_wns_ps -59.1        functional_tns_ps -2646.6      (SS)
   hold_wns_ps       -27.7        hold_failing 77                (FF)
   clock_mean_ps     770.6        slice_clock_ps 545.8 to 562.2  clock_slew_ps 66.7
   router_markers    0

   u_merger.g_fetch[7].fetch_base[2]$_DFF_P_/QN                 869.6
   _117001_/Y (AO21x1, 15.0 fF, 193 ps slew)                    1136.2
   place17102/Y (BUFx6f, 23 loads) .. place17100/Y (BUFx2)      1539.9
   _132364_/Y (OR4x1, 154 ps slew)                              1716.4
   u_merger.m_axis_tdata[113]$_DFF_P_/D                         1820.2

The worst functional paths are again the merger's fetch select through a
three-stage fanout tree to the output data registers; the worst hold
path is again ``u_beat_merge.merged_count`` from the ingress skid
registers. The functional WNS is -59.1 ps routed against -75.7 ps at
global route, where the slice 3 scan output was the worst path.

ECO
===

Run 1 (``make top-eco TOP_THREADS=13``, commit 2935b56) repaired in its
two-corner session on the routed parasitics, the new cells' nets without
wires:

.. code-block:: text

   worst slack max -528.18     worst slack min -27.73
   eco: 27 nets buffered for slew
   [INFO RSZ-0094] Found 606 endpoints with setup violations.
       final | 0 | 190 | 2 | 0 | 12 | +0.0% | 15.428 | ...   (setup, functional case, 15 ps margin)
   eco: 261 delay cells in chains
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
       final | 0 | 1 | 0 | +0.0% | 5.005 | 0.000 |          (hold)
   eco: wires of 746 nets destroyed

Its detailed route stopped two minutes into its first iteration, after
four minutes of pin access:

.. code-block:: text

   [ERROR DRT-1231] Pin g_output_queue\[1\].u_output_queue.g_entry\[5\].stored_data\[14\]$_DFF_P_/SE does not have access point
   elapsed 966.96 s

The register was not touched by the ECO; the cells placed beside it took
its pin's access points while its net kept its wires. ``eco.tcl`` now
catches DRT-1231, destroys the wires of the named pin's net and routes
again, at most eight times (commit fce5853). Before the run, the loop's
capture and parsing were tried in an OpenROAD session on a DRT-1231 error
raised with ``utl::error`` and the logged pin name.

Run 2 (``make top-eco TOP_THREADS=14``, commit fce5853) made the same
repairs and stopped at the same pin; the loop destroyed that net's wires
and the second attempt stopped at another untouched register's SE pin
after its pin access and two minutes of routing (about 6.5 minutes an
attempt):

.. code-block:: text

   eco: route attempt 1 stopped at g_output_queue\[1\].u_output_queue.g_entry\[5\].stored_data\[14\]$_DFF_P_/SE (DRT-1231); wires of net22812 destroyed
   eco: route attempt 2 stopped at u_merger.g_skid\[1\].stored_beat\[27\]$_DFF_P_/SE (DRT-1231); wires of net22900 destroyed

A pin at a time would take an attempt for each such cell, so the run was
stopped in its third attempt. ``eco.tcl`` now also destroys the wires of
every net of each cell that lies within 1 um of a new or moved cell in its
row, before the route; the retry loop stays behind it (commit 402ef3f).
The neighbour step was tried on the routed database with three cells
marked as changed (30 nets, 1 s).

Run 3 (``make top-eco TOP_THREADS=14``, commit 402ef3f) made the same
repairs and destroyed the wires of 2,749 nets beside the 459 new or moved
cells, and its route stopped again at the first run's pin, whose register
is not within 1 um of a changed cell in its row:

.. code-block:: text

   eco: 459 new or moved cells; wires of 2749 nets beside them destroyed
   eco: route attempt 1 stopped at g_output_queue\[1\].u_output_queue.g_entry\[5\].stored_data\[14\]$_DFF_P_/SE (DRT-1231); wires of net22812 destroyed

The retry loop then destroyed that net's wires, and the second attempt
did not stop at the pin of run 2's second stop (a cell that the neighbour
step may have covered; not checked) and went through its first
iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28034.   (iteration 0)

The run was stopped in its second iteration to land the work, so the top
has no ``eco.odb``. Commit 847059f had made ``eco.tcl`` route every
signal net again from its guides instead (the remedy that ``signoff help
closing`` gives for DRT-1231 in an ECO); since run 3 got through, the
next commit puts the stage back to the neighbour step with the retry loop, and the full
reroute stays the fallback if the ECO's route does not converge. The next
run starts from this run's ``route.odb`` with ``make top-gds -o
build/ddu_top/grt.odb``, or from synthesis on an empty build folder.

Run 4 (``make top-gds -o build/ddu_top/grt.odb TOP_THREADS=14``, commit
694569b, on the same ``route.odb``) made the same repairs and the same
neighbour step. Its route stopped twice at untouched registers' pins and
went on after each retry; the third attempt ran to the router's end, but
with 9,490 markers that no iteration changed from the fourth to the 64th
(each of those took under a second), 55 minutes for the stage:

.. code-block:: text

   eco: route attempt 1 stopped at g_output_queue\[1\].u_output_queue.g_entry\[5\].stored_data\[14\]$_DFF_P_/SE (DRT-1231); wires of net22812 destroyed
   eco: route attempt 2 stopped at g_output_queue\[6\].u_output_queue.g_entry\[2\].stored_data\[6\]$_DFF_P_/D (DRT-1231); wires of net21301 destroyed
   [INFO DRT-0199]   Number of violations = 9490.   (iterations 4 to 64)

The markers (4,112 shorts, 3,544 end-of-line keep-outs, 832 spacing, 460
end-of-line spacing, 388 cut spacing, 93 rechecks, 60 cut shorts, 1
corner spacing) lie in the spine rows, where the ECO's cells are. The
stage wrote ``eco.odb`` all the same, since ``detailed_route`` ends
without an error whatever it leaves; that database was not used. The
stage now counts the markers in its report and stops, keeping the
database as ``eco_markers.odb``, when there are any (the count was tried on
this run's report, 9,490, and on the route stage's, 0).

Run 5 was started beside run 4 with the full reroute of commit 847059f
(``eco.tcl`` of that commit, in its own build folder on the same
``route.odb``, 14 threads), and was held stopped (SIGSTOP) at the start of
its route while run 4 routed, so that the two never routed at once. It
made the same repairs, destroyed the wires of the 746 changed nets and
then of the other 119,735 signal nets, and routed every net from its
guides:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49705.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 9)
   [INFO ANT-0002] Found 0 net violations.
   elapsed 3816.13 s, max resident 17586108 kB   (17 minutes of it held stopped)

Its ``eco.odb`` and ``eco.spef`` are the top's ECO stage; the committed
``eco.tcl`` is that script with the marker count added after the route
(it counts 0 in run 5's report).

Figures
=======

========================  =============  ==================================================
Item                      run top-15     run top-14
========================  =============  ==================================================
global route overflow     0 (second run) 0
functional WNS, routed    -59.1 ps       -85.6 ps
functional TNS, routed    -2.65 ns       -6.55 ns
hold WNS at FF, routed    -27.7 ps (77)  -20.8 ps (210)
router markers            0              14
cells after route         119,677        119,289
SLVT share                4.59%          4.81%
========================  =============  ==================================================
