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

The figures in these notes that depend on the layout are taken from the
present build, which is the final top of run top-17 after one ECO round (the
flow of commit b171075) on the slice of slice run 014. Both follow the
floorplan of the 130.68 um slice (*Distinct-key deduplicator specification*,
section 9). The geometry is read from the two final databases, and ``make
handoff`` takes every view from them, so the hand-off files always carry the
current values. The main sizes of the present build are given in the
following table.

==============================  ==============================================
Item                            Present build (run top-17)
==============================  ==============================================
Die                             649.44 x 324.72 um (0 to 649.44, 0 to 324.72)
Slice                           130.68 x 130.68 um, south row R0 at
                                y = 5.76 um, north row MX at y = 188.28 um
Slice x origins                 5.76, 144.00, 374.40, 512.64 um
Spine                           y = 136.44 to 188.28 um
S1-S2 gap (top logic)           x = 274.68 to 374.40 um
Monitor keep-out                (304.54, 233.62) to (344.54, 273.62) um
==============================  ==============================================

2 Pins
======

2.1 Top
-------

Every signal pin lies on the die edge. The pins by interface are given in
the following table, with the span of their centres along the edge in block
coordinates, read from the final database of run top-17. No pin lies on the
north edge.

=========================================  ==========  ======  ======  ===================
Pins                                       Direction   Edge    Layers  Span (um)
=========================================  ==========  ======  ======  ===================
``core_clk``                               input       west    M4      y = 163.356
``core_rst_n``                             input       west    M4      y = 141.948
``s_axis_tdata[255:0]``                    input       west    M4, M6  y = 138.448 to 186.204
``s_axis_tvalid``, ``s_axis_tkeep[3:0]``,  in and out  west    M4      y = 149.820 to 150.396
``s_axis_tlast``, ``s_axis_tready``
``m_axis_tdata[255:0]``                    output      east    M4, M6  y = 138.492 to 185.148
``m_axis_tvalid``, ``m_axis_tkeep[3:0]``,  in and out  east    M4, M6  y = 140.220 to 159.568
``m_axis_tlast``, ``m_axis_tready``
``m_axis_tuser[3:0]``                      output      south   M5      x = 368.604 to 374.940
``cfg_clk``, ``cfg_rst_n``, ``cfg_si``,    input       south   M5      x = 278.940 to 279.516
``cfg_shift``, ``cfg_capture``,
``cfg_update``
``cfg_so``                                 output      south   M5      x = 370.044
``scan_en``, ``test_mode``                 input       south   M5      x = 279.612 to 279.996
``scan_in[26:0]``                          input       south   M5      x = 276.732 to 372.348
``scan_out[26:0]``                         output      south   M5      x = 276.924 to 371.196
``VDD``, ``VSS``                           supply      top     M9      at the bumps (section 6.1)
=========================================  ==========  ======  ======  ===================

The west and east pins lie within the spine's height, and the ring and scan
pins within the S1-S2 gap. The input stream comes from the column scan unit,
which abuts the west edge, and the output goes to the aggregation unit across
the die. The hand-off LEF holds every pin shape.

Note that in run top-17 the four ``m_axis_tuser`` pins lie on the south edge
near the east end of the S1-S2 gap, the furthest 0.54 um beyond it, and not
on the east edge with the rest of the output stream. The placement stage's
east pin region left them out. The placement stage of commit 62b8819 puts
them in that region, but no top has been placed with it yet, so the pin
positions of the next top will differ (section 10).

2.2 Slice
---------

Every slice pin lies on the slice's north edge on M5, which faces the spine
in R0 and, mirrored, in MX. The groups are given in the following table from
west to east, in slice coordinates, read from the final database of slice
run 014. The supply pins are the slice's M6 straps (section 6.2).

=================================================  =========  ===================
Pins                                               Direction  Span (um)
=================================================  =========  ===================
``scan_in[0]``, ``cfg_*`` (7), ``scan_en``,        mixed      x = 1.980 to 13.980
``test_mode``, ``scan_in[2]``, ``scan_out[2]``,
``core_rst_n``
``in_bank``, ``in_count``, ``in_ends``,            mixed      x = 14.604 to 62.364
``in_is_key``, ``in_key``, ``in_ready``,
``in_row``, ``in_valid``
``scan_out[0]``, ``core_clk``, ``scan_in[1]``      mixed      x = 63.852 to 66.828
``out_ends``, ``out_is_key``, ``out_key``,         mixed      x = 68.364 to 116.700
``out_overflow``, ``out_release``, ``out_valid``
``scan_out[1]``                                    output     x = 126.684
=================================================  =========  ===================

