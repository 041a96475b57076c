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

Keys flow west to east. A key that misses everywhere is loaded into the
registers given in the following table when there is no contention. Edge E1 is
the input handshake edge, at which the input register takes the beat.

=====  =====  ===========================================================
Edge   Level  Register loaded
=====  =====  ===========================================================
E1     top    input register, with a three-beat skid buffer behind it
E2     top    hash and within-beat merge register
E3     top    accepted-beat register
E4     top    ingress queue entry
E5     slice  input register (the ``in_`` handshake edge)
E6     slice  front-table compare, hit select and hit counter update
E7     slice  in-flight tracker compare and bank request
E8     slice  SRAM read data at the macro's output
E9     slice  read data register
E10    slice  bucket compare and outcome, result register
E11    top    output queue entry
E12    top    merger select
E13    top    output register
=====  =====  ===========================================================

The miss latency is counted from the input handshake edge of a key to the
handshake edge of the output beat that carries its result, with
``m_axis_tready`` held high and no other traffic. It must be at most 14
cycles. With the output register loaded at E13, the beat transfers at the next
edge, 13 cycles after E1. The testbench's latency run measured 13 cycles
(figure ``miss_latency_cycles``, commit ffda329).

Within the slice the result register is loaded exactly five edges after the
``in_`` handshake edge. Contention adds one cycle for each write-back to the
same bank that the read meets, the cycles that the key waits in the tracker,
and three lookup cycles for each front-table install.

The front-table compare, hit select and counter update fit in one cycle,
because back-to-back repeats of a key meet in the same slice and the second
copy must see the first copy's update.

3.2 Ingress and crossbar
------------------------

``s_axis_tready`` is a register. It is set only when the three-beat skid
buffer behind the input register can take every beat that may arrive before a
stall reaches the source. A beat is written into all its target queues in one
cycle, or it stalls whole in the accepted-beat register. The accept decision
uses a credit count for each ingress queue, kept next to the beat-merge
register, so that it does not wait for the queues' own fill levels. A queue
returns a credit for every entry that its slice reads, for every marker place
that was reserved and not used, and for every key that merged into its tail.

Within-beat merge keeps the lowest lane of each distinct key of the beat and
counts the dropped copies into that lane's count. The crossbar writes up to
four entries into each of the eight ingress queues in one cycle, in lane
order. Every queue holds 16 entries and is read at most once a cycle by its
slice. A queue entry carries a key flag, the key, a count of the copies that
it stands for (1 to 127, saturating) and ``ends``, the number of batch ends
that follow it (0 to 7). The bank and row that go to the slice are computed
again from the key at the queue head.

A key equal to the youngest entry that its queue held before the beat, where
that entry is still waiting, is not being read in the same cycle and has
``ends`` = 0, is merged into it,
and the counts add. Merging therefore never crosses a batch end. This tail
merge bounds the load on the slice that owns a hot key.

The slice's ``in_ready`` arrives late in the cycle, after the slice's own
clock-to-output and the wire across the top. The queue therefore works out
its next state and its clock-gate enables for a read and for no read, and
the read selects one of the two at the registers (design review F9).

3.3 Batch ends as counts
------------------------

A batch end travels as a count on the queue entries, so that one-beat batches
cost little queue bandwidth. The rules are these:

1. The last key that a TLAST beat writes into a queue gets ``ends`` = 1.
2. When a TLAST beat gives a queue no key and the youngest entry of that
   queue is still waiting (not read in the same cycle) with ``ends`` below 7,
   its ``ends`` is incremented.
3. When a TLAST beat gives no key to a queue that holds exactly one entry,
   and that entry is on offer to the slice, the end is added to the entry's
   ``in_ends`` on offer (early batch end). It counts only if the slice reads
   the entry in that cycle. Otherwise rule 2 adds it to the stored entry, and
   a flag keeps a stalled beat from counting it twice.
4. Otherwise a marker entry (key flag 0, ``ends`` = 1) is written.
5. A beat with TLAST and TKEEP all zero applies rule 2, 3 or 4 to all eight
   queues.

The room that a beat needs in each queue is the number of its distinct keys
for that queue after within-beat and tail merge. A batch end without a key
for the queue reserves one more place, for a marker, only when the queue's
registered ``marker_risk`` flag is set. The flag is set when the queue holds
at most two entries or its youngest entry carries five or more ends. When the
flag is clear, the queue still holds a waiting entry with room in its
``ends`` when the beat is written, two cycles later, so rule 2 applies. A
reserved place that no marker uses is returned as a credit.

The slice processes its entries in order and passes ``ends`` on in order. A
key that is dropped while its ``ends`` is nonzero becomes a marker result that
carries those ends, and a marker entry becomes a marker result. At the tracker
a marker entry, or a key that the front table drops with nonzero ends, gives
its ends to the entry just ahead of it instead, when that entry is in the
bank-request stage and moves on in the same cycle, or in the
SRAM-read stage with the bank-request stage empty, is not a demotion, and can
hold the sum (at most 7). The end then leaves with that entry's result rather
than a cycle or more later, and the marker's output credit returns at once.

3.4 Front table
---------------

The front table holds ``FT_ENTRIES`` entries, set to 32 (section 11). Each
entry holds a valid bit, the key, its bank and row and an 8-bit hit counter.
Every key entry read from the ingress queue is compared with all entries in
one cycle. The key under lookup is held in three copies of its register, each
feeding a third of the entries, to keep the fanout of the 56 key bits within
the cycle. A hit adds the entry's count to the hit counter, saturating at
255, and drops the key. Marker entries are not lookups.

Aging uses a 15-bit lookup counter that every clear sets to 0. At the lookup that finds the
low A bits of the counter all ones, with the aging exponent A taken from the
ring, every hit counter is halved. A hit in that cycle halves its own updated
value. The table takes one operation per cycle, either a lookup or an install
from the promotion unit.

