=============================================
top-17 Top on the 130.68 um slice with the closure fixes
=============================================

The top ran again from synthesis on the floorplan of the 130.68 um slice
(run 014) with the fixes of the closure findings F1 to F7 (design review):
the busy status register (commit c330d69), the port-budget reference taken
after the wires in every stage, a clock tree balanced to a 40 ps target,
the ready input's pin and buffer trees, one tie cell for each constant
load, hold repaired only at the endpoints, and the incremental ECO route.
It ran with ``TOP_THREADS=8`` in its own build folder, the slice's whole
sign-off run and other work beside it.

The placed top is shown in runs/top-17-place.png (slices in blue, the
monitor keep-out in red, top cells in orange, pins in green).

Synthesis to the clock tree
===========================

========================  =========  ====================================================
Stage                     time (s)   result
========================  =========  ====================================================
synthesis                 158        86,832 cells, 12,458 um2 (busy register added)
floorplan, grid           12, 185    die 649.44 x 324.72 um, 90 bumps, core_clk at the
                                     spine's middle height
placement                 857        setup +0.8 ps, hold +0.9 ps (ideal clocks); 26
                                     buffers in the trees of 7 wide nets behind
                                     m_axis_tready, its pin at y = 160.54 um
clock tree                3,020      6,234 balance stages, 171 gate enable stages;
                                     functional setup -22.9 ps (TNS -0.27 ns)
trunk                     350        22 repeaters, slices' leaves 6.5 ps from the
                                     registers' mean
hold                      958        16,383 endpoints below 10 ps (worst -185.3 ps):
                                     18,118 HB4xp67 at their pins, then 33 buffers;
                                     hold +9.2 ps, 158 endpoints held back by setup
========================  =========  ====================================================

The balance worked in three passes on the tree stage's placement
estimates (SS), as the log gives them:

.. code-block:: text

   cts: top registers    19841 pins, mean 660.3 ps, from 522.1 to 821.5 ps, spread 299.4 ps
   cts: after gates      19841 pins, mean 706.1 ps, from 676.1 to 767.3 ps, spread 91.2 ps
   cts: after leaves     19841 pins, mean 742.6 ps, from 688.1 to 768.6 ps, spread 80.6 ps
   cts: top registers    19841 pins, mean 742.2 ps, from 715.2 to 771.3 ps, spread 56.1 ps
   cts: port registers     468 pins, mean 755.5 ps, from 744.5 to 771.3 ps, spread 26.8 ps
   cts: slice leaves     from 719.7 to 779.3 ps (tree paths 183.7 to 241.6 ps)
   cts: skew over the top's registers and the slices' leaves 64.2 ps (target 40.0 ps)

The tree stage then gives the clock gates whose enables still miss setup
delay stages at their clock pins (171 stages), which moves their registers
later on purpose. At the end of the stage 16,779 of the 19,841 registers
(85%) are clocked between 700 and 760 ps and 1,226 between 800 and 890 ps,
all behind such gates. The 468 stream port registers lie between 743.3 and
771.0 ps, at most 21 ps from the registers' mean of 750.0 ps (limit
55.6 ps). In run top-16 the same stage clocked the top's registers from
603.3 to 798.0 ps, and the routed top had two port registers 64.8 ps
from the mean.

The skew target is met by the bulk of the registers and by the port
registers but not over the whole set, because of the gates' enable
stages: that tail is useful skew, and the 40 ps target over the top's
registers and the slices' leaves stays open.

Hold cells
==========

With hold repaired only in the hold stage, at the endpoints, the top
holds 18,151 hold cells (18,118 HB4xp67 and 33 buffers) against 23,026 in
run top-16 (15,960 buffers placed by the tree stage's repair_timing and
7,066 HB4xp67 in the hold stage), 21% fewer, and none on a shared input
trunk. Most of the 16,383 endpoints are scan inputs between neighbouring
registers of a chain, which the 10 ps margin and the 8 ps hold uncertainty
put below the target at FF.

