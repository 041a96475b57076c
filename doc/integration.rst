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

These notes describe the last finished and signed-off top, run top-22. Its
RTL is the one before commit 83aa0b7, which has three defects that the
present RTL mends (*Distinct-key deduplicator design review*, F19 to F22): a
hot key that is an overflow key got 1.4 keys per cycle with one-beat
batches, uniform new keys at full rate stalled the input in long runs, and
a BIST start taken while BIST ran was carried out again. The slice of run
018 is laid out and signed off on the present RTL; the top on the present
RTL is not yet finished, and its figures are not given here.

That top is the final top of run top-22, made by the flow of commit
2195597 with three ECO rounds on the routed top of run top-19; the first two
rounds are those of run top-21, whose last round run top-22 made again with
one register clock pin moved to a nearer leaf net. Its netlist was
synthesized in run top-18 from the RTL with the read-late ingress queue
(commit 4a4339e), whose text has since been rewritten in a form proven equal
(commit 2e7a2cd). The slice is the layout of slice run 014, rebuilt from
synthesis in slice run 016 with the same figures, on the 130.68 um floorplan
(*Distinct-key deduplicator specification*, section 9). The geometric
figures of sections 5 and 6 (keep-out, bumps, grid and via counts) were read
from the final database of run top-21; run top-22's last round resized cells
and moved one clock pin, and changed no supply wiring, bump or blockage, but
those figures were not read again on it.
The main sizes are given in the following table.

==============================  ==============================================
Item                            Present build
==============================  ==============================================
Die                             649.44 x 324.72 um (0 to 649.44, 0 to 324.72)
Slice                           130.68 x 130.68 um, south row R0 at
                                y = 5.76 um, north row MX at y = 188.28 um
Slice x origins                 5.76, 144.00, 374.40, 512.64 um
Spine                           y = 136.44 to 188.28 um
S1-S2 gap (top logic)           x = 274.68 to 374.40 um
Monitor keep-out                (304.54, 233.62) to (344.54, 273.62) um
==============================  ==============================================

The figures that change with each closure run are given in the following
table, each with the run that made it.

==================  ==============================================  ==========================
Figure              Value                                           Run
==================  ==============================================  ==========================
Top cells           137,169 (19,551 um\ :sup:`2`, 45.04% of the     run top-22, final report
                    rows), slice contents not counted
Top flops           19,866, every one a scan flop                   run top-22, final report
Slice cells         22,558 placed (19,336 at synthesis), 54.4%      slice run 016, sign-off
                    routed utilization
SLVT share          top 8.79%, slice 8.75%, whole design 8.77%      run top-22, own check
==================  ==============================================  ==========================

2 Pins
======

2.1 Top
-------

Every signal pin lies on the die edge. The pins by interface are given in
the following table, with the span of their centres along the edge in block
coordinates. No pin lies on the north edge.

===============  ==========  ======  ======  ========================  ============================================
Group            Direction   Edge    Layers  Span (um)                 Pins
===============  ==========  ======  ======  ========================  ============================================
Core clock       input       west    M4      y = 163.356               ``core_clk``
Core reset       input       west    M6      y = 149.712               ``core_rst_n``
Input data       input       west    M4, M6  y = 138.448 to 186.204    ``s_axis_tdata[255:0]``
Input control    mixed       west    M4      y = 149.820 to 150.396    ``s_axis_tvalid``, ``s_axis_tkeep[3:0]``,
                                                                       ``s_axis_tlast``, ``s_axis_tready`` (output)
Output data      output      east    M4, M6  y = 138.588 to 182.172    ``m_axis_tdata[255:0]``
Output control   output      east    M4      y = 138.492 to 148.860    ``m_axis_tvalid``, ``m_axis_tkeep[3:0]``,
                                                                       ``m_axis_tuser[3:0]``, ``m_axis_tlast``
Output ready     input       east    M6      y = 161.872               ``m_axis_tready``
Ring inputs      input       south   M5      x = 278.940 to 279.516    ``cfg_clk``, ``cfg_rst_n``, ``cfg_si``,
                                                                       ``cfg_shift``, ``cfg_capture``,
                                                                       ``cfg_update``
Ring output      output      south   M5      x = 370.044               ``cfg_so``
Test controls    input       south   M5      x = 279.612 to 279.996    ``scan_en``, ``test_mode``
Scan inputs      input       south   M5      x = 276.732 to 372.348    ``scan_in[26:0]``
Scan outputs     output      south   M5      x = 276.924 to 371.196    ``scan_out[26:0]``
Supply           inout       top     M9      at the bumps              ``VDD``, ``VSS`` (section 6.1)
===============  ==========  ======  ======  ========================  ============================================