3.5 In-flight tracker
---------------------

A key that misses the front table goes to the in-flight tracker, which is
formed by the bank-request and SRAM-read stages (E7 and E8). The key is
compared with the lookups and demotions of these two stages only, and copies
join only them. Markers and followers never write the bank and are not
compared. The outcome and write-back stages need no compare, because a
write-back has priority at the bank port and holds back a read of the same
bank for one cycle, so every later read sees the written word. The first
matching rule in the following table applies.

=========================================  =====================================
Tracker holds                              Outcome for the arriving key
=========================================  =====================================
the same key, from the same batch          count joins the entry, key dropped
the same key, as a demotion entry          count joins the entry, key dropped
the same key, from an older batch          count joins the entry, key follows it
another key with the same bank and row     waits until that entry is written
none of these                              enters the tracker, reads the bank
=========================================  =====================================

A follower reads the bank like a lookup, but never writes and never promotes.
It gives an overflow result in its own batch when its read shows the bucket
full without its key, and it is dropped otherwise. Its read may come before
the write of the lookup ahead of it. Slots are freed only by a clear, and no
other key writes the bucket in between, so a full bucket without the key
means that the lookup ahead overflowed as well, and any other word means that
the key is held or is being inserted. A copy of a hot key from a later batch
therefore never waits, and an overflow key gets its own result in every batch
in which it arrives.

Tracker entries carry a 4-bit batch tag. At most 14 batch ends separate two
entries that are in the slice together, so the tag never wraps onto a live
entry. Because accesses of two keys to one bucket never overlap, no write
starts from a stale word. Keys of one slice are judged in queue order, so when
two new keys compete for the last free slot of a bucket, the earlier one (by
beat, then by lane) takes it.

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
threshold from the ring. A promotion occurs only when T is not 0 and the
promotion queue has room (section 3.7).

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

An insert takes slot 0 when it is free and slot 1 otherwise. Every write is a
read-modify-write of the whole word. Slots are freed only by a clear, so a
bucket never regains room and a key that has overflowed can never later leave
as new.

3.7 Promotion and demotion
--------------------------

The reference document *FPGA network interface IP core with Linux support*
describes the AXI4-Stream handshake (section 2.4.2.1) and gives no promotion
or demotion policy, so this specification sets the policy.

A key is promoted by the bank write in which its count reaches the threshold
T or more (default 8, where 0 disables promotion). That write sets the slot's
count to 0, which reserves the slot for the key until the next clear, and
pushes the key into the promotion queue of four entries. An outcome promotes
only while the queue has room, counting a push still in flight. Otherwise the
write keeps the new count, and a later copy of the key promotes it. The
outcome never waits for the queue, because a wait would deadlock the slice.

While a promotion waits, lookups stop. After two cycles without a lookup the
victim search runs in two register stages. It takes the entry with the lowest
value of {valid, hit counter}, so a free entry first and otherwise the entry
with the lowest hit counter, with the lowest index on a tie. An install
therefore costs three lookup cycles, and it starts only when its demotion has
room to enter the tracker. The installed entry's hit counter starts at the
count that reached the threshold.

The evicted key is demoted by a read-modify-write of its own reserved slot.
The demotion enters the tracker in place of the lookup that the install
displaced, and it waits while a lookup or demotion of its bucket is in the
tracker, its own key included. It writes a count of 1 plus
the counts of the copies that merged into it, and it never promotes. With
T = 1, a demotion that promoted would install its key again without end.

No step holds a bucket while it waits for the front table, so promotion
cannot deadlock. A copy of a key that arrives at any point of its promotion
finds the front-table entry, the tracker entry or the reserved slot, and is
dropped. The reserved slot also keeps a demotion from ever being cancelled
by a full bucket.

3.8 Output merger
-----------------

Every slice writes its results into its own output queue in the top, which
holds 32 entries. The slice keeps a credit for each free entry, so a result
never waits for room (see *Distinct-key deduplicator interface*, section 4).

The merger keeps a copy of the flags of every output-queue entry and a
registered window of the five head entries of each queue, and it looks at
those five entries only. It numbers batches from 0 after a core reset. A queue
has finished the current batch once a result with nonzero ``ends`` has been
removed from it, and ends beyond the first count towards later batches. The
merger builds each output beat from key results of the current batch only, up
to four a cycle and up to four from any one queue, in round-robin order across
the slices, and packs them from lane 0. The round-robin start advances by one
slice on every beat that carries keys. The merger removes marker results
without using a lane. A queue gives at most four keys a cycle and at most four
entries in all, except that a marker that ends the current batch right after
four keys of that queue leaves with them, so that the queue gives five
entries. The fifth window entry is read for that marker only. The count of
entries removed from each queue is registered and sent to its slice as
``out_release``.

TLAST is set on a beat when, after the entries removed for that beat, all
eight queues have finished the current batch. When the last results of a
batch have already left and the batch end becomes known later, the merger
sends an empty beat with TLAST. The merger then moves to the next batch. A
three-beat buffer between the merger and the output register absorbs the
beats built while a stall of ``m_axis_tready`` reaches the merger.

3.9 Throughput
--------------

Throughput is four keys per cycle sustained for uniform new keys and at least
three keys per cycle when one key carries half the traffic. Neither depends on
``FT_ENTRIES``. Both figures hold for a promotion threshold T from 2 to 127.
At T = 1 every new key is promoted and each install costs three lookup
cycles, so neither holds, and at T = 0 only the uniform figure holds. Both
are measured at full rate, with ``s_axis_tvalid`` and every TKEEP bit held
high and ``m_axis_tready`` held high, as accepted keys divided by cycles.

