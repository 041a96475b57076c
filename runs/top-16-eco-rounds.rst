=============================================
top-16 ECO rounds on the routed top, and the top's first whole sign-off run
=============================================

The build folder of run top-15 was still there, so this run starts from
its routed and extracted top (``route.odb``, 0 markers; functional setup
-59.1 ps, hold -27.7 ps on 77 endpoints) and goes through the ECO rounds,
the final stage, stream-out and the top's whole sign-off run. Every
OpenROAD stage ran at 14 threads unless named otherwise.

ECO round 1
===========

Two runs of the first round started from the same ``route.odb``. Run 4 of
the record of top-15 (``make top-gds -o build/ddu_top/grt.odb``, commit
694569b: nets beside changed cells rerouted, retry after DRT-1231) ended
its route with 9,490 markers that no iteration changed from the fourth to
the 64th; its database was not used. Run 5 (the full reroute of commit
847059f, in its own build folder, held stopped while run 4 routed) routed
to 0 markers. Both are written up in the record of top-15. Commit 444d923
made the full reroute the stage and stops it on any marker.

Run 5's database went through the final stage and stream-out (``make
top-gds top-report-final -o build/ddu_top/eco.odb``). Its final report:

========================  ======================================================
functional setup, SS      -98.6 ps, TNS -4.84 ns
hold, FF                  +2.1 ps
slew over 320 ps          186 pins; 1,739 ps on the tie net of the 32 zero
                          lane bits, 665 ps at a hold delay cell
cells                     119,968
========================  ======================================================

The worst path ran through a slew buffer of the round itself: the round
had put a BUFx4f behind each driver whose net missed slew
(``insert_buffer -net``), and on the constant net and at a BUFx10 of the
merger's fetch select that left the long wire behind a weaker buffer:

.. code-block:: text

       1    1.0   12.8   37.4 1215.5 v place17250/Y (BUFx10_ASAP7_75t_L)
      34   66.7  161.8   39.7 1255.2 v eco_slew_2052083/Y (BUFx4f_ASAP7_75t_L)
      24   42.7   90.3  242.5 1497.7 v place17249/Y (BUFx6f_ASAP7_75t_L)
                             -98.6   slack (VIOLATED)

A whole sign-off run on this final top (``signoff run
signoff/ddu_top.toml -j 12 --record``, commit 444d923) was stopped once a
second round was ready; by then it had given: lock, design, coverage,
bench, equiv, placement, rtl, gatesim, mutants, grid, parasitics and
corners pass; drc passes (its pending row then had nothing under it:
the 4th item); lvs passes the same way (7 of 8); size open (79,843 cells
with buffers and ties aside, against 48,000); structure failed on the 32
unread input and 32 constant output lane bits (bits 63 to 56 of each
lane, listed under [[allow]] by commit 5c709f9); crossings failed on 15
unlisted crossings (listed by commit 79fc0c5); electrical failed on the
186 slew pins; slack open at -98.6 ps. Each of structure and crossings
then passed alone with ``--only`` on the same top (7 of 7 each). Its
record was not written, since the run did not end.

ECO round 2
===========

Commits b7e0be3 and 74855c4 made the ECO a stage that can run again on
its own output (``TOP_ECO_FROM``, ``TOP_ECO_TO``) and repair slew with
``repair_design`` on the extracted wires. ``repair_design`` on placement
estimates had been tried first in this round and left 201 of 204 slew
misses, since those estimates are shorter than the routed wires; on the
extracted wires, tried on the first round's final database, it left 29 of
204 (it warns EST-0027 and takes the wire load model for its own new
nets). The round (``make top-eco2 -o build/ddu_top/eco.odb``, 2,853 s):

