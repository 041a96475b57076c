=============================================
Distinct-key deduplicator specification
=============================================

1 Design
========

The deduplicator drops repeated 56-bit keys from a column stream. Beats of
four keys enter on a 256-bit AXI4-Stream input at the west edge. The top
hashes every key, merges duplicates within the beat and routes each key
through a 4-to-8 crossbar into the ingress queue of the slice that owns its
hash range. Each of the eight slices answers repeats of hot keys from a fully
associative front table and keeps every other key that it has seen in four
single-port bank SRAMs. A key that was never seen before leaves on the 256-bit
output at the east edge, flagged as new, or flagged as overflow when its
bucket is full, so that the host can send it to its spill path. Repeats are
dropped.

Dedup state lasts from one table clear to the next. A clear follows every
core reset and every BIST run, and can be commanded from the configuration
ring. TLAST marks the end of a batch and clears nothing.

The unit is built as two levels. ``ddu_slice`` is hardened once and placed
eight times as ``u_slice_0`` to ``u_slice_7``. ``ddu_top`` holds the ingress,
the crossbar, the output merger, the ring and scan plumbing and the eight
slice instances. The process is ASAP7, the banks are the flow's
``fakeram_256x128`` macro, and the core clock ``core_clk`` runs at 900 MHz at
SS, 0.63 V, 100 C. The ring has its own 100 MHz clock ``cfg_clk``, which is
asynchronous to the core.

The ports and registers are specified in *Distinct-key deduplicator
interface*. Figures in this document that no run has measured yet are marked
as estimates or plan figures.

2 Function
==========

2.1 Keys and batches
--------------------

Lane i of a beat occupies ``tdata[64i+63:64i]`` and holds its key in bits 55
to 0. Bits 63 to 56 are ignored on input and are zero on output. TKEEP has one
bit per lane, and a lane whose TKEEP bit is 0 carries no key. A batch is the
sequence of beats up to and including a beat with TLAST. A beat with TKEEP all
zero is legal, and with TLAST it ends a batch without adding a key.

2.2 Output rules
----------------

The following rules hold at the output for every setting of the ring.

1. A key leaves as new at most once between two clears.
2. A key that arrives and is not already held leaves in its own batch, as new
   or as overflow.
3. An overflow key leaves at least once in every batch in which it arrives.
   Further copies of it in one batch are free.
4. A key that has left as new never leaves again until the next clear.
5. Every input batch gives one output beat with TLAST, unless a core reset
   cuts the batch short (section 6.3). That beat is the beat that carries the
   last result of the batch, or an empty beat (TKEEP all zero) with TLAST
   after it. Between two TLAST beats only results of one
   batch leave, and no result of a later batch leaves before the TLAST beat of
   an earlier one.
6. The merger never holds a result back to wait for the end of its batch. A
   result that is ready leaves in the next beat that the merger can build.
7. The order of keys within a batch is free.

Rule 6 is what lets the batch end come later as an empty beat. Without it, a
batch whose end arrives after its only result would have no legal TLAST beat,
and a clear or BIST start that stops the input could then hang the unit.

2.3 Hash
--------

The top computes a 13-bit hash h of every key by an XOR fold. Bit j of the
hash is the XOR of the key bits whose index leaves remainder j when divided
by 13.

.. code-block:: text

   h[j] = XOR of key[i] for every i in 0..55 with i mod 13 = j    (j = 0..12)

The hash fields select the owner of a key as the following table states.

============  ===========  ==========================================
Field         Hash bits    Meaning
============  ===========  ==========================================
slice         h[2:0]       one of the eight slices
bank          h[4:3]       one of the slice's four bank SRAMs
row           h[12:5]      bucket address within the bank (256 rows)
============  ===========  ==========================================

Bits 0 to 3 of the hash each fold five key bits and bits 4 to 12 fold four.
Two keys that differ only in bits i and i + 13 have the same hash, which gives
the testbench an easy way to build several keys for one bucket. For example,
keys ``0x0000_0000_0000_0000`` and ``0x0000_0000_0000_2001`` both map to slice
0, bank 0, row 0. The banks hold 8 x 4 x 256 buckets of two slots, that is
16,384 keys.

3 Data path
===========

3.1 Pipeline and latency
------------------------

Keys flow west to east. A key that misses everywhere passes the stages given
in the following table when there is no contention. The table gives the
planned allocation of 11 cycles.

=====  =====  =========================================================
Cycle  Level  Stage
=====  =====  =========================================================
1      top    input register, with a three-beat skid buffer behind it
2      top    hash and within-beat merge, in parallel
3      top    crossbar write into the slice's ingress queue
4      slice  input register
5      slice  front-table compare, hit select and hit counter update
6      slice  in-flight tracker compare and allocate, bank request
7      slice  SRAM read
8      slice  read data register
9      slice  bucket compare and outcome, result register
10     top    output queue write
11     top    merger select and pack, output register
=====  =====  =========================================================

