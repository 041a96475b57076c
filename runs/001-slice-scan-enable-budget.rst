=============================================
001 Slice placement: scan_en budget
=============================================

The first full-size placement of ``ddu_slice`` (RTL with 24 front-table
entries, 16,843 cells after synthesis, 3,382 scan flops) ran ``make
slice-place`` at 12 P7. Timing repair after placement ended far from closure:

.. code-block:: text

   [INFO RSZ-0094] Found 3349 endpoints with setup violations.
       final |  7 | 355 | 72 | 143 | 1 | +0.6% | -3714.151 | -3714.2 | -12312784.0 | 3349 | u_lookup_result.spare_data\[57\]$_DFFE_PP_/SE

Every violating endpoint was an ``SE`` pin. The functional SDC gave
``scan_en`` a second input delay of 4,500 ps against ``cfg_clk`` (45% of the
ring period), because the enable also reaches the ring's registers. That
arrival then reached the ``core_clk`` registers through the crossing bound of
one ``core_clk`` period (``set_max_delay 1111 -from cfg_clk -to core_clk``),
which no path can meet once 4,500 ps have passed at the port.

The fix removes the ``cfg_clk`` delay from ``scan_en`` in both mode SDCs. The
port keeps its ``core_clk`` budget, and its paths into the ring's registers are
held by the crossing bound instead. Placement was rerun from the same netlist.

The figures before and after are given in the following table (slow corner,
ideal clocks, placement parasitics).

===============================  ============  ============
Figure                           Before        After
===============================  ============  ============
Setup WNS after repair (ps)      -3,714        +11.4
Violating endpoints              3,349         0
===============================  ============  ============

Hold, utilization and cells of this netlist were not recorded, since the RTL
changed before the next run. The ``scan_en`` paths are timed at the
functional clock only in the flow: both sign-off modes hold ``scan_en`` and
``test_mode`` by case analysis.
