=============================================
Distinct-key deduplicator integration notes
=============================================

1 Block
=======

``ddu_top`` is a hard block in ASAP7 that drops repeated 56-bit keys from a
256-bit AXI4-Stream. It is a 2:1 rectangle with eight copies of the hardened
slice ``ddu_slice`` in two rows of four and the top logic in a horizontal
spine between the rows. Signals route on M1 to M7, and M8 and M9 carry power
only. The block holds 32 bank SRAMs (``fakeram_256x128``), four in each slice.
The function, floorplan and clocking are given in *Distinct-key deduplicator
specification*, and the ports and registers in *Distinct-key deduplicator
interface*.

The figures in these notes that depend on the floorplan are taken from the
present build, which is the final top of run top-16 after its third ECO round
(the ECO script of commit e7ec6fe) on the slice of slice run 012. The specification's revised
floorplan (section 9) will change them, and ``make handoff`` takes every view
from the databases, so the hand-off files always carry the current values.
The main sizes of the present build are given in the following table.

==============================  ==============================================
Item                            Present build (run top-16)
==============================  ==============================================
Die                             679.68 x 339.84 um (0 to 679.68, 0 to 339.84)
Slice                           138.24 x 138.24 um, south row R0 at
                                y = 5.76 um, north row MX at y = 195.84 um
Slice x origins                 5.76, 155.52, 385.92, 535.68 um
Spine                           y = 144.00 to 195.84 um
S1-S2 gap (top logic)           x = 293.76 to 385.92 um
Monitor keep-out                (323.84, 244.96) to (363.84, 284.96) um
==============================  ==============================================

2 Pins
======

2.1 Top
-------

Every signal pin lies on the die edge. The pins by interface are given in
the following table, with the span of their centres along the edge in block
coordinates (present build, run top-16). No pin lies on the north edge.

=========================================  ==========  ======  ======  ===================
Pins                                       Direction   Edge    Layers  Span (um)
=========================================  ==========  ======  ======  ===================
``core_clk``                               input       west    M4      y = 193.788
``core_rst_n``                             input       west    M4      y = 164.796
``s_axis_tdata[255:0]``                    input       west    M4, M6  y = 146.076 to 193.692
``s_axis_tvalid``, ``s_axis_tkeep[3:0]``,  in and out  west    M4      y = 157.308 to 157.884
``s_axis_tlast``, ``s_axis_tready``
``m_axis_tdata[255:0]``                    output      east    M4, M6  y = 146.076 to 188.124
``m_axis_tvalid``, ``m_axis_tkeep[3:0]``,  in and out  east    M4      y = 146.364 to 158.364
``m_axis_tuser[3:0]``, ``m_axis_tlast``,
``m_axis_tready``
``cfg_clk``, ``cfg_rst_n``, ``cfg_si``,    input       south   M5      x = 297.180 to 299.100
``cfg_shift``, ``cfg_capture``,
``cfg_update``
``cfg_so``                                 output      south   M5      x = 381.564
``scan_en``, ``test_mode``                 input       south   M5      x = 299.004 to 299.388
``scan_in[26:0]``                          input       south   M5      x = 296.124 to 383.868
``scan_out[26:0]``                         output      south   M5      x = 295.836 to 382.716
``VDD``, ``VSS``                           supply      top     M9      at the bumps (section 6.1)
=========================================  ==========  ======  ======  ===================

The west and east pins lie within the spine's height and the south pins
within the S1-S2 gap. The input stream comes from the column scan unit, which
abuts the west edge, and the output goes to the aggregation unit across the
die. The hand-off LEF holds every pin shape.

2.2 Slice
---------

Every slice pin lies on the slice's north edge on M5, which faces the spine
in R0 and, mirrored, in MX. The groups are given in the following table from
west to east, in slice coordinates (slice run 012). The supply pins are the
slice's M6 straps (section 6.2).

=================================================  =========  ===================
Pins                                               Direction  Span (um)
=================================================  =========  ===================
``scan_in[0]``, ``cfg_*`` (7), ``scan_en``,        mixed      x = 1.980 to 13.980
``test_mode``, ``scan_in[2]``, ``scan_out[2]``,
``core_rst_n``
``in_bank``, ``in_count``, ``in_ends``,            mixed      x = 14.652 to 66.108
``in_is_key``, ``in_key``, ``in_ready``,
``in_row``, ``in_valid``
``scan_out[0]``, ``core_clk``, ``scan_in[1]``      mixed      x = 67.644 to 70.620
``out_ends``, ``out_is_key``, ``out_key``,         mixed      x = 72.108 to 124.236
``out_overflow``, ``out_release``, ``out_valid``
``scan_out[1]``                                    output     x = 134.220
=================================================  =========  ===================