Global route
============

The stage's first route, with the 15% of M4 to M7 held back that
placement used, ran out of its 30 extra iterations:

.. code-block:: text

   M4             2222858        581178           26.15%             2 /  0 / 39
   M6             1345645        284721           21.16%             2 /  0 / 72
   Total         11003374       1765314           16.04%             6 /  0 / 113
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names gcells one track over along the spine's
north edge near x = 464 um, among the output queues' gated clocks and the
merger's fetched data. The spine is about 5% shorter than on the earlier
die and holds the tree's balance stages and the hold stage's delay cells,
and it has no cell pins above M3, so the first route now also holds back
5% on M4 to M7, as the route after repair already did (commit 6ef59b5).
Both routes then converged with no overflow (14.39% used), and the stage
took 1,117 s. Its report, with the global routes' parasitics:

====================================  ==============  ==============
Figure                                top-15 grt      top-17 grt
====================================  ==============  ==============
Functional setup WNS at SS (ps)       -75.7           -15.6
Functional setup TNS at SS (ns)       not recorded    -0.076
Hold WNS at FF (ps)                   -10.8           +3.2
Register clock arrival at SS (ps)     not recorded    720.1 to 906.6, mean 764.2
Slices' core_clk pins at SS (ps)      not recorded    521.6 to 536.6
Port-budget reference offset (ps)     not recorded    +11.5
Cells                                 not recorded    115,199
====================================  ==============  ==============

The reference offset is the distance of the SDC's reference register from
the registers' mean arrival when the stage reads its SDC, on the stage's
own estimates. The routed stages read the extracted wires first and take
the reference at the mean.

Detailed route
==============

The route stage took 2,236 s at 13 threads and ended with no marker, its
passes leaving 49,001, 12,621, 10,529, 692, 50, 14, 9, 9 and 0. Its report
reads the extracted wires before the SDC and again after it, as sign-off
does (reference offset +0.0 ps):

====================================  ==============  ==============
Figure                                top-15 route    top-17 route
====================================  ==============  ==============
Functional setup WNS at SS (ps)       -59.1           -92.6
Functional setup TNS at SS (ns)       -2.65           -13.06
Hold WNS at FF (ps)                   -27.7           -1.2 (1 endpoint)
Register clock arrival at SS (ps)     not recorded    730.2 to 906.8, mean 780.2
Slices' core_clk pins at SS (ps)      not recorded    542.9 to 561.7
Router markers                        0               0
====================================  ==============  ==============

Run top-15's figures were read with the SDC before the wires, which made
its input-port paths look about 20 ps better than sign-off does (finding
F3), so the two setup figures do not compare directly. The worst path runs
from u_slice_7's in_ready (449.3 ps clock-to-output in the slice's model)
through the crossbar's queue 7 to an entry register's data, where one
BUFx10 drives 57 loads and the wire to the far load adds about 230 ps:

.. code-block:: text

      57   60.5   27.3   43.0 1556.5 v place15863/Y (BUFx10_ASAP7_75t_L)
       1    3.6   39.1  230.1 1786.7 v _108375_/Y (OA222x2_ASAP7_75t_L)
                            1813.2   data arrival time
                             -92.6   slack (VIOLATED)

The ECO rounds repair on these extracted wires.

First ECO round
===============

