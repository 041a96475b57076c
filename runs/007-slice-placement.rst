=============================================
007 Slice placement with pins by bus
=============================================

The pin script sorted the slice's ports by bit index first, so the buses on
the north edge were interleaved (``in_bank[0]``, ``in_count[0]``,
``in_ends[0]``, ``in_key[0]`` and so on). It now sorts by port name first and
bit index second, so every bus lies in one run of pins, in bit order, which
is what the top's wiring from its queues expects. This run is the flow's
present state, from an empty stage chain:

.. code-block:: text

   make slice-report

Synthesis gave 19,171 cells (4,007 flops, FT_ENTRIES 32). The figures are
given in the following table against run 006, on the same netlist (slow
corner setup, fast corner hold, ideal clocks).

====================================  ============  ============
Figure                                006           007
====================================  ============  ============
Pin order                             by bit        by bus
Setup WNS placed (ps)                 +28.6         +17.2
Setup TNS placed (ps)                 0             0
Hold WNS, fast corner (ps)            -4.5          -4.7
Setup WNS, global route (ps)          +10.5         -1.5
Global route overflow                 0             0 (17.5% used)
Utilization placed                    46.91%        46.90%
Cells placed (taps excluded)          19,212        19,181
SLVT share of cells                   9.76%         9.78%
====================================  ============  ============

The worst path in both runs is ``out_release[0]`` to ``u_input.credits[4]``,
17 levels behind the port buffer, and it is the only endpoint below zero at
the global route estimate (-1.5 ps). The port carries half the period
outside, and the credit arithmetic takes the rest. Registering
``out_release`` at the slice boundary, or precomputing the sums, would take
the path off the port budget; that is an RTL change and stays open. The next
functional path, ``core_rst_n`` to ``u_front_table.entry_hit[22]``, has
+78 ps. The chains hold 1,971, 1,971 and 65 flops, and the ``scan_en`` tree
272 buffers.

The stage times on 8 threads were 41 s for synthesis (351 MB), 5 s for the
floorplan, 25 s for the grid, 26 s for the scan swap, 52 s for global
placement, 41 s for the place stage (956 MB) and 15 s for the report.

``signoff run signoff/ddu_slice.toml --early build/ddu_slice/place.odb``
passed lock, placement (taps), constrained and exceptions and failed sdc,
since the configuration has no ``[[timing.port]]`` entries yet. A scratch
copy with the entries for the SDC's budgets (45% of the period outside by
default, 50% for ``core_rst_n``, ``in_*`` and ``out_*``, driver BUFx4f, load
5 fF) passed all five groups. The four flow gates of run 004 were run again
on this database and each still stopped on its bad input.

The placement view of this run (007-slice-placement.png, not kept because of its size) was
written by the report stage (``save_image`` in OpenROAD, supply nets hidden).
Logic gathers between the north pins and the middle channel. The outer
channels hold little, because the RTL reads all four banks through one
shared read mux, so the outer pins of banks 0 and 3 are wired round to it.

Not done at this stage: clock tree, hold repair, routing, IR drop. Every
slack through an SRAM rests on its typical-only view and is an estimate.