3 Clocks and resets
===================

3.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Their periods
and mean insertion delays, from the clock pin to the registers, are given in
the following table. The top's figures come from the whole sign-off run of run
top-16 (second ECO round) and the slice's from slice run 012. The top's
figures count from the top's clock pin and include the slices' trees. The
slice's count from the slice's own clock pin.

============  ============  ========  ======  ===========================  ===========================
Clock         func          shift     Enters  Top insertion SS / TT / FF   Slice insertion SS / TT / FF
============  ============  ========  ======  ===========================  ===========================
``core_clk``  1.111 ns      10 ns     west    725.0 / 555.8 / 458.6 ps     230.3 / 168.5 / 134.4 ps
``cfg_clk``   10 ns         10 ns     south   255.9 / 215.1 / 193.7 ps     71.8 / 53.6 / 43.0 ps
============  ============  ========  ======  ===========================  ===========================

These figures include the BUFx4 that the constraints place on each clock
port. The hand-off timing models leave that driver out, and in the present
build (third ECO round) give a mean ``core_clk`` arrival of 706.3, 545.1
and 451.8 ps and a mean ``cfg_clk`` arrival of 235.5, 204.3 and 187.4 ps at
SS, TT and FF from an ideal edge at the pin. The port budgets count from the
mean arrivals (section 4).

In func mode ``core_clk`` must run more than three times faster than
``cfg_clk``, because a ring reset relies on it (*Distinct-key deduplicator
specification*, section 5.3).

3.2 Resets
----------

Both resets are active low and may be asserted and released at any time and
in any order. Each is synchronized in the block for assertion and release, so
the handshakes change only at clock edges. In test mode (``test_mode`` = 1)
the synchronizers are bypassed. The minimum lengths, derived in
*Distinct-key deduplicator specification*, section 6.2, and the effect at
the ports are given in the following table.

==============  ==========================  ====================================================
Reset           Minimum low time            Effect at the ports
==============  ==========================  ====================================================
``core_rst_n``  7 ``core_clk`` cycles       ``s_axis_tready`` and ``m_axis_tvalid`` fall on the
                (7.8 ns)                    edge at which the logic enters reset, and the beat on
                                            offer is withdrawn. ``s_axis_tready`` rises again
                                            about 265 core cycles after the release. The ring
                                            keeps its configuration.
``cfg_rst_n``   6 ``cfg_clk`` cycles        ``cfg_so`` shows 1. Ring operations start at the sixth
                (60 ns)                     ``cfg_clk`` edge after the release or later. The
                                            stream ports are not affected.
==============  ==========================  ====================================================

A core reset discards every key and result in flight, and a batch whose TLAST
beat has not left is not completed. The source must therefore resend the
batches that were open at a core reset.

4 Port timing budgets
=====================

The budgets outside the block are given in the following table. Each counts
from the mean clock arrival at the block's registers (section 3.1), which the
SDC takes as the reference pin of the register nearest that mean. Every input
is driven by a BUFx4 in the constraints and every output drives 4 fF.

===================================  ====================================================
Ports                                Budget outside the block
===================================  ====================================================
``s_axis_*``, ``m_axis_tready``      input delay 444 ps on ``core_clk``
``m_axis_*``, ``s_axis_tready``      output delay 555 ps on ``core_clk``
``cfg_si``, ``cfg_shift``,           45% of the ring period (4.5 ns), in and out
``cfg_capture``, ``cfg_update``,
``cfg_so``
``scan_in``, ``scan_out``            40% of the chain clock's period, in both modes
``scan_en``, ``test_mode``           0 ps, static in operation
``core_rst_n``, ``cfg_rst_n``        asynchronous, 1,111 ps to the first stage
===================================  ====================================================

The uncertainty is 33 ps for setup and 8 ps for hold, and 5% OCV applies to
cells and nets, with 10% on the SRAMs. The corners are SS (0.63 V, 100 C) and
FF (0.77 V, 0 C), with TT (0.70 V, 25 C) for power.