The miss latency is counted from the input handshake edge of a key to the
handshake edge of the output beat that carries its result, with
``m_axis_tready`` held high and no other traffic. It must be at most 14 cycles.
The planned stages use 11 of them. The RTL's exact figure is measured by the
testbench's latency run (figure ``miss_latency_cycles``), which has not run
yet.

The front-table compare, hit select and counter update fit in one cycle,
because back-to-back repeats of a key meet in the same slice and the second
copy must see the first copy's update.

3.2 Ingress and crossbar
------------------------

``s_axis_tready`` is a register. A three-beat skid buffer behind the input
register absorbs the beats that arrive while a stall propagates to it. A beat
stalls at the queue write when one of its target queues lacks room for it.

Within-beat merge keeps the lowest lane of each distinct key of the beat and
counts the dropped copies into that lane's count. The crossbar writes up to
four entries into each of the eight ingress queues in one cycle, in lane
order. Every queue holds four entries (plan figure) and is read at most once a
cycle by its slice. A queue entry carries the following fields: a key flag,
the key, its bank and row, a count of the copies that it stands for (1 to 127,
saturating) and ``ends``, the number of batch ends that follow it (0 to 7).

A key equal to the youngest entry still waiting in its queue, where that entry
is not being read in the same cycle and has ``ends`` = 0, is merged into it,
and the counts add. Merging therefore never crosses a batch end. This tail
merge bounds the load on the slice that owns a hot key.

3.3 Batch ends as counts
------------------------

A batch end travels as a count on the queue entries, so that one-beat batches
cost no queue bandwidth. The rules are these:

1. The last key that a TLAST beat writes into a queue gets ``ends`` = 1.
2. When a TLAST beat gives a queue no key and the youngest entry of that
   queue is still waiting (not read in the same cycle) with ``ends`` below 7,
   its ``ends`` is incremented.
3. Otherwise a marker entry (key flag 0, ``ends`` = 1) is written. Apart from
   the case of seven ends, a marker is therefore written only into a queue
   whose entries have all been read, and it uses a read cycle that would
   otherwise be idle.
4. A beat with TLAST and TKEEP all zero applies rule 2 or 3 to all eight
   queues.

The room that a beat needs in each queue is the number of its distinct keys
for that queue after within-beat and tail merge, plus one when rule 3 applies
to that queue.

The slice processes its entries in order and passes ``ends`` on in order. A
key that is dropped while its ``ends`` is nonzero becomes a marker result that
carries those ends, and a marker entry becomes a marker result.

3.4 Front table
---------------

The front table holds ``FT_ENTRIES`` entries (planned 24). Each entry holds a
valid bit, the key, its bank and row and an 8-bit hit counter. Every key entry
read from the ingress queue is compared with all entries in one cycle. A hit
adds the entry's count to the hit counter, saturating at 255, and drops the
key. After every 2\ :sup:`A` lookups, with the aging exponent A taken from the
ring, all hit counters are halved. Marker entries are not lookups. The table
takes one operation per cycle, either a lookup or an install from the
promotion unit.

3.5 In-flight tracker
---------------------

A key that misses the front table goes to the in-flight tracker. The tracker
holds every bank access from its read to its write, including promotion marks
and demotions, together with the batch of the key. The tracker compares the
key with all its entries, and the first matching rule in the following table
applies.

=========================================  ===================================
Tracker holds                              Outcome for the arriving key
=========================================  ===================================
the same key, from the same batch          count joins the entry, key dropped
the same key, as a demotion entry          count joins the entry, key dropped
the same key, from an older batch          waits until that entry is written
another key with the same bank and row     waits until that entry is written
none of these                              allocates an entry, reads the bank
=========================================  ===================================

Because a copy from a later batch waits instead of merging, an overflow key
gets its own result in every batch in which it arrives. Because two accesses
to one bucket never overlap, no write starts from a stale word. Keys of one
slice are judged in queue order, so when two new keys compete for the last
free slot of a bucket, the earlier one (by beat, then by lane) takes it.

3.6 Bank outcome
----------------

Each bank word of 128 bits holds a bucket of two slots, slot 0 in bits 63 to 0
and slot 1 in bits 127 to 64. A slot holds a valid bit in bit 63, a 7-bit count
in bits 62 to 56 and the key in bits 55 to 0. The following table gives the
meaning of a slot.

=====  ========  ==========================================================
Valid  Count     Meaning
=====  ========  ==========================================================
0      any       free
1      0         key held in the front table (reserved slot)
1      1 to 127  key held in the bank, with the copies seen (saturating)
=====  ========  ==========================================================

The bank is read, the two slots are compared with the key, and the outcome
follows the next table, where n is the entry's count and T is the promotion
threshold from the ring. A promotion occurs only when T is not 0.

=================================  ===========================================  ========
Bucket read                        Write                                        Result
=================================  ===========================================  ========
slot with the key, count 0         none                                         dropped
slot with the key, count c >= 1    count = min(c + n, 127), or 0 and promotion  dropped
                                   when that sum reaches T or more
