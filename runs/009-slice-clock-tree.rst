=============================================
009 Slice clock trees
=============================================

The clock tree stage builds one tree for ``core_clk`` from its pin at the
middle of the north edge and a small one for ``cfg_clk``:

.. code-block:: text

   make slice-cts slice-report-cts

``flow/ddu_slice/cts.tcl`` reads the slow and fast corners, estimates clock
wires on M5 (``set_wire_rc -clock -layer M5``) and builds the trees from
BUFx4, BUFx8 and BUFx12 (LVT) without non-default rules. The four bank SRAMs'
clock pins are taken off the net before the tree is built, so that the tree
builder does not balance them on a macro tree of their own, and each is then
hung on the register tree's leaf net whose driver is nearest to it (1.8 to
17.9 um away). The SDC is then read again with ``::clock_tree_built`` set, so
the port budgets count from the mean arrival of the built tree, and setup
repair, hold repair (10 ps margin, both corners) and detailed placement
follow. The tree builder's dummy loads stopped the first attempt (CTS-0118,
no physical master for INVx6), so ``-dont_use_dummy_load`` is set.

.. code-block:: text

   cts: u_bank_pipeline.g_bank\[0\].u_port.u_bank.u_ram on clknet_leaf_19_core_clk_regs, driver 4.2 um away
   cts: u_bank_pipeline.g_bank\[3\].u_port.u_bank.u_ram on clknet_leaf_112_core_clk_regs, driver 17.9 um away
   [INFO RSZ-0046] Found 1970 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2658 hold buffers.

The figures are given in the following table against the placement of run
008 (slow corner setup, fast corner hold, each corner in its own session,
placement parasitics).

====================================  ============  ============
Figure                                008 placed    009 tree
====================================  ============  ============
Clocks                                ideal         propagated
Setup WNS (ps)                        +110.1        +29.3
Setup WNS, functional (ps)            +110.1        +33.0
Hold WNS, fast corner (ps)            -5.8          +6.3
core_clk insertion, slow (ps)         -             193 to 274
core_clk skew at sinks, slow (ps)     -             81
cfg_clk insertion, slow (ps)          -             80 to 94
Largest clock-pin slew, slow (ps)     -             60.9
Utilization                           46.90%        48.62%
Cells (taps excluded)                 19,334        22,603
====================================  ============  ============

The worst setup path (+29.3 ps) is ``scan_en`` into a ``cfg_clk``
synchronizer, which the flow times and both sign-off modes hold constant. The
worst functional path is ``core_rst_n`` to ``u_front_table.age_due``
(+33.0 ps), through the reset's AND2 of fanout 18 and a buffer of fanout 35.
The largest latency is at the bank SRAMs (274 ps), so they are clocked after
the registers that launch into them.

The tree builder treats the 36 clock gates as macro sinks and builds them a
tree of their own, apart from the 1,538 free registers, so the 2,404
registers behind the gates see a different latency from the rest. The skew
report against the clock gates' pins reads 178 ps. The 2,658 hold buffers
(12% of the cells) come mostly from that spread, between gated entries of
the front table. A trial with ``-balance_levels`` added gave the same skew,
the same 2,658 hold buffers and the same slacks, so it was not kept. Taking
the clock gates off the macro tree, as was done for the banks, is the next
thing to try.

Not checked: clock-pin slew at the typical corner (sign-off's 60 ps limit);
the slow corner reads 60.9 ps at one register. Every slack through an SRAM
rests on its typical-only view and is an estimate.