.. code-block:: text

   eco: 204 pins miss slew on the extracted wires
   [INFO RSZ-0034] Found 52 slew violations.
   [INFO RSZ-0038] Inserted 22 buffers in 48 nets.
   eco: 29 pins miss slew after repair_design, new nets unextracted
   eco: functional setup before repair -48.2 ps
   eco: functional setup after repair 15.1 ps, new nets unextracted
   eco: 29 delay cells in chains
   eco: wires of 120593 more nets destroyed; every signal net is routed again
   [INFO DRT-0199]   Number of violations = 49433.   (iteration 0)
   eco: 0 markers after the detailed route

Final stage and stream-out (``make top-gds top-report-final -o
build/ddu_top/eco.odb``), final report:

========================  ======================================================
functional setup, SS      -27.8 ps, TNS -0.49 ns (same start and end as
                          round 1's worst path, now through a second buffer
                          that repair_design added behind the BUFx4f)
hold, FF                  +3.9 ps
slew over 320 ps          3 pins: the tie net of the lane bits (1,715 ps),
                          384 and 342 ps
clock                     mean 770.0 ps, 724.5 to 890.7 ps; slices' core_clk
                          547.0 to 562.0 ps
cells                     120,019, 17,491.5 um2, 39.38% of the rows
SLVT share                4.72%
router markers            0
========================  ======================================================

Own checks on this final top
============================

``make flat-timing FLAT_THREADS=2`` (each level's final netlist, each
slice copy's SPEF, both modes, both corners; 285 to 341 s a session):
functional setup at SS fails at -43.7 ps (TNS -3.87 ns); every other item
passes (functional FF setup +171.6 ps, shift setup +867.8 ps at SS; hold
+3.3 ps at FF and +4.2 ps at SS in both modes). The worst flat path starts
at the ``m_axis_tready`` port, whose budget is taken at the mean clock
arrival, and runs through three hold buffers (124 ps) and a BUFx10 with
103 loads (206 ps in the next gate) to an output data register. The
top's own final report does not show it among its worst 30 paths, and
the cause of the difference was not found. Sign-off's own timing of the
top finds the same path worst (-38.3 ps, below).

``make slvt-share``: top 4.72% (5,669 of 120,019), slice 8.63%, whole
design 7.08% (21,373 of 302,051); passes (limit 25%).

``make scan-shift`` on the final netlists: slice 3 of 3 chains and top
27 of 27 chains pass.

``make ir-own``: the slice passes again (0.300% VDD, 0.316% VSS against
0.625%, estimate: typical-only SRAM view). The top's first attempt
stopped in Verilator: the own gate-level models had only ICGx1, and the
top's clock tree stage turns all 529 gates into ICGx3 (commit 5efd924
adds its model).
The second attempt (``make ir-own LEVEL=ddu_top IR_THREADS=3``) ran the
workload on the final top's netlist (slices as RTL; 413,229 of 413,229
net pins annotated) and passes at 1.25 times its power (228.3 mW, of
which 184.6 mW is the eight slices; estimate: typical-only SRAM view):
VDD 1.700% and VSS 1.743% against 2.375%, worst at slices 0 and 3; with
the slice's own drop 2.000% and 2.059% against 3%.

Whole sign-off run of the top
=============================

``signoff run signoff/ddu_top.toml -j 13 --out build/signoff-run/ddu_top
--record`` on the second round's final database and GDS, at commit
94e12a9, about 1.5 h (the third ECO round ran beside it at lower
priority from 06:04). The tool's summary:

.. code-block:: text

   SIGNOFF FAIL ddu_top (not signed off): 21 passed; failed: routing, clocks, electrical, levels, record; open: size, power, ir, slack; not applicable: frozen, antenna, rebuilt, faults

========================  ======================================================
check                     result
========================  ======================================================
lock, design, bench,      pass
coverage, mutants,
gatesim, equiv, rtl,
structure, crossings,
placement, macros, grid,
corners, parasitics, sdc,
constrained, exceptions,
goals
drc                       pass (3 of 3; the deck ran on 463 of the die's 2,312
                          windows, as the tool draws them)