Every uniform new key gives a result, new or overflow, and the input brings
four a cycle, so the output has no spare beat. A beat that leaves with fewer
than four keys is lost for good, and the results that it could have carried
wait in the queues. Such beats come at batch ends while the output queues
are nearly empty, when the last slice to finish a batch gives its results
one a cycle, or when a batch end reaches the merger after the batch's last
result. Once results wait in the queues, every result and batch end of a
batch is in the queues when the merger reaches it, and the merger sends the
batch in full beats with TLAST on the beat that carries its last keys
(section 3.8). The losses therefore become rare once the queues hold a
backlog, and the backlog that they leave stays in the queues. In runs of
100,000 cycles nearly all of them fall in the first 4,000 cycles after the
clear.

The figure ``uniform_keys_per_cycle`` is taken from long runs. Each run
starts with a ring clear of every slice and measures 100,000 full-rate
cycles from the first transfer, for batches of 1, 16, 32, 64 and 128 beats,
on three key streams (testbench run ``sustained``, seeds 1 to 3). The figure
is the lowest of the fifteen rates, and it must be 4.0 with no cycle in
which ``s_axis_tready`` is low. Every run fails on its own below 4.0 or on
any such cycle.

The workload run keeps windows of the first 1,000 full-rate cycles after each
of three clears, for batches of 16, 64 and 1 beat, because the peak-power
workload has every bank inserting. In such a window about 4,000 keys meet
8,192 empty buckets, and a Poisson estimate gives about 97% of them inserted.
The run requires an insert rate of at least 95% in every window, and the
power run takes its activity from the first window.

For the hot workload, every lane independently carries one fixed key with
probability one half and a uniform new key otherwise. The figure
``hot_keys_per_cycle`` is the lowest of these cases, at the default
threshold: a new hot key with 16-beat batches, keys that are promoted again
after eviction with one-beat batches, and an overflow hot key, whose bucket is
filled by two other keys before its first copy, with batches of 1, 2, 4 and
16 beats for 3,000 cycles each. It must be at least 3.0. An overflow key is
never promoted, so every copy goes through the tracker, and copies from later
batches follow the lookup of their key (section 3.5). A hot key that is held
in its bank is promoted once its count reaches T and is then answered by the
front table, so T sets only how soon that happens. With promotion off (T = 0)
such a key writes its count on every lookup, and the one-beat rate falls
below 3.0.

The measured figures are given in the following table. They come from the
testbench runs ``sustained``, ``workload``, ``hot`` and ``latency`` at commit
3cd9664 (seed 1 unless stated), with 16-entry ingress queues and 32-entry
output queues.

======================================  ========  ===============  ==========
Figure                                  Target    Measured         Status
======================================  ========  ===============  ==========
Uniform, 100,000 cycles, every length   4.0       4.0000           met
Input stall cycles in those runs        0         0                met
Uniform windows after a clear           4.0       4.000            met
Insert rate in the windows              >= 0.95   0.96-0.97        met
Hot key, lowest case                    >= 3.0    3.16 to 3.21     met
Overflow hot key, two-beat batches      >= 3.0    4.000            met
Hot key held in its bank, T = 0         none      2.54 to 2.67     below 3.0
Miss latency (latency run)              <= 14     13               met
======================================  ========  ===============  ==========

The ranges are over seeds 1 to 4 of the hot run and the run without a
seed, which sign-off's bench check makes (3.163). The lowest hot cases are
the overflow hot key and the keys promoted again after eviction, both with
one-beat batches. The threshold range
comes from the workload and hot runs of seed 1 with ``+threshold`` set to 1,
2 and 127: at T = 2 and T = 127 the windows give 4.000 and the lowest hot
case 3.21, while at T = 1 the windows give 2.08 to 2.11 and the lowest hot
case 1.92. The hot run's promotion cases are built for T = 8, so at T = 127
their keys are not promoted, and the sustained run was not made at other
thresholds.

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
and the 256-cycle clear sweep that always follows BIST then empties the front
table and tracker, so BIST loses the dedup state.

The BIST timing is counted in core_clk edges from the edge that samples the
start, which is edge 1. The SRAM operations are on the macro pins at edges 2
to 2,561, and done and the fail bits are set at edge 2,564. BIST is busy for
2,563 cycles, and the sweep follows. The segment stays busy through the sweep,
so a status read that shows busy at 0 after a BIST shows its final result.

A clear or BIST start taken by the core is held as a pending flag until the
slice has drained. When one update carries both commands, BIST runs, since it
ends with a clear. A BIST start that the core takes while BIST runs is
ignored. Any other command that the core takes while a clear, BIST or sweep
is running is carried out after it.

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
is high. Every signal that crosses between the clocks passes a two-flop
synchronizer (``ddu_sync``): the request, the acknowledge, the resend request
and each status bit. The data under a request crosses unsynchronized and is
sampled only after the synchronized request has risen.

The timing of one transfer is given in the following table. U is the
``cfg_clk`` edge at which ``cfg_update`` is sampled, and U+k is the k-th
``cfg_clk`` edge after it.

=================================  ================================================
Event                              Time
=================================  ================================================
transfer word loaded               U+1
request raised                     U+2
core takes the word                3 core_clk edges after the request rises, 4 when
                                   the synchronizer's first stage resolves late
handshake busy                     U to U+8, U+10 at worst
=================================  ================================================

In the ring segment's own simulation, which is not part of the committed
testbench, the core took the word 21.2 to 24.6 core periods after U in func
mode. The core therefore takes the word of an update within 3 ``cfg_clk``
cycles of U when the handshake is idle. An update that arrives while a
transfer is in flight waits for that transfer, which ends by its own U+10, so
its word is taken within 13 ``cfg_clk`` cycles of its own update edge. This
bound of 13 ring cycles holds for every update while the core is out of reset,
and the testbench may rely on it. A command taken during a clear, BIST or
sweep is carried out after it (section 4).

An update that arrives while a transfer is in flight replaces any word that
waits, commands included. Updates that pile up during one transfer therefore
give exactly two transfers, of the first and of the last word, and the host
waits for busy = 0 between two commands.

