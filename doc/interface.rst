=============================================
Distinct-key deduplicator interface
=============================================

1 Ports of the top
==================

``ddu_top`` has a 256-bit AXI4-Stream input on the west edge, a 256-bit
AXI4-Stream output on the east edge, and the configuration ring and test ports
on the south edge. Every port of the top is listed in the following table. A
reset value holds from the clock edge at which the logic behind the port
enters reset (*Distinct-key deduplicator specification*, section 6).

==================  ===  =====  ========  ===========  ==================================================
Port                Dir  Width  Clock     Reset value  Description
==================  ===  =====  ========  ===========  ==================================================
core_clk            in   1                             core clock, 900 MHz in func, 100 MHz in shift
core_rst_n          in   1      async                  core reset, active low, synchronized in the top
s_axis_tvalid       in   1      core_clk               input beat valid
s_axis_tready       out  1      core_clk  0            input ready, a register
s_axis_tdata        in   256    core_clk               four lanes, lane i in bits 64i+63 to 64i
s_axis_tkeep        in   4      core_clk               bit i set when lane i carries a key
s_axis_tlast        in   1      core_clk               last beat of a batch
m_axis_tvalid       out  1      core_clk  0            output beat valid, a register
m_axis_tready       in   1      core_clk               output ready
m_axis_tdata        out  256    core_clk  undefined    result keys, packed from lane 0
m_axis_tkeep        out  4      core_clk  0            bit i set when lane i carries a result
m_axis_tuser        out  4      core_clk  0            bit i: 0 for a new key, 1 for an overflow key
m_axis_tlast        out  1      core_clk  0            last beat of a batch
cfg_clk             in   1                             ring clock, 100 MHz, asynchronous to core_clk
cfg_rst_n           in   1      async                  ring reset, active low, synchronized in the top
cfg_si              in   1      cfg_clk                ring serial input
cfg_so              out  1      cfg_clk   1            ring serial output, a register in slice 7
cfg_shift           in   1      cfg_clk                shift the ring by one bit
cfg_capture         in   1      cfg_clk                load the status words
cfg_update          in   1      cfg_clk                load the configuration registers
scan_en             in   1      static                 scan enable, 0 in func and 1 in shift
test_mode           in   1      static                 test mode, 0 in func and 1 in shift
scan_in             in   27     chain                  scan chain inputs
scan_out            out  27     chain     0 in RTL     scan chain outputs, tied low until stitching
==================  ===  =====  ========  ===========  ==================================================

``m_axis_tdata`` carries no meaning while ``m_axis_tvalid`` is 0. ``cfg_so``
shows bit 0 of slice 7's default configuration (enable) during and after a
ring reset. The
clock of scan chain c is given in *Distinct-key deduplicator specification*,
section 7.

2 Stream rules
==============

2.1 Handshake
-------------

A beat transfers at a rising ``core_clk`` edge at which TVALID and TREADY are
both high, as the reference document *FPGA network interface IP core with
Linux support* describes for AXI4-Stream (section 2.4.2.1). The input source
holds a beat stable until it transfers.

``s_axis_tready`` is a register and does not depend on ``s_axis_tvalid`` in the
same cycle. It is low while any of the following holds:

- the top's logic is in reset, or fewer than 260 core cycles have passed
  since the slices' reset ended (*Distinct-key deduplicator specification*,
  section 6.3)
- the top segment's enable is 0
- the skid buffer could not take every beat that may arrive before a stall
  reaches the source

``m_axis_tvalid`` is a register. Once it is high, it stays high and
``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser`` and ``m_axis_tlast`` stay
stable until the beat transfers. A core reset is the one exception. It lowers
``m_axis_tvalid`` on the edge at which the top enters reset, and the beat on
offer is withdrawn.

2.2 Input beats
---------------

Lane i occupies ``s_axis_tdata[64i+63:64i]`` and holds its key in bits
``64i+55`` to ``64i``. Bits 63 to 56 of each lane are ignored. A lane whose
TKEEP bit is 0 carries no key, and any TKEEP pattern is legal. A beat with
TKEEP all zero and TLAST ends a batch without adding a key, and such a beat
without TLAST has no effect.

2.3 Output beats
----------------

Results are packed from lane 0, so ``m_axis_tkeep`` takes one of the values in
the following table.

