=============================================
top-19 Tree stage with gate-aware balancing
=============================================

Run top-18 stopped in the timing repair after the clock tree (design review
F14). This run took run top-18's placement of the F9 netlist (its
synthesis, floorplan, grid and placement were kept, because synthesis of
the later RTL of commit 2e7a2cd gives the same netlist apart from source
line attributes) and ran the tree stage again, then the rest of the flow,
at ``TOP_THREADS=10``.

Cause
=====

Two causes were found on run top-18's tree database.

The repair's slowness is the timer's clock reconvergence pessimism removal
(CRPR). With it, a full timing update on the tree took 83 s against 25 s
without it, and each repair step about 30 s. With CRPR off, the same
repair on the same database ran to its end in 194 s at 4 threads, from
-185.2 to -53.5 ps on its own pessimistic terms and -30.2 ps with CRPR on
again.
Without CRPR the slack is lower by up to 36 ps on this tree (-185.2 against
-149.2 ps at the worst endpoint), because the late and early derates of
5% then apply to the clock path that launch and capture share.

The worst endpoints were clock-gate enables, whose gate clock arrived
about 150 ps before the gate's registers. The tree stage balanced the gate
branches first and then every leaf net to one global quantile, which put
two to four balance stages below each gate, common to all of its
registers. The worst fifteen gates, read on run top-18's tree:

.. code-block:: text

   gate                                             slack  clock  leaves  arrival       balance
                                                                                        stages below
   u_ingress.g_skid[1].u_skid_gate                  -149.2  538.0   247   760.4..785.5   3..4
   u_crossbar.g_queue[2].u_queue.g_entry[1].u_key   -130.2  591.8    56   765.8..777.0   2..2
   u_crossbar.g_queue[6].u_queue.g_entry[5].u_key   -113.1  583.2    56   778.0..790.6   3..3
   u_crossbar.g_queue[2].u_queue.g_entry[0].u_flag  -108.7  619.6    11   773.6..774.0   3..3

Fix
===

The tree stage (commit 7c103f9) now balances the leaf nets below each gate
first, each to the arrival below which 90% of that gate's registers lie,
then the gate branches and free leaf nets twice, the second time to the
quantile of the leaf nets, so that the delay common to a gate's registers
sits above the gate. Only port registers that arrive early get stages of
their own: a first try of this run also raised late port registers onto
the net above, which loaded those nets and spread the port registers over
137.6 ps, so it was stopped. Setup repair after the tree and at global
route runs with CRPR off and reports with it on.

The tree at SS on the tree stage's estimates, against run top-18:

====================================  ==============  ==============
Figure                                top-18          top-19
====================================  ==============  ==============
Balance stages                        9,312           3,740
Top registers' arrival (ps)           737.0 to 806.7  758.7 to 826.8
Port registers' arrival (ps)          775.6 to 806.7  768.4 to 815.5
                                      (mean 793.5)    (mean 799.2)
Mean over the top's registers (ps)    768.1           785.2
Slices' core_clk pins (ps)            561.1 to 562.7  561.1 to 562.7
Skew, registers and slice leaves      69.7            82.1 (target 40)
Setup after the tree, before repair   -149.2 ps       not read with
                                                      CRPR; -136.7 ps
                                                      without it
Setup repair                          stopped         +0.1 ps without
                                                      CRPR, +29.4 ps
                                                      with it
Tree stage time                       stopped         2,857 s
====================================  ==============  ==============

The repair resized 1,112 cells (761 of them by Vt), inserted 319 buffers,
removed 42, cloned 3 and swapped pins on 49. No gate enable missed after
it, so no delay stages went on gate clock pins.

Hold and global route
=====================

The hold stage's delay chains read every endpoint's count before the first
cell went in (commit d4caa44). Read between insertions, each slack waited
for a timing update on the built tree, and the first round had not ended
after 19 minutes, so that try was stopped. Read first, the round took
about 5 minutes.

=========================  =========  ===============================================
Stage                      time (s)   result
=========================  =========  ===============================================
trunk                      680        22 repeaters on the slices' clock branches
hold                       1,366      16,339 endpoints below 10 ps at first (worst
                                      -97.2 ps); 17,985 HB4xp67 in all; hold +8.7 ps
                                      on estimates (top-17: 18,151 cells)
global route               2,560      0 overflow; setup repair with CRPR off from
                                      -89.3 to +0.1 ps on 846 endpoints (261 cells
                                      resized, 59 buffers); 332 more delay cells;
                                      hold -0.2 ps on the global routes
=========================  =========  ===============================================

Detailed route and ECO
======================

The detailed route took 4,617 s at 10 threads, from 52,712 violations after
its first pass to none after its last; top-17's took about 37 minutes at 13
threads. Global route counted 137,291 nets and 1,362,583 um of wire.

