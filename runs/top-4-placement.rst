=============================================
top-4 Top placement of the revised RTL
=============================================

This run rebuilt the top from its sources with ``make top-report`` (ORFS
synthesis, then ``flow/ddu_top`` floorplan, grid and placement, 4 threads),
after the RTL moved the ingress room check next to each queue. The slices
were placed from an abstract of the slice's floorplan, and no slice Liberty
existed, so every path at a slice pin was untimed. The figures cover the
top's own paths only.

Synthesis gave 67,391 cells with 14,906 flops, still over the top's ceiling
of 32,000 cells. The results are compared with top-3 in the following table
(slow corner setup, fast corner hold, ideal clocks, placement parasitics,
5% OCV, 33 ps setup uncertainty).

==================================  ============  ============
Figure                              top-3         top-4
==================================  ============  ============
Setup WNS                           -19.2 ps      -16.4 ps
Setup TNS                           -6.87 ns      -0.34 ns
Failing endpoints                   932           85
Hold WNS, fast corner               +0.1 ps       -0.1 ps
Cells placed (taps excluded)        72,717        70,046
SLVT share of cells                 6.3%          5.6%
Cell area (um\ :sup:`2`)            11,589        11,467
Rows used                           54.3%         53.7%
==================================  ============  ============

Repair's own table went from -119 ps to +1.5 ps before legalization. 83 of
the 85 failing endpoints lie in ingress queue 3, on a path that stays inside
the queue:

.. code-block:: text

   u_crossbar.g_queue[3].u_queue.tail_pointer[1]
   -> u_crossbar.g_queue[3].u_queue.g_entry[6].stored_flags[0]/D   -16.4 ps

The spine-wide path of top-2 and top-3 no longer limits. The picture
``top-4-placement.png`` shows the slices, the keep-out and the placed cells.

Not checked: slice pin timing, the clock tree and hold after it, detailed
routing. The cell count is over the top's ceiling.
