=============================================
Distinct-key deduplicator protocol models
=============================================

1 Models
========

The slice protocol among the front table, the in-flight tracker, the bank
SRAMs and the promotion unit is checked with two Murphi models before the
slice RTL is final. Both are explicit-state models run by rumur, and both
follow the *Distinct-key deduplicator specification*, sections 3.4 to 3.7
and the passing of batch ends in section 3.3, with one difference. The
pipeline model holds a demotion back on an entry of its own key, as the slice
RTL does (section 7, decision 11), while the protocol model lets it pass, as
the specification states.

``model/ddu_protocol.m`` models the messages among the units: lookup, miss,
bank read, bank result, write-back, release, promotion request, install,
eviction and demotion write. Every unit takes the head of one of its channels
in any order, so every delay of every message is explored. A message that its
receiver does not expect in its present state (a bank result for an entry
that is not reading, a release for an entry that is not writing, an eviction
without an install, an install of a key already in the front table, a
demotion without its reserved slot) is an error.

``model/ddu_pipeline.m`` models slice stages 5 to 9 cycle by cycle: the
front-table compare or install, the tracker compare and allocate, the SRAM
read, the read data register, and the bucket compare and outcome with its
write-back. It holds the front table, the tracker entries (the keys in stages
7 to 9), the bucket words and the promotion queue, with only the stalls and
bypasses that the specification states. The demotion of an evicted key enters
stage 6 in place of the lookup that the install displaced.

The pipeline model applies the tracker rule of the slice RTL. A key copy that
meets a lookup or a demotion of its key in stage 7 or 8 joins that entry, and
its count is added to the entry's count. A copy of the same batch, or one that
joins a demotion, goes on as a marker that carries only its batch ends. A copy
of a later batch goes on as a follower, which reads the bank like a lookup and
never writes or promotes. The follower gives an overflow result in its own
batch exactly when its read shows the bucket full without its key, and
otherwise no result. Only lookups and demotions are compared, so markers and
followers never hold a key back. A lookup waits on an entry of another key in
its bucket, and a demotion waits on every lookup or demotion of its bucket. A
copy joins an entry only in a cycle in which stage 7 takes it, as the bank
request register does.

A marker entry at stage 6 gives its batch ends to the entry just ahead of it,
as the slice RTL does. The ends are added to the entry in stage 7 when that
entry moves on in the same cycle, or to the entry in stage 8 when stage 7 is
empty, provided that the entry is not a demotion and the sum fits the ends
field. The marker then leaves the pipeline. Otherwise it enters stage 7 and
carries its ends itself. Every entry passes its ends on at stage 9, as the
RTL does, and the model checks that a demotion never carries one, because a
demotion is made inside the slice and holds no output credit.

The protocol model applies the same rules to its messages. A copy that meets
a reading lookup of its key from an older batch adds its count to that entry
and takes a tracker entry of its own as a follower, which is never compared.
A copy that meets an entry of its key that already has its outcome waits for
the release (decision 1). The protocol model has no stages, so a batch end at
the tracker input joins the youngest tracker entry that is still reading,
unless that entry is a demotion. Reads and bank results keep their order, so
that entry is the one just ahead. Otherwise the batch end waits until every
older key has its result and then leaves. A copy that merges while it
carries batch ends becomes such a batch end and joins the entry ahead as
well, whereas the RTL loads it into stage 7 as a marker entry. Both give the
ends after the same results.

Both models apply the design's demotion rule (*Distinct-key deduplicator
specification*, section 3.7). A demotion writes 1 plus the counts of the
copies that merged into it and never promotes, even when that sum is T or
more. Such a count stays in the bank until the next copy of the key reads it
and promotes the key. An earlier revision of both models promoted on such a
demotion, and that rule is kept as the broken variant 8 (section 5).