The west and east pins lie within the spine's height, and the ring and scan
pins within the S1-S2 gap. The input stream comes from the column scan unit,
which abuts the west edge, and the output goes to the aggregation unit across
the die. ``m_axis_tready`` lies at the median height of the output registers
that it fans out to. Each pin is 0.024 um wide and reaches 0.084 um into the
die on M4 and M5, and is 0.032 um wide and 0.069 um deep on M6. The hand-off
LEF holds every pin shape.

2.2 Slice
---------

Every slice pin lies on the slice's north edge on M5, which faces the spine
in R0 and, mirrored, in MX. Each pin is 0.024 um wide and 0.384 um deep. The
groups are given in the following table from west to east, in slice
coordinates. The supply pins are the slice's M6 straps (section 6.2).

==============  =========  =====================  ==============================================
Group           Direction  Span (um)              Pins
==============  =========  =====================  ==============================================
Ring and test   mixed      x = 1.980 to 13.980    ``scan_in[0]``, ``cfg_*`` (7), ``scan_en``,
                                                  ``test_mode``, ``scan_in[2]``, ``scan_out[2]``,
                                                  ``core_rst_n``
Keys in         mixed      x = 14.604 to 62.364   ``in_bank``, ``in_count``, ``in_ends``,
                                                  ``in_is_key``, ``in_key``, ``in_ready``,
                                                  ``in_row``, ``in_valid``
Clock           mixed      x = 63.852 to 66.828   ``scan_out[0]``, ``core_clk``, ``scan_in[1]``
Results out     mixed      x = 68.364 to 116.700  ``out_ends``, ``out_is_key``, ``out_key``,
                                                  ``out_overflow``, ``out_release``,
                                                  ``out_valid``
Scan out        output     x = 126.684            ``scan_out[1]``
==============  =========  =====================  ==============================================

``core_clk`` lies at x = 65.340 um, the middle of the edge.

3 Clocks and resets
===================

3.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Their periods
and entry edges are given in the following table.

============  ============  ========  ======
Clock         func          shift     Enters
============  ============  ========  ======
``core_clk``  1.111 ns      10 ns     west
``cfg_clk``   10 ns         10 ns     south
============  ============  ========  ======

``cfg_clk`` may stop while ``core_clk`` runs. The core keeps its configuration,
and after a core reset it runs on the defaults until the resend is taken once
``cfg_clk`` runs again.

The mean insertion delays, from the clock pin to the registers, are given in
the following table. The top's figures count from the top's clock pin and
include the slices' trees. The slice's count from the slice's own clock pin.
Each level's constraints drive every input from a buffer, the clock ports
included (BUFx4 at the top, BUFx4f in the slice), and these figures include
that driver. The top's figures come from sign-off's clock check in the whole
sign-off run of run top-21 (commit 589440a), and were not read again on run
top-22, whose last round moved one register clock pin.

=====  ============  ========  ========  ========  ============================
Level  Clock         SS        TT        FF        Run
=====  ============  ========  ========  ========  ============================
top    ``core_clk``  723.7 ps  561.1 ps  469.7 ps  run top-21, sign-off
top    ``cfg_clk``   247.0 ps  208.1 ps  187.5 ps  run top-21, sign-off
slice  ``core_clk``  241.4 ps  177.2 ps  141.0 ps  slice run 016, sign-off
slice  ``cfg_clk``   71.5 ps   53.3 ps   42.8 ps   slice run 016, sign-off
=====  ============  ========  ========  ========  ============================

The spread of the port registers about the mean arrival and the clock slew
are given in the following table. The port registers must lie within 5% of
the ``core_clk`` period (55.6 ps) of the mean, and the slew at every clock
pin must stay within 60 ps at TT.

==========================  ==============================================  ============================
Figure                      Value                                           Run
==========================  ==============================================  ============================
Top port registers          472 on ``core_clk`` within 48.8 ps of the mean  run top-21, sign-off
                            at SS, 44.6 ps at TT and 41.6 ps at FF, 12 on
                            ``cfg_clk`` within 1.2 ps
Top clock slew              within 60 ps at TT at every register clock pin  run top-22, sign-off
                            (sign-off's clock check passes, 16 of 16
                            items); no pin over 50 ps at TT on the final
                            stage's wires