The first ECO round ran with the incremental route (``TOP_ECO_ROUTE``
``incremental``, the flow's default now). It read the extracted wires before
and after the SDC, mended 118 slew pins with repair_design (29 left on the
new, unextracted nets), repaired setup from -42.4 ps to +12.7 ps on those
estimates and added 12 delay cells for hold. It then rerouted 246 changed
nets and 399 nets cut on the router's worker grid inside a pin, with no
DRT-1231 stop, and the route ended with no marker. Its stage report, on the
new extraction:

====================================  ==============  ==============
Figure                                top-17 route    top-17 eco
====================================  ==============  ==============
Functional setup WNS at SS (ps)       -92.6           -30.2
Functional setup TNS at SS (ns)       -13.06          -0.93
Hold WNS at FF (ps)                   -1.2            +5.0
Router markers                        0               0
====================================  ==============  ==============

The 43 ps between the round's own estimate and its extracted result came
from the nets that the round changed or created, which it timed with no
wire at all (EST-0027, finding F10). The worst path now runs from
u_slice_3's in_ready (424.0 ps clock-to-output in the slice's model)
through two long-wire buffers (80.8 and 118.7 ps) and the crossbar's fill
logic to queue 3's fill counter:

.. code-block:: text

      1   16.0   84.9  424.0  966.5 v u_slice_3/in_ready (ddu_slice)
      1   40.2   23.5   80.8 1047.3 v place20436/Y (BUFx16f_ASAP7_75t_SL)
      2   13.5   26.0  118.7 1166.0 v place20435/Y (BUFx12f_ASAP7_75t_SL)
                             -30.2   slack (VIOLATED)

ECO rounds again
================

A second round of that ECO (commit 4de126c) resized 39 cells, read +7.2 ps
on its own terms and -29.1 ps once routed, on the same fill-counter path.
Its repair had counted each changed net with no wire. A session on the first round's database with
placement estimates read under the extracted wires, so that only the nets
that the repair changes fall back to estimates, gave these paths honestly:
repair_timing moved them from -30.2 to -26.6 ps and no further. The paths
behind the slices' in_ready hold about 140 ps of wire and 610 ps of logic
after the slice's 424 to 449 ps clock-to-output, because the tail merge of
specification section 3.2 depends on whether the slice reads the tail
entry in the same cycle. That is a design cause (finding F9), which no ECO
round removes.

The same session found 42 pins over the 320 ps slew limit that
repair_design leaves, on long routed wires that its own estimate passes:
two-pin nets of 210 to 240 um into the slices (``in_count[55]`` ran 230 um
on M2) and the merger's select nets, with up to 190 um of wire on M2 to
M4 for 25 to 41 loads (finding F11). The ready trees' nets also shared
their names with their buffers in the rounds' SPEF, which dropped their
coupling capacitance in the flow's timing (finding F12).

The ECO now estimates placement wires under the extracted ones, buffers
the long routed wires that still miss slew (wire_split.tcl: 12 buffers
and repeaters on 7 nets in the first round) and renames the clashing nets
(commits 76e6b30 and c1da0a2). Its first round, from the same routed
database:

====================================  ==============  ==============
Figure                                first round,    first round,
                                      commit 6ef59b5  commit c1da0a2
====================================  ==============  ==============
Own estimate after repair (ps)        +12.7           -17.2
Functional setup WNS at SS (ps)       -30.2           -27.8
Functional setup TNS at SS (ns)       -0.93           -1.12
Hold WNS at FF (ps)                   +5.0            +4.8
Slew misses at SS                     42              0
Nets rerouted                         645             852
Router markers                        0               0
====================================  ==============  ==============

The round's own estimate now lies 10.6 ps from its routed result, against
43 ps before. Its worst path runs from u_slice_7's in_ready (449.3 ps)
through 139 ps of wire and buffers and queue 7's merge logic, where one
BUFx10 drives 45 loads, to an entry's key register:

.. code-block:: text

      1   23.4  115.2  449.3  992.4 v u_slice_7/in_ready (ddu_slice)
      1   28.7   21.4   56.9 1049.3 v place20070/Y (BUFx12f_ASAP7_75t_SL)
      2   22.9   26.9   82.4 1131.7 v place20069/Y (BUFx12f_ASAP7_75t_SL)
     45   47.5   69.8   39.3 1607.9 ^ place15712/Y (BUFx10_ASAP7_75t_L)
      1    1.3   23.4  125.0 1733.0 ^ _108408_/Y (OA222x2_ASAP7_75t_L)
                             -27.8   slack (VIOLATED)