In both models a key, its copy count (1 or 2, standing for copies merged in
the top) and a batch end arrive nondeterministically, or nothing arrives in a
cycle, which also stands for a slice without output credit. Once every batch
has drained, a clear returns the slice to its reset state. That drained state
is the intended quiescent one, and with the clear every state that is not
stuck has a successor.

2 Sizes
=======

Each model is run at the smallest size at which keys collide, in three
configurations. With one bucket, three keys compete for two slots, so
overflow, stalls on another key of the bucket and demotion into a full bucket
occur. With two buckets, keys 1 and 2 share bucket 0 and key 3 is alone in
bucket 1, so a demotion in one bucket can meet an insert of a new key while
the promoted key is elsewhere. With T = 1 and one bucket, every insert
promotes at once and every demotion writes a count of T, so the demotion rule
alone decides whether the slice drains. A key entry then stands for one copy,
because every count saturates at T.

The ends field of an entry holds up to 7 in the design, and two batches never
fill it. The pipeline model is therefore also run with one bucket and a field
that holds 1, in which a marker that meets an entry already carrying an end
cannot join it. The sizes are given in the following table.

=============================  ==============  ==============
Size                           Protocol        Pipeline
=============================  ==============  ==============
Keys                           3               3
Buckets of two slots           1 or 2          1 or 2
Front-table entries            1               1
Tracker entries                2               3 (stages 7 to 9)
Promotion threshold T          2 (or 1)        2 (or 1)
Copies per key entry           1 or 2 (1 with  1 or 2 (1 with
                               T = 1)          T = 1)
Promotion queue entries        1               1
Channel depth                  2 (input 1)     none
Batches                        2               2
Key entries per run            4 (3 with two   5
                               buckets)
Ends field                     2               2 (or 1)
=============================  ==============  ==============

3 Properties
============

Every property below is checked in both models, in every reachable state or
at every output. Deadlock detection is rumur's default, in which a state
whose every successor is itself is an error.

=========  ===============================================================
Group      Property
=========  ===============================================================
Ownership  No write to a bucket starts from a word that another write has
           changed since it was read.
Ownership  A key holds at most one slot, and only in its own bucket.
Data       A slot with count 0 holds exactly the keys in the front table,
           queued or being sent for install, or evicted and not yet written
           back by their demotion.
Data       A slot count is below T unless the promotion that reached T was
           deferred by a full queue, or the count was written by a
           demotion, which never promotes. No merged count is lost.
Data       A key that has left as new never leaves again, and a key that has
           left as overflow never leaves as new, until a clear.
Order      Every key that arrives in a batch has left as overflow in that
           batch, or has left as new, when the batch end leaves.
Order      No result leaves before the end of an earlier batch or after the
           end of its own batch, and no key leaves in a batch in which it did
           not arrive.
Order      No batch end travels on a demotion, which holds no output credit.
Progress   From every state, a state is reachable in which every key and
           every batch end has left and the slice is empty (rumur liveness).
Progress   No reachable state is stuck, with itself as its only successor.
=========  ===============================================================

Each model also carries covers, each of which must be reached in the run:
overflow of a key in both batches, a late copy dropped on a count-0 slot, a
copy merged into a demotion, a demotion waiting on another key, a lookup
waiting in the tracker, an insert promoted at once, a demotion written, a
demotion left at the threshold, a copy that promotes a key held at the
threshold, a promotion deferred by a full queue, a copy that joins as a
follower, a follower that overflows in its own batch, a follower that reads
the bucket before the insert of its key is written, batch ends that join a
follower, batch ends that join an entry that already carries an end, and a
batch end held back behind a demotion. The protocol model also covers an
eviction. The pipeline model also covers an install that waits for stage 6,
a read that waits for a write-back, a demotion that waits on an entry of its
own key, batch ends that join stage 7, stage 8 or a marker entry, and a
marker that cannot join because the ends field is full.