no slot with the key, a free slot  {1, n, key} into the free slot, or           new
                                   {1, 0, key} and promotion when n >= T
no slot with the key, none free    none                                         overflow
=================================  ===========================================  ========

An insert takes slot 0 when it is free and slot 1 otherwise. The write back
has priority over a read at the SRAM port. Slots are freed only by a clear, so
a bucket never regains room and a key that has overflowed can never later
leave as new.

3.7 Promotion and demotion
--------------------------

The reference document *FPGA network interface IP core with Linux support*
describes the AXI4-Stream handshake (section 2.4.2.1) and gives no promotion
or demotion policy, so this specification sets the policy.

A key is promoted by the bank write in which its count reaches the threshold
T (default 8, where 0 disables promotion). That write sets the slot's count to
0, which reserves the slot for the key until the next clear, and the key is
queued for install. When the install queue is full, the write keeps the new
count instead, and the key is promoted by a later write, since any count of T
or more promotes. The install takes a free front-table entry, or else
evicts the valid entry with the lowest hit counter, taking the lowest index
on a tie, so it always succeeds. The installed entry's hit counter starts at
the promoting key's count, limited to 255. While a promotion waits, the
install has priority over the next lookup.

The evicted key is demoted by a read-modify-write of its own reserved slot,
which sets that slot's count to 1. The demotion goes through the tracker like
any other write and enters it ahead of the next key from the ingress queue.
It waits only on entries of other keys in its bucket, because the slot that
it writes is reserved for its key.

No step holds a bucket while it waits for the front table, so promotion
cannot deadlock. A copy of a key that arrives at any point of its promotion
finds the front-table entry, the tracker entry or the reserved slot, and is
dropped. The reserved slot also keeps a demotion from ever being cancelled
by a full bucket.

3.8 Output merger
-----------------

Every slice writes its results into its own output queue in the top, which
holds eight entries. The slice keeps a credit for each free entry, so a result
never waits for room (see *Distinct-key deduplicator interface*, section 4).

The merger numbers batches from 0 after a core reset. A queue has finished the
current batch once a result with nonzero ``ends`` has been removed from it,
and ends beyond the first count towards later batches. The merger builds each
output beat from key results of the current batch only, up to four a cycle
and up to four from any one queue, in round-robin order across the slices, and
packs them from lane 0. It removes marker results without using a lane. A
queue gives at most four entries a cycle, markers included.

TLAST is set on a beat when, after the entries removed for that beat, all
eight queues have finished the current batch. When the last results of a
batch have already left and the batch end becomes known later, the merger
sends an empty beat with TLAST. The merger then moves to the next batch.

3.9 Throughput
--------------

Throughput is four keys per cycle sustained for uniform new keys and at least
three keys per cycle when one key carries half the traffic. Neither depends on
``FT_ENTRIES``. Both are measured at full rate, with ``s_axis_tvalid`` and
every TKEEP bit held high and ``m_axis_tready`` held high, as accepted keys
divided by cycles.

Uniform new keys fill the banks, and a key that overflows writes nothing, so a
long run would measure mostly without inserts. The uniform figure is
therefore measured in windows of the first 1,000 full-rate cycles after each
of at least three clears, with the sweeps excluded, for batches of 1, 16 and
64 beats. For each batch length the keys of all its windows are divided by
the cycles of those windows, and the figure ``uniform_keys_per_cycle`` is the
lowest of the three results. It must be 4.0. In such a window about 4,000
keys meet 8,192 empty buckets, and a Poisson estimate gives about 97% of them
inserted (plan figure). The run checks that at least 95% are inserted.

For the hot workload, every lane independently carries one fixed key with
probability one half and a uniform new key otherwise. Its figure
``hot_keys_per_cycle`` must be at least 3.0.

4 Clear and BIST
================

A clear writes zero into every row of the four banks in a sweep of 256 cycles,
all banks in parallel, and empties the front table, the tracker and every
pending promotion and demotion. The top's queues are emptied by a core reset
only. A clear runs after every core reset, after every BIST run and on a clear
command from the ring.

A clear or BIST command applies to the slice whose segment carries it. The
slice stops reading its ingress queue, waits until its pipeline is empty and
every result has been sent, and then runs the command. Keys read before the
command are judged against the state before the clear, and keys read after it
against the cleared state. The top keeps accepting beats until the queues of
the stopped slice are full.

BIST runs March C- on the four banks of the slice in parallel, on
``core_clk``, with one SRAM operation per cycle. The elements are given in the
next table, where 0 is a word of all zeros and 1 a word of all ones.

=======  ==========  ============  ==========
Element  Order       Operations    Cycles
=======  ==========  ============  ==========
1        up          w0            256
2        up          r0, w1        512
3        up          r1, w0        512
4        down        r0, w1        512
5        down        r1, w0        512
6        up          r0            256
Total                              2,560
=======  ==========  ============  ==========

