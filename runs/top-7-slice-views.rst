=============================================
top-7 Top placement on the slice's own views
=============================================

This run placed the current RTL (commit ffda329 and the marker change that
followed) on the slice flow's abstract and Liberty models
(``ddu_slice.lef``, ``ddu_slice_slow.lib``, ``ddu_slice_fast.lib``, written
from the slice's clock tree database), so paths at the slices' pins are
timed for the first time. It ran ``make top-synth top-floorplan top-pdn``,
then the placement of ``flow/ddu_top/place.tcl`` with the layer capacities
of top-6 and without placement regions, the report and the route estimate,
all at 4 threads.

Synthesis gave 68,168 cells with 15,537 flops (9,963 um\ :sup:`2`), still
more than twice the top's ceiling of 32,000 cells. The figures are compared
with top-4 in the following table (slow corner setup, fast corner hold,
ideal clocks, placement parasitics, 5% OCV, 33 ps setup uncertainty).

==================================  ==============  ==============
Figure                              top-4           top-7
==================================  ==============  ==============
Setup WNS, all paths (ps)           -16.4           -51.7
Setup TNS (ns)                      -0.34           -9.43
Failing endpoints                   85              over 200
Worst path into a slice pin (ps)    not timed       +128.3
Worst path from a slice pin (ps)    not timed       -51.7
Hold WNS, fast corner (ps)          -0.1            -0.2
Cells placed (taps excluded)        70,046          70,633
Cell area (um\ :sup:`2`)            11,467          11,518
SLVT share of cells                 5.6%            6.7%
Route estimate overflow             71,441          77,695
Route estimate setup WNS (ps)       -307.9          -148.7
==================================  ==============  ==============

The placed target (-56 ps at the slow corner, slice pins included) is met
by 4 ps. The worst path starts at a slice pin:

.. code-block:: text

   u_slice_3/in_ready -> u_crossbar.g_queue[3].u_queue.in_valid/D   -51.7 ps

It takes the slice's clock-to-output of about 240 ps and then the ingress
queue's read and shift logic in the same cycle, so it will get worse once
the clock tree and routed wires are added. It is written down for the RTL
as a path to register. The merger's output path, the worst of top-5, is
gone with the merger's own flag copy and head window. The route estimate's
worst path now stays inside the merger:

.. code-block:: text

   u_merger.select_valid -> u_merger.g_queue[0].head[1]/D   -148.7 ps

The route estimate still overflows (77,695, against a target of none). As
in top-5, most of the located overflow lies in gcells of no capacity inside
slice outlines, where the router pushed nets out of the full spine, and the
spine's share sits at x 300 to 550 um, where the output side's buses run
into the merger. The placement regions of top-6 raised placed timing to -11.8 ps but
the overflow to 356,304, so the flow keeps no regions.

The picture ``top-7-placement.png`` shows the slices (blue), the keep-out
(red) and the top's cells (yellow) in the spine and in the south gap.

The slice flow rewrote its views from the routed slice while this run was
reported. Placement and repair used the views of the slice's clock tree
database, and the report and the slice-pin paths above read the routed
slice's views. ``make top-place top-report`` was then run again from the
floorplan with the committed scripts and the routed slice's views. It gave
a placed WNS of -69.6 ps and a TNS of -16.6 ns (70,729 cells), on the same
path from ``u_slice_3/in_ready`` to ``g_queue[3].u_queue.in_valid``, so the
placed target is missed by 14 ps on those views. Its route estimate was not
run.

Not checked: the clock tree, hold after it, detailed routing, which was not
started because the route estimate overflows, and the top's cell count
against its ceiling.