============  =============================================
TKEEP         Beat
============  =============================================
0000          empty beat, only with TLAST = 1
0001          one result in lane 0
0011          two results in lanes 0 and 1
0111          three results in lanes 0 to 2
1111          four results
============  =============================================

A kept lane carries the key in bits 55 to 0, with bits 63 to 56 zero, and its
TUSER bit is 0 for a new key and 1 for an overflow key. An unkept lane has
TDATA and TUSER zero. Which keys leave, with which flag, and on which beat
TLAST is set follow the output rules of *Distinct-key deduplicator
specification*, section 2.2. In short, TLAST is on the beat that carries the
last result of a batch or on an empty beat after it, and between two TLAST
beats only results of one batch leave.

2.4 Latency and throughput
--------------------------

A key that misses everywhere leaves at most 14 cycles after its input
handshake, counted to the output handshake, with ``m_axis_tready`` high and
no other traffic. The design takes 13 cycles (latency run, commit ffda329). The unit takes four keys per cycle sustained for uniform new
keys and at least three when one key carries half the traffic. The
measurement conditions are given in *Distinct-key deduplicator
specification*, section 3.9.

3 Configuration ring
====================

3.1 Access
----------

The ring controls are sampled at the rising edge of ``cfg_clk``, with update
ahead of capture and capture ahead of shift. ``cfg_so`` changes only after a
rising edge. The ring is 136 bits long, the top segment first from
``cfg_si``, then slices 0 to 7. The bit order is given in *Distinct-key
deduplicator specification*, section 5.1. A full access is the following
sequence:

1. One edge with ``cfg_capture`` = 1 loads every status word. ``cfg_so`` then
   shows bit 0 of slice 7's status word.
2. 136 edges with ``cfg_shift`` = 1 shift the ring. At the k-th of them,
   ``cfg_si`` carries bit V[k-1] of the new configuration and ``cfg_so`` shows
   bit V[k-1] of the status.
3. One edge with ``cfg_update`` = 1 copies every shift register into its
   configuration register and starts a transfer to the core in every segment.

A read alone omits step 3, and a write alone may omit step 1. The
configuration registers cannot be read back, and an update leaves the shift
registers as they are. After an update the host waits until every segment
reads busy = 0 before it relies on the new values or sends another command.
The core takes the word of every update within 13 ``cfg_clk`` cycles of its
update edge, and within 3 when no transfer is in flight. The timing is given
in *Distinct-key deduplicator specification*, section 5.3.

3.2 Top segment
---------------

The top segment is 8 bits long. Its configuration register is listed in the
following table.

=====  ========  =======  ======================================================
Bits   Field     Default  Description
=====  ========  =======  ======================================================
0      enable    1        1: the top accepts input beats. 0: ``s_axis_tready``
                          stays low, and keys already accepted are processed.
7:1    reserved  0        write 0
=====  ========  =======  ======================================================

The top's status word is listed in the following table.

=====  ========  ==============================================================
Bits   Field     Description
=====  ========  ==============================================================
0      busy      a transfer of this segment is active or waiting, or the
                 core is in reset, in its reset sweep or waiting for the resend
7:1    zero      read 0
=====  ========  ==============================================================

3.3 Slice segments
------------------

Each slice segment is 16 bits long. Its configuration register is listed in
the following table.

=====  =========  =======  =====================================================
Bits   Field      Default  Description
=====  =========  =======  =====================================================
0      enable     1        1: the slice reads its ingress queue. 0: it stops
                           reading, and its keys wait in the top.
7:1    threshold  8        promotion threshold T, 0 disables promotion. Both
                           throughput figures hold for T from 2 to 127, and
                           at T = 0 only the uniform one (*Distinct-key
                           deduplicator specification*, section 3.9).
11:8   aging      10       aging exponent A, hit counters halve every 2\ :sup:`A`
                           lookups
12     clear      0        one-shot: clear the slice's dedup state
13     bist       0        one-shot: run BIST on the slice's four banks
15:14  reserved   0        write 0
=====  =========  =======  =====================================================

The slice's status word is listed in the following table.

=====  =========  =============================================================
Bits   Field      Description
=====  =========  =============================================================
0      busy       a transfer of this segment is active or waiting or a resend
                  is requested, or the core is in reset, has a clear or BIST
                  pending, draining or running, or a sweep running (the core's
                  part held one extra ``cfg_clk`` cycle)
