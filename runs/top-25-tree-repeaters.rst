==============================================
top-25 Top from the tree with clock repeaters
==============================================

Run top-24's routed top read -365.9 ps functional setup and -64.3 ps hold
because its tree had hung the first delay stages of raised gates' chains
far out on builder nets, whose slew the placement estimates put under the
limit (design review F15; record ``runs/top-24-merger-window.rst``).
Commit 544be74 gives the tree stage a step after the branch balance: each
clock pin over 80 ps at SS on placement estimates gets BUFx12f repeaters
from its driver, one chain for each 60 um square of such pins, and the
branches are balanced again, at most three times.

This run starts from run top-24's placement (same RTL, commit 54c10bf, and
the same flow up to the tree), with the flow of commit 544be74 and the
same thread counts (10 up to detailed route).

The tree
========

The step's passes, from the tree stage's log:

.. code-block:: text

   cts: after late gates 27721 pins, mean 904.4 ps, from 875.3 to 977.5 ps, spread 102.3 ps
   clock repeat: 112 repeaters on 29 nets
   cts: after balance    27721 pins, mean 927.0 ps, from 903.8 to 980.9 ps, spread 77.1 ps
   clock repeat: 1 repeaters on 1 nets
   cts: after balance    27721 pins, mean 946.3 ps, from 926.9 to 980.9 ps, spread 54.0 ps
   clock repeat: 0 repeaters on 0 nets
   cts: skew over the top's registers and the slices' leaves 69.2 ps (target 40.0 ps)

The two balance passes added 2,404 BUFx4 stages (8,826 in all, 6,422 in
run top-24) and raised the mean insertion by 42 ps. Run top-24's tree
stage ended at a skew of 102.5 ps over the top's registers and the slices'
leaves.

==================  ===========  ==========  ==========  ===========================
Stage               Elapsed (s)  Setup (ps)  Hold (ps)   Note
==================  ===========  ==========  ==========  ===========================
tree (cts)          7,644        -24.0       -80.9       top registers 845.4 to 961.3 ps
trunk               543
hold                1,097        -87.7       +9.4        29,558 delay cells, 186,443 cells
global route        3,050        -103.5      -33.0       0 overflow, 1,812,748 um
==================  ===========  ==========  ==========  ===========================

Setup is the flow's report with ``scan_en`` and ``test_mode`` low, hold
the same report at FF (``make top-report-cts``). The tree stage's worst
paths run from slice 7's ``out_valid`` into output queue 7's entry clock
gates (-24.0 ps), whose enables have one subtree less than a cycle; 61
gates got delay stages at their clock pins for that (197 in run top-24).

The hold stage's delay chains took 24,648 endpoints below 10 ps at FF
(worst -110.1 ps) to 40, which its ``repair_timing -hold`` then mended
with 14 hold buffers. Two of them sit on the ``m_axis_tready`` input
ahead of its fanout (``hold80215``, 77.6 ps, and ``hold80216``, 103.9
ps), and the report's worst path runs through both into the merger's
output clock gate (-87.7 ps): the fault of design review F2, which this
stage still allows. The next worst path is ``u_merger.select_valid`` into
``u_merger.g_queue[7].available[4]`` through a buffered wire of four
stages, as in run top-24. The top registers' clock reads 851.6 to 966.0
ps on estimates (run top-24: 874.0 to 976.5 ps at its tree stage).

The global route's setup repair, with clock reconvergence pessimism
removal off as before, went from -159.5 ps (``u_slice_3/in_key[28]``,
2,983 endpoints) to -5.5 ps on its own terms. Its hold repair found 499
endpoints below 10 ps (worst -37.4 ps) and put 515 delay cells, where run
top-24's found 6,092 endpoints (worst -108.6 ps) and put 9,784; the stage
took 3,050 s against 10,247 s. The route had 0 overflow (21.46% of the
resources used).

The flow's report on the global routes (``make top-report-grt``, CRPR on,
the SDC read after the wires) reads -103.5 ps functional setup
(TNS -5,608.4 ps) and -33.0 ps hold at FF on 98 endpoints, with the top
registers' clock at 879.4 to 1,043.4 ps and the port budgets' reference
31.0 ps after the mean. Its worst paths:

.. code-block:: text

   m_axis_tready -> u_merger.u_output_gate.u_icg/ENA             -103.5 ps
     hold80215/Y (HB4xp67) 60.3 ps, hold80966/Y (HB4xp67) 91.0 ps
   u_merger.select_bank[2] -> u_merger.m_axis_tuser[1]           -79.6 ps
   u_merger.select_bank[2] -> u_merger.m_axis_tdata[119]         -55.5 ps
   m_axis_tready -> u_merger.m_axis_tdata[98]                    -40.0 ps

Both stages' ``repair_timing -hold`` have put a delay cell on the
``m_axis_tready`` input ahead of its fanout (``hold80215`` at the hold
stage, ``hold80966`` at the global route), the fault of design review F2;
the ECO rounds do not remove buffers, so these two stay unless the hold
and global route stages keep that input out of their hold repair.

Where the run stands
====================

At the end of this record the detailed route was running (10 threads);
the three ECO rounds, the final stage and the stream-out are still to
run, and each stage that ends is kept by its content stamp in the build
folder.

The top after its global route is shown in runs/top-25-grt.png (slices in
blue, the monitor keep-out in red, top cells in orange, delay cells in
teal, pins in green), drawn by ``flow/ddu_top/picture.py`` from a DEF
written from the global route database.
