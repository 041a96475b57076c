=============================================
top-5 Global route estimate of the top
=============================================

This run routed the top-4 database globally with ``make top-route-estimate``
(``flow/ddu_top/route_estimate.tcl``, 4 threads, M2 to M7, adjustment 0.25,
three rounds against congestion, 134 s of routing). Nothing was saved. The
slices were the abstract of the slice's floorplan, which blocks M1 to M6 over
each slice, and no slice Liberty existed.

The router's final report is given below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1353480        442226           32.67%             7 /  1 / 35222
   M3             1652052        427028           25.85%             1 /  5 / 5149
   M4             1312468        410904           31.31%             6 /  0 / 22640
   M5             1195797        154618           12.93%             1 /  5 / 715
   M6              785300        220738           28.11%             4 /  0 / 7681
   M7              807821         34355            4.25%             0 /  3 / 34
   Total          7106918       1689869           23.78%            19 / 14 / 71441

The overflow is horizontal and lies where the top has no horizontal layer.
The slices take M1 to M6, so east-west wires of the top run only in the
28.8 um spine and the south row's wide gap. Of the overflow that the
congestion file locates, about a quarter is in the spine and three quarters
in cells of zero capacity inside slice outlines, where the router took nets
that it could not fit in the spine. With the routed wires the worst setup
slack fell to -307.9 ps (top-4: -16.4 ps with placement estimates), on the
output side:

.. code-block:: text

   g_output_queue[3].u_output_queue.fetch_slot[3] -> u_merger.m_axis_tdata[27]/D   -307.9 ps

The figures are compared in the following table.

==================================  ============  ============
Figure                              top-4         top-5
==================================  ============  ============
Setup WNS                           -16.4 ps      -307.9 ps
Setup TNS                           -0.34 ns      -108.9 ns
Global route overflow               not run       71,441
==================================  ============  ============

The top as placed cannot be routed. The likely causes are the cell count
(70,046 against a ceiling of 32,000, with 256-bit buses to every slice's
queues) and the spine's height of 2.5 P7. Fixes to judge at global route
next: fewer cells, a taller spine (which changes the die and the plan's
P7 arithmetic), and soft blockages or padding that keep cells from packing
the spine's edges at the slice pins. Not checked: whether the slice's final
abstract leaves pin access different from this one.