Top arrivals at SS          top registers 716.3 to 828.8 ps with a mean of  run top-22, final report
                            768.8 ps, slices' ``core_clk`` pins 585.8 to
                            590.3 ps (late arrival), worst clock pin slew
                            58.4 ps
Slice port registers        780 on ``core_clk`` within 25.1 ps of the mean  slice run 016, sign-off
                            at SS
Slice clock slew            41.1 ps at TT                                   slice run 016, sign-off
==========================  ==============================================  ============================

The hand-off timing models leave the port driver out, so their arrivals from
an ideal edge at the pin are somewhat earlier. The model writer reads a mean
arrival on ``core_clk`` of 698.7 ps at SS, 546.3 ps at TT and 459.8 ps at FF,
and on ``cfg_clk`` of 227.2, 196.3 and 179.7 ps, in the views of run top-21.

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

4 Port timing
=============

4.1 Budgets
-----------

The budgets outside the block are given in the following table. Each counts
from the mean clock arrival at the block's registers, taken midway between
early and late arrival (section 3.1). The SDC takes the clock pin of the
register nearest that mean as the reference. Every input
is driven by a BUFx4 in the constraints and every output drives 4 fF.

==============  =================================  ============================================
Interface       Ports                              Budget outside the block
==============  =================================  ============================================
Input stream    ``s_axis_*``, ``m_axis_tready``    input delay 444 ps on ``core_clk``, in both
                                                   modes
Output stream   ``m_axis_*``, ``s_axis_tready``    output delay 555 ps on ``core_clk``, in both
                                                   modes
Ring            ``cfg_si``, ``cfg_shift``,         45% of the ring period (4.5 ns), in and out
                ``cfg_capture``, ``cfg_update``,
                ``cfg_so``
Scan            ``scan_in``, ``scan_out``          40% of the chain clock's period (444 ps on
                                                   ``core_clk`` chains in func, 4 ns otherwise)
Test controls   ``scan_en``, ``test_mode``         0 ps, static in operation
Resets          ``core_rst_n``, ``cfg_rst_n``      asynchronous, at most 1,111 ps to the first
                                                   synchronizer stage in func and 10 ns to
                                                   every register in shift, no hold check
==============  =================================  ============================================

The uncertainty is 33 ps for setup and 8 ps for hold, and 5% OCV applies to
cells and nets, with 10% on the SRAMs. The corners are SS (0.63 V, 100 C) and
FF (0.77 V, 0 C), with TT (0.70 V, 25 C) for power.

4.2 Timing of the present build
-------------------------------

The worst slack of the top in each mode and corner is given in the following
table, from the timing reports of run top-22's whole sign-off run (commit
2195597), with extracted parasitics and ``scan_en`` and ``test_mode`` held at
their mode's values.

=====  ======  ============================  =========  ==========================
Mode   Corner  Setup                         Hold       Run
=====  ======  ============================  =========  ==========================
func   SS      +21.3 ps                      +5.0 ps    run top-22, sign-off
func   TT      +204.6 ps                     +8.1 ps    run top-22, sign-off
func   FF      +283.8 ps                     +5.2 ps    run top-22, sign-off
shift  SS      +964.6 ps                     +5.0 ps    run top-22, sign-off
shift  TT      +1,009.7 ps                   +8.1 ps    run top-22, sign-off
shift  FF      +1,033.9 ps                   +5.2 ps    run top-22, sign-off
=====  ======  ============================  =========  ==========================

No endpoint fails in any mode or corner. The worst functional path at SS
starts at ``in_ready`` of ``u_slice_3`` and ends at the key gate of entry 2
in the crossbar's queue 3.

The other timing figures are given in the following table.

==========================  ==================================================  ============================
Figure                      Value                                               Run
==========================  ==================================================  ============================
Flat timing, func           setup +22.2 ps at SS, hold +5.0 ps at SS and        run top-22, own check on the
                            +2.4 ps at FF                                       flow's views
Flat timing, shift          setup +889.2 ps at SS and +992.3 ps at FF, hold     run top-22, own check on the
                            +5.0 ps at SS and +2.4 ps at FF                     flow's views
Data slew (320 ps limit)    no pin over in either mode, worst 319.9 ps at SS,   run top-22, sign-off
                            305.8 ps at TT and 306.1 ps at FF
