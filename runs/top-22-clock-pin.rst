===================================================
top-22 Last ECO round with the slow clock pin moved
===================================================

Run top-21's whole sign-off run failed its clocks check on one register
clock pin, ``u_beat_merge.merged_last``, at 63.452 ps at TT against 60 ps
(design review F18). This run reads the cause on run top-21's final top,
changes the last ECO round (``flow/ddu_top/eco_last.tcl``) and runs that
round again from run top-21's second round, which nothing changed, then
the final stage, the stream-out and the flow's report, at
``TOP_ECO_THREADS=12`` (commit 2195597).

Cause
=====

Read on run top-21's final database (scripts not committed):

- The pin reads 69.6 ps at SS and 63.5 ps at TT. Its leaf net
  ``net29586`` is driven by ``clock_balance29589`` (BUFx12) at
  (198.9, 144.5) um; its six other sinks lie within 13 um of the driver,
  and ``merged_last`` lies at (278.8, 146.4) um, 80 um away. The net runs
  56.0 um on M4 and 35.1 um on M6, so the slew is the wire's.
- With the driver replaced in place, on the same extracted wires, the
  pin read 62.4 ps at TT with BUFx12f, 61.0 ps with BUFx16f and 60.2 ps
  with BUFx24: sizing the driver, which is what the ECO does above 70 ps
  at SS, cannot bring it under 60 ps.
- No other register clock pin of the top read over 55 ps at SS; the next
  one, in crossbar queue 7's tail pointer, read 58.4 ps at SS and under
  50 ps at TT.

Change
======

Commit 2195597: before its setup repair, the last round moves each
register clock pin over 60 ps at SS to another leaf net of the same
branch: the same clock gate or root above buffers and inverters alone,
with as many inversions, a driver within 25 um of the pin, fewer than 16
sinks, none of them over 36 ps, and the mean sink arrival nearest the
pin's own. The round's reroute lays both nets again, since their pins
changed. The same commit pins the top's thread counts per stage (10 up
to detailed route, 12 for the ECO rounds and the final stage, the counts
that made the present databases).

First try
=========

The first try (on commit acec2e6 with the change not yet committed)
printed the slacks after the move with the round's ``step_slacks``,
which releases the case analysis of ``scan_en`` and ``test_mode``. The
setup repair then ran on the test mode's paths as well: it found 2,819
endpoints, the worst ``u_slice_7/cfg_rst_n`` at -529.8 ps, resized 202
cells and left -529.8 ps. It was stopped there, before any routing, and
the move now prints the slacks as they stand.

Round
=====

The second try moved the pin to ``net29588``, a leaf net of the same
clock gate (``u_beat_merge.u_stage_gate``) whose driver lies 12.8 um
away and whose nine sinks arrive 9.6 ps earlier than the pin did. The
rest of the round matched run top-21's third round:

=====================================  ======================  ======================
Figure                                 top-21 round 3          top-22 round 3
=====================================  ======================  ======================
Setup, own view, after repair          +39.3 ps                +39.3 ps
Repair                                 1,016 resized (744 Vt)  1,016 resized (744 Vt)
Hold delay cells                       3                       3
Changed nets, of them lifted to M4-M7  595, 49                 597, 49
Router violations after iteration 0    8,396                   8,494
Router markers at the end              0                       0
Round time                             1,936 s                 2,729 s
=====================================  ======================  ======================

The round took 2,729 s against run top-21's 1,936 s, with nothing else
running beside it; the cause of the difference was not read.

Final top
=========

The flow's final report (final stage 541.5 s):

===========================  ==================  ==================
Figure                       top-21 final        top-22 final
===========================  ==================  ==================
Functional setup at SS       +18.2 ps            +21.3 ps, TNS 0
Hold                         +5.2 ps, 0 failing  +5.2 ps, 0 failing
Slew and capacitance misses  0                   0
Router markers               0                   0
Cells                        137,169             137,169
Cell area                    19,551 um2          19,551.0 um2
Rows used                    45.04%              45.04%
SLVT share of the top        8.79%               8.79%
Top registers' clock at SS   716.5 to 828.8 ps   716.3 to 828.8 ps
                             (mean 768.8)        (mean 768.8)
Slices' core_clk pins        585.7 to 590.3 ps   585.8 to 590.3 ps
Worst clock pin slew at SS   69.6 ps             58.4 ps
Clock pins over 50 ps at TT  1                   0
===========================  ==================  ==================

The clock pins at TT were read with the extracted wires of the final
stage and the TT views (script not committed). The worst functional path
is the same one as in run top-21:

.. code-block:: text

   588.3         ^ u_slice_3/core_clk (ddu_slice)
   434.2 1022.5  v u_slice_3/in_ready (ddu_slice)
   125.8 1224.2  v place28033/Y (BUFx4f)
   109.1 1445.8  v place25348/Y (BUFx10)         47 loads
          1566.9 ^ u_crossbar.g_queue[3].u_queue.g_entry[2].u_key_gate.u_icg/ENA
   capture clock at the gate 543.7 ps, setup 54.4 ps: slack +21.3 ps

The final top is shown in runs/top-22-final.png.

Own checks
==========