The clear and BIST start bits are one-shot. They leave the segment's
configuration register when the acknowledge of their transfer returns, unless
a newer update waits, so they are never sent twice.

The captured busy bit is the core's busy, held for one extra ``cfg_clk``
cycle, or the handshake's own busy, which is set while a transfer is active,
an update waits or a resend is requested. A change of a core status bit is
loaded by a capture at the third ``cfg_clk`` edge after it, or the fourth at
worst. Busy falling shows one ``cfg_clk`` cycle later still, so the other
status bits are final when a capture reads busy = 0.

After a core reset the core's copy returns to the defaults and the core
requests a resend through a synchronizer. The segment answers with a transfer
of enable, threshold and aging exponent, without commands unless an update
waits. A request whose synchronized value is high at the first ``core_clk`` edge at
which the segment's core side is out of reset (for a slice segment, the
slice's ``core_rst_n`` port) is taken with its command bits cleared, because the core may already have carried them out
before the reset. A command is therefore delivered at most once, and a command
in flight at a core reset may be lost. The resend is taken within 13 ring
cycles, 117 core cycles, well inside the 256-cycle sweep, so the restored
configuration is in force before the first key.

A ring reset never causes the core to take a word. A transfer whose request
had risen before the segment entered reset (section 6.2) still completes, so the core's copy either stays as it was
or becomes the word in flight, and never a default or mixed value. This relies
on ``core_clk`` being more than three times faster than ``cfg_clk``, which
holds in func mode. While the ring is itself in reset, the core keeps the
configuration that it last took.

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
the resend from the ring. The input opens on a timer, exactly ROWS + 4 = 260
core cycles after the slices' ``core_rst_n`` ports rise, whatever the slices'
``in_ready`` shows, because a slice that the ring has disabled keeps
``in_ready`` low. The ports rise five core edges after the synchronizer first
samples the pin high (three in the synchronizer and two in the distribution),
so ``s_axis_tready`` rises about 265 core cycles after the pin, or one cycle
later when the first stage resolves late. The ring keeps its configuration.

The top's busy status bit is a ``core_clk`` register that is set on the edge
at which the top's logic enters reset (E4 in section 6.2). It falls on the
261st core edge after the slices' ``core_rst_n`` ports rise, one cycle after
the timer ends and on the first edge at which ``s_axis_tready`` can rise. It
is registered so that the status synchronizer of the ring segment never
samples a glitch of the timer's compare. A capture that reads the top's busy
= 0 after a core reset therefore follows the opening of the input, unless the
ring has disabled the input.

A ring reset alone loads the defaults into every segment's configuration
and shift registers and returns the handshake to idle. It does not disturb
the core, which keeps the configuration it last took, so the segment and the
core can differ until the host's next update. A transfer whose request had
risen before the segment entered reset (section 6.2) completes, and one whose request had not risen is lost
(section 5.3).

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