lvs                       pass (7 of 7; metal and vias traced to the cells'
                          pins, the slices not looked into)
size                      open: 79,843 cells with buffers and ties aside, at
                          most 48,000
slack                     open: functional setup at SS -38.3 ps,
                          m_axis_tready to u_merger.m_axis_tdata[179]; 128 of
                          40,980 endpoints miss, by 1.493 ns in all; every
                          other mode, corner and kind passes (hold +3.9 ps)
electrical                fail: slew at SS 3 pins (1.715 ns on the tie net of
                          the zero lane bits, 384 and 342 ps), 2 pins at TT
                          and FF, in both modes
clocks                    fail: port skew at SS, 2 of 472 port registers over;
                          u_ingress.input_valid at 789.8 ps against the mean
                          725 ps (64.8 ps, at most 55.6 ps)
power, ir                 not run: "power.macro_mw: fakeram_256x128 must be a
                          macro of the layout, with a power above zero"; the
                          bank SRAMs are inside the slices, whose own run's
                          power (with the SRAMs' 3 mW each) counts by
                          default (commit 80a5b2e removes the entry)
routing, levels, record   their items pass; each failed on its open-item
                          row, which commit d45ed05 had already removed
                          after the run started
========================  ======================================================

The run wrote 17 top figures to ``runs/signoff.csv`` (setup -0.038284
ns, hold +0.003947 ns, 82,484 timed endpoints, 14 exceptions on 1,010
endpoints, cell area 17,491.5 um2, synthesized cells 87,635 as the tool
counts them).

Worst setup path in sign-off's timing (func, SS; excerpt of
``timing/func/SS/setup.rpt`` of the whole run, in ns; the port budget is
taken at the mean clock arrival, 0.770 ns):

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by core_clk)
   Endpoint: u_merger.m_axis_tdata[179]$_DFF_P_
                                 0.4440    1.2136 v input external delay
        1    0.5980    0.0263    0.0764    1.2918 v hold52353/Y (HB4xp67_ASAP7_75t_L)
        1    0.5906    0.0132    0.0288    1.3206 v hold50074/Y (BUFx4_ASAP7_75t_SL)
        1    0.6342    0.0087    0.0185    1.3391 v hold28845/Y (BUFx2_ASAP7_75t_SL)
      103   65.4858    0.0401    0.0512    1.5024 v place19016/Y (BUFx10_ASAP7_75t_SL)
                       0.0566    0.0026    1.7616 v u_merger.m_axis_tdata[179]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                       0.0165    0.0002    1.7797 ^ u_merger.m_axis_tdata[179]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                          -0.0383   slack (VIOLATED)

IR map of the top (``make ir-map LEVEL=ddu_top`` on the ir check run
alone, below; ``runs/top-16-ir-vss.png``, VSS, 4 um tiles):

.. code-block:: text

   ir_map: worst drop 10.08 mV (1.440% of 0.7 V) at x 74.88 um, y 74.88 um      (VDD)
   ir_map: worst drop 10.61 mV (1.515% of 0.7 V) at x 604.80 um, y 74.88 um     (VSS)
   ir_map: mean tile drop 2.08 mV (VDD), 2.11 mV (VSS); tiles at 70% of the worst or more: 0.3%

Power and IR alone
==================

With the entry removed (commit 80a5b2e), ``signoff run
signoff/ddu_top.toml --only power,ir -j 8`` on the same final top and
GDS: power passes (4 of 4; 100% of 412,634 pins annotated; 190.9 mW at
TT on the workload, 153.5 mW of it in the eight slices at their own
run's 19.19 mW each; 649 s) and ir passes (2 of 2; 1.440% VDD at slice 0
and 1.515% VSS at slice 3, against 1.9%; 1,184 s). Both rest on the
typical-only SRAM view and are estimates.

Figures
=======