Capacitance                 within the Liberty limits at every corner           run top-22, sign-off
Slice setup and hold        +63.8 ps (func, SS) and +3.5 ps (func, FF)          slice runs 015 and 016,
                                                                                sign-off
==========================  ==================================================  ============================

5 Keep-out
==========

The 40 x 40 um keep-out for the process and thermal monitor lies in the north
row between the second and third slices (section 1), 29.86 um from each of
them. It holds no cells and no wiring on M1 to M3, and the bump array omits
every bump whose pad overlaps it. The flow places a hard placement blockage
and a routing obstruction on M1, M2 and M3 over it. In the final database of
run top-21 no instance overlaps the keep-out, no signal wire or via of any
layer lies in it, and the top's supply straps cross it on M5 to M9. The
hand-off LEF leaves the keep-out open on M1 to M3 and on the
threshold-voltage implant layers, and obstructs every layer above it. The LEF
writer stops if any cell, wire or pin of the block lies in the keep-out on an
open layer.

6 Power
=======

6.1 Bumps
---------

Supply enters only at bumps on a 50 um checkerboard of alternating VDD and
VSS, with 16 um square pads. A bump is named by its row letter (A from the
south) and column number (1 from the west), and A1 is VDD. The hand-off bump
map (``bumps.csv``) lists every site of the array with its name, net, centre,
pad size and state, and gives the reason for each omitted bump. It is written
from the flow's bump map and held to the top's database. The die must match,
every placed pad must cover M9 straps of its own net, and every empty site
must overlap the keep-out.

The array has 13 columns and 7 rows, centred on the die, from
(24.72, 12.36) um. F7, a VSS site at (324.72, 262.36) um, is omitted because
its pad overlaps the keep-out, which leaves 90 bumps, 46 VDD and 44 VSS (the
committed bump map of commit 75723a2). In the final database of run top-21
every one of the 90 pads covers three M9 straps of its own net and three of
the other. The straps of its own net are the top's supply pins in the
hand-off LEF.

6.2 Grid
--------

The grid of each level is described in the hand-off files
``ddu_top.grid.txt`` and ``ddu_slice.grid.txt``, which ``make handoff``
writes from the final databases. They give each layer's direction, strap
width, pitch, first and last strap and the nets in order within one pitch,
and each via array's cut size, cut pitch and array size. The straps are given
in the following table, read from the final databases of run top-21 and the
slice, with positions as strap centres from the level's lower-left corner.

=====  =====  ==========  ========  ========  ==========================================
Level  Layer  Direction   Width     Pitch     Position and net order
=====  =====  ==========  ========  ========  ==========================================
top    M9     vertical    1.6 um    50 um     six straps a bump column, VDD first at
                                              x = 17.72 um, then VSS, VDD, VSS, VDD,
                                              VSS at 2.8 um steps (78 straps)
top    M8     horizontal  1.6 um    50 um     the same a bump row, VDD first at
                                              y = 5.36 um (42 straps)
top    M7     vertical    0.544 um  11.52 um  VDD at x = 8.64 um, VSS 5.76 um east
                                              (112 straps), and five more in the edge
                                              margins and plain channels, VDD at
                                              x = 2.768, 140.24, 508.88 and 646.16 um,
                                              VSS at 3.408 um
top    M6     horizontal  0.288 um  4.32 um   VSS at y = 1.08 um, VDD 0.384 um north,
                                              in the top's own areas (150 straps)
top    M5     vertical    0.12 um   2.88 um   VSS at x = 0.72 um, VDD 0.192 um east,
                                              in the top's own areas (452 straps)
top    M1/M2  horizontal  0.018 um  0.54 um   rails of the top's rows, VSS first at
                                              y = 2.16 um (682 on each layer)
slice  M6     horizontal  0.288 um  5.76 um   VSS at y = 1.98 um, VDD 2.88 um north,
                                              full width, the slice's supply pins
                                              (23 VSS, 22 VDD)
slice  M5     vertical    0.12 um   5.76 um   VSS at x = 1.836 um, VDD 0.192 um east,
                                              also over the SRAMs (46 straps)
slice  M1/M2  horizontal  0.018 um  0.54 um   rails, VSS first at y = 0.54 um
=====  =====  ==========  ========  ========  ==========================================

The via arrays between the top's upper layers are given in the following
table, with their counts in run top-21.