5 Keep-out
==========

The 40 x 40 um keep-out for the process and thermal monitor lies in the north
row between the second and third slices (present build, section 1). It holds
no cells and no wiring on M1 to M3, and the bump array omits every bump whose
pad overlaps it. The flow places a hard placement blockage and a routing
obstruction on M1, M2 and M3 over it. The hand-off LEF leaves the keep-out
open on M1 to M3 and on the threshold-voltage implant layers, and obstructs
every layer above it. In the present build the top's supply straps cross the
keep-out on M5 to M9, and no signal wire crosses it. The LEF writer stops if
any cell, wire or pin of the block lies in the keep-out on an open layer.

6 Power
=======

6.1 Bumps
---------

Supply enters only at bumps on a 50 um checkerboard of alternating VDD and
VSS, with 16 um square pads. A bump is named by its row letter (A from the
south) and column number (1 from the west), and A1 is VDD. The hand-off bump
map (``bumps.csv``) lists every site of the array with its name, net, centre,
pad size and state, and gives the reason for each omitted bump. It is written
from the flow's bump map and held to the top's database: the die must match,
every placed pad must cover M9 straps of its own net, and every empty site
must overlap the keep-out.

In the present build (run top-16) the array has 14 columns and 7 rows from
(14.84, 19.92) um. F8, a VDD site at (364.84, 269.92) um, is omitted because
its pad overlaps the keep-out, which leaves 97 bumps, 48 VDD and 49 VSS. Each
bump lands on three M9 straps of its net, which are the top's supply pins in
the hand-off LEF.

6.2 Grid
--------

The grid of each level is described in the hand-off files
``ddu_top.grid.txt`` and ``ddu_slice.grid.txt``, which ``make handoff``
writes from the final databases: each layer's direction, strap width,
pitch, first and last strap and the nets in order within one pitch, and
each via array's cut size, cut pitch and array size. The present build's
straps are given in the following table (run top-16 and slice run 012),
with positions as strap centres from the level's lower-left corner.

=====  =====  ==========  ========  ========  ========================================
Level  Layer  Direction   Width     Pitch     Position and net order
=====  =====  ==========  ========  ========  ========================================
top    M9     vertical    1.6 um    50 um     six straps a bump column, VDD first at
                                              x = 7.84 um, then VSS, VDD, VSS, VDD,
                                              VSS at 2.8 um steps
top    M8     horizontal  1.6 um    50 um     the same a bump row, VDD first at
                                              y = 12.92 um
top    M7     vertical    0.544 um  11.52 um  VDD at x = 8.64 um, VSS 5.76 um east,
                                              and three edge straps (VDD at 2.768,
                                              VSS at 3.408 and 675.024 um)
top    M6     horizontal  0.288 um  4.32 um   VSS at y = 1.08 um, VDD 0.384 um north,
                                              in the top's own areas
top    M5     vertical    0.12 um   2.88 um   VSS at x = 0.72 um, VDD 0.192 um east,
                                              in the top's own areas
top    M1/M2  horizontal  0.018 um  0.54 um   rails of the top's rows, VSS first at
                                              y = 2.16 um
slice  M6     horizontal  0.288 um  5.76 um   VDD at y = 2.88 um, VSS 2.88 um north,
                                              full width, the slice's supply pins
slice  M5     vertical    0.12 um   5.76 um   VSS at x = 2.7 um, VDD 0.192 um east,
                                              also over the SRAMs
slice  M1/M2  horizontal  0.018 um  0.54 um   rails, VSS first at y = 0.54 um
=====  =====  ==========  ========  ========  ========================================

The flow sets the cut pitch of the grid's via arrays on V6 (M6 to M7) to
0.078 um and on V8 (M8 to M9) to 0.114 um, wider than the technology's least
cut spacing, because pdngen's default arrays break the DRC deck's cut spacing.
Every slice origin lies a multiple of 11.52 um from the first, and the slice's
M6 pattern maps onto itself when the slice is mirrored about x, so every slice
meets the top's M7 straps alike.

6.3 Power and IR drop
---------------------

The peak workload is uniform new keys at full rate with every bank inserting,
with each SRAM taken at 3 mW. The static IR drop must stay within 3% per rail
at 1.25 times that power, shared as 1.9% for the top and 0.5% for the slice
at the workload's own power (*Distinct-key deduplicator specification*,
section 10.3). The power at TT on the workload and the drop at 1.25 times it
are given in the following table. Every figure rests on the typical-only SRAM
model and is an estimate.