On the final databases of this run (commit 2195597), one after another
beside the whole sign-off run:

- ``make flat-timing`` passes: func/SS setup +22.2 ps, hold +5.0 ps at SS
  and +2.4 ps at FF; shift setup +889.2 ps at SS and +992.3 ps at FF,
  hold +5.0 ps at SS and +2.4 ps at FF.
- ``make slvt-share`` passes: top 8.79%, slice 8.75%, design 8.77%.
- ``make scan-shift`` passes 27 of 27 chains at the top and 3 of 3 in the
  slice; ``make fourstate`` passes.
- ``make ir-own`` passes at 1.25 times the workload (243.4 mW, an
  estimate on the typical-only SRAM view), with the same figures as run
  top-21: top VDD 13.80 mV (1.971%), VSS 11.00 mV (1.571%) against its
  2.375% share; with the slice's own drop VDD 2.313% and VSS 1.929%
  against 3%; slice VDD 0.341% and VSS 0.357% against 0.625%.
- ``make check-floorplan`` passes; it reads the placed databases of both
  levels, which this run did not change.

CI of commit 2195597 (``.ci/run`` in a clean worktree with an empty HOME)
passed in 944 s, beside the whole sign-off run.

Clean rebuild started
=====================

``make signoff`` from a clean clone of commit 2195597 into an empty build
folder stopped at once: its target check (``make -n`` on each target) ran
the slice's ORFS synthesis, because make runs every recipe line that names
``$(MAKE)`` even under ``-n``, and that line's log folder did not exist
yet; the check then reported ``slice-gds`` and ``slice-views`` as targets
that cannot be made. Commit 0d2680d calls ORFS as plain ``make``. A clean
clone of commit 0d2680d passed the target check, and its ``make signoff``
was started at 02:21 UTC beside this run's whole sign-off run. Its record
follows in a later run.

Whole sign-off
==============

``signoff run signoff/ddu_top.toml -j 13 --record --out
build/signoff-run/ddu_top`` on this final top, started at 00:47 UTC on
commit 2195597 with ``signoff/pending`` empty, ended after 13,610 s in
**SIGNOFF PASS** with 29 checks passed (frozen, antenna, rebuilt, faults
and record not applicable) and its figures recorded in runs/signoff.csv.
It ran beside CI and, from 02:21, the clean-checkout ``make signoff``; its
single-threaded timing audits took about an hour a mode.

=============  ======  ===========================================================
Check          Result  Figure or note
=============  ======  ===========================================================
lock           pass    2 of 2
design         pass    14 of 14
size           pass    2 of 2
structure      pass    7 of 7
equiv          pass    6 of 6 (compared with scan_en and test_mode low)
bench          pass    12 of 12 (the runs took 60 s; advice 40 s)
coverage       pass    3 of 3
rtl            pass    6 of 6
placement      pass    4 of 4
gatesim        pass    16 of 16, memory BIST included
lvs            pass    7 of 7
mutants        pass    30 of 30 caught, 20 of 20 in control, one more equivalent
crossings      pass    7 of 7
drc            pass    3 of 3 (429 of 2,145 windows)
electrical     pass    13 of 13 (worst data slew 319.9 ps at SS, limit 320)
parasitics     pass    3 of 3
slack          pass    30 of 30 (setup +21.309 ps, hold +5.029 ps)
corners        pass    11 of 11
power          pass    4 of 4 (202.726 mW at TT with the slices, estimate)
grid           pass    7 of 7
exceptions     pass    3 of 3
clocks         pass    16 of 16
constrained    pass    19 of 19
sdc            pass    21 of 21
macros         pass    7 of 7
ir             pass    2 of 2 (VDD 1.68%, 11.8 mV; VSS 1.37%, 9.6 mV)
routing        pass    6 of 6
levels         pass    1 of 1 (slice run 017 on the present RTL)
goals          pass    4 of 4 (die 210,886 um2, throughput 4 and 4 keys a
                       cycle, miss latency 13 cycles)
=============  ======  ===========================================================

Worst path of each mode and corner in this run's timing reports:

.. code-block:: text

   func/SS  setup  +21.3 ps  u_slice_3 -> queue 3 entry 2 key gate (ICG ENA)
   func/SS  hold    +5.0 ps  g_output_queue[3]...stored_data[16] -> g_output_queue[1]...stored_data[39]
   func/TT  setup +204.6 ps  u_slice_7 -> scan_out[25];  hold +8.1 ps
   func/FF  setup +283.8 ps  u_slice_7 -> scan_out[25];  hold +5.2 ps
   shift/SS setup +964.6 ps  u_ring_segment.transfer_data[0] -> u_ring_segment.core_config[0]
   shift    hold    +5.0 / +8.1 / +5.2 ps at SS / TT / FF, as in func
   shift/TT setup +1009.7 ps, shift/FF setup +1033.9 ps

The drop maps of both rails from this run's ir check (``make ir-map
LEVEL=ddu_top``) are runs/top-22-ir-vdd.png and runs/top-22-ir-vss.png
(worst VDD 11.76 mV at (439.74, 71.10) um, worst VSS 9.57 mV at
(209.34, 71.10) um).