In the slice every one of the 4,007 flops is a scan flop. The chains hold
1,971 and 1,971 flops on ``core_clk`` and 65 on ``cfg_clk`` (slice run 007).
The kit's scan flop (SDFH) has only an inverted output, so the chains invert
at every stage, and a shift pattern must account for the parity of each
chain's length. The top's own chains hold 9,921 and 9,920 flops on
``core_clk`` and 25 on ``cfg_clk`` (run top-21's floorplan check). Chains are stitched after
global placement by the project's own script, so ``scan_out`` is tied low
only in the RTL.

Every chain of a level's netlist is checked by ``make scan-shift``. The check
traces each chain from its ``scan_in`` port to its ``scan_out`` port, fails on
a fork, a break, a mixed clock, a flop left off every chain or a chain that
ends on a synchronizer's first stage, and then simulates shift mode in
Verilator with ``test_mode`` and ``scan_en`` at 1 and both clocks at 10 ns. Each
chain gets a lone 1, a lone 0 and a pseudo-random sequence, and the pattern
must appear at its ``scan_out`` after exactly the traced length, inverted when
the chain has an odd number of inverting stages. ``make scan-shift-bad``
plants a tied scan enable and two swapped scan inputs in copies of the slice
netlist and passes only when the check fails on both. The simulation has no
delays, so it covers connectivity and shift function only.

Clock gates are ASAP7 ICG cells behind the ``ddu_clock_gate`` wrapper, with the
test enable on ``scan_en``, so every gated clock runs in shift. While
``test_mode`` and ``scan_en`` are both 1, the slice holds the SRAM chip enables
low, so shifting never writes a bank.

In shift mode the stream and ring ports follow the chains' contents and carry
no handshake, and the resets are bypassed. The ``cfg_clk`` chains shift as
well, so a shift leaves every ring segment's shift, configuration and transfer
registers and its handshake with chain data. A core reset alone does not
repair this, because its resend carries the segment's configuration register,
and the handshake can be left in a state that only a ring reset ends. After a
shift and before traffic starts again, a ring reset and then a core reset must
be applied in func mode, each at least its minimum length (section 6.2), and
the host must write its configuration again, since the ring then holds its
defaults. The ring reset comes first so that the resend after the core reset
carries the defaults. The testbench judges the stream ports only in func mode,
from the first edge of the core reset on.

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

Each level's ``core_clk`` tree is built for a skew target at SS, given in the
following table. The tree builder hangs each clock gate on the tree like a
register, so a gated branch arrives one gate and one subtree late. After the
tree is built, early branches get delay stages at their input and late gates
move up the tree, until each branch's mean arrival lies within half the
target of the arrival below which 90% of the registers lie.

=====  ====================================================  ==========
Level  Clock pins                                             Skew at SS
=====  ====================================================  ==========
Slice  registers and SRAM clock pins                          40 ps
Top    top registers and the slices' internal leaves          40 ps
=====  ====================================================  ==========

At the top the branches are the gates' subtrees first and then each leaf
net, and every register at a stream port is then balanced to the mean
arrival of the top's registers, from which the port budgets count. The
slices' branch is delayed at the root until the slices' mean leaf arrival
meets the top registers' mean.

9 Floorplan
===========

9.1 Strap pitch P7
------------------

The outline is built on the pitch P7 of the M7 power straps, 11.52 um. The
track pitches in the ASAP7 technology LEF read for this design are 36 nm on M3,
48 nm on M5 and 64 nm on M7, and P7 is 320, 240 and 180 of them. The lowest
common multiple of the three is 576 nm, and P7 is 20 times that. P7/2 is also
a multiple of the M1, M2, M4, M6, M8 and M9 pitches. The M7 straps run
vertically, so only the slices' x origins are tied to P7: every slice x origin
lies at P7/2 plus a whole number of P7, and every slice meets the straps in
the same places. The slice side itself is a whole number of rows and sites,
and the slice's M6 supply pattern is symmetric about its middle, so a slice
mirrored about x connects like one in R0.

9.2 Outline
-----------

The die is a 2:1 rectangle with the slices in two rows of four and a
horizontal spine between the rows that holds the top logic. Keys enter the
spine at its west end and results leave at its east end. The sizes are
derived in the following table, where S is the slice side.

=====================  ==========================================  ===========
Item                   Rule                                        um
=====================  ==========================================  ===========
Slice side S           484 rows (section 9.3)                      130.68
Edge margin            P7/2, west, south and north                 5.76
Spine                  4.5 P7                                      51.84
Die height H           2S + 4.5 P7 + P7                            324.72
Die width              2H                                          649.44
Column step            fewest whole P7 that clear S: 12 P7         138.24
Plain gap              column step less S                          7.56
Wide step              most whole P7 that leave the east margin    230.40
                       at least P7/2: 20 P7
Wide gap               wide step less S                            99.72
East margin            die width less the fourth column's edge     6.12
=====================  ==========================================  ===========

The die is 649.44 x 324.72 um, an area of 210,886 um\ :sup:`2`, within the
220,000 um\ :sup:`2` of the outline goal. The earlier side of 12 P7
(138.24 um) gave a die of 679.68 x 339.84 um and a routed slice at 48.68%
(slice run 012). The plan's spine of 2.5 P7 and keep-out gap of 4 P7 did not
route at the top (section 9.6).

South-row slices are placed R0 with their pins on the north edge, and
north-row slices are mirrored about the x axis (MX), so every slice faces the
spine. The positions are given in the next table as the lower-left corner of
each slice's outline.

===========  ========  ============  ============  ===========
Instance     Place     x (um)        y (um)        Orientation
===========  ========  ============  ============  ===========
u_slice_0    S0        5.76          5.76          R0
u_slice_1    S1        144.00        5.76          R0
u_slice_2    S2        374.40        5.76          R0
u_slice_3    S3        512.64        5.76          R0
u_slice_4    N0        5.76          188.28        MX
u_slice_5    N1        144.00        188.28        MX
u_slice_6    N2        374.40        188.28        MX
u_slice_7    N3        512.64        188.28        MX
===========  ========  ============  ============  ===========

The spine lies between y = 136.44 and y = 188.28 um.

9.3 Slice side
--------------

The slice side is set so that the routed slice, with the scan flops and the
buffers that placement, the clock tree and hold repair add, is at 54%
utilization within one point, counting the SRAMs and tap cells over the core
(the outline less 0.54 um on each side). The measured figures behind it are
given in the following table.

=====================================  ==================================================
Item                                   Figure
=====================================  ==================================================
Four SRAMs                             5,618 um2 (4 x 16.72 x 84 um)
Cells after synthesis                  19,340, of which 4,007 flops (slice run 012)
Routed cell area with the SRAMs        9,159 um2 at a side of 12 P7 (slice runs 011, 012)
Utilization at 12 P7 (138.24 um)       48.68% routed of 18,813 um2
Utilization at 130.68 um               54.5% of 16,796 um2 for the same cell area (estimate)
=====================================  ==================================================

The side is 130.68 um, that is 484 rows of 0.27 um and 2,420 sites of
0.054 um, with a core of 129.6 um square. A side that is also a multiple of
P7/2 must be a multiple of 17.28 um, and the nearest two, 120.96 and
138.24 um, give 63.7% and 48.7% for the same cell area. Between 484 and 486
rows (131.22 um, 54.1%) the smaller side was taken, because the clock tree's
balance (section 8) takes hold buffers out of the routed slice, and 55% is
reached only with 79 um\ :sup:`2` more cell area. The routed figure of each
slice run is recorded in its run record.

9.4 Keep-out, channels and pins
-------------------------------

The 40 x 40 um keep-out for the process and thermal monitor lies in the
middle of the 99.72 um gap between N1 and N2, from x = 304.54 to 344.54 um
and from y = 233.62 to 273.62 um, which leaves 29.86 um to each slice. Bump
column 7 runs through the gap's centre, so the keep-out omits exactly one
bump (section 10.1), and no shift can save it because two columns are 50 um
apart and their pads leave 34 um between them. It allows no cells and no
routing on M1 to M3. The south row keeps the same column positions, and its
gap between S1 and S2 holds top logic. The channel widths are given in the
following table.

=============================  ========  ===================================
Channel                        Width     Rule
=============================  ========  ===================================
S0-S1, S2-S3, N0-N1, N2-N3     7.56 um   plain channel, at most 12 um
N1-N2                          99.72 um  keep-out gap, excepted
S1-S2                          99.72 um  top logic, excepted
Spine                          51.84 um  top logic, excepted
Edge margins                   5.76 um   die edge (6.12 um on the east)
=============================  ========  ===================================

The input stream pins, ``core_clk`` and ``core_rst_n`` are placed on the west
edge and the output stream pins on the east edge, within the spine's height.
The ring pins (``cfg_*``), the scan pins and ``test_mode`` are placed on the
south edge within the S1-S2 gap, where the ring's top segment sits. Pins are
on M4 and M6 on the west and east edges and on M5 on the south edge.

Every slice pin lies on the slice's north edge on M5, which faces the spine in
R0 and keeps its x position in MX. From west to east the edge holds the ring
and test pins, the ``in_`` bus, ``core_clk`` at the middle and the ``out_``
bus. Each bus lies in one run of pins in bit order.

9.5 Inside the slice
--------------------

The four SRAMs (16.72 x 84 um, pins on one long edge on M4) stand on the
slice's south edge, away from the spine, in two back-to-back pairs. In each
pair the west bank is placed R0 with its pins facing west and the east bank MY
with its pins facing east. The pairs lie 63.36 um (11 P7/2) apart, the
multiple of the slice's M5 strap pitch nearest to S/2, so both pairs meet the
M5 straps alike, and together they are centred on the slice. The west pair
starts at x = 16.956 um, the two outer channels are about 16.4 um wide and
the middle channel 29.92 um. Rows stop 1.08 um from the banks, which leaves
room for the router at the M4 pins and keeps hold buffers close to them.

The slice reads all four banks through one shared read mux that feeds one
bucket compare, not through compare logic beside each bank. The outcome logic
therefore gathers between the north pins and the middle channel, and the
outer channels hold little logic. The read data and address buses of banks 0
and 3 are wired from their outer pins round to that logic, so the SRAM read to
bucket compare path of those two banks is the longest of the four.

9.6 Spine height
----------------

The top's own logic synthesizes to 87,643 cells and 12,600 um\ :sup:`2`
(section 11), against the plan's 16,000 cells. On the plan's spine of
2.5 P7 (28.8 um) and keep-out gap of 4 P7 the placed top held about
11,500 um\ :sup:`2` of cells in about 24,000 um\ :sup:`2` of rows, and the
global route estimate overflowed by 77,695 (top run 7). Because the slices
take M1 to M6, the top's east-west wires can run only in the spine and the
gaps, and the placer spread queue logic into the S1-S2 gap, whose wires then
crossed the S2 outline on layers that the slice blocks. Opening M6 over the
slices for the top's wires did not help (81,268 to 82,027 on the same
placement), because the overflow is local to the crowded spine.