=====  ==============================  ====  ==========  ==========  ===============
Level  Power at TT on the workload     Rail  Drop at     Limit at    Run
                                             1.25 times  1.25 times
=====  ==============================  ====  ==========  ==========  ===============
top    190.9 mW, of which 153.5 mW in  VDD   1.700%      2.375%      run top-16
       the slices
top                                    VSS   1.743%      2.375%      run top-16
slice  19.19 mW, of which 12.72 mW in  VDD   0.300%      0.625%      slice run 012
       the SRAMs
slice                                  VSS   0.316%      0.625%      slice run 012
sum                                    VDD   2.000%      3%          both
sum                                    VSS   2.059%      3%          both
=====  ==============================  ====  ==========  ==========  ===============

The power figures come from sign-off's power check (run top-16 on the second
ECO round's final top, each slice at its own run's power, and the whole
sign-off run of slice run 012). The drops come from the project's own static
IR check (``make ir-own``) on the same databases, fed at the bump pads of the
top and at the slice's M6 to M7 vias. Sign-off's own IR check, at the
workload's own power, read 1.440% VDD and 1.515% VSS for the top against 1.9%
and 0.224% VDD and 0.235% VSS for the slice against 0.5%. The present build's
third ECO round has had neither check.

7 Ring programming
==================

The ring runs on ``cfg_clk`` and is 136 bits long: the top segment (8 bits)
from ``cfg_si``, then slices 0 to 7 (16 bits each), then ``cfg_so``. Update
has priority over capture, and capture over shift. In each segment a shifted
bit enters the most significant bit, and ``cfg_so`` is bit 0 of slice 7. The
ring vector V[135:0] holds slice 7 in V[15:0], slice 7 - s in V[16s+15:16s]
and the top segment in V[135:128]. V[0] is shifted first.

A write of the configuration is the following sequence:

1. Assert ``cfg_capture`` for one edge if the status is to be read as well.
2. Assert ``cfg_shift`` for 136 edges. At edge k, ``cfg_si`` carries V[k-1] of
   the new configuration, and ``cfg_so``, sampled at the same edge, carries
   V[k-1] of the status.
3. Assert ``cfg_update`` for one edge.
4. Capture and shift out the status until every segment reads busy = 0.

The core takes the word within 13 ``cfg_clk`` cycles of the update edge. The
clear and BIST start bits are one-shot, so the next update need not clear
them, and the host must wait for busy = 0 between two commands. A BIST run
keeps the slice busy for 2,563 core cycles and the sweep for 256 more. The
configuration registers cannot be read back, so the host keeps its own copy.
The fields are given in *Distinct-key deduplicator interface*, section 3.

8 Scan
======

The block has full scan, with ``scan_en`` and ``test_mode`` both 1 in shift
mode and both 0 in func mode. Both are static in operation. The 27 chains run
from ``scan_in[c]`` to ``scan_out[c]``. Chains 3n and 3n + 1 run on
``core_clk`` and chain 3n + 2 on ``cfg_clk``, with n = 0 for the top and
n = s + 1 for slice s. Every slice chain is stitched, with 1,971 flops on each
``core_clk`` chain and 65 on the ``cfg_clk`` chain. The kit's scan flop has
only an inverted output, so every stage inverts. The top's own chains 0 and 1
hold 9,920 flops each and chain 2 holds 25. While ``scan_en`` and
``test_mode`` are both 1, the SRAM enables are held low. The stream and ring
ports then follow the chains' contents and carry no handshake. The
``cfg_clk`` chains shift too and leave every ring segment's configuration and
handshake with chain data, so after a shift and before traffic a ring reset
and then a core reset must be applied in func mode, each at least its minimum
length, and the configuration must be written again.

9 Hand-off views
================

``make handoff`` writes the views from the final databases of both levels
into ``build/handoff/``, with a manifest (``MANIFEST``) that gives each file's
size and hash and the hash of its source. It first makes the flow targets
that build those databases, so it rebuilds whatever is out of date. ``make
handoff-views`` writes the views alone, and ``make handoff-check`` runs
sign-off's drc, lvs and macros checks on the sources of the views and writes
``CHECKS``, which lists each view with the checks that judged it. The SDC
files are judged by sign-off's sdc check in the last whole sign-off run of
each level. A view counts as judged only where the sign-off run read a file
with the same hash as the view's source, and a check that failed or judged
another file fails ``make handoff``. The views are given in the following
table.

