=============================================
Distinct-key deduplicator design review
=============================================

1 Scope
=======

The plan that this design follows, now the *Distinct-key deduplicator
specification*, was reviewed against the requirements before design work
began. Three independent reviews covered ordinary operation, limits, errors
and mode changes, and the budgets. Each worked concrete cases through the plan
and reported only faults that it could show. A later review of the plan gave
five more cases, C1 to C5, and the Murphi models of the slice protocol gave
the findings M1 to M6. The top's first placements gave P1, which changed
the floorplan. That change was reviewed in the same way against the
requirements and the specification alone, and its findings are P1.1 to P1.8.
The reading of runs top-12 to top-16 and slice runs 009 to 013 gave the
closure findings F1 to F8, and the change of the slice side that F4 asked
for was reviewed in the same way, with findings P2.1 to P2.6. The reading
of run top-17's ECO rounds gave F9 to F12, run top-18 gave F13 and F14, run top-19 gave F15, and run top-20 gave F16 and F17, which run top-21 closed, and run top-21 gave F18, which run top-22 closed.
The testbench's BIST, hot-key and long uniform cases gave F19 to F21, which
changed the slice control, the tracker and the output queues, and its
100,000-cycle uniform runs gave F22, which changed the merger.
Section numbers in the table refer to the specification.

The findings M1 to M5 are the decisions of *Distinct-key deduplicator
protocol models*, section 7, each with the failing case that required it.
That document records the model runs and their counterexamples. M6 was a
difference between the models and the design, closed by running the models
with the design's demotion rule.

The covers are the testbench runs (selected by ``+test=NAME``), the Murphi
models, and the sign-off and floorplan checks. The testbench state is that of
the commit that set 16-entry ingress queues, seeds 1 to 4. Every run passes;
with 8 entries (commit ffda329) the workload run missed 4.0 on its one-beat
window (3.988 keys per cycle). A cover marked planned
has not run. No row is closed by a run that did not take place.

The directed cases of the model-checking findings drive each traced input
sequence from the ports, with gap sweeps where the trace needs an internal
interleaving. The ports cannot force that interleaving, so a pass shows that
the output rules hold on those sequences, not that the trace was replayed.
The faults of M1 and M2 change no output, so their cases check only the
output rules.

2 Findings
==========

The findings, their fixes and their covers are listed in the following table.