Up runs from row 0 to row 255 and down from 255 to 0. A read that does not
match sets the fail bit of its bank. The run ends with every bank all zero,
and the clear sweep that follows every BIST run then empties the front table
and tracker, so BIST loses the dedup state. BIST done and the fail bits are
final when element 6 ends, and the segment stays busy through the sweep, so a
status read that shows busy at 0 after a BIST shows its final result.

When one update carries both commands, BIST runs, since it ends with a clear.
A command that the core takes while a clear, BIST or sweep is running is
carried out after it.

5 Configuration ring
====================

5.1 Segments and bit order
--------------------------

The ring is a capture, shift and update chain on ``cfg_clk``. Its segments
are, in order from ``cfg_si``: the top segment (8 bits), then the segments of
slices 0 to 7 (16 bits each), and then ``cfg_so``. The ring is 8 + 8 x 16 =
136 bits long. Every segment acts on the same rising ``cfg_clk`` edge as the
others, with this priority:

1. ``cfg_update`` = 1 copies each segment's shift register into its
   configuration register and starts a transfer to the core.
2. Otherwise ``cfg_capture`` = 1 loads each segment's status word into its
   shift register.
3. Otherwise ``cfg_shift`` = 1 shifts the whole ring by one bit. In each
   segment the new bit enters the most significant bit, and the least
   significant bit passes to the next segment. ``cfg_so`` is the least
   significant bit of slice 7's segment.

The first bit shifted in therefore ends in bit 0 of slice 7, and the last in
bit 7 of the top segment. The ring vector V[135:0] is listed in the next
table, and V[0] is shifted first.

==================  =============================
Ring bits           Segment bits
==================  =============================
V[15:0]             slice 7, bits 15 to 0
V[16s+15:16s]       slice 7 - s, bits 15 to 0
V[127:112]          slice 0, bits 15 to 0
V[135:128]          top segment, bits 7 to 0
==================  =============================

After a capture, ``cfg_so`` shows status bit V[0]. At shift edge k (k = 1 to
136), ``cfg_si`` carries write bit V[k-1], and ``cfg_so``, sampled at the same
edge, carries read bit V[k-1]. One capture, 136 shifts and one update read
every status word and write every configuration register. Configuration
registers cannot be read back, so the host keeps its own copy.

5.2 Fields
----------

The fields are listed in the next table. Their bit positions, defaults and
reset behaviour are given in *Distinct-key deduplicator interface*, section 3.

============  ===========================================================
Word          Fields
============  ===========================================================
top config    enable (input acceptance)
slice config  enable (reads its ingress queue), threshold T (7 bits),
              aging exponent A (4 bits), clear command, BIST start command
top status    busy
slice status  busy, BIST done, BIST fail for each bank
============  ===========================================================

5.3 Transfers to the core
-------------------------

An update reaches ``core_clk`` through a four-phase request and acknowledge.
The segment raises the request with its data already stable, the core takes
the data once its synchronized request has risen and raises the acknowledge,
the segment drops the request once its synchronized acknowledge has risen, and
the core then drops the acknowledge. The data stays stable while the request
is high, and the segment shows busy from the update edge until the
acknowledge has fallen again. The core raises its own busy within a few
core cycles of taking a command, long before the segment's handshake returns
to idle, so busy never reads 0 between a command and its end.

An update that arrives while a transfer is in flight is held and sent when the
handshake returns to idle. A later update replaces the held one, commands
included, so the host waits for busy = 0 between two commands.

The clear and BIST start commands are one-shot. They travel with the transfer
of the update that sets them, and the segment drops them once that transfer
is acknowledged.

After a core reset the core's copy returns to the defaults and the core
requests a resend through a synchronizer. The segment answers with a transfer
of enable, threshold and aging exponent, without commands unless an update is
held. The request is raised while the core is still in reset, and with
``cfg_clk`` at 100 MHz the resend is taken within about ten ring cycles, well
inside the 256-cycle sweep, so the restored configuration is in force before
the first key. While the ring is itself in reset, the core runs on the
defaults, which are also the ring's. A transfer whose request is still high
when the core leaves reset is taken with its commands removed, because the
core may already have carried them out before the reset.

Every signal that crosses between the clocks passes a two-flop synchronizer
(``ddu_sync``): the request, the acknowledge, the resend request and each
status bit. The data under a request crosses unsynchronized and is sampled
only after the synchronized request has risen.

6 Resets
========

6.1 Synchronizers and distribution
----------------------------------

``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted at any time
and in any order. Each is synchronized in the top by a ``ddu_sync`` for both
assertion and release, so in functional mode no flop sees the pin directly.
Every flop of the design has a synchronous reset or none.