The ECO round read the routed wires at SS and FF. Functional setup read
-54.2 ps and hold -39.9 ps at FF before repair. repair_design and the wire
split took the slew misses from 189 pins to one (on estimates), and the
setup repair, with CRPR off and a 5 ps margin, started on 5,074 endpoints.
The repair stopped at its first move with GRT-0703 (no route segment at a
pin position), as run top-17's second round did (design review F10):

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -82.664 | -46358.4 | -127537.0 | 5074 | u_crossbar.g_queue[2]...
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Buffer removal is the first move that the repair tries, and it joins two
routed nets whose global routes then miss the joined pins, so the round
was run again without it (commit 748bfbf).

One pin still missed slew after the wire split: the input of
``clock_balance32686``, 522 ps at SS against 320 ps. That balance stage
hangs on the tree builder's root net (``clknet_0_clock_feed_1_net29544``,
driven from x = 330 um) at x = 60 um. The tree stage had raised a late
gate's clock pin up to that net and then put delay stages at the gate
(design review F15). repair_design leaves clock nets alone, and the ECO's
clock step looks only at register and slice clock pins, so the branch is
not yet mended.

The routed top before the ECO is shown in runs/top-19-route.png (slices in
blue, keep-out in red, top cells in orange, hold cells in teal, pins in
green). The hold cells gather at the crossbar's west end and along the
spine, as in run top-17.

Without buffer removal the round's repair went on from -82.7 ps (CRPR
off) to +31.5 ps with CRPR on, on estimates for the new nets. It then put
37 delay cells in chains and 2 hold buffers (hold +5.1 ps at FF on the
same terms), took the two clock drivers of the tree stage's slew misses
one size up (81.7 and 85.0 ps at SS on the routed wires), and destroyed
the wires of 552 changed nets and 381 nets cut on the worker grid inside a
pin for the incremental route.

Final top
=========

The ECO's incremental route took most of the round's 3,475 s. It began
with 17,917 violations, far more than run top-17's ECO route, and ended
with none. The final stage and the GDS followed. The flow's final report
at SS and FF on the extracted wires:

===========================  ==================  ==================
Figure                       top-17 final        top-19 final
===========================  ==================  ==================
Functional setup at SS       -27.8 ps            -31.1 ps (TNS -2.90 ns)
Hold                         +4.8 ps             -25.8 ps (139 endpoints,
                                                 TNS -1.77 ns)
Router markers               0                   0
Cells                        115,311             137,028
Cell area                    17,459 um2          19,524 um2
Rows used                    not recorded        44.98%
SLVT share of the top        5.33%               7.94%
Top registers' clock at SS   not recorded        748.9 to 847.7 ps
                                                 (mean 789.4)
Slices' core_clk pins        not recorded        586.0 to 590.8 ps
Worst clock pin slew at SS   not recorded        111.3 ps
===========================  ==================  ==================

The ECO read +31.5 ps on its own estimates and the routed top -31.1 ps, a
gap of 62.6 ps against 10.6 ps in run top-17, so the ECO's estimate for the
nets that it changes is far off here, or the route moved many more nets
than it changed. The worst functional path is again a queue key gate's
enable, from the crossbar's key register through the tail key compare,
with 140.7 ps in one long buffered wire:

.. code-block:: text

   783.5  u_crossbar.write_key[77]$_DFF_P_/CLK
   ...
   140.7 1135.9 v place25675/Y (BUFx12f_ASAP7_75t_SL)
   ...
          u_crossbar.g_queue[2].u_queue.g_entry[7].u_key_gate.u_icg/ENA

The hold misses are new: the ECO's hold step left +5.1 ps on its own
terms. The final top is shown in runs/top-19-final.png.

Sign-off timing
===============

``signoff run --only timing -j 12`` on this final top (commit 5026808 with
the flow of commit 748bfbf) gave, for the checks that had ended when this
record was written:

===========  ======  ==========================================================
Check        Result  Figure
===========  ======  ==========================================================
slack        open    setup func/SS -31.111 ps, 383 of 40,982 endpoints, TNS
                     -2.902 ns (the flow's -31.1 ps); hold func and shift/FF
                     -25.796 ps, 139 endpoints
electrical   fail    slew over 320 ps on 12 to 18 pins per corner, worst
                     ``clock_balance32686/A`` 516.1 ps at SS (F15), then
                     ``scan_en_tree_1_1077/A`` 382.8 ps at SS and ``_176865_/A1``
                     335 to 340 ps
parasitics   pass    3 of 3
corners      pass    11 of 11
===========  ======  ==========================================================

The clocks, sdc, constrained and exceptions checks had not ended after 58
minutes, and the run was stopped with the session, so their results are
not known.

The floorplan check (``flow/check_floorplan.py`` with the final databases
of both levels) passes every item on this final top, ``m_axis_tuser`` on
the east edge among them.

Not run
=======

No whole sign-off was run on this top, since the flow's own final report
already misses setup and hold, and the session's time did not allow one.
A CI run of commit 748bfbf (clean worktree, empty HOME) passed in
1,075 s, and ``signoff run --only lock,design,bench,coverage,mutants`` at
the top on commit e0ff0b2 passed with 30 of 30 mutants and 20 of 20 in
control.
