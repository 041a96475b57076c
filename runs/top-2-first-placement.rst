=============================================
top-2 First placement of the top
=============================================

This run took the top RTL with eight-entry ingress queues and sixteen-entry
output queues through ``make top-report``: ORFS synthesis with the slices as
empty cells, then ``flow/ddu_top`` floorplan, grid and placement on 4
threads. The slices were placed from an abstract of the slice's floorplan,
and no slice Liberty existed, so every path at a slice pin was untimed.

Synthesis gave 68,750 cells (9,780 um\ :sup:`2`) with 14,898 flops. This is
over the top's ceiling of 32,000 cells. The earlier RTL with four and eight
entries gave 46,156 cells and 8,337 flops.

The stage reported the following figures (slow corner setup, fast corner
hold, ideal clocks, placement parasitics, 5% OCV, 33 ps setup uncertainty).

==================================  ==============
Figure                              Value
==================================  ==============
Setup WNS, flow constraints         -286.0 ps
Setup TNS, flow constraints         -251.8 ns
Setup WNS, functional view          -173.7 ps
Hold WNS, fast corner               -0.2 ps
Cells placed (taps excluded)        72,707
Cell area (um\ :sup:`2`)            11,599
Rows used                           54.3%
==================================  ==============

The flow's worst paths started at ``test_mode``, which then had 444 ps of
input delay and drives the reset bypass of every register. Both sign-off
modes hold ``test_mode`` by case analysis, so these paths exist only in the
flow, where they took repair's effort. With ``scan_en`` and ``test_mode``
held at 0 in a separate session, as in the functional mode, the worst slack
was -173.7 ps on 2,630 endpoints, 2,458 of them ingress queue entries:

.. code-block:: text

   u_beat_merge.merged_need[6]   (room check, west end of the spine)
     ... MAJx2 OA21 OR3                              277 ps
     wire27395 (BUFx16f, 37 fF)                      509 ps
     AND5 AND4 (beat accepted), write enable tree    1104 ps
   u_crossbar.g_queue[2].u_queue.g_entry[7].stored_key[14]/D  1229 ps, required 1055 ps

The constraints now give the test inputs no outside delay, because they are
static in operation, and repair runs with its last pass. The next run is
top-3, on the same netlist.