``core_clk`` lies at x = 65.340 um, the middle of the edge.

3 Clocks and resets
===================

3.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Their periods
and mean insertion delays, from the clock pin to the registers, are given in
the following table. The top's figures come from the whole sign-off run of run
top-17 at commit b171075 and the slice's from the whole sign-off run of slice
run 014 at commit c593d42. The top's figures count from the top's clock pin
and include the slices' trees. The slice's count from the slice's own clock
pin.

============  ============  ========  ======  ===========================  ===========================
Clock         func          shift     Enters  Top insertion SS / TT / FF   Slice insertion SS / TT / FF
============  ============  ========  ======  ===========================  ===========================
``core_clk``  1.111 ns      10 ns     west    734.3 / 558.2 / 457.8 ps     241.4 / 177.2 / 141.0 ps
``cfg_clk``   10 ns         10 ns     south   241.8 / 202.1 / 181.0 ps     71.5 / 53.3 / 42.8 ps
============  ============  ========  ======  ===========================  ===========================

These figures include the BUFx4 that the constraints place on each clock
port. The hand-off timing models leave that driver out, so their arrivals
from an ideal edge at the pin are somewhat earlier. Those models have not yet
been written for run top-17, and their arrivals are not measured. The port
budgets count from the mean arrivals (section 4). In the same sign-off run
every one of the 472 port registers lies within 41.6 ps of the mean
``core_clk`` arrival at SS, against a limit of 55.6 ps (5% of the period).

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
every layer above it. In the final database of run top-17 the top's supply
straps cross the keep-out on M5 to M9, and no cell and no signal wire on any
layer lies in it. The LEF writer stops if any cell, wire or pin of the block
lies in the keep-out on an open layer.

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

In the present build the array has 13 columns and 7 rows, centred on the
die, from (24.72, 12.36) um. F7, a VSS site at (324.72, 262.36) um, is omitted
because its pad overlaps the keep-out, which leaves 90 bumps, 46 VDD and
44 VSS (the flow's bump map of commit 75723a2, used by run top-17). Each bump
lands on three M9 straps of its net, which are the top's supply pins in the
hand-off LEF.

6.2 Grid
--------

The grid of each level is described in the hand-off files
``ddu_top.grid.txt`` and ``ddu_slice.grid.txt``, which ``make handoff``
writes from the final databases: each layer's direction, strap width,
pitch, first and last strap and the nets in order within one pitch, and
each via array's cut size, cut pitch and array size. The present build's
straps are given in the following table, read from the final databases of
run top-17 and slice run 014, with positions as strap centres from the
level's lower-left corner.

=====  =====  ==========  ========  ========  ========================================
Level  Layer  Direction   Width     Pitch     Position and net order
=====  =====  ==========  ========  ========  ========================================
top    M9     vertical    1.6 um    50 um     six straps a bump column, VDD first at
                                              x = 17.72 um, then VSS, VDD, VSS, VDD,
                                              VSS at 2.8 um steps
top    M8     horizontal  1.6 um    50 um     the same a bump row, VDD first at
                                              y = 5.36 um
top    M7     vertical    0.544 um  11.52 um  VDD at x = 8.64 um, VSS 5.76 um east,
                                              and three edge straps (VDD at 2.768
                                              and 646.16 um, VSS at 3.408 um)
top    M6     horizontal  0.288 um  4.32 um   VSS at y = 1.08 um, VDD 0.384 um north,
                                              in the top's own areas
top    M5     vertical    0.12 um   2.88 um   VSS at x = 0.72 um, VDD 0.192 um east,
                                              in the top's own areas
top    M1/M2  horizontal  0.018 um  0.54 um   rails of the top's rows, VSS first at
                                              y = 2.16 um
slice  M6     horizontal  0.288 um  5.76 um   VSS at y = 1.98 um, VDD 2.88 um north,
                                              full width, the slice's supply pins
slice  M5     vertical    0.12 um   5.76 um   VSS at x = 1.836 um, VDD 0.192 um east,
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
section 10.3). The power at TT on the workload and the drop at that power are
given in the following table. Every figure rests on the typical-only SRAM
model and is an estimate.

=====  ==============================  ====  ============  ========  ===============
Level  Power at TT on the workload     Rail  Drop at the   Limit     Run
                                             workload's
                                             power
=====  ==============================  ====  ============  ========  ===============
top    193.7 mW, of which 155.5 mW in  VDD   not measured  1.9%      run top-17
       the slices
top                                    VSS   not measured  1.9%      run top-17
slice  19.43 mW, of which 12.69 mW in  VDD   0.234%        0.5%      slice run 014
       the SRAMs
