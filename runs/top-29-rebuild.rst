=============================================
top-29 Top from synthesis, third attempt
=============================================

Runs top-27 and top-28 (records ``runs/top-27-rebuild.rst`` and
``runs/top-28-rebuild.rst``) were lost with their build folder in the tree
stage. This run lays out the top again on the present RTL (that of commit
54c10bf) with the flow of commit 2ecaaa6 (repository at commit 3bacd80), the
same RTL and flow as run top-28, so that each stage can be set against runs
top-24 to top-28. The build folder of the previous session was kept this
time, but held only the slice to global placement and the top to its grid
(from CI), so the slice and the top were laid out again from synthesis.

The thread counts are those that made runs top-24 to top-26: 10 up to the
trunk stage and 12 from the hold stage on (``make top-hold
TOP_THREADS=12`` and so on, one stage a make). Each stage's report
(``make top-report-STAGE``, hold at FF and setup at SS) ran beside the
next stage at 3 threads, which changes no database.

The slice
=========

The slice was laid out again from synthesis first, with the settings of
run 018 (``make slice-gds slice-views SLICE_THREADS=8``), in 3,223 s of
stage time, with the top's synthesis beside it. Its final report (``make
slice-report-final``) gives the figures of run 018 again: setup +34.8 ps
at SS, hold +3.5 ps at FF with 0 failing endpoints, clock slew 63.1 ps,
SLVT 5.14%, 4,008 flops, all scan flops. The slice's whole sign-off run at
commit 6b62f82 (SIGNOFF PASS) stands for it, since neither its RTL nor its
flow has changed; it was not run again.

The top up to the tree
======================

==================  ===========  ===============================================
Stage               Elapsed (s)  Note
==================  ===========  ===============================================
synthesis           about 480    141,040 cells, 18,915 um\ :sup:`2` (run top-24: the same)
floorplan           26
grid (pdn)          193
placement           2,799        142,375 cells (run top-24: 142,375); report
                                 -0.7 ps setup, -0.2 ps hold, SLVT 6.69%
==================  ===========  ===============================================

Synthesis has no elapsed line of its own; its time is that of its log's
first and last writes. The tree stage's first passes repeat those of runs
top-25 and top-28 to the figure:

.. code-block:: text

   cts: after late gates 27721 pins, mean 904.4 ps, from 875.3 to 977.5 ps, spread 102.3 ps

The tree stage took 9,894 s (run top-25: 7,644 s) and repeats run
top-25's tree to the figure: 8,826 balance stages over its gated branches
and leaf nets (the rounds of 3,792, 2,482, 1,652 and 752 stages take most
of the time, one ``insert_buffer`` call a stage), 112 repeaters on 29
clock nets and one more on a second pass, skew over the top's registers
and the slices' leaves 69.2 ps against the own target of 40 ps. Its setup
repair after the tree began at -175.1 ps on 10,112 endpoints and ended at
-44.8 ps in its own view (clock reconvergence pessimism removal off).

==================  ===========  ==========  ==========  ===========================
Stage               Elapsed (s)  Setup (ps)  Hold (ps)   Note
==================  ===========  ==========  ==========  ===========================
tree (cts)          9,894        -24.0       -80.9       top registers 845.4 to 961.3 ps
==================  ===========  ==========  ==========  ===========================

Setup is the flow's report with ``scan_en`` and ``test_mode`` low, hold
the same report at FF (``make top-report-cts``); both equal run top-25's,
as does the top registers' clock. The stage leaves 156,863 cells with
8.44% SLVT.

Trunk and hold stages
=====================

==================  ===========  ==========  ==========  ===========================
Stage               Elapsed (s)  Setup (ps)  Hold (ps)   Note
==================  ===========  ==========  ==========  ===========================
trunk               1,026        -22.1       -83.7       top registers 849.6 to 965.6 ps
hold                1,982        -24.7       +9.4        29,575 delay cells, 186,446 cells
==================  ===========  ==========  ==========  ===========================

The trunk stage put 9 repeaters on the slices' clock branches and balanced
them to the top's registers in two rounds (+25.3 ps, then -0.5 ps). The
hold stage's delay cells and cell count equal run top-26's (29,575 and
186,446); its delay chains left 40 endpoints below 10 ps at FF (worst
-51.1 ps) held back by setup, and no delay cell stands on the 20 shared
port nets held ``dont_touch``.

Where the run stands
====================

The elapsed times of this machine were 1.3 to 1.9 times those of
runs top-24 to top-26 (tree 9,894 s against 7,644 s, trunk 1,026 s against
543 s, hold 1,982 s against 1,223 s), so that synthesis to the end of the
hold stage took about five hours. The global route (``make top-grt
TOP_THREADS=12``) started at 09:39 UTC; at run top-26's pace, scaled by
this machine's, it would take over an hour, and the detailed route
another one and a half to two. The global route was stopped unfinished at
09:56 UTC, since it could not end within the session. The hold stage's database
(``build/ddu_top/hold.odb``) is the last kept, and where the build folder
is kept, ``make top-grt TOP_THREADS=12`` and the later stages go on from
it; the ECO rounds (with the time-limited detailed route of commit
2ecaaa6), the final stage, stream-out and the whole sign-off of the top
are still to run.

No picture of this run is committed: its placement has the cell count of
run top-24's, whose picture is ``runs/top-24-place.png``, and no stage
after it has a routed or globally routed database.