The core reset then passes a third register stage, which resets the top's
logic, and two more register stages per slice, which drive the slice's
``core_rst_n`` port. The slice uses that port directly. The ring reset passes
a third register stage in the top, which resets the top segment, and one more
register stage per slice, which drives the slice's ``cfg_rst_n`` port. The
extra stages keep the reset fanout off the spine.

``s_axis_tready`` and ``m_axis_tvalid`` are registers that are reset on the
same clock edge as the logic behind them enters reset, and stay low in every
cycle in which that logic is in reset. The handshakes therefore change only
after a clock edge, and a neighbour that is still running never samples them
while they change. A beat that was accepted before that edge is discarded
with the rest of the pipeline. In test mode (``test_mode`` = 1) the
synchronizers are bypassed and the reset comes directly from the pin.

6.2 Minimum lengths
-------------------

Each reset must be held low until every stage of its path and all the logic
that it resets are in reset in the same cycle. The core reset path is traced
edge by edge in the following table, starting at the first edge at which the
synchronizer's first stage samples the pin low cleanly.

====  ==============================================================
Edge  Effect
====  ==============================================================
E1    synchronizer stage 1 low
E2    synchronizer stage 2 low
E3    top reset stage low
E4    top logic in reset (``s_axis_tready``, ``m_axis_tvalid`` low),
      slice distribution stage 1 low
E5    slice distribution stage 2 low (slice ``core_rst_n`` port)
E6    slice logic in reset
====  ==============================================================

The pin must still be sampled low at E6, so that the synchronizer still holds
the reset when the slices enter it. That needs six clean edges. The first edge
after the pin falls can meet the pin inside its setup window and miss it, so
one more cycle is added. A low time of N core_clk periods contains at least N
edges, of which at least N - 1 sample cleanly, which gives N = 7.

The ring reset reaches the top segment after three stages and the slice
segments after four, and the slice segments enter reset at the fifth edge. Five
clean edges are therefore needed, and six cycles with the lost edge. The
minimum lengths are given in the next table.

==============  ====================  ===========================  ========
Reset           Stages to the logic   Clean edges + lost edge      Minimum
==============  ====================  ===========================  ========
``core_rst_n``  5 (2 + 1 + 2)         6 + 1                        7 core_clk cycles (7.8 ns)
``cfg_rst_n``   4 (2 + 1 + 1)         5 + 1                        6 cfg_clk cycles (60 ns)
==============  ====================  ===========================  ========

A core reset of this length also clears every handshake that it owns. The
slice interface is held idle from both sides for at least two cycles, and the
core's side of each ring synchronizer is clocked through while the logic
behind it is in reset, so the core leaves reset with a current sample of the
ring's request.

6.3 Effect of each reset
------------------------

A core reset alone discards every key and result in flight, empties the
queues, the front tables and the trackers, returns the core's copy of the
configuration to the defaults, clears BIST done and fail, and restarts batch
numbering at 0. The output beat on offer, if any, is withdrawn, and a batch
whose TLAST beat has not left is cut short and is not completed later. After
the release, every slice runs its 256-cycle clear sweep and the core takes
the resend from the ring. ``s_axis_tready`` rises once every slice has ended
its sweep and the top is idle, within 300 core cycles of the release (plan
figure). The ring keeps its configuration.

A ring reset alone loads the defaults into every segment's configuration
and shift registers and returns the handshake to idle. It does not disturb
the core, which keeps the configuration it last took, so the segment and the
core can differ until the host's next update. A transfer in
flight at the reset is either taken by the core or lost.

When both resets are asserted together, each domain acts as above. The core
runs on the defaults, which are also the ring's, until the ring has left reset
and answered the resend. The order in which the two resets are released is
free.

Every segment ignores ``cfg_shift``, ``cfg_capture`` and ``cfg_update`` on the
first three ``cfg_clk`` edges after ``cfg_rst_n`` rises. From the fourth edge
the top segment may act while the slice segments still ignore them, and from
the sixth edge every segment acts. The host therefore starts ring operations
at the sixth edge or later.

7 Modes and scan
================

The design has two timing modes, listed in the following table.

=======  ===============  ===============  ===========  =============
Mode     core_clk         cfg_clk          scan_en      test_mode
=======  ===============  ===============  ===========  =============
func     1.111 ns         10 ns            0            0
shift    10 ns            10 ns            1            1
=======  ===============  ===============  ===========  =============

The design has full scan. Every flop is on a chain of its own clock, the
synchronizer flops included, and no chain mixes ``core_clk`` and ``cfg_clk``. No
chain ends on a synchronizer's first stage, so that ``scan_out`` never shows a
flop that can be metastable. The chains are stitched after synthesis, and
``scan_out`` is tied low in the RTL. The 27 chains are allocated as the next
table states.

==================  ==================================  ===========
Chain               Domain                              Level
==================  ==================================  ===========
0, 1                core_clk                            top
2                   cfg_clk                             top
3 + 3s, 4 + 3s      core_clk                            slice s
5 + 3s              cfg_clk                             slice s
==================  ==================================  ===========

Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. Each slice has the ports
``scan_in[2:0]`` and ``scan_out[2:0]`` for its chains in the same order.