1      done       BIST has ended since the last BIST start
2      fail0      BIST found a mismatch in bank 0
3      fail1      BIST found a mismatch in bank 1
4      fail2      BIST found a mismatch in bank 2
5      fail3      BIST found a mismatch in bank 3
15:6   zero       read 0
=====  =========  =============================================================

A BIST start clears done and the fail bits, and a BIST start taken while
BIST runs is ignored. Done and the fail bits are set 2,564 core edges after
the edge that samples the start, and busy stays 1 through the clear sweep
that follows, so a capture that reads busy = 0 after a BIST reads its final
result. The clear and BIST bits are one-shot. They leave the configuration
register when the acknowledge of their transfer returns, unless a newer
update waits.

3.4 Reset behaviour
-------------------

The effect of each reset on the ring's state is given in the following table.

========================  ==============================  ==============================
State                     ``cfg_rst_n``                   ``core_rst_n``
========================  ==============================  ==============================
Shift registers           defaults, so ``cfg_so`` = 1     unchanged
Configuration registers   defaults                        unchanged
Core's copy of config     unchanged                       defaults until the resend
Waiting update            dropped                         kept, sent with the next transfer
Transfer in flight        completes if its request rose   taken without its commands
                          before the segment entered
                          reset, else lost
Handshake                 idle                            idle
Busy                      follows the core                1 until sweep and resend end
Done and fail bits        unchanged                       0
========================  ==============================  ==============================

4 Slice ports
=============

``ddu_slice`` is handed over as a hardened block, placed eight times by the
top. Its ports are listed in the following table. The top's register that
drives each ``in_`` port and ``out_release`` sits in the spine, and every slice
output comes from a register in the slice.

===================  ===  =====  ========  ===========  ============================================
Port                 Dir  Width  Clock     Reset value  Description
===================  ===  =====  ========  ===========  ============================================
core_clk             in   1                             core clock
core_rst_n           in   1      core_clk               synchronous reset, active low, from the
                                                        top's second distribution stage
in_valid             in   1      core_clk               the head entry of the ingress queue is valid
in_ready             out  1      core_clk  0            the slice takes the entry on offer, a register
in_is_key            in   1      core_clk               1: key entry, 0: marker entry
in_key               in   56     core_clk               key
in_bank              in   2      core_clk               bank, hash bits 4 to 3 of in_key
in_row               in   8      core_clk               row, hash bits 12 to 5 of in_key
in_count             in   7      core_clk               copies of the key, 1 to 127
in_ends              in   3      core_clk               batch ends that follow the entry, 0 to 7
out_valid            out  1      core_clk  0            a result entry is valid, a register
out_is_key           out  1      core_clk  undefined    1: key result, 0: marker result
out_key              out  56     core_clk  undefined    key
out_overflow         out  1      core_clk  undefined    0: new, 1: overflow
out_ends             out  3      core_clk  undefined    batch ends that follow the result
out_release          in   3      core_clk               entries the top removed from this slice's
                                                        output queue in the previous cycle, 0 to 5
cfg_clk              in   1                             ring clock
cfg_rst_n            in   1      cfg_clk                synchronous ring reset, active low, from the
                                                        top's register stage for the slice
cfg_si               in   1      cfg_clk                ring input from the previous segment
cfg_so               out  1      cfg_clk   1            ring output, bit 0 of the shift register
cfg_shift            in   1      cfg_clk                from the top's pin, unchanged
cfg_capture          in   1      cfg_clk                from the top's pin, unchanged
cfg_update           in   1      cfg_clk                from the top's pin, unchanged
scan_en              in   1      static                 scan enable, also the clock gates' test enable
test_mode            in   1      static                 test mode, holds the SRAM enables low in shift
scan_in              in   3      chain                  chains 0 and 1 on core_clk, 2 on cfg_clk
scan_out             out  3      chain     0 in RTL     scan chain outputs
===================  ===  =====  ========  ===========  ============================================

An entry transfers at a rising ``core_clk`` edge at which ``in_valid`` and
``in_ready`` are both high. The top holds the entry on offer until it
transfers. For a marker entry ``in_ends`` is at least 1, and the key, bank,
row and count are ignored. The slice puts at most one result on ``out_``
in a cycle, and a result transfers in every cycle in which ``out_valid`` is
high, because the slice sends only against credit.

The top computes ``in_bank`` and ``in_row`` from the key at the head of the
ingress queue. The top's output queue for each slice holds 32 entries. The
slice keeps a 6-bit credit counter, which is 32 after reset, and follows these
rules:

