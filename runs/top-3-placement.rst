=============================================
top-3 Top placement after the test-input fix
=============================================

This run repeated top-2 on the same netlist, floorplan and grid, with the
test inputs at 0 ps outside and ``repair_timing -setup`` with its last pass
(``flow/ddu_top/place.tcl``, 4 threads, 590 s). The slices were placed from
an abstract of the slice's floorplan, and no slice Liberty existed, so every
path at a slice pin was untimed. The figures below cover the top's own
paths only.

The results are compared with top-2 in the following table (slow corner
setup, fast corner hold, ideal clocks, placement parasitics, 5% OCV, 33 ps
setup uncertainty).

==================================  ============  ============
Figure                              top-2         top-3
==================================  ============  ============
Setup WNS, flow constraints         -286.0 ps     -19.2 ps
Setup TNS, flow constraints         -251.8 ns     -6.87 ns
Setup WNS, functional view          -173.7 ps     -19.2 ps
Failing endpoints, functional       2,630         932
Hold WNS, fast corner               -0.2 ps       +0.1 ps
Cells placed (taps excluded)        72,707        72,717
SLVT share of cells                 6.7%          6.3%
Cell area (um\ :sup:`2`)            11,599        11,589
==================================  ============  ============

Repair's own table went from -147 ps to -0.08 ps before legalization, which
then cost about 19 ps. 919 of the 932 failing endpoints are ingress queue
entries on the path that top-2 found: the beat's room check at the west end
of the spine, then the write enable back to every entry of the queue under
its slice. The die is 633.6 x 316.8 um. The picture ``top-3-placement.png``
shows the slices, the keep-out and the placed cells in the spine and the
south row's wide gap.

``flow/check_floorplan.py`` passed every check of the top on this database
(slices, offsets, channels, keep-out, pin sides, 564 M6 to M7 supply cuts on
every slice, bump map, routing layers, three chains of one clock each). It
failed the slice's utilization, 47.1% placed against 54 +- 4%.

Not checked: slice pin timing, global routing and its overflow, the clock
tree and hold after it. The cell count is over the top's ceiling.
