===================================================
top-23 Top on the mended RTL
===================================================

The RTL of commit 83aa0b7 changes the top's output queues from 16 to 32
entries, with the merger's flag store and the slice credit to match
(design review F21), and the slices' tracker and control (F19, F20). The
slice of run 018 was laid out and signed off on it first. This run takes
the top from synthesis with the flow of commit 2195597 unchanged (thread
counts pinned, 10 up to detailed route, 12 for the ECO rounds), into the
build folder of a new machine, beside the slice's sign-off run.

Stages reached
==============

The figures are given in the following table for each stage that ended in
this run (functional setup at SS from the flow's own report, hold at FF).

==================  ===========  ==========  ==========  ===========================
Stage               Elapsed (s)  Setup (ps)  Hold (ps)   Note
==================  ===========  ==========  ==========  ===========================
synthesis           262                                  138,869 cells (112,155 before)
placement           1,112        -26.0       -0.2        140,327 cells, 49.0% of rows
tree (cts)          5,089        -30.2       -93.1       top registers 845 to 947 ps
trunk               484                                  slices' branches within 0.1 ps
hold                826                      +9.4        27,945 delay cells
global route        4,636        -31.0                   0 overflow, 1,779,511 um
detailed route      4,275                                0 violations, 0 antenna
first ECO round     3,623        -39.6       +5.0        0 router markers
==================  ===========  ==========  ==========  ===========================

The global route's setup figure is the flow's own view with clock
reconvergence pessimism removal off (184 endpoints below zero after the
repair, from -106.9 ps). The first ECO round read -81.0 ps on the extracted
wires and ended at -39.6 ps on estimates for its new nets.

The placement report's worst paths are the ring reset's path to the slices
(-26.0 ps on a ``max_delay``) and the merger. At the tree stage the setup
repair, with clock reconvergence pessimism removal off as before, ended at
-76.8 ps on its own terms (from -226.1 ps, 8,914 endpoints), and the
report reads -30.2 ps functional setup, against +29.4 ps at run top-19's
tree stage on the RTL before. The worst functional paths are:

.. code-block:: text

   u_merger.select_valid -> u_merger.queue_remove[9]         -30.2 ps
     ... place27219/Y (BUFx12) 59.5 fF, 245.6 ps of wire, 741.1 ps slew at D
   u_slice_2/out_valid -> output queue 2 entry 17's clock gate  -14.3 ps
   u_crossbar.write_key[68] -> queue 1 entry 3's key gate     -8.7 ps

The merger's select logic lies in the spine's stem below the keep-out gap
(``u_merger.select_valid`` at x = 303.0 um), while ``queue_remove`` for
slice 3 sits near that slice's ``out_release`` pin at x = 627.0 um. The
register drives the port, whose budget leaves 50% of the period outside
the slice, so the placer drew it towards the pin and left the long wire on
its D side, which the repair did not buffer. The 32-entry flag store has
moved the merger's logic further from the east slices than before.

Where the run ended
===================

The second ECO round was in its detailed route when the session closed, so
this run has no final top, no whole sign-off run and no own checks. The
run is not continued: the RTL changes again for the output merger's batch
ends, and the top is laid out once more on that RTL. The ``queue_remove``
wire stays a candidate for a placement constraint that keeps the register
by the merger, which the port budget allows.
