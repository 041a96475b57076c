=============================================
005 Slice placement at 12 P7
=============================================

This run takes ``ddu_slice`` with 32 front-table entries through synthesis,
floorplan, power grid, scan swap, global placement with chain stitching, and
detailed placement, at the functional clock of 1.111 ns:

.. code-block:: text

   make slice-report

Synthesis gave 19,294 cells (8,319 um\ :sup:`2` with the four SRAMs). The
slice is 138.24 um square (12 P7, run 003). The scan swap turned all 4,010
flops into SDFH cells, and stitching after global placement made two
``core_clk`` chains of 1,973 and 1,972 flops and one ``cfg_clk`` chain of 65.
The placed result is given in the following table (slow corner setup, fast
corner hold, ideal clocks, placement parasitics, 5% OCV and 10% on the SRAMs,
33 ps setup and 8 ps hold uncertainty).

====================================  ===============
Figure                                Value
====================================  ===============
Setup WNS                             -3.6 ps
Setup TNS                             -62.4 ps
Hold WNS, fast corner                 -5.7 ps
Worst functional setup slack          +131.0 ps
Cells placed (taps excluded)          19,225
Flops, all scan                       4,010
SLVT share of cells                   11.45%
Cell area (um\ :sup:`2`)              3,136 (taps 85)
Utilization placed, SRAMs counted     47.13%
Global route overflow (estimate)      0 (17.9% of resources)
====================================  ===============

Every violating endpoint starts at ``scan_en``. The flow leaves ``scan_en``
free and times it at the functional clock with half the period outside, and
repair builds its 4,000-load net as a chain of ten buffers (465 ps from the
port to the farthest ``SE`` pin). Both sign-off modes hold ``scan_en``
by case analysis, so these paths exist only in the flow. The worst
functional paths are listed in the next table.

=================================================  ==================================================  ========
Start                                              End                                                 Slack
=================================================  ==================================================  ========
``core_rst_n`` (port, 555 ps outside)              ``u_front_table.entry_hit[109]``                    +131 ps
``u_input.g_head_key[1].key_copy[41]``             ``u_lookup_result.spare_data[4]``, 17 levels        +192 ps
SRAM ``rd_out``                                    ``u_bist.group_mismatch[8]``                        +631 ps
=================================================  ==================================================  ========

A global route estimate on the placed database (M2 to M6, adjustment 0.25,
clocks still ideal and unbuffered) had no overflow. With its parasitics the
worst setup slack was -141 ps, again on ``scan_en``, and the worst functional
slack +115 ps. Within 5 um of each bank's input pins, cells take 2% to 30% of
the area, which leaves room for the planned five hold buffers an input.

The stage times on 8 threads are given in the following table.

==========  ==========  ==============
Stage       Time (s)    Memory (MB)
==========  ==========  ==============
synth       41.1        351
floorplan   6.8         345
pdn         28.4        620
scan        31.6        797
gpl         46.1        738
place       71.0        959
report      20.1        698
==========  ==========  ==============

``signoff run --early`` on this database passed lock, placement (taps),
constrained and exceptions, and failed sdc only because the sign-off
configuration had no port entries yet. With ``[[timing.port]]`` entries
matching the SDC's budgets, driver and load, in a scratch copy of the
configuration, all five groups passed (SIGNOFF PARTIAL).

Run 006 replaced the ``scan_en`` chain by a tree. Not done at this stage:
clock tree, hold repair, routing and IR drop. The SRAM
timing rests on its typical-only view, so every slack through an SRAM is an
estimate.