+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| ID      | Failing case                                   | Severity    | Fix                                            | Covered by                           |
+=========+================================================+=============+================================================+======================================+
| **Plan review**                                                                                                                                                |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| R1      | K reaches the threshold while another key of   | high        | A promoted key keeps its slot, marked by count | promotion run (directed case with    |
|         | its bucket waits at the tracker, and a second  |             | 0, until the next clear. A late copy finds the | this sequence): passes. Murphi       |
|         | copy of K has just missed the front table. K   |             | mark and is dropped, whatever the tracker      | pipeline model: see the protocol     |
|         | is installed, its slot invalidated and its     |             | holds (sections 3.6 and 3.7).                  | models.                              |
|         | tracker entry released before the copy reaches |             |                                                |                                      |
|         | the tracker, so the copy finds no K and leaves |             |                                                |                                      |
|         | as new again. An output stall or a full        |             |                                                |                                      |
|         | tracker gives the same race.                   |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| R2      | A demotion that waits on every entry of its    | high        | Every bucket write, promotion marks and        | promotion run (victim and promoted   |
|         | bucket waits on the promoting key, whose       |             | demotions included, is a read-modify-write     | key in one bucket): passes. Murphi   |
|         | release waits for the install, which waits for |             | through the tracker that waits only on entries | models (deadlock and ownership): see |
|         | the demotion, so the slice deadlocks. A        |             | of other keys in its bucket. The mark is       | the protocol models.                 |
|         | demotion that waits on nothing reads the same  |             | written by the write that reaches the          |                                      |
|         | word as a new key X, both see slot 1 free, and |             | threshold, the install always succeeds by      |                                      |
|         | the demotion overwrites X, which later leaves  |             | evicting the coldest entry, and the victim is  |                                      |
|         | as new again.                                  |             | written back into its own reserved slot        |                                      |
|         |                                                |             | (section 3.7).                                 |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| R3      | A bucket holds X and Y, and K overflows and is | high        | The reserved slot of R1. Slots are freed only  | promotion run (fill a bucket,        |
|         | spilled by the host. X is promoted and its     |             | by a clear (section 3.6).                      | overflow K, promote a key of the     |
|         | slot freed, the next K takes the slot and      |             |                                                | bucket, send K again and expect      |
|         | leaves as new, and the host holds K twice.     |             |                                                | overflow): passes.                   |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| R4      | With an empty TLAST beat after every batch and | high        | TLAST rides on the beat with the batch's last  | workload run                         |
|         | two reads per output queue a cycle, a batch of |             | results, and the merger takes up to four       | (uniform_keys_per_cycle): 4.000 at   |
|         | 16 full beats needs at least 17 output beats.  |             | results from any one queue. Batch ends travel  | 16, 64 and one beat with 16-entry    |
|         | A cycle model of the merger gave 3.63 keys per |             | as counts (case 3 below). The design measured  | ingress queues: passes.              |
|         | cycle at 16 beats and 3.87 at 64.              |             | 4.000 at 16, 64 and one beat once the ingress  |                                      |
|         |                                                |             | queues held 16 entries (sections 3.3, 3.8).    |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| R5      | K overflows at the end of batch 1 and arrives  | medium      | Tracker entries carry their batch, and a copy  | batches run (directed case across    |
|         | again at the start of batch 2 while its        |             | from a later batch waits instead of merging.   | TLAST with a full bucket, checked    |
|         | tracker entry is live. The copy merges and     |             | An overflow key leaves at least once in every  | against the reference model):        |
|         | batch 2 never reports K. Whether it merges     |             | batch in which it arrives, and the reference   | passes.                              |
|         | depends on m_axis_tready and the queue state,  |             | model predicts each batch's set of keys and    |                                      |
|         | so no model can predict the output.            |             | flags, not the number of overflow copies       |                                      |
|         |                                                |             | (sections 2.2 and 3.5).                        |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| R6      | With an update toggle, a ring reset alone      | high        | A four-phase request and acknowledge, which    | resets run (each reset alone in mid- |
|         | returns the toggle to 0 and the core loads the |             | either reset returns to idle. After a core     | traffic, at minimum length,          |
|         | defaults as if updated. A core reset that      |             | reset the core's copy returns to the defaults  | together, and in every cycle of a    |
|         | samples the ring during an update can load a   |             | and the core requests a resend. The segment    | ring-to-core transfer) and ring run  |
|         | mixed value (a threshold going from 8 to 7 can |             | shows busy until the acknowledge has fallen,   | (resend): pass. Sign-off clock-      |
|         | load 15 or 0).                                 |             | which also covers a status capture inside the  | domain crossing check: planned.      |
|         |                                                |             | synchronizer window (section 5.3).             |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| R7      | core_rst_n falls 0.5 ns after an edge with     | high        | The handshakes are registers that go low on    | resets run (reset asserted at        |
|         | TVALID and TREADY high. TREADY stays high      |             | the edge at which the logic behind them enters | several phases within a cycle in     |
|         | until the next edge, the source completes the  |             | reset, and stay low while it is in reset, so   | mid-traffic, with a protocol check   |
|         | handshake, and the same edge resets the input  |             | no transfer is accepted by logic in reset. A   | that no beat is accepted while the   |
|         | register, so the source counts a beat as       |             | beat accepted before that edge is discarded    | logic is in reset): passes.          |
|         | accepted while the logic enters reset.         |             | with the other beats in flight. This replaces  |                                      |
|         | m_axis_tvalid behaves alike.                   |             | the first fix, which forced the handshakes low |                                      |
|         |                                                |             | asynchronously (case 2 below, section 6.1).    |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| R8      | S = 130 um leaves 3,508 um2 at 54% for cells   | high        | S is set on the P7 grid for 54% routed, with   | floorplan check of the placed slice: |
|         | beside the 5,618 um2 of SRAMs. Scan swaps add  |             | the growth measured at the first placement.    | fails, 46.9% placed (slice run 007)  |
|         | about 233 um2, placement and repair grow the   |             | The side is 12 P7 = 138.24 um. The slice       | against 54%, listed. Routed check:   |
|         | cells 8% to 24%, and about 2,760 hold buffers  |             | placed at 46.9% and 11 P7 at 56.0% (section    | planned.                             |
|         | sit at the SRAM inputs, which gives 55% placed |             | 9.3).                                          |                                      |
|         | and 57% to 62% routed.                         |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| R9      | Slice offsets of 6, 148, 326 and 468 um differ | medium      | P7 = 11.52 um is chosen first, and the slice   | floorplan check (offsets on P7):     |
|         | by 142 and 178 um, whose common divisor is 2   |             | side, gaps (P7 and 4 P7), margins (P7/2) and   | passes on the placed top (top run    |
|         | um, so the M7 strap pitch could be 2 um at     |             | spine (2.5 P7) follow. The die is 633.6 x      | 4). Equal M7 to M6 via counts:       |
|         | most and power would take half of M7.          |             | 316.8 um at S = 12 P7 (sections 9.1 and 9.2).  | planned.                             |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| R10     | The target queues are known only after the     | medium      | TREADY is a register, a three-beat skid buffer | workload run (fails at one beat, see |
|         | hash, and a TREADY computed from them leaves   |             | sits behind the input register, and a beat     | R4) and hot run (passes). Sign-off   |
|         | 79 ps after the port budgets. A registered     |             | without room stalls at the queue write. The    | timing of the input ports: planned.  |
|         | TREADY with 8-entry queues must reserve 12     |             | cycle model sustained 4.0 with 4-entry queues, |                                      |
|         | entries and gave 2.67 keys per cycle.          |             | and the design needed 8-entry ingress queues   |                                      |
|         |                                                |             | for it (section 3.2).                          |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| R11     | The SRAM Liberty gives 1.345 pJ per clock edge | medium      | The power run adds the difference between 3 mW | slice's whole sign-off run: 12.72 mW |
|         | and 129 uW of leakage, about 2.55 mW at 900    |             | and the Liberty's own power at the workload's  | for its four SRAMs (Liberty at the   |
|         | MHz, and sign-off adds its macro power figure  |             | SRAM clock activity (section 10.4).            | workload's activity plus 0.45 mW     |
|         | to that. Adding 3 mW gives 5.55 mW, and adding |             |                                                | each; estimate); the top's power     |
|         | nothing gives about 2.7 mW, so neither is the  |             |                                                | check counts each slice at that      |
|         | 3 mW that the requirements set.                |             |                                                | run's 19.19 mW (run top-16).         |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| R12     | With the front table full, the coldest entry V | medium      | The reserved slot of R1, so a demotion always  | promotion run (full front table and  |
|         | is always the victim. V's bucket lost V's slot |             | has its slot and is never cancelled (section   | uniform background keys, checking    |
|         | at promotion and soon fills with uniform keys, |             | 3.7).                                          | that promotions go on): passes.      |
|         | so every promotion reads that bucket, is       |             |                                                |                                      |
|         | cancelled and retries, and no key is promoted  |             |                                                |                                      |
|         | or demoted until the next clear.               |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| **Later review**                                                                                                                                               |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| C1      | A beat brings a new key K without TLAST and    | high        | An empty beat with TLAST ends any batch whose  | latency run (a batch ended by a      |
|         | the input pauses, and the next beat may end    |             | last result has already left, and the merger   | later beat), batches run (empty      |
|         | the batch. If TLAST may ride only on a beat    |             | never holds a result to wait for the end of    | TLAST beats after results) and ring  |
|         | with results, K can neither leave before the   |             | its batch (sections 2.2 and 3.8). Status:      | run (clear while a batch is open):   |
|         | batch end nor wait for it within 14 cycles. If |             | fixed. TLAST may come on an empty beat after   | pass.                                |
|         | a clear or BIST start then stops the input, K  |             | the last result.                               |                                      |
|         | never leaves, the drain never ends and the     |             |                                                |                                      |
|         | unit hangs.                                    |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| C2      | core_rst_n alone falls 5 ps before a core_clk  | high        | Assertion is synchronized as well as release.  | resets run (reset at several phases  |
|         | edge in mid-traffic. With assertion taken      |             | The handshakes are registers reset on the edge | within a cycle, handshakes change    |
|         | asynchronously, s_axis_tready and              |             | at which the logic behind them enters reset,   | only at clock edges): passes. Sign-  |
|         | m_axis_tvalid fall through gates inside the    |             | and the synchronizer delay is part of the      | off timing of the stream outputs:    |
|         | setup window of the neighbours, which are      |             | minimum reset length (sections 6.1 and 6.2).   | planned.                             |
|         | still running, and their flops can disagree or |             | Status: fixed. The handshakes drop on the      |                                      |
|         | go metastable. RTL simulation shows a clean    |             | clock edge at which the logic enters reset.    |                                      |
|         | fall, and output delays time only clocked      |             |                                                |                                      |
|         | launches, so sign-off would pass.              |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| C3      | Uniform new keys arrive four per beat with     | high        | Batch ends travel as counts on the queue       | workload run (one-beat window):      |
|         | TLAST on every beat. A queue that gets no key  |             | entries. A key-less end joins the youngest     | passes at 4.000. batches run:        |
|         | from a beat needs a marker with probability    |             | waiting entry, or the entry on offer (early    | passes.                              |
|         | (7/8)^4 = 0.586, so each queue receives 1.086  |             | batch end), and reserves a marker place only   |                                      |
|         | entries per beat but is read once a cycle, and |             | in a queue whose marker_risk flag is set       |                                      |
|         | the input falls to at most 4/1.086 = 3.68 keys |             | (section 3.3). Status: fixed. With 8-entry     |                                      |
|         | per cycle before any bank stalls.              |             | ingress queues one-beat batches reached 3.988, |                                      |
|         |                                                |             | from credit lag at the queues; 16 entries give |                                      |
|         |                                                |             | 4.000.                                         |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| C4      | After a BIST run the segment still holds BIST  | medium      | Clear and BIST start are one-shot commands     | ring run (resend after a core reset  |
|         | start = 1. A later core reset alone requests a |             | that the segment drops once their transfer is  | with no replay of a clear or BIST    |
|         | resend, which delivers BIST start again, so    |             | acknowledged. The resend carries only enable,  | start) and bist run: pass.           |
|         | BIST reruns and closes the input for 2,560     |             | threshold and aging exponent, and a transfer   |                                      |
|         | more cycles, and a core reset used to abort    |             | still in flight when the core leaves reset is  |                                      |
|         | BIST restarts it every time.                   |             | taken without its commands (section 5.3).      |                                      |
|         |                                                |             | Status: fixed. A resend carries no commands.   |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| C5      | The banks hold 16,384 keys and only a clear    | medium      | Uniform throughput and the power window are    | workload run (windows after clears,  |
|         | frees a slot. At four new keys per cycle a     |             | measured in the first 1,000 full-rate cycles   | insert rate): the rate check passes, |
|         | 10,000-cycle run inserts only about 40% of its |             | after each clear, over several clears, with    | and the run fails on the one-beat    |
|         | keys, so the activity understates write- backs |             | the sweeps excluded, and the run checks the    | window (R4). Power run on the        |
|         | and SRAM clocking, IR is signed off below the  |             | insert rate (sections 3.9 and 10.3). Status:   | window: planned.                     |
|         | peak, and the 4.0 figure is taken mostly       |             | fixed. The windows follow clears, and the      |                                      |
|         | without write-backs competing for the SRAM     |             | insert rate of 0.96 to 0.97 is checked against |                                      |
|         | port.                                          |             | 0.95.                                          |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| **Implementation findings**                                                                                                                                    |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P1      | The top's own logic is 87,643 cells (12,600    | high        | The spine is 4.5 P7 and the keep-out gap 8 P7, | top run 8: route estimate overflow   |
|         | um2), over five times the planned 16,000. On   |             | so the die is 679.68 x 339.84 um and stays 2:1 | 0, setup +12.7 ps. Routed top:       |
|         | the 2.5 P7 spine the placed top filled about   |             | on the P7 grid (section 9.6). Opening M6 over  | planned.                             |
|         | half of the spine and S1-S2 gap rows, and the  |             | the slices did not help (82,027 on the top-7   |                                      |
|         | global route estimate overflowed by 77,695,    |             | placement). Status: fixed at placement.        |                                      |
|         | because the slices take M1 to M6 and east-west |             |                                                |                                      |
|         | wires can only run in the spine, while logic   |             |                                                |                                      |
|         | spread into the S1-S2 gap sends wires across   |             |                                                |                                      |
|         | the S2 outline.                                |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| **Review of the spine change (P1)**                                                                                                                            |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P1.1    | The longer spine lengthens the core_clk paths  | medium      | None yet. The clock pin stays on the west edge | top clock tree run and flat timing   |
|         | from the west pin to the far slices by about   |             | as the interface gives it. The top's tree is   | across the levels: planned.          |
|         | 58 um, and the specification gives no          |             | balanced against the slices' insertion delay   |                                      |
|         | insertion delay budget, which the output ports |             | (section 8), and its latency is stated from    |                                      |
|         | (523 ps after the 555 ps budget and            |             | the first tree that meets the port budgets.    |                                      |
|         | uncertainty) and the input hold margin depend  |             |                                                |                                      |
|         | on.                                            |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P1.2    | The S1-S2 gap doubles to 12,740 um2 of rows,   | medium      | None needed so far. The north gap has no rows, | top run 8: layout picture and route  |
|         | which invites the spread into the gap that     |             | and in top run 8 the logic stays in the spine  | estimate overflow 0.                 |
|         | made the old floorplan fail.                   |             | and the upper part of the S1-S2 gap.           |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P1.3    | The new spine height was not derived from      | medium      | Figures corrected in section 9.6 (spine 17,916 | top run 8: overflow 0 on every       |
|         | routing demand, and section 9.6 compared the   |             | to 34,637 um2, spine and gap 24,286 to 47,377  | layer, M4 at 22.8% use.              |
|         | old spine with gap (24,000 um2) against the    |             | um2), and the 16-entry netlist was placed and  |                                      |
|         | new spine alone.                               |             | routed globally on the new outline. Section 11 |                                      |
|         |                                                |             | gives 241,000 cells in all.                    |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P1.4    | With 14 bump columns the centred keep-out lies | low         | The keep-out sits 4 um east of the gap's       | bump map (97 bumps), floorplan       |
|         | midway between columns 7 and 8, and both pads  |             | centre, so only F8 is lost (sections 9.4 and   | check; IR run: planned.              |
|         | reach 3 um into it, so F7 (VSS) and F8 (VDD)   |             | 10.1).                                         |                                      |
|         | are both lost and the N1 east edge is 79 um    |             |                                                |                                      |
|         | from the nearest VSS bump.                     |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P1.5    | The bump map is generated from the slice side  | low         | None yet. The generator and the floorplan hold | bump map header names the die and    |
|         | alone, while it also depends on the spine and  |             | the same spine, gap and keep-out constants.    | keep-out box.                        |
|         | keep-out gap.                                  |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P1.6    | The keep-out gap of 92.16 um is 2.3 times the  | low         | Reason written in section 9.4: the gap keeps   | none needed.                         |
|         | keep-out, and the exception to the 12 um       |             | the die 2:1, and wider edge margins instead    |                                      |
|         | channel rule is not argued.                    |             | would put an omitted bump over N1.             |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P1.7    | Queues placed away from their slices would     | medium      | None yet. The placer put each ingress queue    | top run 8: worst placed path +1.9 ps |
|         | make each long hop between a queue and its     |             | beside its slice in top run 8 but not in top   | (u_slice_3 to ingress queue 3). Top  |
|         | slice or the merger longer than a cycle, and   |             | run 17. Placement regions that keep each queue | run 17: queue 3's fill logic at x =  |
|         | the miss latency has one spare cycle.          |             | beside its slice are proposed with F9.         | 282 um, about 230 um of wire from    |
|         |                                                |             |                                                | slice 3's in_ready (F9).             |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P1.8    | Rows on the 0.27 um grid from y = 0 do not end | low         | None. Rows keep 2 um from the slice edges, so  | none needed.                         |
|         | exactly on the spine edges.                    |             | no row is cut by them.                         |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| **Closure findings**                                                                                                                                           |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F1      | At SS the top's registers were clocked from    | high        | The top's tree is balanced to a 40 ps target   | top run 17, whole sign-off at commit |
|         | 724.5 to 890.7 ps (mean 770 ps) and the        |             | at SS: gate branches, then each leaf net, then | b171075: the port registers' skew    |
|         | slices' core_clk pins at 547 to 562 ps. The    |             | each stream port register to the mean arrival  | passes; clock slew 63.5 ps at TT on  |
|         | spread put two port registers 64.8 ps from the |             | (section 8). core_clk enters at the spine's    | 11 pins is open; skew over registers |
|         | mean (limit 55.6 ps), clocked the output data  |             | middle height. Hold is repaired only in the    | and slice leaves 64.2 ps at the tree |
|         | registers about 106 ps early, and cost 15,960  |             | hold stage, at the endpoints.                  | stage (target 40 ps) open.           |
|         | hold buffers at the tree and 7,066 delay cells |             |                                                |                                      |
|         | after it (run top-16).                         |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F2      | m_axis_tready passed three hold buffers (124   | high        | The pin sits at the median height of the       | top run 17, whole sign-off at commit |
|         | ps) on its shared input and then one BUFx10    |             | output registers behind it, the wide nets      | b171075: the paths from              |
|         | drove 103 of its about 300 loads with 206 ps   |             | behind it get buffer trees by location at      | m_axis_tready keep +20.9 ps at SS.   |
|         | in the next gate, which set the top's worst    |             | placement, and hold delay goes at the          | Top run 20 (commit 5bbadde): hold    |
|         | setup path (-38.3 ps, run top-16). Run         |             | endpoints first. In the ECO rounds (commit     | +4.9 ps routed after the first round |
|         | top-20's first ECO try did the same:           |             | 5bbadde) each failing hold path gets its delay | and +5.7 ps after the second, 0      |
|         | repair_timing -hold put two delay cells on the |             | chain at the first pin, from the endpoint      | failing endpoints (flow report; run  |
|         | port's input ahead of its fanout tree to mend  |             | back, whose setup slack keeps 25 ps after it   | top-19: -25.8 ps on 139); the        |
|         | u_merger.m_axis_tvalid (-51.5 ps), and         |             | (eco_hold.tcl). The hold and global route      | round's own setup after its hold     |
|         | functional setup fell from +25.7 to -47.6 ps   |             | stages run repair_timing -hold with each input | step +25.7 and +36.8 ps. Top run 26: |
|         | at the output data registers. Run top-25 (flow |             | port's nets up to its first fanout held        | 0 delay cells on the 20 shared port  |
|         | of commit 544be74): the hold and global route  |             | dont_touch (commit a7d29e0). Since that moves  | nets at both stages; hold stage      |
|         | stages' repair_timing -hold each put one on    |             | the delay one gate on, each ECO round first    | report -24.7 ps (run top-25: -87.7   |
|         | the port's input (151 ps on global route       |             | turns every delay cell on a failing setup path | ps), but the global route report     |
|         | wires), and the global route report read       |             | that is not an endpoint's own chain into a     | -132.2 ps through three delay cells  |
|         | -103.5 ps.                                     |             | BUFx2 (commit da59979).                        | behind the first gate after the      |
|         |                                                |             |                                                | port; on that database the ECO step  |
|         |                                                |             |                                                | changed four cells, -87.3 to -26.2   |
|         |                                                |             |                                                | ps in its own view.                  |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F3      | The flow's timing read the m_axis_tready paths | high        | Every stage reads or estimates its wires       | Round 3's final top of run top-16:   |
|         | 10 to 20 ps better than sign-off. The SDC      |             | before the SDC, and the routed stages read the | the fixed report reads -40.0 ps and  |
|         | takes the port budgets' reference register at  |             | extracted wires again after it, as sign-off    | TNS -1.634 ns, sign-off -40.028 ps   |
|         | the mean clock arrival when it is read, and    |             | does. The report names the reference register  | and 1.634 ns. Top run 17's final:    |
|         | the flow read it before the parasitics, so the |             | and its offset.                                | -27.8 ps in both.                    |
|         | reference was 21.8 ps early.                   |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F4      | The slice routed at 48.68% against the 54%     | medium      | Side 130.68 um (484 rows), M6 straps symmetric | slice run 014: 54.4% routed,         |
|         | target, because its side was held to whole M7  |             | about the middle, bank pairs 11 P7/2 apart,    | floorplan check passes; the top on   |
|         | pitches. Only the x origins need whole         |             | die 649.44 x 324.72 um (section 9). Reviewed   | this floorplan: top run 17.          |
|         | pitches, and the M6 pattern need only map onto |             | against the requirements and the specification |                                      |
|         | itself under MX.                               |             | alone: findings P2.1 to P2.6.                  |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F5      | The top's busy status was a combinational      | low         | Busy is a core_clk register, falling one cycle | bench 12 of 12, coverage and mutants |
|         | compare of the sweep timer fed straight into   |             | after the timer ends (section 6.3). Its        | (29 of 30) on commit c330d69;        |
|         | its synchronizer, listed as crossing scheme    |             | crossing is a plain synchronizer entry.        | crossings pass in top run 17's whole |
|         | "other".                                       |             |                                                | sign-off (commit b171075). A bench   |
|         |                                                |             |                                                | check of busy inside the sweep       |
|         |                                                |             |                                                | window, and of a fall one cycle      |
|         |                                                |             |                                                | late: see the testbench.             |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F6      | The constant output bits' single tie cell      | medium      | repair_tie_fanout gives each constant load its | top run 17, whole sign-off at commit |
|         | drove a net from the spine to the east edge,   |             | own tie cell at placement. The third round's   | b171075: electrical passes in every  |
|         | 1.71 ns of slew at SS, and a third ECO round   |             | split stays in the ECO script for any constant | mode and corner.                     |
|         | split it.                                      |             | net that still misses slew.                    |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F7      | Each ECO round rerouted all 120,593 signal     | medium      | The incremental ECO route reroutes the changed | top run 17: the first ECO round      |
|         | nets, about 50 minutes, because the            |             | nets and the nets with a wire point on the     | rerouted 852 nets with 0 markers in  |
|         | incremental route stopped at DRT-1231 on pins  |             | worker grid inside a pin. Vt swaps keep their  | 34 min; a second round stops         |
|         | that the round had not touched. A wire cut at  |             | wires. The full reroute stays as the fallback. | earlier, in repair_timing (F10).     |
|         | a router worker's edge across a wide pin ends  |             |                                                |                                      |
|         | on the pin in a worker that holds none of its  |             |                                                |                                      |
|         | access points.                                 |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F8      | Inside the slice the tree's arrivals spread    | medium      | Gate branches are balanced to a 40 ps target   | slice run 014: 49.2 to 38.2 ps at    |
|         | with the 36 clock gates, and hold repair       |             | at SS (section 8).                             | the tree stage, 54.8 ps routed at SS |
|         | placed 2,658 buffers at the tree (run 009).    |             |                                                | (run 012: 45.3 ps), 2,483 hold       |
|         |                                                |             |                                                | buffers against 2,808. The routed    |
|         |                                                |             |                                                | target is missed and open.           |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F9      | The tail merge of section 3.2 leaves out a     | high        | Made (commit 4a4339e), with section 3.2        | make queue-equiv proves the queue    |
|         | youngest entry that its slice reads in the     |             | unchanged: the queue works out every next      | equal to the earlier one (4388 of    |
|         | same cycle, so the slice's in_ready reaches    |             | state and clock-gate enable for a read and for | 4388 points and a miter), and it     |
|         | the merge decision, the lane ranks and every   |             | no read, and the read selects one at the       | fails on a copy with read un-negated |
|         | entry's write select in the top's ingress      |             | registers. The queue alone at SS without       | (queue-equiv-bad). Top run 18 placed |
|         | queue. Behind the slice's 424 to 449 ps clock- |             | wires: 215.8 ps from in_ready against 323.6    | at +8.8 ps with no in_ready path     |
|         | to-output that is about 140 ps of wire and 610 |             | ps, 3 logic cells against 10, about 263 um2    | among the 25 worst. Routed top open. |
|         | ps of logic, against the top's 555 ps share of |             | more per queue.                                |                                      |
|         | the period (run top-17, first ECO round, -27.8 |             |                                                |                                      |
|         | ps).                                           |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F10     | The ECO rounds timed every net that the repair | high        | Placement estimates under the extracted wires, | top run 17, first round at commit    |
|         | changed or created with no wire at all         |             | so that only the changed nets fall back to     | c1da0a2: its own -17.2 ps against    |
|         | (EST-0027), so a round read its result 36 to   |             | estimates, with the incremental global route   | -27.8 ps routed. Top run 19 (commit  |
|         | 43 ps better than its routed result (run       |             | started ahead of them (GRT-0703 in             | 748bfbf): no GRT-0703 without buffer |
|         | top-17: +12.7 against -30.2 ps in round 1,     |             | repair_timing otherwise). Buffer removal is    | removal; +31.5 ps against -31.1 ps   |
|         | +7.2 against -29.1 ps in round 2). Run         |             | left out of the ECO's setup repair (commit     | routed. Top run 20 (commit 5bbadde): |
|         | top-19's round read +31.5 ps and routed -31.1  |             | 748bfbf). From commit 5bbadde the clock        | round 1 +25.7 ps against -46.0 ps    |
|         | ps: its own view of the result reads -15.4 ps, |             | changes come before the timing repair, the     | routed (F17). Round 2: +36.8 ps      |
|         | so 15.7 ps is the route (F17) and the rest was |             | hold delay goes where setup has room (F2),     | against -37.2 ps routed.             |
|         | lost after the repair, to the hold repair (F2) |             | setup is repaired to 15 ps, and each step      |                                      |
|         | and to clock drivers sized after it.           |             | prints its slack.                              |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F11     | repair_design left 39 to 42 pins over the 320  | medium      | Each such net gets a buffer at the middle of   | top run 17: 12 buffers on 7 nets in  |
|         | ps slew limit on long routed wires that its    |             | its far loads and repeaters every 80 um on the | the first round, no slew miss        |
|         | own Steiner estimate passes: two-pin nets of   |             | way (wire_split.tcl), after repair_design in   | routed, and sign-off's electrical    |
|         | 210 to 240 um into the slices, one of them on  |             | every ECO round.                               | passes (commit b171075).             |
|         | M2 throughout, and the merger's select nets    |             |                                                |                                      |
|         | with up to 190 um of wire.                     |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F12     | The ready input's fanout trees name each net   | low         | Each ECO round renames such nets first and     | top run 20: 1,115 nets renamed, no   |
|         | after its buffer. The SPEF of the route stage  |             | reads a copy of the stage's SPEF with the same | STA-1652 in either round.            |
|         | and of each ECO round shares one name map for  |             | nets renamed (spef_rename.py, commit 5bbadde), |                                      |
|         | both, so the timer dropped those nets'         |             | and renames again ahead of its own extraction. |                                      |
|         | coupling capacitance (7,270 entries, about     |             |                                                |                                      |
|         | 0.08 pF in all, STA-1652). The final stage     |             |                                                |                                      |
|         | already renamed such nets. The route stage's   |             |                                                |                                      |
|         | SPEF still named 1,115 nets so, with the scan- |             |                                                |                                      |
|         | enable tree of F13, and run top-19's ECO read  |             |                                                |                                      |
|         | it with over 1,000 warnings.                   |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F13     | The timing-driven placer's repair hung the     | medium      | The top's placement stage removes those        | top run 18 at commit 4cc2412: placed |
|         | 19,874 loads of scan_en on one chain of about  |             | buffers and builds a tree by location (1,092   | at +8.8 ps setup and +0.6 ps hold    |
|         | 60 buffers, 2.6 ns at SS to its far end, and   |             | BUFx4f, at most 24 loads each), as the slice   | with ideal clocks.                   |
|         | repair_timing printed no progress on it in 15  |             | flow does.                                     |                                      |
|         | minutes (run top-18, first placement).         |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F14     | Timing repair on the top's built tree was too  | high        | The tree stage balances the leaf nets inside   | made; top run 19 at commit 7c103f9:  |
|         | slow to finish: it printed no progress in 85   |             | each gate first and puts the delay common to a | tree stage +29.4 ps setup after      |
|         | minutes from -149.2 ps, and with -verbose it   |             | gate's registers above the gate (3,740 balance | repair, 2,857 s in all.              |
|         | moved from -149.2 to -101.2 ps in 27           |             | stages against 9,312), and setup repair after  |                                      |
|         | iterations, about 30 s each (run top-18). With |             | the tree and at global route runs with CRPR    |                                      |
|         | clock reconvergence pessimism removal (CRPR)   |             | off, which is pessimistic by up to 36 ps at SS |                                      |
|         | off, the same repair on the same database ran  |             | on this tree.                                  |                                      |
|         | to its end in 194 s. The tree also put about   |             |                                                |                                      |
|         | two balance stages below every gate, which     |             |                                                |                                      |
|         | made the gates' enables the worst paths.       |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F15     | The tree stage raises a late gate's clock pin  | high        | Mended at the tree (commit 544be74): every     | made on run top-24's tree database:  |
|         | up the tree, never above a buffer named        |             | clock pin over 80 ps at SS on placement        | 112 repeaters on 29 nets, no clock   |
|         | clock_*, so up to the tree builder's root net, |             | estimates gets BUFx12f repeaters from its      | pin over 80 ps on estimates, top     |
|         | and a delay stage then placed at the gate      |             | driver, one chain for each 60 um square of     | registers' spread 102.5 to 77.3 ps   |
|         | leaves a branch of that net 270 um long: 522   |             | such pins (clock_repeat.tcl), and the branches | on estimates. Run top-25 lays the    |
|         | ps of slew at SS at clock_balance32686 on run  |             | are balanced again, at most three times. The   | top out from the tree with it; its   |
|         | top-19's routed wires (limit 320 ps), which    |             | ECO's repeaters on clock pins over the slew    | routed figures are not yet read.     |
|         | also loads the root of every register's clock. |             | limit (commit 2e4eea1, wire_split.tcl) stay as |                                      |
|         | In run top-24 the first stages of 28 such      |             | a second step.                                 |                                      |
|         | chains hung 100 to 165 um from one builder     |             |                                                |                                      |
|         | BUFx12: 317 ps of slew on placement estimates, |             |                                                |                                      |
|         | 627 ps on the global route's and 552 ps        |             |                                                |                                      |
|         | routed. The global route's hold repair saw the |             |                                                |                                      |
|         | registers behind them about 135 ps late and    |             |                                                |                                      |
|         | added 9,784 delay cells, and the routed top    |             |                                                |                                      |
|         | read -365.9 ps setup.                          |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F16     | An ECO round that extracts its wires again     | high        | No extraction in a round before its route: the | top run 20, commit 5bbadde: first    |
|         | before its incremental route breaks the route. |             | stage's SPEF is renamed by script (F12). The   | round routed with 18,957 violations  |
|         | extract_parasitics rewrites the wire encoding  |             | route stage already wrote its database before  | after the first iteration and 0      |
|         | of every net (2,753 of 2,753 sampled nets on   |             | extracting.                                    | markers at the end.                  |
|         | run top-19's route database), and run top-20's |             |                                                |                                      |
|         | first try, which extracted after renaming the  |             |                                                |                                      |
|         | nets of F12, ended the router's first          |             |                                                |                                      |
|         | iteration with 4,945,559 violations and pins   |             |                                                |                                      |
|         | not reached on nets that the round had not     |             |                                                |                                      |
|         | touched, then crashed (checkConnectivity,      |             |                                                |                                      |
|         | signal 11) after 3,282 s.                      |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F17     | The crossbar's key nets to the eight queues (a | high        | Changed nets that span 30 um or more are       | top run 21: rounds 1 and 2 routed at |
|         | BUFx12f driving 24 loads over about 130 um)    |             | globally routed on M4 to M7, as clock-type     | -2.7 and -1.8 ps (run top-20: -46.0  |
|         | set the top's worst setup paths into the queue |             | nets for that step only (commit 1c09d37). A    | and -37.2), net25675 on M5 (48.3 um, |
|         | key gates, whose gate clock arrives about 200  |             | third round repairs setup by sizing and Vt     | 0.5 on M2); round 3 left net25676    |
|         | ps before the key registers. An ECO round      |             | swaps with every cell of a net of 8 pins or    | unchanged and the final top reads    |
|         | destroys the wires of every changed net. The   |             | more spanning 60 um or more held, so that      | +18.2 ps setup, +5.2 ps hold, no     |
|         | incremental global route reroutes only the     |             | those nets keep their wires (commit 4287f9e).  | slew miss.                           |
|         | nets whose pins moved on its grid, lays their  |             |                                                |                                      |
|         | new parts mostly on M2 and M3, and leaves the  |             |                                                |                                      |
|         | rest to the detailed router inside their old   |             |                                                |                                      |
|         | guides, which cover M2 to M5. net25675 went    |             |                                                |                                      |
|         | from 29.7 um on M4 and 37.1 on M5 to 17.9 um   |             |                                                |                                      |
|         | on M2 and 49.1 on M3 in run top-20's first     |             |                                                |                                      |
|         | round, whose routed top read -46.0 ps where    |             |                                                |                                      |
|         | its repair had left +25.7. (Run top-20's test  |             |                                                |                                      |
|         | of -resistance_aware on three key nets         |             |                                                |                                      |
|         | rerouted none of them.)                        |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F18     | The ECO sizes a clock driver up only where its | medium      | The last ECO round moves each register clock   | fixed in top run 22: the pin moved   |
|         | pin reads over 70 ps at SS, a threshold set    |             | pin over 60 ps at SS, before its setup repair, | to a leaf net of the same clock gate |
|         | from run top-19's tree stage, where SS read    |             | to a leaf net of the same clock branch whose   | 12.8 um away; no register clock pin  |
|         | 1.27 to 1.31 times TT. Sign-off's 60 ps limit  |             | driver lies within 25 um (commit 2195597).     | over 50 ps at TT, worst 58.4 ps at   |
|         | is at TT, and on u_beat_merge.merged_last TT   |             |                                                | SS; whole sign-off run at commit     |
|         | is 0.91 times SS: the pin reads 69.6 ps at SS  |             |                                                | 2195597: clocks passes, SIGNOFF      |
|         | in run top-21's final report and 63.452 ps at  |             |                                                | PASS.                                |
|         | TT in sign-off. The pin lies 80 um from the    |             |                                                |                                      |
|         | driver of its leaf net, whose other six sinks  |             |                                                |                                      |
|         | lie within 13 um of it, so the slew is the     |             |                                                |                                      |
|         | wire's: a driver two or three sizes up still   |             |                                                |                                      |
|         | read 61.0 and 60.2 ps at TT.                   |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F19     | A BIST start that the core takes while BIST    | medium      | A start taken in the BIST state is dropped;    | bench run bist (second update during |
|         | runs is held as pending and runs again after   |             | one taken in the sweep after BIST still runs   | BIST); fails on commit 2fbb300.      |
|         | the sweep, because the pending flag took every |             | after it (section 4).                          |                                      |
|         | start in every state: a second update during   |             |                                                |                                      |
|         | BIST kept busy up for two BIST runs and two    |             |                                                |                                      |
|         | sweeps (about 6,200 core cycles after the      |             |                                                |                                      |
|         | update, against about 2,820).                  |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F20     | A copy of a key from a later batch waited in   | high        | The copy joins the entry of its key with its   | bench run hot (overflow hot key,     |
|         | the tracker until the earlier entry of its key |             | count and goes on as a follower, which reads   | batches of 1, 2, 4 and 16); pipeline |
|         | had left the read stage. A hot key that is an  |             | the bank, never writes, and gives an overflow  | model with the follower rule and its |
|         | overflow key is never promoted, so with one-   |             | result in its own batch when the bucket is     | variant 9. Fails on the RTL of       |
|         | beat batches every copy waited and the hot     |             | full without its key (section 3.5).            | commit 2fbb300 (1.441 keys per cycle |
|         | rate fell to about 1.4 keys per cycle (1.1 at  |             |                                                | with one-beat batches).              |
|         | T = 0 for a key held in its bank).             |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F21     | Uniform keys over 20,000 full-rate cycles fell | high        | Output queues of 32 entries, and a marker's    | bench runs sustained (20,000 cycles  |
|         | to 3.97 keys per cycle with 64-beat batches:   |             | batch ends join the entry just ahead of it at  | for batches of 1, 16, 32, 64 and 128 |
|         | every key gives a result, so a beat with fewer |             | the tracker, so the end leaves with that       | beats, three key streams); both      |
|         | than four keys at a batch end, or an empty     |             | result (sections 3.3, 3.8). 32 entries alone   | models with the marker join,         |
|         | TLAST beat after a late marker, is lost for    |             | still missed on some streams.                  | variants 10 and 11 of the pipeline   |
|         | good, and the 16-entry output queues filled    |             |                                                | model. Seed 1 of the 100,000-cycle   |
|         | and stopped their slices. The 1,000-cycle      |             |                                                | run fails on the RTL of commit       |
|         | windows after a clear could not show it.       |             |                                                | 2fbb300 (3.9728 keys per cycle).     |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| F22     | Uniform keys at full rate still stalled the    | high        | The merger's flag window holds five entries,   | bench runs sustained (100,000 cycles |
|         | input after 20,000 to 64,000 cycles with       |             | and a marker at the fifth that ends the        | for batches of 1, 16, 32, 64 and 128 |
|         | batches of 16 beats or more. Once results wait |             | current batch leaves with the four keys ahead  | beats, three key streams); fail on   |
|         | in the output queues, the only loss left was   |             | of it; out_release can then be 5 (section      | commit 4cc0b4f.                      |
|         | an empty TLAST beat: a queue whose last four   |             | 3.8).                                          |                                      |
|         | keys of the batch filled the merger's          |             |                                                |                                      |
|         | four-entry window kept its end marker at the   |             |                                                |                                      |
|         | fifth entry, so the end left one cycle after   |             |                                                |                                      |
|         | them.                                          |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| **Review of the 130.68 um floorplan**                                                                                                                          |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P2.1    | The specification rejected 11.5 P7 because it  | low         | Section 9.3 gives the real reason: a side on   | none needed.                         |
|         | puts the cells at 53.0%, but 132.48 um is not  |             | both grids is a multiple of 17.28 um, and the  |                                      |
|         | a whole number of rows or sites.               |             | nearest two give 63.7% and 48.7%.              |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P2.2    | The 54.5% for the new side was listed as       | low         | Marked as an estimate, with the margin and the | slice run 014: 54.4% routed.         |
|         | measured, and 55% lies only 79 um2 of cell     |             | choice between 484 and 486 rows written out.   |                                      |
|         | area above it.                                 |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P2.3    | The spine areas were given on two bases, with  | low         | All three figures now exclude the margins      | none needed.                         |
|         | and without the edge margins.                  |             | (33,051 um2, 15.7% of the die).                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P2.4    | Section 10.2 said that slice origins lie at    | low         | Written as x origins.                          | none needed.                         |
|         | 5.76 um plus a multiple of P7, which holds for |             |                                                |                                      |
|         | x only.                                        |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P2.5    | Anchored at the middle of a 130.68 um side,    | low         | Stated in section 10.2. The router takes them  | slice run 014: routed with 0         |
|         | the slice's M6 straps lie off the M6 routing   |             | as blockages.                                  | markers.                             |
|         | tracks.                                        |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| P2.6    | The timing paragraph of section 12 gave the    | low         | The paragraph names the floorplan those runs   | none needed.                         |
|         | placed timing and route overflow of top runs 4 |             | used and refers to the run records for the     |                                      |
|         | and 5 as the present state, although both used |             | present state.                                 |                                      |
|         | the plan's floorplan.                          |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| **Model-checking findings**                                                                                                                                    |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| M1      | A copy of K reaches stage 6 while K's earlier  | medium      | The tracker compare leaves out an entry that   | Murphi pipeline model (count         |
|         | entry finishes in stage 9 in the same cycle.   |             | finishes in the same cycle. In the design the  | property). Directed case in the      |
|         | The copy merges into that entry, the entry     |             | compare covers the bank-request and read       | promotion run: passes.               |
|         | writes and leaves, and the copy's count is     |             | stages only, and a write-back holds back a     |                                      |
|         | lost, so a later promotion comes too late or   |             | read of the same bank (section 3.5).           |                                      |
|         | never.                                         |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| M2      | A new key arrives with a merged count of T or  | low         | An insert whose count is T or more is promoted | Murphi pipeline model (count below T |
|         | more and is inserted with that count. Its slot |             | by the same write, as {1, 0, key} (section     | unless deferred). Directed case in   |
|         | then holds a count of T or more with no        |             | 3.6).                                          | the promotion run: passes.           |
|         | promotion pending, and the key is promoted     |             |                                                |                                      |
|         | only by a later copy, if any.                  |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| M3      | K is evicted from the front table, and its     | low         | Count 0 also marks an evicted key whose        | Murphi protocol model (slot count 0  |
|         | demotion reads K's slot before writing it. The |             | demotion has not been written, and the         | property).                           |
|         | slot holds count 0, which the first model      |             | demotion expects count 0 in its reserved slot  |                                      |
|         | allowed only for keys in the front table or    |             | (section 3.7).                                 |                                      |
|         | queued, so the demotion met a state that it    |             |                                                |                                      |
|         | did not expect.                                |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| M4      | An outcome waits for room in a full promotion  | high        | The outcome never waits on the promotion       | Murphi pipeline model (deadlock,     |
|         | queue. The install at the queue head waits for |             | queue. When the queue is full, the write keeps | variant with the wait). Promotion    |
|         | stage 6, whose demotion input is shared with   |             | the count of T or more and a later copy        | run (storm at threshold 1 under      |
|         | lookups, while the waiting outcome holds the   |             | promotes the key (section 3.7).                | output stalls): passes, not a        |
|         | pipeline, so the slice deadlocks.              |             |                                                | directed replay of this trace.       |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| M5      | A tracker entry is freed when its write-back   | high        | A tracker entry is freed when its write-back   | Murphi pipeline model (ownership).   |
|         | is sent, and a read is served ahead of that    |             | lands, and a write-back has priority over a    | Directed case in the promotion run:  |
|         | write. A second copy of a new key then reads   |             | read at the SRAM port (section 3.5).           | passes.                              |
|         | the old word, finds no key and leaves as new   |             |                                                |                                      |
|         | again.                                         |             |                                                |                                      |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
| M6      | The models let a demotion whose joined count   | low         | Both models now apply the rule of section 3.7. | make model (*Distinct-key            |
|         | reaches T promote its key again. The design    |             | A demotion at T leaves the count in the bank   | deduplicator protocol models*,       |
|         | never promotes on a demotion, because with T = |             | for the next copy. The earlier rule is kept as | section 5): both models pass with    |
|         | 1 the key would be installed again without     |             | a broken variant at T = 1, where it fails the  | one and two buckets and with T = 1   |
|         | end. The models have not been run with the     |             | liveness property. Status: closed.             | (one-bucket pipeline 921,838 states  |
|         | design's rule.                                 |             |                                                | with the follower and marker-join    |
|         |                                                |             |                                                | rules). The variant with the earlier |
|         |                                                |             |                                                | rule fails liveness at T = 1 in both |
|         |                                                |             |                                                | models.                              |
+---------+------------------------------------------------+-------------+------------------------------------------------+--------------------------------------+