1. Reading an entry from ``in_`` takes one credit. The slice reads no entry
   when it has no credit.
2. An entry that gives no result returns its credit inside the slice one
   cycle after this becomes known. A key that is dropped with ``ends`` = 0
   gives no result. A key that is dropped with nonzero ``ends`` gives a
   marker result, unless its ends join the result of the entry just ahead
   of it (*Distinct-key deduplicator specification*, section 3.3). A marker
   entry's ends can join in the same way.
3. ``out_release`` returns its count of credits in the cycle in which it
   arrives. The top registers it from the merger's removal count.

The results sent and not yet released, together with the entries still
inside the slice, therefore never exceed 32, and the output queue never
overflows. The result of an entry is loaded into the ``out_`` register exactly
five ``core_clk`` edges after the entry's ``in_`` handshake edge when there is
no contention. A write-back to the same bank adds one cycle, a wait in the
tracker adds its cycles, and a front-table install adds three lookup cycles. ``in_ready`` is low while the slice is in reset, in its sweep, in
BIST, draining for a command, disabled or out of credit, or while an entry
waits in its pipeline (a front-table install, a write-back to its bank, a
tracker wait).

The slice's port budgets give the path outside the slice 50% of the core
period on every ``in_`` and ``out_`` port, on ``out_release`` and on
``core_rst_n``, and 45% of their clock's period on the ring and scan ports.
Every input is driven by a BUFx4f, and every output drives 5 fF.

5 Concurrent requests
=====================

Requests can meet on one key, one bucket or one resource. For each case below
the outcome is given, or the order is stated to be free. Every outcome keeps
the output rules of *Distinct-key deduplicator specification*, section 2.2.

5.1 One key twice in a beat
---------------------------

The within-beat merge keeps the lowest lane and counts the copies into it, so
the key becomes one queue entry. It gives at most one result for the beat, as
new or as overflow, or none when the key is already held.

5.2 Back-to-back repeats of a key
---------------------------------

A repeat in the next beat merges into the queue entry of the first copy while
that entry still waits and has no batch end. Otherwise the repeat is a
separate entry and meets the first copy in the front table, in the tracker
(same batch: merged and dropped) or in the bank slot (dropped). The key leaves
as new once. A repeat of an overflow key in the same batch may leave again as
overflow or be merged, and which happens is free. A repeat in a later batch is
covered in section 5.6.

5.3 Two keys in one bucket
--------------------------

The later key waits in the tracker until the earlier key's write is done, and
then reads the updated word. When only one slot is free, the earlier key takes
it and leaves as new, and the later key leaves as overflow. Earlier means
earlier in the slice's queue order, which is beat order and, within a beat,
lane order.

5.4 A key during its own promotion
----------------------------------

A copy that arrives while the promoting write is in flight merges into the
tracker entry and is dropped. A copy that arrives after the write finds the
reserved slot with count 0 or, after the install, the front-table entry, and
is dropped. The key never leaves again until the next clear. Whether the
copy's count reaches the bank count or the hit counter is free.

5.5 Victim and promoted key in one bucket
-----------------------------------------

The promotion of K writes K's slot with count 0. The install evicts V, and V's
demotion reads the same bucket through the tracker, waiting while a lookup or
demotion of that bucket is in the tracker, V's own key included, and writes
count 1 into V's reserved slot. Both keys keep their slots and neither leaves.
A copy of V that arrives during the demotion merges into the demotion entry,
whatever its batch, or finds V's slot, and is dropped.

5.6 An overflow key in two batches
----------------------------------

A copy from a later batch joins the tracker entry of the earlier batch with
its count and follows it without waiting. It reads the bucket, finds it full
without its key and leaves as overflow in its own batch. An overflow key
therefore leaves at least once in every batch in which it arrives, and never
leaves as new before the next clear.

5.7 A third new key for a full bucket
-------------------------------------

The bucket holds two other keys, so the key leaves as overflow and nothing is
written. This holds whether the slots belong to bank keys or are reserved for
front-table keys.

5.8 A clear or BIST start during traffic
----------------------------------------

The slice that takes the command stops reading its ingress queue, finishes
every key it has read, and then runs the clear or BIST. A BIST start taken
while BIST runs is ignored, and any other command taken during a clear, BIST
or sweep is carried out after it. Beats keep arriving
until its queues are full, and no key, result or batch end is lost. A key
whose result left before the ``cfg_update`` edge was judged before the clear.
A key whose input handshake follows the first status capture that reads
busy = 0 after the command is judged against the cleared state. Any other key may
be judged on either side, so it may leave as new once before the clear and
once after it. Which side is free.