===========================  ===============================================  ===============================
Files                        Content                                          Checked by
===========================  ===============================================  ===============================
``ddu_top.gds``              top layout with the slice layouts merged in      sign-off drc and lvs of the top
``ddu_slice.gds``            slice layout                                     sign-off drc and lvs of the
                                                                              slice
``ddu_top.lef``              top abstract: pins, supply pins on M9 at the     nothing
                             bumps, obstructions with the keep-out open on
                             M1 to M3
``ddu_slice.lef``            slice abstract with M5 pins and M6 supply pins   sign-off macros of the top
``ddu_top_slow.lib``,        top timing models at SS, FF and TT, from the     nothing
``ddu_top_fast.lib``,        routed database and its parasitics, one corner
``ddu_top_typical.lib``      a session, func constraints without port
                             drivers
``ddu_slice_slow.lib``,      slice timing models from the slice flow, one     sign-off macros of the top
``ddu_slice_fast.lib``,      corner a session, without port drivers           (pins against the LEF)
``ddu_slice_typical.lib``
``ddu_top.v``,               final netlists without fill and tap cells        nothing (sign-off judges the
``ddu_slice.v``                                                               netlist that it writes itself)
``ddu_top.pg.v``,            the same with supply pins, for LVS at the chip   nothing
``ddu_slice.pg.v``
``ddu_top_SS.spef``,         parasitics of the final layouts at the slow and  nothing (sign-off extracts its
``ddu_top_FF.spef``,         fast RC corners                                  own)
``ddu_slice_SS.spef``,
``ddu_slice_FF.spef``
``ddu_top.func.sdc``,        constraints of each mode as signed off           sign-off sdc of the whole run of
``ddu_top.shift.sdc``,                                                        each level (``make signoff``)
``ddu_slice.func.sdc``,
``ddu_slice.shift.sdc``
``bumps.csv``                bump map with the omitted bump and its reason    held to the top database by its
                                                                              writer
``ddu_top.grid.txt``,        grid per layer and via arrays                    nothing
``ddu_slice.grid.txt``
``integration.rst``          these notes                                      nothing
===========================  ===============================================  ===============================

The views of both levels must come from one build. The top abstract's writer
stops when the slice placed in the top database differs in size or pins from
the slice database, and ``make handoff`` stops when a source changes while
the views are written.

Each Liberty file states its corner and sources in its library comment, and
that timing through the bank SRAM rests on its typical-only view. The kit has
one set of extraction rules, so the SS and FF parasitics of a level are one
extraction and equal. The SDC files call the sign-off tool's helper
(``/opt/signoff/sdc.tcl``) to find the register at the mean clock arrival,
so a reader without that tool needs the resolved constraints that sign-off
writes for each mode and corner.

10 Open items
=============

The items that remain open are listed in the following table. The README
names the commit that the table belongs to.

==================================  ===============================================================
Item                                State
==================================  ===============================================================
Top functional setup at SS          -38.3 ps in the whole sign-off run of run top-16 (second ECO
                                    round) and -40.0 ps in a timing-only run on the third, at the
                                    ``m_axis_tready`` paths, and -43.7 ps in flat timing across
                                    the levels
Top port register clock arrival     2 of 472 port registers 64.8 ps from the mean at SS, against
                                    55.6 ps (run top-16)
Top size                            79,843 cells with buffers and ties aside, against 48,000
Slice utilization                   48.68% routed (slice run 012) against 54%
Sign-off of the present build       the third ECO round's final top has had no whole sign-off run,
                                    so its power, IR and clock figures are those of the second round.
                                    Its hand-off check passes lvs (7 of 7) and fails drc on one
                                    M3.S.6 marker (corner-to-corner spacing) at (566.01, 187.71) um
Floorplan                           the specification's revised floorplan is not yet built, and
                                    every figure of the present build changes with it
Top LEF and Liberty                 no sign-off check judges them
Monitor access                      the LEF obstructs M1 to M9 all round the keep-out, so the
                                    monitor's wiring needs a route agreed with chip integration
SDC                                 the constraints call the sign-off tool's helper
SPEF corners                        SS and FF parasitics are one extraction
==================================  ===============================================================
