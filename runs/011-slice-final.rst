=============================================
011 Slice detailed route, hold ECO and GDS
=============================================

With no overflow and +1.0 ps of setup at global route (run 010), the slice
was routed, repaired by a scripted ECO on the routed database, filled and
streamed out:

.. code-block:: text

   make slice-route slice-eco slice-gds slice-report-route slice-report-eco slice-report-final

The router took 8 min 22 s on 8 threads (5 optimization passes, 8,680
markers after the first, 0 after the fifth), and ``check_antennas`` found
nothing, since the ASAP7 technology LEF defines no antenna rules. On the
extracted wires the routed slice had +32.8 ps of setup but missed hold at
the fast corner on one scan shift path by 1.2 ps, and three pins behind the
flop ``u_front_table.victim_select[3]`` (an SDFHx1 driving eight loads)
broke the 320 ps slew limit at the slow corner:

.. code-block:: text

   place3092/A                           320.00  329.67   -9.67 (VIOLATED)
   Startpoint: u_front_table.entry_valid[6]$_SDFFE_PP0P_
   Endpoint: u_front_table.g_entry[1].key[9]$_DFF_P_      (SI pin)
                              -1.2   slack (VIOLATED)

``flow/ddu_slice/eco.tcl`` reads ``route.odb`` with its SPEF at both
corners, puts a BUFx4f behind the driver of each net that misses slew on the
extracted wires (``repair_design`` found no miss without its own estimates),
repairs hold with a 5 ps margin (10 buffers), legalizes only the new cells,
destroys the wires of the 11 nets whose pins changed or moved and routes
incrementally (2 min 33 s, 0 markers). ``final.tcl`` adds plain fillers
(no decap after routing), renames 272 ``scan_en`` tree nets that carry their
buffer's name, and extracts again. ``stream.py`` writes ``final.gds`` with
KLayout from the final DEF and the kit's cell layouts. The bank SRAM has no
layout in the kit and stays empty in the GDS.

The figures are given in the following table for the three routed stages
(slow corner setup, fast corner hold, each corner in its own session,
extracted parasitics).

====================================  ============  ============  ============
Figure                                route         eco           final
====================================  ============  ============  ============
Setup WNS (ps)                        +32.8         +32.8         +32.8
Hold WNS, fast corner (ps)            -1.2 (1)      +5.1          +5.1
Slew misses, slow corner              3             0             0
Router markers                        0             0             0
Largest clock-pin slew, slow (ps)     59.7          59.7          59.7
Utilization                           48.68%        48.68%        48.68%
Cells (taps excluded)                 22,744        22,755        22,755
====================================  ============  ============  ============

Setup is 31.8 ps better than at global route, as is usual on this kit. The
core_clk tree inserts 197 to 272 ps at the slow corner (74.5 ps across the
sinks, bank 3 latest); ``cfg_clk`` inserts 66 to 80 ps. The routed
utilization is 48.68% against the 54% target, because the side of 12 P7
was kept; cells, taps and SRAMs cover 9,159 um2 of the 18,813 um2 core.
Total signal wire is 211,484 um at routing.

The picture 011-slice-final.png is the final stage's view (``save_image``,
supply nets hidden, reduced to 420 pixels by ImageMagick). Routing gathers
over the logic between the north pins and the middle channel, and M5 and M6
run across the banks.

The sign-off command was run on the final database:

.. code-block:: text

   signoff run signoff/ddu_slice.toml --only placement,macros,grid,routing,antenna,timing -j 8 --out build/signoff-slice-layout

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   figures: ... setup_slack_ns=0.034011 hold_slack_ns=0.005101 timed_endpoints=17334 ...
   SIGNOFF PARTIAL ddu_slice (not signed off): 12 passed; not applicable: antenna; not run: lock, design, ...

An earlier run of the same command on the database before the ECO failed
parasitics (272 ``scan_en`` tree nets read without parasitics, the name
clash above), slack (the 1.2 ps hold miss in both modes) and electrical (the
three slew misses). All three pass on the final database.

Not checked here: DRC by the kit's deck, LVS, IR drop and power, and the
views against flat timing at the top. Every slack through an SRAM rests on
its typical-only view and is an estimate.