Clock gates are ASAP7 ICG cells behind the ``ddu_clock_gate`` wrapper, with the
test enable on ``scan_en``, so every gated clock runs in shift. While
``test_mode`` and ``scan_en`` are both 1, the slice holds the SRAM chip enables
low, so shifting never writes a bank.

8 Clocking
==========

``core_clk`` enters at the west edge and is buffered to a root at the centre of
the spine. From there it runs along the spine to each slice's clock pin, which
lies at the middle of the slice's spine edge. Each slice builds its own tree
from that pin. The top's registers are balanced against the slices' insertion
delay, so that paths between the spine and the slices see little skew. Flat
timing across the hierarchy is checked by the project's own script.

``cfg_clk`` has its own small tree from the south edge, serving the ring
segments and the synchronizers' ring-side flops.

9 Floorplan
===========

9.1 Strap pitch P7
------------------

The outline is built on the pitch P7 of the M7 power straps, 11.52 um. The
track pitches in the ASAP7 technology LEF read for this design are 36 nm on M3,
48 nm on M5 and 64 nm on M7, and P7 is 320, 240 and 180 of them. The lowest
common multiple of the three is 576 nm, and P7 is 20 times that. P7 is also a
multiple of the M1, M2, M4, M6, M8 and M9 pitches. Slice side, gaps and offsets
are multiples of P7 or of P7/2, and every slice x offset differs from the
others by a multiple of P7, so every slice meets the straps in the same
places.

9.2 Outline
-----------

The die is a 2:1 rectangle with the slices in two rows of four and a
horizontal spine between the rows that holds the top logic. Keys enter the
spine at its west end and results leave at its east end. The sizes are
derived in the following table, where S is the slice side.

===================  ==========================  ===========
Item                 In P7                       um
===================  ==========================  ===========
Slice side S         12 (estimate, section 9.3)  138.24
Plain gap            1                           11.52
Keep-out gap         4                           46.08
Edge margin          1/2                         5.76
Spine                2.5                         28.80
Die width            4S + 2 + 4 + 1 = 4S + 7     633.60
Die height           2S + 2.5 + 1 = 2S + 3.5     316.80
===================  ==========================  ===========

The width is twice the height for any S, so the die stays at exactly 2:1. At
S = 12 P7 the die is 633.6 x 316.8 um, an area of 200,724 um\ :sup:`2`.

South-row slices are placed R0 with their pins on the north edge, and
north-row slices are mirrored about the x axis (MX), so every slice faces the
spine. The positions are given in the next table as the lower-left corner of
each slice's outline.

===========  ========  ============  ============  ===========
Instance     Place     x (um)        y (um)        Orientation
===========  ========  ============  ============  ===========
u_slice_0    S0        5.76          5.76          R0
u_slice_1    S1        155.52        5.76          R0
u_slice_2    S2        339.84        5.76          R0
u_slice_3    S3        489.60        5.76          R0
u_slice_4    N0        5.76          172.80        MX
u_slice_5    N1        155.52        172.80        MX
u_slice_6    N2        339.84        172.80        MX
u_slice_7    N3        489.60        172.80        MX
===========  ========  ============  ============  ===========

The spine lies between y = 144.00 and y = 172.80 um.

9.3 Slice side
--------------

The slice side is set so that the routed slice, with the scan flops and the
buffers that placement, the clock tree and hold repair add, is at 54%
utilization, counting the SRAMs. The estimate is built in the next table. It
will be replaced by the figures measured at the first placement and routing.

=====================================  ================  =================================================
Item                                   um\ :sup:`2`      Basis
=====================================  ================  =================================================
Four SRAMs                             5,618             4 x 16.72 x 84 um
Logic after synthesis                  3,430             estimate: 24,000 cells, of which about 3,200 flops
                                                         at 0.29 um\ :sup:`2` and 20,800 others at 0.12
Scan flop swap                         233               3,200 x 0.073 um\ :sup:`2` (DFFHQN to SDFH)
Hold buffers at the SRAM inputs        162               4 x 139 inputs x 5 buffers x 0.058 um\ :sup:`2`
Growth in placement, tree and repair   306 to 918        8% to 24% of the three lines above
Routed total                           9,750 to 10,360   estimate
=====================================  ================  =================================================

The resulting utilization at three sides on the P7 grid is given in the
following table.

===========  ==========  =======================  ==============
S in P7      S (um)      Area (um\ :sup:`2`)      Utilization
===========  ==========  =======================  ==============
11           126.72      16,058                   61% to 65%
12           138.24      19,110                   51% to 54%
13           149.76      22,428                   43% to 46%
===========  ==========  =======================  ==============

S = 12 P7 is the side nearest 54%, and it leaves 4,702 um\ :sup:`2` for cells at
exactly 54%. The side is also 512 rows of 0.27 um and 2,560 sites of 0.054 um.
The measured placement decides the side. A side other than 12 P7 changes the
die by 4 P7 in width and 2 P7 in height.