The spine is therefore 4.5 P7 (51.84 um) tall. With the slice side of 12 P7
this grew the spine between the edge margins from 17,916 to
34,637 um\ :sup:`2`, and the keep-out gap grew from 4 P7 to 8 P7 to keep the
die at 2:1. With the side of 130.68 um the spine between the margins is
637.56 um long and 33,051 um\ :sup:`2`, 15.7% of the die, and the wide gap of
99.72 um follows from the 2:1 rule (section 9.2).

10 Power
========

10.1 Bumps
----------

Supply enters only at bumps on a 50 um checkerboard of alternating VDD and
VSS over the whole die. The array has 13 columns and 7 rows, centred on the
die, with the first bump at x = 24.72 um and y = 12.36 um. The pad is 16 um
square. A bump is named by its row letter (A to G from the south) and column
number (1 to 13 from the west). The bump in column c and row r, both counted
from 0 at the south-west, is VDD when c + r is even and VSS when it is odd. A
bump is omitted when its pad overlaps the keep-out, which omits only F7, a
VSS bump at (324.72, 262.36). The map holds 90 bumps, 46 VDD and 44 VSS. It
is the committed file ``flow/ddu_top/bumps.csv``, written by
``flow/ddu_top/bumps.py`` from the slice side.

10.2 Grid
---------

The grid is given per layer in the following table. Positions are strap
centres in die coordinates for the top and in slice coordinates for the slice.

=====  ==========  ========  =================================================  ======================================
Layer  Direction   Width     Pitch and position                                 Role
=====  ==========  ========  =================================================  ======================================
M9     vertical    1.6 um    six straps (VDD, VSS, VDD, VSS, VDD, VSS) at        power only, under each bump column
                             2.8 um pitch per bump column, groups 50 um apart,
                             first strap at x = 17.72 um
M8     horizontal  1.6 um    six straps as on M9 per bump row, groups 50 um     power only, under each bump row
                             apart, first strap at y = 5.36 um
M7     vertical    0.544 um  VDD at x = 8.64 + 11.52k um, VSS at                top, over slices and channels, shared
                             x = 14.40 + 11.52k um                              with the top's signals
M6     horizontal  0.288 um  top: a VDD and VSS pair every 4.32 um;             top logic areas; in the slice the
                             slice: VSS at S/2 + k P7/2, VDD at                 supply pins, full slice width
                             S/2 + (2k+1) P7/4, full width
M5     vertical    0.12 um   top: a pair every 2.88 um; slice: a pair every     also over the SRAMs, taking their M4
                             P7/2 = 5.76 um, offset 2.16 um from a bank pair    supply pins
M1/M2  rails       0.018 um  0.54 um, following the 0.27 um rows                standard-cell rails
=====  ==========  ========  =================================================  ======================================

The M8 and M9 groups sit inside the 16 um pads, the first strap 7 um before
the bump centre, and each bump connects to the straps of its own net under
its pad. Slice x origins lie at 5.76 um plus a multiple of P7, so every slice,
R0 or MX, sees VDD at 2.88 um and VSS at 8.64 um from its west edge. The slice
M6 pattern maps onto itself when the slice is mirrored about x, so every
placement connects alike and gets the same count of M7 to M6 vias. Anchored
at the middle of a 130.68 um side, the slice's M6 straps lie off the M6
routing tracks, which the router treats as blockages like any other. The flow
sets the via cut pitch on V6 and V7 to 0.078 um and on V8 to 0.114 um,
because the default arrays break the deck's cut spacing. On V7, 0.078 um is
the rule's own minimum, so only V6 and V8 are wider than the default.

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