slice                                  VSS   0.260%        0.5%      slice run 014
sum                                    VDD   not measured  2.4%      both
sum                                    VSS   not measured  2.4%      both
=====  ==============================  ====  ============  ========  ===============

The power figures come from sign-off's power check in the whole run of run
top-17 at commit b171075, which counts each slice at the 19.43 mW of its own
run, and in the whole run of slice run 014 at commit c593d42. The slice's
drops come from sign-off's IR check in that run, fed at the slice's M6 supply
pins. The top's IR drop on the new floorplan is not yet measured. Its whole
sign-off run gave its IR check the supply points of the earlier die, which lie
on no M9 strap of the new grid, so the check could not run. The points have
since been written again from the new grid (commit 1561605), and no IR check
has yet completed with them. The project's own static IR check at 1.25 times
the power (``make ir-own``) has run on neither present database.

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
n = s + 1 for slice s. Every slice chain is stitched, with 1,971 flops on
each ``core_clk`` chain and 65 on the ``cfg_clk`` chain. The kit's scan flop has
only an inverted output, so every stage inverts. In run top-17 the top's own
chain 0 holds 9,921 flops, chain 1 holds 9,920 and chain 2 holds 25, and the
project's scan shift check passes all 27 chains on the final netlists of run
top-17 and slice run 014. While ``scan_en`` and ``test_mode`` are both 1, the
SRAM enables are held low. The stream and ring ports then follow the chains'
contents and carry no handshake. The ``cfg_clk`` chains shift too and leave
every ring segment's configuration and handshake with chain data, so after a
shift and before traffic a ring reset and then a core reset must be applied in
func mode, each at least its minimum length, and the configuration must be
written again.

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
Top functional setup at SS          -27.8 ps, 93 of 40,982 endpoints and TNS -1.122 ns, in the
                                    whole sign-off run of run top-17 (commit b171075, one ECO
                                    round). Of the 93 paths, 80 start at the ``in_ready`` of
                                    slices 3 and 7 and 13 at the crossbar's key registers. The
                                    ``in_ready`` paths cross about 140 ps of wire and 610 ps of
                                    the ingress queue's tail-merge logic, a design cause that no
                                    ECO round removes, and a second round stops in repair_timing
                                    with GRT-0703. Worst hold over both modes and all corners
                                    +4.8 ps. The fix, an ingress queue whose late read selects
                                    its next state at the registers, is in the RTL from commit
                                    4a4339e with the ports unchanged. Its top (run top-18)
                                    placed at +8.8 ps and stopped at the tree stage, whose
                                    timing repair is too slow to finish, so every figure in these
                                    notes still belongs to run top-17 on the earlier RTL
Flat timing across the levels       -26.5 ps functional setup at SS, TNS -1.02 ns, on the same
                                    ``in_ready`` paths, with hold +2.3 ps at FF and +9.7 ps at
                                    SS and shift setup met (+889.2 ps), on run top-17's final
                                    top with each slice copy's netlist and SPEF from the whole
                                    sign-off runs
Top clock slew at TT                11 of 19,866 register clock pins over 60 ps in both modes,
                                    worst 63.5 ps at ``stored_data[14]`` of entry 9 in output
                                    queue 0 (whole sign-off run of run top-17). The leaf net
                                    behind that gated branch has not yet been examined
Pin sides                           ``m_axis_tuser[3:0]`` lie on the south edge at x = 368.604
                                    to 374.940 um, not on the east edge (section 2.1), so the
                                    project's floorplan check fails on run top-17. The
                                    placement stage of commit 62b8819 puts them in the east pin
                                    region, and no top has yet been placed with it
Top IR drop                         not yet measured on the new floorplan (section 6.3)
Sign-off of the present build       the whole run at commit b171075 gives SIGNOFF FAIL with 25
                                    checks passed, drc (3 of 3) and lvs (7 of 7) among them. It
                                    is open on slack and clocks, and it failed ir on the earlier
                                    die's supply points and electrical only on an open-item row
                                    that no longer failed and has since been removed
Hand-off views                      ``make handoff`` has not run on run top-17, so neither its
                                    views nor its ``CHECKS`` exist, and the timing models' clock
                                    arrivals (section 3.1) are not measured
Top LEF and Liberty                 no sign-off check judges them
Monitor access                      the LEF obstructs M1 to M9 all round the keep-out, so the
                                    monitor's wiring needs a route agreed with chip integration
SDC                                 the constraints call the sign-off tool's helper
SPEF corners                        SS and FF parasitics are one extraction
==================================  ===============================================================