9.4 Keep-out, channels and pins
-------------------------------

The 40 x 40 um keep-out for the process and thermal monitor lies in the
46.08 um gap between N1 and N2, from x = 296.80 to 336.80 um and from
y = 221.92 to 261.92 um. It is centred in the gap and on the north row, and
leaves 3.04 um to each slice. It allows no cells and no routing on M1 to M3.
The south row keeps the same column positions, and its gap between S1 and S2
holds top logic. The channel widths are given in the following table.

=============================  ========  ===================================
Channel                        Width     Rule
=============================  ========  ===================================
S0-S1, S2-S3, N0-N1, N2-N3     11.52 um  plain channel, at most 12 um
N1-N2                          46.08 um  keep-out gap, excepted
S1-S2                          46.08 um  top logic, excepted
Spine                          28.80 um  top logic, excepted
Edge margins                   5.76 um   die edge
=============================  ========  ===================================

The input stream pins, ``core_clk`` and ``core_rst_n`` are placed on the west
edge and the output stream pins on the east edge, within the spine's height.
The ring, scan and ``test_mode`` pins are placed on the south edge within the
S1-S2 gap, where the ring's top segment sits. The slice pins lie on the slice's spine edge, with the clock pin
at its middle.

9.5 Inside the slice
--------------------

The four SRAMs (16.72 x 84 um, pins on one long edge on M4) stand along the
slice edge away from the spine, in two back-to-back pairs placed R0 and MY, so
that each bank's pins face a logic channel where its compare logic sits. With
the pairs placed symmetrically, the outer channels are about 17.8 um wide and
the shared middle channel about 35.7 um (plan figures). Each SRAM input needs
room for about five hold buffers at its pin. The front table and the tracker
sit between the SRAMs and the spine edge, in a band about 50 um deep.

10 Power
========

10.1 Bumps
----------

Supply enters only at bumps on a 50 um checkerboard of alternating VDD and
VSS over the whole die. The array has 12 columns and 6 rows, centred on the
die, with the first bump at x = 41.8 um and y = 33.4 um. The bump in column c
and row r (both counted from 0 at the south-west) is VDD when c + r is even
and VSS when it is odd. A bump is omitted when its pad overlaps the keep-out.
With the planned 25 um square pad, this omits the bump at (291.8, 233.4), a VSS
bump beside N1, and the bump at (341.8, 233.4), a VDD bump beside N2, leaving
35 VDD and 35 VSS bumps. The bump map is a committed generated file with its
generator.

10.2 Grid
---------

The grid layers are listed in the following table. Strap widths are recorded
in the grid description that is handed over with the layout.

=====  ==========  ==================================  =========================================
Layer  Direction   Pitch                               Role
=====  ==========  ==================================  =========================================
M9     vertical    50 um, a VDD and a VSS strap        power only, under the bump columns
                   under each column
M8     horizontal  50 um, a pair under each row        power only, under the bump rows
M7     vertical    P7 = 11.52 um, a VDD and a VSS      top, over slices and channels, shared
                   strap in each pitch                 with the top's signals
M6     horizontal  set by the grid stage               slice straps, the slice's supply pins
M5     vertical    set by the grid stage               slice straps, over the SRAMs too, taking
                                                       the SRAMs' M4 supply pins
M1/M2  rails       0.27 um rows                        standard-cell rails
=====  ==========  ==================================  =========================================

Each bump lands on the M9 strap of its own net under its pad. The top's logic
areas have M1 and M2 rails joined to the M7 straps by M5 and M6 straps in the
same pattern as a slice (plan figure). Because the slice x offsets and the
slice width are multiples of P7 from one origin, every slice, mirrored or not,
meets the same M7 straps and gets the same count of M7 to M6 vias.

10.3 IR budget
--------------

The peak workload is uniform new keys at full rate with every bank inserting.
The static IR drop must stay within 3% per rail at 1.25 times the peak
workload's power, everywhere on the die, the slices beside the keep-out
included. Static drop is linear in current, so 3% at 1.25 times the power is
2.4% at the workload's own power, and the drop of the two levels adds. The
budget is shared as the next table states.

===========================  ===============  =========================================
Level                        Drop at the      Path
                             workload power
===========================  ===============  =========================================
Top                          1.9%             bumps to the slices' M6 pins and top cells
Slice                        0.5%             M6 pins to the cell rails and SRAM pins
Sum                          2.4%             equal to 3% at 1.25 times the power
===========================  ===============  =========================================

The activity comes from the testbench's workload run, in the window of section
3.9, so the power is taken while the banks insert.

10.4 SRAM power
---------------