====  ========  ==============  =========  ===============  ======
Cut   Layers    Cut (um)        Cut pitch  Array            Count
====  ========  ==============  =========  ===============  ======
V5    M5-M6     0.024 x 0.288   0.058 um   1 x 2            11,580
V6    M6-M7     0.032 x 0.032   0.078 um   4 x 7             7,288
V7    M7-M8     0.032 x 0.032   0.078 um   21 x 7, three     2,442
                                           16 x 7
V8    M8-M9     0.040 x 0.040   0.114 um   14 x 14           1,638
====  ========  ==============  =========  ===============  ======

The flow widens the cut pitch on V6 and V8 beyond the technology's least cut
spacing, because pdngen's default arrays break the DRC deck's cut spacing. On
V7, 0.078 um is the rule's own minimum. Every slice origin lies 5.76 um plus
a multiple of 11.52 um from the west edge, and the slice's M6 pattern maps
onto itself when the slice is mirrored about x. Every slice, R0 or MX,
therefore sees VDD at 2.88 um and VSS at 8.64 um from its west edge on M7,
and in run top-21 each slice has the same 264 VDD and 253 VSS arrays from M6
to M7.

6.3 Power and IR drop
---------------------

The peak workload is uniform new keys at full rate with every bank inserting,
with each SRAM taken at 3 mW. The static IR drop must stay within 3% per rail
at 1.25 times that power, shared as 1.9% for the top and 0.5% for the slice
at the workload's own power (*Distinct-key deduplicator specification*,
section 10.3). The power at TT on the workload and the drop at that power are
given in the following table. Every figure rests on the typical-only SRAM
model and is an estimate.

=====  ==============================  ====  ================  ========  ===============
Level  Power at TT on the workload     Rail  Drop at the       Limit     Run
                                             workload's power
=====  ==============================  ====  ================  ========  ===============
top    202.7 mW, of which 155.4 mW in  VDD   1.68% (11.8 mV)   1.9%      run top-22
       the slices
top                                    VSS   1.37% (9.6 mV)    1.9%      run top-22
slice  19.43 mW, of which 12.69 mW in  VDD   0.234%            0.5%      slice run 016
       the SRAMs
slice                                  VSS   0.260%            0.5%      slice run 016
sum                                    VDD   1.91% at most     2.4%      both
sum                                    VSS   1.63% at most     2.4%      both
=====  ==============================  ====  ================  ========  ===============

The top's power comes from sign-off's power check in the whole run of run
top-22 (commit 2195597), which passed (202.726 mW) and counts each slice at
the 19.43 mW of its own run. In run top-21's run the top's own cells took
47.3 mW, the sum of that check's instance table; run top-22's table was not
summed. The top's drops come from the static solves of sign-off's IR
check in the same run, which passed on both rails, fed at the M9 straps
under every bump of the committed map. The worst VDD point is at
``u_slice_2`` and the worst VSS point at ``u_slice_1``. The sum is the top's
worst drop plus the slice's, an upper bound. The slice's figures come from
sign-off's power and IR checks in its whole run 016, fed at the slice's M6
supply pins, and equal those of run 015.

The project's own static IR check (``make ir-own``) passes on run top-22 and
the slice of run 016. It derives its own workload power for the top
(194.75 mW) and solves at 1.25 times that power (243.44 mW). Its figures
are given in the following table, and they are estimates as well.

=====  ====  ==============================  ========
Level  Rail  Drop at 1.25 times the power    Limit
=====  ====  ==============================  ========
top    VDD   1.971%, worst at ``u_slice_2``  2.375%
top    VSS   1.571%, worst at ``u_slice_1``  2.375%
slice  VDD   0.341%                          0.625%
slice  VSS   0.357%                          0.625%
sum    VDD   2.313%                          3%
sum    VSS   1.929%                          3%
=====  ====  ==============================  ========

The slices beside the keep-out (``u_slice_5`` and ``u_slice_6``) read at
most 1.911% on VDD and 1.567% on VSS in that check.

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
n = s + 1 for slice s. The chain lengths of the present build are given in
the following table.

=================  ============  ===========  =============================
Chains             Clock         Flops        Run
=================  ============  ===========  =============================
0                  ``core_clk``  9,921        run top-22
1                  ``core_clk``  9,920        run top-22
2                  ``cfg_clk``   25           run top-22
3 + 3s, 4 + 3s     ``core_clk``  1,971 each   slice run 016
5 + 3s             ``cfg_clk``   65           slice run 016
=================  ============  ===========  =============================