========================  =======================  =======================
Item                      ECO round 1 (final)      ECO round 2 (final)
========================  =======================  =======================
functional setup, SS      -98.6 ps (report)        -27.8 ps (report),
                                                   -38.3 ps (sign-off)
functional TNS            -4.84 ns                 -0.49 ns (report),
                                                   -1.49 ns (sign-off)
hold, FF                  +2.1 ps                  +3.9 ps
slew misses, SS           186 pins                 3 pins
router markers            0                        0
cells                     119,968                  120,019
SLVT share                4.69%                    4.72%
========================  =======================  =======================

ECO round 3
===========

Commit e7ec6fe added ``tie_split.tcl``: each load of a constant net that
misses slew gets a tie cell of its own at its place (and a buffer between
the tie and the loads goes). Tried first on the second round's database
in its own session: 33 ties placed for the zero lane bits' net, placement
legal (largest move 1.3 um), 2 of 3 slew-missing nets left for
``repair_design``. The third round ran beside the whole sign-off run at
lower priority and 6 threads (``make top-eco3 -o build/ddu_top/eco.odb -o
build/ddu_top/eco2.odb TOP_THREADS=6``, 5,757 s):

.. code-block:: text

   eco: 3 pins miss slew on the extracted wires
   eco: 33 tie cells placed, one for each load of a constant net that misses slew
   eco: 0 pins miss slew after repair_design, new nets unextracted
   eco: functional setup before repair -27.8 ps
   eco: functional setup after repair 15.3 ps, new nets unextracted
   eco: 7 delay cells in chains
   eco: 0 markers after the detailed route

Its stage report (``make top-report-eco3``, extracted): functional setup
-18.3 ps at SS (TNS -0.52 ns), now on the ``m_axis_tready`` paths that
sign-off found worst on the second round; hold +4.4 ps at FF; no slew
miss; 120,066 cells, SLVT 4.74%, clock mean 770.9 ps. The third round has
since gone through the final stage and stream-out (``make top-gds -o
build/ddu_top/eco.odb -o build/ddu_top/eco2.odb``; final report the same
figures, picture not committed), so the build folder's final database
and GDS are now the third round's, not the ones that the sign-off runs
above judged. Sign-off's timing checks alone on it (``signoff run
signoff/ddu_top.toml --only slack,electrical,clocks -j 14``) gave
electrical 13 of 14 items (every slew, capacitance and fanout item in
both modes at all three corners passes; the 14th is the open-item row of
the second round's slew misses) and slack open at -40.0 ps (func/SS,
``m_axis_tready`` to ``u_merger.m_axis_tdata[167]``; 148 of 40,980
endpoints miss, by 1.634 ns in all; the other 29 items pass). The run
was stopped in its clocks check to land the work. Its timing reports:

========================  =============  =============  =====================
mode and corner           worst setup    worst hold     slew over the limit
========================  =============  =============  =====================
func, SS                  -40.0 ps       +5.9 ps        none
func, TT                  +109.1 ps      +8.3 ps        none
shift, TT                 +977.6 ps      +8.3 ps        none
shift, FF                 +1,008.5 ps    +4.4 ps        none
========================  =============  =============  =====================

The func/FF and shift/SS reports had not been written when they were
read. The worst setup path is again ``m_axis_tready`` to an output data
register: in sign-off's timing the third round made it 1.7 ps worse,
while the round's own report reads -18.3 ps.

The ``m_axis_tready`` paths stay the worst: the input passes about
124 ps of hold buffers (its minimum input delay is 0 at the mean clock
arrival, 775 ps in the flat run), then a BUFx10 with 103 loads, and the
output data registers that capture it are clocked at about 669 ps, some
106 ps before the mean (flat run's worst path). Neither ECO round's setup repair reaches
them, since in their sessions these paths look better than in sign-off's
timing (-27.8 ps worst before round 3's repair, against -38.3 ps).