A cover that cannot occur in one configuration is not required there. These
are overflow with two buckets (a follower's overflow included), a deferred
promotion and a read behind a write-back in the pipeline with one bucket, a
full ends field with a field of 2, and with a field of 1 the join into a
marker entry or into an entry that already carries an end.

4 What the models leave out
===========================

The hit counters and the aging of the front table are not modeled. With one
entry the victim of an eviction is that entry, so any victim rule gives the
same behavior. The ingress queue, the output queue and its credits are not
modeled, and an idle input cycle stands for any of them. The credit that a
joined marker returns at once is therefore not checked, and neither is the
count of credits that three returns in one cycle give. The configuration
ring, BIST and a clear in mid-traffic are left out. Counts saturate at T
instead of 127, since every count of T or more behaves alike. The ends field
holds 2, or 1 in one run, instead of 7.

The protocol model has no cycle timing. A batch end joins the youngest entry
that is still reading whenever it reaches the tracker, so the condition that
stage 7 moves on in that cycle is checked by the pipeline model alone. The
pipeline model takes the bank write at the end of stage 9 and the read at the
end of stage 7, and a write-back holds back every read of its cycle, as it
does when both buckets are in one bank. Its stage 6 is one register, while
the slice RTL has a register of two entries between the front table and the
tracker. With two batches, every follower belongs to batch 1 and follows a
lookup of batch 0, and an entry carries at most two batch ends.

The threshold-1 runs use one bucket only. A key whose demotion leaves its
count at T is promoted again only if another copy arrives, and the models do
not require that, because no further copy need arrive. The cover of such a
promotion shows only that it can occur.

With two buckets the protocol model is cut to three key entries, because four
took too close to the five-minute limit: 213 s with 6,737,146 states and no
error in an earlier revision of the model, which differed in channel layout
and in the count written on a full promotion queue. That run is not repeated
by ``make model``.

5 Results
=========

The results below come from one run of ``make model`` on the uncommitted
change that adds followers and the marker join to the tracker, with rumur
2025.02.02, two threads and gcc at -O2. The run of each model compiles its C
for about one minute (protocol) or a few seconds (pipeline) before the times
given. Other jobs loaded the machine during the run, so the times are only a
guide.

The specification runs are given in the following table. Every run ended
with no error, every cover hit and the liveness property proved.

=====================  =======  ===  ====  ==========  ==========  ======
Run                    Buckets  T    Ends  States      Rules       Time
=====================  =======  ===  ====  ==========  ==========  ======
``ddu_pipeline``       1        2    2     921,838     3,157,863   40 s
``ddu_pipeline_b2``    2        2    2     1,644,918   5,032,249   79 s
``ddu_pipeline_t1``    1        1    2     153,001     380,952     5 s
``ddu_pipeline_e1``    1        2    1     923,417     3,159,442   42 s
``ddu_protocol``       1        2    2     2,277,042   7,494,959   67 s
``ddu_protocol_b2``    2        2    2     736,188     2,292,112   21 s
``ddu_protocol_t1``    1        1    2     431,418     1,362,152   12 s
=====================  =======  ===  ====  ==========  ==========  ======

The whole of ``make model``, with the seventeen variants below, took 18 min
31 s, most of it in compiling the protocol verifiers. Every run stays well
within the five-minute limit, so no configuration was cut down for it.

The next table compares the specification runs with those of the model of
commit 2fbb300, in which a copy of a later batch waited for the older entry of
its key, and with those of the earlier ``make model`` run on the follower
change alone, before the marker join. Both earlier sets were made with the
same rumur, two threads and gcc at -O2. The protocol model did not change
between commit 2fbb300 and the follower change, so its first two columns come
from the same run. The marker join removes states from the pipeline model,
because a batch end no longer needs an entry of its own behind a key. It adds
states to the protocol model, where followers and joined batch ends let later
keys into the tracker while older results are still pending.

=====================  ==========  ==========  ==========  =======  =========  ====
Run                    States      States      States      Time     Time       Time
                       2fbb300     followers   now         2fbb300  followers  now
=====================  ==========  ==========  ==========  =======  =========  ====
``ddu_pipeline``       1,003,724   1,037,459   921,838     42 s     46 s       40 s
``ddu_pipeline_b2``    1,753,926   1,822,409   1,644,918   76 s     79 s       79 s
``ddu_pipeline_t1``    158,114     167,066     153,001     5 s      4 s        5 s
``ddu_protocol``       2,139,084   2,139,084   2,277,042   63 s     63 s       67 s
``ddu_protocol_b2``    706,392     706,392     736,188     18 s     18 s       21 s
``ddu_protocol_t1``    380,787     380,787     431,418     8 s      8 s        12 s
=====================  ==========  ==========  ==========  =======  =========  ====

A broken design is checked in each of the variants below, selected by the
constant ``VARIANT`` that ``make model`` edits in a copy of the model. Each
must fail with the message given, which shows that the checks catch it.

=========================  =====================================================  ========
Run                        Design under test and message                          States
=========================  =====================================================  ========
``ddu_pipeline_v1_b2``     demotion bypasses the tracker: two writes to one       125,138
                           bucket started from the same old word
``ddu_pipeline_v2``        promotion frees the slot: key left again after         8,813
                           leaving as new
``ddu_pipeline_v3``        compare includes the entry in its outcome cycle: no    2,769
                           merged count lost
``ddu_pipeline_v4``        insert at the threshold not promoted: slot count       3,044
                           below the threshold
``ddu_pipeline_v5``        count 0 read as held in the front table only: count    1,255
                           0 marks a front-table key
``ddu_pipeline_v6_b2``     stage 9 waits on a full promotion queue: deadlock      44,220
``ddu_pipeline_v8_t1``     demotion promotes at T, with T = 1: liveness           156,865
                           property violated
``ddu_pipeline_v9``        copy of a later batch joins as a marker instead of a   64,178
                           follower: key missing from the batch in which it
                           arrived
``ddu_pipeline_v10``       batch ends join a demotion: batch end on a demotion    85,024
                           without an output credit
``ddu_pipeline_v11``       batch ends join stage 8 past an entry in stage 7: key  77,332
                           missing from the batch in which it arrived
``ddu_protocol_v1_b2``     demotion bypasses the tracker: two writes to one       82,350
                           bucket started from the same old word
``ddu_protocol_v2``        promotion frees the slot: key left again after         43,648
                           leaving as new
``ddu_protocol_v3``        copy merges into an entry with its outcome: no         13,641
                           merged count lost
``ddu_protocol_v7``        entry freed at write-back issue, reads ahead of        3,666
                           writes: two writes to one bucket started from the
                           same old word
``ddu_protocol_v8_t1``     demotion promotes at T, with T = 1: liveness           543,828
                           property violated
``ddu_protocol_v9``        copy of a later batch joins as a batch end instead of  122,809
                           a follower: key missing from the batch in which it
                           arrived
``ddu_protocol_v10``       batch ends join a demotion: batch end on a demotion    14,758
                           without an output credit
=========================  =====================================================  ========

Variant 5 is not a broken design but the literal reading of the rule that
count 0 marks a key held in the front table (*Distinct-key deduplicator
specification*, section 3.6). Which of two errors a failing run reaches
first, and how many states it explores before it stops, can change with the
thread schedule, so ``make model`` accepts either message where two apply.
The variant 8 runs explore every state and fail only in rumur's final
liveness check. Rumur skips that check after any earlier error, a missed
cover included, so variant 8 takes the two covers that it cannot reach (a
demotion left at the threshold and a copy that promotes such a key) as hit.

With all three keys in one bucket, a demotion that bypasses the tracker is not
caught. The pipeline model, run with variant 1 and one bucket outside
``make model`` on the present model, explored 1,071,316 states with no error
apart from the covers that the variant cannot reach. The demoted key's
bucket then holds only the promoted key, whose copies never write, and the
key that overflows, which never writes either. The two-bucket configuration
is needed for that failure. In the protocol model, an outcome that waits on a full
promotion queue does not deadlock (two buckets, four key entries, 6,086,822
states and no error in an earlier revision of the model), because the queue
entry is freed when the install is sent. The deadlock of section 6.6 comes
from the demotion sharing the stage 6 input with lookups.

6 Counterexamples
=================

The traces below were found by the runs on the models of commit 2fbb300,
before followers were added, except those of sections 6.6 and 6.9, which come
from the run on the follower change alone, and those of sections 6.10 and
6.11, which come from the present run. Every trace except that of section 6.8
is the shortest that the checker found. The input sequences of the pipeline
traces were replayed on the present model outside ``make model``, in a copy of
the model whose rules take only the traced inputs and then the batch ends
that it needs to drain. Each still fails with the same message, and each
passes with the specification's rule. The trace of section 6.1 takes the
course shown there since followers were added. The marker join changes only
where a batch end travels in sections 6.4 and 6.5, where the end now joins
the key ahead of it, and the other traces are unchanged cycle by cycle. The
earlier sequence of section 6.6 no longer deadlocks, because its K3 of batch
1 joins the older K3 as a follower. The protocol traces were not replayed.

Keys K1 and K2 share one bucket. In the two-bucket runs K3 is alone in
another bucket, and in the one-bucket runs it shares the bucket with K1 and
K2. The threshold is 2 except in section 6.8, and "K1 x2" is one queue entry
that stands for two copies merged in the top. "End" is a batch end, on the key
before it or as a marker. A pipeline cycle number counts from reset, and a key
taken in cycle n is looked up in cycle n + 1. A directed testbench case needs
a full front table before an install to get the eviction, since the models
have one entry.

6.1 Demotion outside the tracker
--------------------------------

Run ``ddu_pipeline_v1_b2`` takes K1 (end of batch 0) in cycle 1, K1 in cycles
2 and 3, K3 x2 in cycle 6, K2 in cycle 11 and an end in cycle 12. The
demotion of K1 and the insert of K2 read the same word of bucket 0, and the
demotion writes it last.

::

   cycle  4-5  both copies of K1 (batch 1) join K1 (batch 0) as followers
   cycle  6    K1 inserted with count 2, promoted at once, result new
   cycle  7    K1 installed; the first follower read {free, free} before that
               write and gives no result
   cycle 12    K3 inserted with count 2, promoted at once, result new
   cycle 13    K3 installed, K1 evicted, demotion of K1 into stage 6
   cycle 13    K2 read: {K1:0, free}; cycle 14 demotion read: {K1:0, free}
   cycle 16    K2 written into slot 1, result new
   cycle 17    demotion writes {K1:1, free}: K2 lost, a later K2 leaves new

The protocol model finds the same case (``ddu_protocol_v1_b2``): K1 x2,
end, K3 x2, K2. With the demotion in the tracker, it waits on K2's entry.

6.2 Promotion that frees its slot
---------------------------------

Run ``ddu_pipeline_v2`` is R1 of the design review. It takes K1 x2 in cycle
1, K2 with the end of batch 0 in cycle 2, and K1 in cycle 3. Later copies
of K1 in cycles 6 and 8 hit the front table and do not matter.

::

   cycle  4-8  K1 (batch 1) waits in stages 5 and 6 behind K2, another key of
               its bucket
   cycle  6    K1 inserted with count 2, promoted, result new, slot freed
   cycle  7    K1 installed
   cycle  9    K2 result new, end of batch 0; K1 (batch 1) reads the bucket
   cycle 12    K1 inserted again, result new: K1 leaves twice

With the reserved slot, the late K1 reads count 0 and is dropped. The
protocol model finds it with K1 (end), K3 x2, K3 in one bucket
(``ddu_protocol_v2``): the second K3 reads the freed slot before any install.

6.3 Merge into the entry in its outcome cycle
---------------------------------------------

Run ``ddu_pipeline_v3`` offers K1 in cycles 1 to 5 and an end in cycle 6. The
K1 in stage 6 in cycle 6 merges into the K1 entry that writes in that cycle,
whose write data is already formed, so one copy is never counted. The protocol
model finds the same with two copies of K1 (``ddu_protocol_v3``). The copy is
dropped either way, so the output does not change, but the promotion comes
later than the count rule says.

6.4 Insert that reaches the threshold
-------------------------------------

Run ``ddu_pipeline_v4`` takes K1, an end, K2, K2, K1, K1. The two copies of
K2 merge in the tracker and K2 is inserted in cycle 9 with count 2, which is
the threshold, but in a reading where only a hit promotes, the slot is not
marked. The slot keeps count 2 without a promotion.

6.5 Count 0 before the install
------------------------------

Run ``ddu_pipeline_v5`` takes K3 (end), K1, K1, K1 and an end. K1 is written
with count 0 and queued in cycle 9, one cycle before its install, so a slot
with count 0 then holds a key that is not in the front table. The same holds
while an evicted key waits for its demotion write. This is a wording
correction and needs no test of its own.

6.6 Stage 9 waiting on a full promotion queue
---------------------------------------------

Run ``ddu_pipeline_v6_b2`` takes, all in batch 0, K3 x2 in cycle 1, K1 x2 in
cycle 2, K3 in cycle 4, K2 x2 in cycle 5, K1 in cycle 6 and the end in cycle
8.

::

   cycle  6   K3 inserted with count 2, promoted at once, result new
   cycle  7   K3 installed in the free entry; K1 (count 2) would promote and
              waits in stage 9 for the queue
   cycle  8   K1 inserted with count 2, promoted, queued, result new
   cycle  9   K1's install must evict K3 and needs stage 6 for the demotion
              stage 6 holds the second K1, waiting on K2 in stage 7
   cycle 11   K2 (count 2) would promote, stage 9 waits for the queue
              the second K1 now waits on K2 in stage 9
              no state changes again: deadlock

With the specification's rule, K2's write keeps count 2, stage 9 finishes and
the slice drains. Batch 0 must give K3, K1 and K2 as new. The testbench's
directed case drives the earlier trace of this section (K3, K1 x2, K2 x2 and
K3 with the end of batch 0, then K3 of batch 1 and an end), with a full front
table. That sequence no longer deadlocks this variant, because its K3 of
batch 1 joins the older K3 as a follower. No directed case drives the present
trace yet.

6.7 Entry freed before its write lands
--------------------------------------

Run ``ddu_protocol_v7`` takes K2 x2 with the end of batch 0, then K2. The
first entry is freed as its write-back is sent, the second K2 is allocated,
and the bank serves its read ahead of the pending write. It reads an empty
bucket and K2 leaves as new twice. The pipeline cannot show this, because its
write-back always takes the port ahead of a read.

6.8 Demotion that promotes at T = 1
-----------------------------------

Run ``ddu_pipeline_v8_t1`` has the threshold at 1, so every key that is
inserted is promoted by the same write. It takes an end of batch 0 in cycle
1, K3 in cycle 2, K1 in cycles 3 to 6, K2 in cycle 9 and K3 with the end of
batch 1 in cycle 15. Rumur reports the liveness failure with a path to a
state from which no drained state is reachable, and that path need not be
the shortest.

::

   cycle  7   K3 inserted with count 0, promoted at once, result new
   cycle  8   K3 installed in the free entry
   cycle 10   K1 inserted with count 0, promoted at once, result new
   cycle 11   K1 installed, K3 evicted, demotion of K3 into stage 6
   cycle 14   K2 overflows on {K3:0, K1:0}
   cycle 17   demotion of K3 writes count 1 = T and promotes K3 again
   cycle 18   K3 installed, K1 evicted, demotion of K1 into stage 6
              the input is spent, every demotion promotes its key again
              and its install evicts the other key, so the promotion
              queue never empties

The protocol model also fails the liveness property with this rule
(``ddu_protocol_v8_t1``). With the design's rule the demotion of K3 writes
{K3:1} without a promotion, and ``ddu_pipeline_t1`` shows that the slice
drains after every input sequence of its size. A promotion then needs a new
copy of the key, so the number of installs is bounded by the input. No
directed testbench case replays this trace yet.

6.9 Later copy joined as a marker
---------------------------------

Run ``ddu_pipeline_v9`` takes K2 x2 in cycle 1, K1 in cycles 2 and 3, K3 with
the end of batch 0 in cycle 6 and K3 with the end of batch 1 in cycle 8. The
offers of other cycles are not taken, because stage 5 is full.

::

   cycle  6   K2 inserted with count 2, promoted at once, result new
   cycle  9   K1 inserted with count 2, promoted at once, result new
              the bucket holds {K2:0, K1:0}
   cycle 10   K3 (batch 1) meets K3 (batch 0) in stage 7 and joins it as a
              marker that carries the end of batch 1
   cycle 12   K3 overflows, result in batch 0, end of batch 0
   cycle 13   the marker ends batch 1, in which K3 arrived and left no result

With the design's rule the K3 of batch 1 goes on as a follower. It reads the
same full bucket without K3 and gives an overflow result in batch 1. No
directed testbench case drives this trace yet. The protocol model finds the
same with K1 x2, K3, K2 with the end of batch 0 and K2 with the end of batch 1
(``ddu_protocol_v9``). There the K2 of batch 1 merges into the entry of the
K2 of batch 0, its batch end joins that entry, and both ends leave with its
overflow result in batch 0.

6.10 Batch end joined to a demotion
-----------------------------------

Run ``ddu_pipeline_v10`` takes, in batch 0, K1 in cycles 1, 6 and 7, K3 in
cycles 2 and 3, the end of batch 0 in cycle 9 and the end of batch 1 in cycle
12. The offers of other cycles are not taken, because stage 5 is full.

::

   cycle  6   K1 inserted with count 1, result new
   cycle  7   the second K3 joins the first in stage 7
   cycle  9   K3 inserted with count 2, promoted at once, result new
   cycle 10   K3 installed in the free entry; the K1 of cycle 7 joins the K1
              of cycle 6
   cycle 12   K1 reaches the threshold and is promoted; the end of batch 0
              enters stage 7
   cycle 13   K1 installed, K3 evicted, demotion of K3 into stage 6
   cycle 15   the end of batch 0 leaves; the end of batch 1 in stage 6 joins
              the demotion of K3 in stage 7
   cycle 17   the demotion writes {K1:0, K3:1} and would pass the end of
              batch 1 on without an output credit

With the design's rule the end of batch 1 enters stage 7 behind the demotion
and leaves as a marker result of its own, which holds the marker's credit.
The protocol model finds the same (``ddu_protocol_v10``). No directed
testbench case drives this trace yet.

6.11 Batch end joined past the entry ahead
------------------------------------------

Run ``ddu_pipeline_v11`` takes the end of batch 0 in cycle 1, K1 in cycle 2
and the end of batch 1 in cycle 3.

::

   cycle  5   end of batch 1 in stage 6, K1 in stage 7, the marker of
              batch 0 in stage 8; the end of batch 1 joins that marker
   cycle  6   the marker leaves both ends, and batch 1 ends before K1 has
              its result

With the design's rule the end of batch 1 joins K1 in stage 7 and leaves with
its new result. No directed testbench case drives this trace yet.

7 Decisions for the specification
=================================

The models needed the following decisions, which the specification must
state.

1. The tracker compare at stage 6 leaves out the entry in stage 9 when that
   entry finishes in the same cycle. Its write lands at the end of that cycle,
   before any read that the stage 6 key can make, because a read waits for a
   write-back. A copy that merged into it would lose its count (section 6.3).
   An entry in stage 9 that cannot finish is compared as usual. In the
   protocol model, where no timing is known, a copy never merges into an entry
   that has its outcome, and waits for its release instead.
2. The outcome never waits on the promotion queue. When the queue is full, the
   write keeps the count at T or more, no key is queued, and the next copy
   promotes. Waiting deadlocks the slice (section 6.6).
3. An insert whose count n is T or more is promoted by the same write
   (section 6.4).
4. Count 0 marks a key in the front table, a key queued or being sent for
   install, and an evicted key whose demotion has not been written. The
   demotion of such a key finds count 0 in its reserved slot (section 6.5).
5. A copy that meets a demotion entry of its key, from any batch, joins its
   count to the demotion and is dropped. The demotion writes 1 plus the joined
   counts and never promotes, so a sum of T or more stays in the bank until
   the next copy of the key promotes it. A demotion that promoted would
   install its key again without end at T = 1 (section 6.8).
6. A tracker entry is freed when its write-back lands, and a write-back has
   priority over a read at the SRAM port. Freeing the entry when the
   write-back is sent, with reads served ahead of writes, lets a second copy
   read the old word and leave as new again (section 6.7).
7. Every bank write is a read-modify-write of the whole 128-bit word, with no
   write mask per slot. Ownership is checked on whole words.
8. The demotion of an evicted key enters stage 6 in the cycle of the install,
   in place of a lookup. While a promotion waits, the install waits for stage
   6 to empty, and no lookup takes place.
9. A key dropped by the front table or merged in the tracker that carries
   batch ends passes them on as a marker behind every older key, so batch
   ends leave in order.
10. A copy that meets a lookup of its key from an older batch in stage 7 or 8
    joins it as a follower. Its count is added to the lookup, and the
    follower reads the bank, never writes or promotes, and gives an overflow
    result in its own batch exactly when it reads a full bucket without its
    key. Its read can come before the lookup's write, which the cover of a
    follower that reads before the insert of its key shows. Slots are freed
    only by a clear, and every other key of the bucket waits behind the
    lookup, so a full bucket without the key at that read means that the
    lookup overflowed. A copy that joined as a marker would lose the key's
    overflow result in the later batch (section 6.9). Two further trials of
    the model before the marker join, run outside ``make model``, fail as
    well: a follower that gives a result on any read without its key (key
    left again after leaving as new, 97,382 states) and a follower that
    writes like a lookup (two writes to one bucket started from the same old
    word, 130,190 states).
11. A demotion waits on every lookup or demotion of its bucket in stage 7 or
    8, an entry of its own key included, as the slice RTL does. The
    specification (section 3.7) says that it waits only on entries of other
    keys. A demotion does meet an entry of its own key, which a cover shows,
    and the models of commit 2fbb300 and the present protocol model, which
    let it pass, found no error either, so both rules are safe. The
    specification must state the RTL's rule.
12. A marker entry at the tracker gives its batch ends to the entry just
    ahead of it, as section 3.3 of the specification states. That is the
    entry in stage 7 when it moves on in the same cycle, or else the entry in
    stage 8 when stage 7 is empty, unless that entry is a demotion or the sum
    does not fit the 3-bit ends field. The marker's output credit then
    returns at once. A demotion holds no output credit, so ends that joined
    it would leave without a place in the output queue (section 6.10). Ends
    that joined stage 8 past an entry in stage 7 would end a batch before
    that entry's result (section 6.11).

8 Running
=========

``make model`` generates, compiles and runs every configuration and variant
in ``build/model``, one after another, each verifier pinned to two threads
and stopped after 300 s. It fails when a specification run reports an error
or a missed cover, when a broken variant is not caught, or when a run does
not finish. It needs rumur (Debian package ``rumur``) and a C compiler, and
is not part of continuous integration.
