=============================================
014 Slice side 130.68 um and a balanced tree
=============================================

The slice of runs 011 and 012 routed at 48.68% against the 54% target,
because its side was held to whole M7 strap pitches (12 P7). Only the
slices' x origins need to step by whole P7, since the M7 straps are
vertical, and the slice's M6 supply pattern only needs to map onto itself
under MX. The side is now 130.68 um (484 rows, 2,420 sites), with the M6
straps anchored at the slice's middle (VSS at S/2 + k P7/2, VDD halfway
between) and the two bank pairs 63.36 um (11 P7/2) apart, so that both
still meet the M5 straps alike. The derivation and the die that follows
are in the specification, section 9.

The slice tree was also given a skew target of 40 ps at SS. After the tree
builder, the registers behind each clock gate, or on each free leaf net,
form a branch, and every branch whose mean arrival lies more than half a
stage before the arrival below which 90% of the registers lie gets BUFx4
stages at its input (``flow/common/clock_balance.tcl``, shared with the
top). The slice flow also reads its parasitics before the SDC, whose port
budgets take their reference register at the mean clock arrival when it is
read (the cause found for the top's difference to sign-off, run top-16), and
its ECO routes every net again from the guides: with 63 hold buffers the
incremental route stopped at DRT-1231 on the SE pin of an untouched
register, as at the top.

Results
=======

The slice ran from synthesis to GDS and views with ``SLICE_THREADS=8``
(commits 171bbde to 0c27c3c). The figures are given in the following table
against the final slice of run 012 (slow corner setup, fast corner hold,
extracted parasitics).

====================================  ============  ============
Figure                                012 final     014 final
====================================  ============  ============
Side (um)                             138.24        130.68
Utilization, routed (%)               48.68         54.4
Setup WNS, SS (ps)                    +33.3         +37.4
Hold WNS, FF (ps)                     +5.0          +3.5
core_clk spread at CTS, estimate      not taken     49.2 to 38.2
core_clk spread, routed, SS (ps)      45.3          54.8
Hold buffers in the final slice       2,808         2,483
Balance stages                        0             133
Router markers after the ECO          0             0
====================================  ============  ============

The balance met the 40 ps target on the tree stage's placement estimates
(49.2 ps before, 38.2 ps after, 133 stages) but not on the routed slice,
where the spread at SS is 54.8 ps. The routed spread of run 012 was 45.3 ps
with no stages, so the target is missed on the routed database and is open.
The hold buffers fell by 12%. The stage times were 112 s for the tree,
92 s for global route, 497 s for detailed route and 603 s for the ECO with
its full reroute.

Whole sign-off
==============

``signoff run signoff/ddu_slice.toml -j 4 --record`` on commit 0c27c3c
failed one check. Every other check passed, among them slack (36 of 36),
electrical, clocks (16 of 16), crossings, drc, lvs, equiv, rtl, coverage,
bench, grid and ir:

.. code-block:: text

   FAIL  gatesim      15 of 16 items passed, 1632 s
         fail final/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
         ERROR 62610960 ns cycle 56355 [bist]: timeout: output batches not closed
         (queue 0 beats, batches in 1 out 0, tready 1, tvalid 0)

The bist run passes on the synthesized netlist and failed on the final
netlist only after the bench's scan shift check, which holds scan_en and
test_mode high while cfg_clk runs and then applies a core reset alone. The
chains were stitched again by location on the new floorplan, so different
flops now lie in the shifted positions of the cfg_clk chain. A dump of the
ring segment in the final netlist showed the cause: cfg_clk keeps running
during the shift, the cfg_clk chain moves about 15 places, and the slice's
enable bit, now flop 7 of that chain (flop 18 on the 12 P7 slice, outside
the shifted span), ends at 0. The core reset's resend then carries the
scrambled configuration, every slice stays disabled and the batch never
closes. Neither the RTL nor the synthesized netlist has chains, so both
passed. This is a gap in the specification and the testbench, not in the
design: after a shift, the ring is now reset before the core and the
configuration written again (specification section 7, commit ef93ee9).
With that shift check, the bist run passes on this final netlist from all
four starts and on RTL.

A second whole run at commit c593d42, with the corrected shift check and
the gatesim open item removed, gave **SIGNOFF PASS** (27 passed; frozen,
antenna, rebuilt, levels, goals, faults and record not applicable), with
the figures recorded in ``runs/signoff.csv``: setup slack +63.8 ps, hold
+3.5 ps, 19.43 mW at TT (estimate, typical-only SRAM view), 19,336
synthesized cells. A first attempt of that run failed only on the stale
open-item row, which nothing failed under any more.

The routed slice is shown in runs/014-slice-final.png.