Each SRAM is taken at 3 mW at the peak workload. The flow's SRAM Liberty,
which has a typical view only, gives 1.345 pJ for each rising and each falling
clock edge and 128.9 uW of leakage, which is about 2.55 mW at a free-running
900 MHz clock. The power run adds to each SRAM only the difference between
3 mW and the Liberty's own power at the workload's SRAM clock activity, so
that sign-off's power report shows 3.0 mW for each SRAM instance. At a
free-running clock that difference is 0.45 mW. The figure used is recorded
with the power run. All SRAM power figures rest on the typical-only model and
are estimates.

11 Size
=======

The planned sizes are given in the following table. None has been measured
yet.

==========================  =================  ===================================
Item                        Planned            Note
==========================  =================  ===================================
Cells per slice             24,000 (estimate)  sign-off ceiling 48,000
Cells in the top's logic    16,000 (estimate)  sign-off ceiling 32,000
Cells in all                208,000            8 x 24,000 + 16,000
SRAMs                       32                 four per slice
``FT_ENTRIES``              24                 accepted from 16 to 32
==========================  =================  ===================================

``FT_ENTRIES`` is set within 16 to 32 from the first synthesis, to bring the
slice nearest 24,000 cells. The counts measured at synthesis and the choice are
recorded with that run.

12 Timing targets
=================

Slices route on M1 to M6 and the top on M1 to M7, and M8 and M9 carry power
only. The timing targets are listed in the following table.

===========================  ==============================================
Item                         Target
===========================  ==============================================
core_clk                     1.111 ns in func, 10 ns in shift
cfg_clk                      10 ns in both modes
Corners                      slow SS 0.63 V 100 C, fast FF 0.77 V 0 C
Setup uncertainty            33 ps
Hold uncertainty             8 ps
Stream inputs                input delay 444 ps on ``s_axis_*`` and
                             ``m_axis_tready`` (the column scan unit abuts)
Stream outputs               output delay 555 ps on ``m_axis_*`` and
                             ``s_axis_tready`` (the aggregation unit sits
                             across the die)
Ring ports                   45% of the ring period (4.5 ns), in and out
Scan ports                   45% of the shift period (plan figure)
OCV                          5% early and late on cells and nets, 10% on the
                             SRAM instances (typical-only view)
Vt                           LVT base, SLVT at most 25% of instances
Slice utilization            54%
Plain channels               at most 12 um
Static IR drop               3% per rail at 1.25 times the peak power
===========================  ==============================================

Every crossing between ``core_clk`` and ``cfg_clk`` is bounded to one core_clk
period (1.111 ns, plan figure) with its hold check removed. The data under a
ring request is sampled no earlier than two core_clk edges after the request,
so the bound leaves a full cycle of margin.

13 Verification
===============

13.1 Reference model
--------------------

A reference model of the function comes before the RTL. For a stream of beats,
ring commands and resets, it gives each batch's set of keys and flags. With
threshold 0 the set is exact, and the number of overflow copies is free.
Promotion never frees a slot, so the same sets are expected with promotion on,
and the promotion run checks them. Around a clear, keys in flight may be
judged on either side (see *Distinct-key deduplicator interface*, section 5).

13.2 Testbench
--------------

The self-checking top-level testbench is written from this specification,
independently of the RTL, with its own model of ``fakeram_256x128``. Every run checks the rules of section 2.2, the stream
rules of *Distinct-key deduplicator interface*, section 2, and that no key
leaves in a batch that it did not arrive in. The runs are selected by
``+test=NAME`` and are listed in the following table. All are planned, and
none has run yet.

==========  ================================================================  ========================
Run         Content                                                           Figure
==========  ================================================================  ========================
workload    uniform new keys at full rate, batches of 1, 16 and 64 beats,     uniform_keys_per_cycle
            windows after several clears, insert rate, power window
hot         one key carrying half the traffic                                 hot_keys_per_cycle
latency     single misses without contention, a batch ended by a later beat   miss_latency_cycles
promotion   directed promotion and demotion cases, full front table
batches     one-beat batches, empty beats, batch ends, random TREADY and
            TKEEP, an overflow key across TLAST
resets      each reset alone in mid-traffic, at minimum length, together,
            random start, every cycle of a ring-to-core transfer, reset
            at several phases within a cycle, access after each reset
ring        configuration, clear, resend after a core reset, one-shot
            commands, update while a transfer is in flight
bist        BIST started through the ring with status read back
==========  ================================================================  ========================

13.3 Model checking
-------------------

The protocol among the front table, the tracker, the banks and the promotion
unit is model-checked in Murphi before the slice RTL that implements it. Two
models are planned, at the smallest size at which keys collide (one bucket of
two slots, three keys, a front table of one entry, two batches). The first
models the messages among the units, and a message that a state does not
expect is an error. The second models the slice pipeline cycle by cycle, with
all its tables and only the stalls and bypasses stated here. Both check
ownership (a key leaves as new at most once), data (counts), order (batch
ends) and deadlock. Their results, what they leave out, and the decisions
that their writing required are added here when they have run, and every
counterexample becomes a testbench case.