A second round on that database stopped twice in repair_timing's first
move with GRT-0703 (no route segment at a pin position), once with the
incremental global route started after the estimates and once before
them. The first round from the route stage's database never met it. The
failing net is not named by the message and was not found, so the flow
takes one round (TOP_ECO_LAST) and the final stage reads it.


Final stage and whole sign-off
==============================

The final stage read the first round's database (``TOP_ECO_LAST`` ``eco``)
and placed 913,631 fillers; stream-out merged the slice's GDS in its eight
places. Its report read functional setup -27.8 ps (TNS -1.12 ns) and hold
+4.8 ps at SS and FF, with 115,311 cells and 5.33% SLVT. The layout is
shown in runs/top-17-final.png (slices in blue, keep-out in red, top cells
in orange, hold cells in teal, pins in green).

The whole sign-off run of commit b171075 (``signoff run
signoff/ddu_top.toml -j 12 --record``, 6,111 s) ended in SIGNOFF FAIL with
25 checks passed. Size, design, structure, equiv, bench, coverage,
crossings, rtl, gatesim (the BIST run on the top's final netlist among
them), mutants, lvs, power (193.67 mW at TT, estimate: typical-only SRAM
view), parasitics, corners, placement, drc, exceptions, constrained, sdc,
grid, macros, levels and goals passed. The rest:

=============  ========  =========================================================
Check          Verdict   Cause
=============  ========  =========================================================
slack          open      functional setup -27.839 ps at SS, 93 of 40,982
                         endpoints, 1.122 ns in all, behind the slices' in_ready
                         (F9); hold +4.8 ps over both modes and all corners
clocks         open      clock slew at TT 63.5 ps (limit 60 ps) on 11 of 19,866
                         register clock pins, at output queue 0's entry 9; the
                         port registers' skew, open since run top-16, passes
electrical     fail      only its open-item row, which no longer fails; the row
                         is removed
ir             fail      its supply points were those of the earlier die, since
                         regenerated (``make top-sources``, 510 VDD and 492 VSS)
=============  ========  =========================================================

The flow's final report and sign-off now give the same worst setup slack
(-27.8 ps against -27.839 ps), which closes finding F3 on this database.
The worst slack of each mode and corner in sign-off, with its endpoint:

=====  ======  ===========  ====================================================
Mode   Corner  Setup (ps)   Worst setup endpoint; worst hold
=====  ======  ===========  ====================================================
func   SS      -27.8        queue 7 entry 7 key bit 40 from u_slice_7/in_ready;
                            hold +10.3 ps
func   TT      +193.2       u_merger skid gate enable from m_axis_tready;
                            hold +12.1 ps
func   FF      +291.7       the same; hold +4.8 ps (queue 0 entry 11 scan input)
shift  SS      +970.2       ring segment core_config from transfer_data;
                            hold +10.3 ps
shift  TT      +1013.3      the same; hold +12.1 ps
shift  FF      +1035.7      the same; hold +4.8 ps
=====  ======  ===========  ====================================================

The project's own checks ran on the views of that run:

==================  ====================================================
Check               Result
==================  ====================================================
flat timing         FAIL: func/SS setup -26.5 ps (TNS -1.02 ns); hold
                    +2.3 ps at FF and +9.7 ps at SS; shift met
SLVT share          pass: top 5.33%, slice 8.75%, design 7.42%
floorplan check     FAIL: m_axis_tuser[0..3] on the south edge, every
                    other item passes
scan shift          pass: 27 of 27 chains
four-state          pass
==================  ====================================================

The four m_axis_tuser pins were left out of the placement stage's east pin
region; flow/ddu_top/place.tcl now lists them, for the next top. The top's
IR drop on this floorplan is measured by a run of sign-off's ir check alone
with the regenerated supply points (next section, if it finished).