The kit's scan flop has only an inverted output, so every stage inverts and
every chain but chain 1, whose length is even, shows its pattern inverted at
``scan_out``. The project's scan shift check passes all 27 chains on the
final netlists of run top-22 and the slice. While ``scan_en`` and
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

===============  ===========================  =========================================  ============================
View             Files                        Content                                    Checked by
===============  ===========================  =========================================  ============================
Top layout       ``ddu_top.gds``              top layout with the slice layouts merged   sign-off drc and lvs of the
                                              in                                         top
Slice layout     ``ddu_slice.gds``            slice layout                               sign-off drc and lvs of the
                                                                                         slice
Top abstract     ``ddu_top.lef``              pins, supply pins on M9 at the bumps,      nothing
                                              obstructions with the keep-out open on
                                              M1 to M3
Slice abstract   ``ddu_slice.lef``            M5 pins and M6 supply pins                 sign-off macros of the top
Top timing       ``ddu_top_slow.lib``,        models at SS, FF and TT from the routed    nothing
                 ``ddu_top_fast.lib``,        database and its parasitics, one corner
                 ``ddu_top_typical.lib``      a session, func constraints without port
                                              drivers
Slice timing     ``ddu_slice_slow.lib``,      models from the slice flow, one corner a   sign-off macros of the top
                 ``ddu_slice_fast.lib``,      session, without port drivers              (pins against the LEF)
                 ``ddu_slice_typical.lib``
Netlists         ``ddu_top.v``,               final netlists without fill and tap        nothing (sign-off judges the
                 ``ddu_slice.v``              cells                                      netlist that it writes)
Supply netlists  ``ddu_top.pg.v``,            the same with supply pins, for LVS at the  nothing
                 ``ddu_slice.pg.v``           chip
Parasitics       ``ddu_top_SS.spef``,         final layouts at the slow and fast RC      nothing (sign-off extracts
                 ``ddu_top_FF.spef``,         corners                                    its own)
                 ``ddu_slice_SS.spef``,
                 ``ddu_slice_FF.spef``
Constraints      ``ddu_top.func.sdc``,        each mode as signed off                    sign-off sdc of the whole run
                 ``ddu_top.shift.sdc``,                                                  of each level (``make
                 ``ddu_slice.func.sdc``,                                                 signoff``)
                 ``ddu_slice.shift.sdc``
Bump map         ``bumps.csv``                every site, with the omitted bump and its  held to the top database by
                                              reason                                     its writer
Grid             ``ddu_top.grid.txt``,        straps per layer and via arrays            nothing
                 ``ddu_slice.grid.txt``
Notes            ``integration.rst``          these notes                                nothing
===============  ===========================  =========================================  ============================

The views of both levels must come from one build. The top abstract's writer
stops when the slice placed in the top database differs in size or pins from
the slice database, and ``make handoff`` stops when a source changes while
the views are written.

The present views were written by ``make handoff-views`` from the final
databases of run top-21 and slice run 016, 26 views and the manifest, which
names commit 8372ff9. The notes among them are the revision of that commit,
which still gives run top-20's figures, so the views must be written again
to carry these notes. ``make handoff-check`` then passed the drc and lvs of
both levels and the macros of the top, and its ``CHECKS`` file lists every
view with the checks that judged it.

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
Clock skew target                   the own target of 40 ps at SS (*Distinct-key deduplicator
                                    specification*, section 8) is missed by the slice, whose
                                    routed spread is 54.8 ps (slice run 014). Sign-off's clock
                                    skew figure was 106.4 ps for the top (run top-21, sign-off)
                                    and 50.3 ps for the slice (slice run 016). The skew by the
                                    specification's measure has not been read on the final top
Sign-off of the present build       run top-22's whole sign-off run (commit 2195597) gives SIGNOFF
                                    PASS with 29 checks passed, and the slice's run 017 gives
                                    SIGNOFF PASS; ``signoff/pending`` is empty
Release build                       ``make signoff`` from a clean checkout was started on commit
                                    0d2680d and has not yet ended; the release run has not been
                                    made
Hand-off views                      written from run top-21, before run top-22's last round; they
                                    must be written again from the signed-off databases, with
                                    these notes (section 9)
Top LEF and Liberty                 no sign-off check judges them
Monitor access                      the LEF obstructs M4 to M9 over the keep-out and every
                                    used layer round it, so the monitor's wiring needs a route
                                    agreed with chip integration
SDC                                 the constraints call the sign-off tool's helper
SPEF corners                        SS and FF parasitics are one extraction
==================================  ===============================================================