``FT_ENTRIES`` was set from trial synthesis of the slice. The counts at 16, 24
and 32 entries were 12.2k, 14.4k and 17.3k cells (yosys with abc at a
1,111 ps target), so 32 entries, the most that the architects accept, come
nearest the 24,000-cell estimate. The flow's synthesis of the slice at 32
entries gives 19,171 cells, of which 4,007 are flops (slice run 007).

The top's own logic, with the slices as black boxes, synthesizes to 56,899
cells in yosys with abc and to 67,391 cells, 14,906 of them flops, in the
flow's synthesis (top run 4). The plan's 16,000 is far off, because the
throughput needs deeper queues than the plan had. The ingress queues hold 16
entries each (8 x 16 in all) and the output queues 16 each (8 x 16), and the
merger keeps a copy of every output-queue entry's flags. With the plan's 4 and
8 entries the workload run (seed 1) gave 3.49, 3.77 and 2.98 keys per cycle
for batches of 16, 64 and one beat, on the RTL that preceded commit af24a5c,
which deepened the queues. The cell counts above are from 8-entry ingress
queues. With 16 entries the flow's synthesis gives 87,643 cells (12,600
um\ :sup:`2`), 19,865 of them flops (CI synthesis at commit 70eeb79, and top
run 8, which placed them).

The corrected planned sizes are given in the following table.

==========================  ===================  ==================  ==========================================
Item                        Plan                 Corrected plan      Basis
==========================  ===================  ==================  ==========================================
Cells per slice             24,000 (estimate)    19,000 to 20,000    synthesis at ``FT_ENTRIES`` = 32
Cells in the top's logic    16,000 (estimate)    88,000              synthesis, slices as black boxes
Cells in all                208,000              241,000             8 slices and the top, at synthesis
SRAMs                       32                   32                  four per slice
``FT_ENTRIES``              24                   32                  accepted from 16 to 32
==========================  ===================  ==================  ==========================================

The ceiling of the top's own logic is 176,000 cells, twice the corrected
plan. The ingress queue that works out its next state for both values of the
slice's read and lets the read select at the registers (design review F9)
costs about 2,100 um\ :sup:`2` over the eight queues. With it the flow's
synthesis gives 112,155 cells (14,785 um\ :sup:`2`) for the top's logic (top
run 18, commit 6bfed29). With the 32-entry output queues of design review
F21 and the merger's five-entry window of F22, the flow's synthesis gives
141,040 cells (18,915 um\ :sup:`2`, top run 24, commit 54c10bf), still within
the ceiling. The slice, at 19,310 cells in synthesis (slice run
018), lies within its ceiling of 48,000 cells.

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
Scan ports                   40% of the chain clock's period outside, in
                             both modes (444 ps on core_clk chains in func)
``scan_en``, ``test_mode``   0 ps outside, static in operation
Resets                       nominal 0 ps input delay at their own clock,
                             under a 1,111 ps maximum delay to every
                             register, hold not checked
Port electrical              driver BUFx4 and 4 fF load at the top
OCV                          5% early and late on cells and nets, 10% on the
                             SRAM instances (typical-only view)
Vt                           LVT base, SLVT at most 25% of instances
Slice utilization            54%
Plain channels               at most 12 um
Static IR drop               3% per rail at 1.25 times the peak power
===========================  ==============================================

Every crossing between ``core_clk`` and ``cfg_clk`` is bounded to one core_clk
period (1.111 ns) with its hold check removed. The data under a ring request
is sampled no earlier than two core_clk edges after the request, so the bound
leaves a full cycle of margin.

The slice's own budgets are given in the following table. They are set for
the slice's hardening and are checked against the top's wiring when the two
levels are timed flat.

=====================================  ===============================================
Slice ports                            Budget outside the slice
=====================================  ===============================================
``in_*``, ``out_*``, ``core_rst_n``    50% of the core period (555 ps), on each side
Ring and scan ports                    45% of their clock's period
Electrical                             driver BUFx4f, 5 fF load on every output
=====================================  ===============================================

The timing reached by each top run, with the floorplan and RTL that it used,
is recorded in its run record. The plan's floorplan (2.5 P7 spine) with
8-entry queues placed at -16.4 ps (top run 4) but did not route (71,441
overflows in the global route estimate of top run 5), which led to the
spine of section 9.6.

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
independently of the RTL, with its own model of ``fakeram_256x128``. Every run
checks the rules of section 2.2, the stream rules of *Distinct-key
deduplicator interface*, section 2, and that no key leaves in a batch that it
did not arrive in. The runs are selected by ``+test=NAME`` and the key stream
by ``+seed=N``. ``+threshold=N`` (0 to 127) sets the threshold of the
workload's windows (0 otherwise), of the sustained run and of the hot run's
cases other than those at T = 0 (8 otherwise). The runs are listed in the
following table with their state at commit b70a0e3, where sign-off's bench
check passes every run; the sustained run with seeds 1 to 3 and the hot run
with seeds 1 to 4 hold their state at commit 3cd9664 (``make bench``). A
run without ``+threshold`` repeats its state unchanged.

==========  ================================================================  ========================  ==================
Run         Content                                                           Figure                    State
==========  ================================================================  ========================  ==================
workload    uniform new keys at full rate, batches of 1, 16 and 64 beats,     uniform_window_keys\_     passes
            windows after three clears, insert rate, power window             per_cycle
sustained   uniform new keys at full rate for 100,000 cycles from the first   uniform_keys_per_cycle    passes
            transfer after a clear of every slice, batches of 1, 16, 32, 64
            and 128 beats, one key stream a seed, failing on any cycle with
            s_axis_tready low and on a rate below 4.0
