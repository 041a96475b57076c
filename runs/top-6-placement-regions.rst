=============================================
top-6 Placement regions for the top's units
=============================================

The top-5 route estimate overflowed by 71,441. The top has horizontal
wiring only in the 28.8 um spine and the south row's wide gap, because the
slices take M1 to M6 and M7 runs vertically. In top-4 the output queues of
the first two columns were placed at x 360 to 400 um and the merger at
x 578 um. Each output queue sends four lanes of 57 bits to the merger and
takes 16 select and 3 removal wires back, about 250 wires a queue, so four
queues put about 1,000 wires on the east half of the spine, on top of the
slices' own buses. The ingress queues of the last two columns sat at
x 300 um, west of their slices' input pins.

This run tried two changes, judged at the global route estimate
(``make top-route-estimate``, 4 threads, three rounds against congestion):

* ``flow/ddu_top/route_layers.tcl`` sets the routing layers and the global
  router's capacities for the placer and the router alike: M2 0.45, M3 0.25,
  M4 to M7 0.15 (was 0.25 on every layer, in the router only).
* A placement script of this run, since withdrawn, grouped every cell into a unit (registers by
  name, the unnamed logic by the vote of its neighbours) and drew one
  placement region (``dbRegion`` and ``dbGroup``) for each unit, for both
  global placements: the output
  queues and merger in the east part of the spine (60% filled), the input
  side with the ingress queues of the first two columns in the west part,
  and the ingress queues of the last two columns in the south gap. The
  regions were removed before repair and legalization.

The placer's own lines show a fault of the tool. It subtracts the fixed
cells of the whole core (1,623 um\ :sup:`2` of taps) from every region's
area before it checks the region's utilization, whatever the region's box:

.. code-block:: text

   [INFO GPL-0015] Region area:                  3521.600 um^2
   [INFO GPL-0017] Fixed instances area:         1622.754 um^2
   [ERROR GPL-0301] Utilization 123.726 % exceeds 100%.

With four regions the first attempt stopped there. With three larger ones
it ran, but warned that the target density was too low
(``GPL-0302``) and packed each region above the 0.65 target.

Overflow is the router's total after three rounds. The same placement of
the top-4 netlist was routed with the new capacities first, then the top-4 netlist was placed again with the regions. The
current RTL (commit ffda329, 15,537 flops) was placed with the regions as
well. The router's totals are compared in the following table.

==================================  ==============  ==============  ==============  ==============  ==============
Figure                              top-5           top-4 place,    top-4 netlist,  current RTL,    current RTL,
                                                    new layers      with regions    with regions    no regions
==================================  ==============  ==============  ==============  ==============  ==============
Placed setup WNS (ps)               -16.4           -16.4           -103.6          -11.8           -51.7
Placed setup TNS (ns)               -0.34           -0.34           -45.0           -0.02           -9.43
Overflow, global placement          not run         not run         not run         361,615         68,072
Overflow, legal placement           71,441          81,268          450,017         356,304         77,695
Route estimate setup WNS (ps)       -307.9          -188.7          -479.7          -299.5          -148.7
Overflow located in the spine       not counted     5,244           10,863          10,254          5,415
==================================  ==============  ==============  ==============  ==============  ==============

The overflow at global placement is the same estimate run on the database
written after global placement, before repair. The two runs on the current
RTL share one floorplan and the slice's own views (run top-7). The first
three columns were timed without a slice Liberty, the last two with it.

The regions made routing much worse. Demand rose from 1.69 to 2.6 million
gcell tracks on the old netlist. The ingress queues in the south gap pull
the four-lane write data 300 um east and then send their slices' input
buses another 50 to 250 um, and the east region, 380 um long, still leaves
most output queues far from the merger, so the spine overflow at x 350 to
500 um doubled. On the old netlist the write into the gap's queues also
became the worst placed path (``u_beat_merge.merged_key[7]`` to
``u_crossbar.g_queue[6]``, -103.6 ps). On the current RTL, whose write is
registered once more, the worst route estimate path is the shared write
register to a queue in the gap:

.. code-block:: text

   u_crossbar.write_key[19] -> u_crossbar.g_queue[2].u_queue.g_entry[1].stored_key[49]/D   -299.5 ps

The layer capacities alone did not help either (81,268 against 71,441 on
one placement). Neither change is an answer to the spine's capacity. The
east-west demand of the output side (eight queues of about 250 wires into
one merger, and eight slice buses of about 62 wires) exceeds what about
1,100 to 1,500 horizontal tracks in 28.8 um can carry, wherever the queues
are placed in the spine. The regions were taken out of the flow again, and
the layer capacities stay, since the placement without regions (top-7) was
made with them.

Not checked: the regions with the tool's area fault worked round (taps
unfixed during global placement), and any region shape other than the one
drawn here.