5.9 A ring update during traffic
--------------------------------

The core takes new field values in one cycle, and every key read by a slice
after that cycle uses them. Which keys in flight see the old or the new values
is free. A threshold lowered below a slot's count promotes the key on its next
hit, because a promotion occurs when the new count reaches T or more. A slice
that is disabled stops reading, and a batch end that waits in its queue holds
back the TLAST beats of that batch and later ones.

5.10 A ring update while the previous one is in flight
------------------------------------------------------

The update waits and is sent when the handshake returns to idle. A later
update replaces the waiting one, commands included, so updates that pile up
during one transfer give exactly two transfers, of the first and of the last
word, and a command that a later update replaces before it is sent is lost.
Busy stays 1 until the last transfer is acknowledged, and the host waits for
busy = 0 between two commands.

5.11 A status capture while status changes
------------------------------------------

Each status bit crosses through its own synchronizer. A change of a core
status bit is loaded by a capture at the third ``cfg_clk`` edge after it, or
the fourth at worst, and bits that change together may be captured one old and
one new. Busy falling shows one ``cfg_clk`` cycle later still. Busy rises in
the update's own ``cfg_clk`` cycle, so a capture after an update reads
busy = 1. Done and the fail bits are final at least 256 core cycles before
busy falls, so a capture that reads busy = 0 reads them final.

5.12 A core reset alone
-----------------------

Every key and result in flight is discarded, and the output beat on offer is
withdrawn. A batch whose TLAST beat had not left is not completed, and batch
numbering restarts. The ring keeps its configuration, and the done and fail
bits return to 0. After the release the sweep runs, the core takes the
resend with the ring's configuration, and ``s_axis_tready`` rises 260 core
cycles after the slices leave reset, whatever the slices show. A slice that
the ring has disabled keeps its keys waiting in the top. A transfer in flight when the reset is
asserted is covered in section 5.14.

5.13 A ring reset alone
-----------------------

The segments return to their defaults and the handshake to idle, and the
reset never makes the core take a word. Traffic goes on with the configuration
that the core last took. A transfer whose request had risen before the segment
entered reset (specification section 6.2) completes, so the core holds either its previous word or the word in flight,
never a default or mixed value. A transfer whose request had not risen is
lost. This holds while ``core_clk`` is more than three times faster than
``cfg_clk``, as in func mode. Status reads after the release show the core's
state unchanged.

5.14 Both resets together, and a core reset during a transfer
-------------------------------------------------------------

Each domain resets as in sections 5.12 and 5.13. The core runs on the
defaults, which are also the ring's, until the ring has left reset and
answered the resend. The order of the two releases is free.

When the core resets during a transfer and the ring does not, a transfer whose
request, as seen through the core's synchronizer, is high at the first
``core_clk`` edge at which the segment's core side is out of reset (for a
slice segment, the slice's ``core_rst_n`` port) is taken with its commands
removed, because the core may already have carried them out before the reset.
A command is therefore delivered at most once, a command in flight at the
reset may be lost, and a command is carried out after a core reset only when
its update was still waiting at the ring and had never been sent. Done reads 1
after the reset only when BIST ran after it.

A core reset raises the resend request at once, so the resend's transfer
starts and waits for the core while the reset lasts. An update made after
that waits behind the resend and is carried out after the reset, commands
included. An update made within about three ``cfg_clk`` cycles of the reset's
start goes into the transfer in flight instead, and its commands are removed.

5.15 An access in the first cycle after a reset
-----------------------------------------------

After ``core_rst_n`` rises, a beat offered in the first cycle is not accepted,
because ``s_axis_tready`` stays low for about 265 core cycles, until every
slice's sweep has ended.
It transfers once ``s_axis_tready`` rises. ``m_axis_tvalid`` stays low until a
result is ready, so ``m_axis_tready`` has no effect meanwhile.

After ``cfg_rst_n`` rises, every segment ignores ``cfg_shift``,
``cfg_capture`` and ``cfg_update`` on the first three ``cfg_clk`` edges. From
the fourth edge the top segment may act while the slice segments do not, and
from the sixth edge every segment acts. A shift, capture or update in the
first cycle therefore leaves the ring at its reset state, and the host starts
ring operations at the sixth edge or later.