hot         one key carrying half the traffic, also in one-beat batches,      hot_keys_per_cycle        passes
            after eviction and promotion again, for a key first seen alone
            in lane 3, and for an overflow key with batches of 1, 2, 4 and
            16 beats; one-beat and two-beat rates at T = 0 printed only
latency     single misses without contention, a batch ended by a later beat   miss_latency_cycles       passes
promotion   directed promotion and demotion cases, full front table,                                    passes
            promotion storm at threshold 1 under output stalls, one
            sequence sent to each slice in turn whose output beats must
            match slice 0 in offset and content, and front-table contents
            read through a bucket mate's latency (full table, eviction on
            a tie, promotion again after demotion, back-to-back installs,
            install order after a clear, copies merged to T and T - 1, a
            copy of a demoted key in its own and in a later batch, a key
            tail-merged in every ingress queue slot while the slice reads,
            a second copy that promotes each of 19 keys at T = 2, written
            through every slot of one ingress queue while the slice reads,
            in both bucket slots and alone in lane 3)
batches     one-beat batches, empty beats, batch ends, random TREADY and                                passes
            TKEEP, an overflow key across TLAST and after an early batch
            end, new keys behind a tail merge in every lane pattern
resets      each reset alone in mid-traffic, at minimum length, together,                               passes
            random start, every cycle of a ring-to-core transfer, reset
            at several phases within a cycle, access after each reset,
            top busy captured across the sweep's end after a core reset,
            also with a cfg_clk edge just before and just after its fall
ring        configuration, clear while keys are in flight, resend after a                               passes
            core reset (top and slice enables), one-shot commands, update
            while a transfer is in flight
bist        BIST started through the ring with status read back, a second                               passes
            start during BIST that must be dropped and one in the sweep
            after it that must run, faults forced into chosen banks, BIST
            while keys are in flight, a core reset alone after BIST, a core
            reset alone in the last March element at minimum length and
            one cycle longer, no SRAM access in shift mode across a core
            reset, then a ring reset, a core reset and the configuration
            written again
==========  ================================================================  ========================  ==================

A key's place in the front table is seen at the ports through a third key
of the same bucket that always overflows, sent in lane 1 of the probed key's
beat. That key waits for a bank read of its bucket in the tracker (section
3.5) but not for a front-table hit, so its latency, counted from the input
handshake of that beat, is 14 cycles when the key is held in the table
and 16 or 17 when the key reads its bank, against 13 alone. A probe of the
threshold after a core reset alone read 15 cycles in one build and passed in
another, so it is not part of the bench until that latency is explained.

The promotion run uses this probe in three more cases. After a clear, 32 keys
fill the table at one hit count and 31 hotter keys evict on ties. Free
entries tie, so the installs take the entries in index order, and the
evictions must remove the fill keys in the order in which they were
installed (section 3.7). One copy of a key, a key of another bank and one
queue entry of 39 or 38 tail-merged copies of the key must bring it to
T = 40 and promote it, or to 39 and leave it in the bank. A copy of a demoted
key follows the install that evicted it after a gap of 0 to 9 cycles, once in
the demotion's batch and once in a later batch, and for every gap both must
leave the key in the same place, because a copy joins a demotion of its key
whatever its batch (section 3.5).

The bench's SRAM model returns the old word inverted as read data after a
write and on a disabled cycle, so the design must never use read data in
those cycles. The kit's own model returns the old word, which would hide a
read turned into a write. The model also counts accesses while ``scan_en``
and ``test_mode`` are both 1, which must stay at zero.

The BIST run offers one key per slice about 140 ring cycles after the update
edge of a BIST start and requires that key to leave no earlier than 2,560 +
256 core cycles after that edge. It relies on the bound of section 5.3.

The BIST run also resets the core in the middle of the last March element,
where every cycle reads, once for the minimum of 7 core cycles and once for
8. The model's read data is inverted on every cycle of the reset, so one of
the two leaves a word other than zero on the read port at the release. After
each reset every slice must read BIST done and fail as 0, and the 64 keys of
the run must leave as new once the unit is back.

The resets run ends with 17 core resets of minimum length, with the input
idle and the top enabled. After each of the first 13, the first status capture
falls on a chosen ``cfg_clk`` edge from 12 to 37 after the release, so that the
early captures follow the resend and fall inside the sweep, and the later ones
step across the fall of the top's busy bit. The next two resets are placed so
that a ``cfg_clk`` edge falls 0.3 or 0.7 core cycles before ``s_axis_tready``
rises, and the capture at the third ``cfg_clk`` edge after that rise must read
busy = 1. A busy bit that falls one core cycle early reads 0 there. The last
two are placed so that the first ``cfg_clk`` edge after the rise falls 0.3 or
0.7 core cycles after it, and the capture at the fourth edge after the rise
must read busy = 0. A busy bit that falls one core cycle late reads 1 there.

At every capture the top's busy must read 1 until ``s_axis_tready`` first rises.
A capture that reads 0 must come at the fourth ``cfg_clk`` edge after that rise
or later, and more than 265 core periods and three ``cfg_clk`` periods after the
release. A capture at the fifth edge or later must read 0, and
``s_axis_tready`` must rise on core edge 266 or 267 after the release (section
6.3). Section 5.3 allows the fall to be loaded at the fifth edge only when the
first stage of its synchronizer resolves late. A simulation without delays
never resolves late, and the last two resets keep the first edge 0.3 core
cycles or more from the fall, so the fourth edge is required there.

13.3 Model checking
-------------------

The protocol among the front table, the tracker, the banks and the promotion
unit is model-checked in Murphi, in one model of the messages and one of the
slice pipeline cycle by cycle. Their sizes, properties, results and
counterexamples, and what they leave out, are given in *Distinct-key
deduplicator protocol models*. The decisions that their writing required are
stated in sections 3.3 and 3.5 to 3.7 of this document.
