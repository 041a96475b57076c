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
five more cases. Every fault below is fixed in the specification, and section
numbers in the table refer to it.

Nothing has run yet, so every test or run named below is planned. The runs are
those of the testbench (selected by ``+test=NAME``), the Murphi models, and the
sign-off and floorplan checks. A row is updated when its cover has run.

2 Findings
==========

The findings, their fixes and their covers are listed in the following table.

+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| ID    | Failing case                                 | Severity  | Fix                                          | Covered by                         |
+=======+==============================================+===========+==============================================+====================================+
| **Plan review**                                                                                                                                      |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R1    | K reaches the threshold while another key of | high      | A promoted key keeps its slot, marked by     | promotion run (directed case with  |
|       | its bucket waits at the tracker, and a       |           | count 0, until the next clear. A late copy   | this sequence) and the Murphi      |
|       | second copy of K has just missed the front   |           | finds the mark and is dropped, whatever the  | pipeline model. Planned.           |
|       | table. K is installed, its slot invalidated  |           | tracker holds (sections 3.6 and 3.7).        |                                    |
|       | and its tracker entry released before the    |           |                                              |                                    |
|       | copy reaches the tracker, so the copy finds  |           |                                              |                                    |
|       | no K and leaves as new again. An output      |           |                                              |                                    |
|       | stall or a full tracker gives the same race. |           |                                              |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R2    | A demotion that waits on every entry of its  | high      | Every bucket write, promotion marks and      | promotion run (victim and promoted |
|       | bucket waits on the promoting key, whose     |           | demotions included, is a read-modify-write   | key in one bucket) and the Murphi  |
|       | release waits for the install, which waits   |           | through the tracker that waits only on       | models (deadlock and ownership).   |
|       | for the demotion, so the slice deadlocks. A  |           | entries of other keys in its bucket. The     | Planned.                           |
|       | demotion that waits on nothing reads the     |           | mark is written by the write that reaches    |                                    |
|       | same word as a new key X, both see slot 1    |           | the threshold, the install always succeeds   |                                    |
|       | free, and the demotion overwrites X, which   |           | by evicting the coldest entry, and the       |                                    |
|       | later leaves as new again.                   |           | victim is written back into its own reserved |                                    |
|       |                                              |           | slot (section 3.7).                          |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R3    | A bucket holds X and Y, and K overflows and  | high      | The reserved slot of R1. Slots are freed     | promotion run (fill a bucket,      |
|       | is spilled by the host. X is promoted and    |           | only by a clear (section 3.6).               | overflow K, promote a key of the   |
|       | its slot freed, the next K takes the slot    |           |                                              | bucket, send K again and expect    |
|       | and leaves as new, and the host holds K      |           |                                              | overflow). Planned.                |
|       | twice.                                       |           |                                              |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R4    | With an empty TLAST beat after every batch   | high      | TLAST rides on the beat with the batch's     | workload run                       |
|       | and two reads per output queue a cycle, a    |           | last results, and the merger takes up to     | (uniform_keys_per_cycle at batches |
|       | batch of 16 full beats needs at least 17     |           | four results from any one queue. Batch ends  | of 16 and 64 beats). Planned.      |
|       | output beats. A cycle model of the merger    |           | travel as counts (case 3 below). The same    |                                    |
|       | gave 3.63 keys per cycle at 16 beats and     |           | model then gave 4.0 at every batch length    |                                    |
|       | 3.87 at 64.                                  |           | (sections 3.3 and 3.8).                      |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R5    | K overflows at the end of batch 1 and        | medium    | Tracker entries carry their batch, and a     | batches run (directed case across  |
|       | arrives again at the start of batch 2 while  |           | copy from a later batch waits instead of     | TLAST with a full bucket, checked  |
|       | its tracker entry is live. The copy merges   |           | merging. An overflow key leaves at least     | against the reference model).      |
|       | and batch 2 never reports K. Whether it      |           | once in every batch in which it arrives, and | Planned.                           |
|       | merges depends on m_axis_tready and the      |           | the reference model predicts each batch's    |                                    |
|       | queue state, so no model can predict the     |           | set of keys and flags, not the number of     |                                    |
|       | output.                                      |           | overflow copies (sections 2.2 and 3.5).      |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R6    | With an update toggle, a ring reset alone    | high      | A four-phase request and acknowledge, which  | resets run (each reset alone in    |
|       | returns the toggle to 0 and the core loads   |           | either reset returns to idle. After a core   | mid-traffic, at minimum length,    |
|       | the defaults as if updated. A core reset     |           | reset the core's copy returns to the         | together, and in every cycle of a  |
|       | that samples the ring during an update can   |           | defaults and the core requests a resend. The | ring-to-core transfer), ring run   |
|       | load a mixed value (a threshold going from 8 |           | segment shows busy until the acknowledge has | (resend) and sign-off's clock-     |
|       | to 7 can load 15 or 0).                      |           | fallen, which also covers a status capture   | domain crossing check. Planned.    |
|       |                                              |           | inside the synchronizer window (section      |                                    |
|       |                                              |           | 5.3).                                        |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R7    | core_rst_n falls 0.5 ns after an edge with   | high      | The handshakes are registers that go low on  | resets run (reset asserted at      |
|       | TVALID and TREADY high. TREADY stays high    |           | the edge at which the logic behind them      | several phases within a cycle in   |
|       | until the next edge, the source completes    |           | enters reset, and stay low while it is in    | mid-traffic, with a protocol check |
|       | the handshake, and the same edge resets the  |           | reset, so no transfer is accepted by logic   | that no beat is accepted while the |
|       | input register, so the source counts a beat  |           | in reset. A beat accepted before that edge   | logic is in reset). Planned.       |
|       | as accepted while the logic enters reset.    |           | is discarded with the other beats in flight. |                                    |
|       | m_axis_tvalid behaves alike.                 |           | This replaces the first fix, which forced    |                                    |
|       |                                              |           | the handshakes low asynchronously (case 2    |                                    |
|       |                                              |           | below, section 6.1).                         |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R8    | S = 130 um leaves 3,508 um2 at 54% for cells | high      | S is set on the P7 grid for 54% routed, with | the project's floorplan check of   |
|       | beside the 5,618 um2 of SRAMs. Scan swaps    |           | the growth measured at the first placement.  | the placed and routed slice.       |
|       | add about 233 um2, placement and repair grow |           | The estimate is 12 P7 = 138.24 um (section   | Planned.                           |
|       | the cells 8% to 24%, and about 2,760 hold    |           | 9.3).                                        |                                    |
|       | buffers sit at the SRAM inputs, which gives  |           |                                              |                                    |
|       | 55% placed and 57% to 62% routed.            |           |                                              |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R9    | Slice offsets of 6, 148, 326 and 468 um      | medium    | P7 = 11.52 um is chosen first, and the slice | the floorplan check (offsets on    |
|       | differ by 142 and 178 um, whose common       |           | side, gaps (P7 and 4 P7), margins (P7/2) and | P7) and equal counts of M7 to M6   |
|       | divisor is 2 um, so the M7 strap pitch could |           | spine (2.5 P7) follow. The die is 633.6 x    | vias over every slice. Planned.    |
|       | be 2 um at most and power would take half of |           | 316.8 um at S = 12 P7 (sections 9.1 and      |                                    |
|       | M7.                                          |           | 9.2).                                        |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R10   | The target queues are known only after the   | medium    | TREADY is a register, a three-beat skid      | sign-off timing of the input ports |
|       | hash, and a TREADY computed from them leaves |           | buffer sits behind the input register, and a | after placement, and the workload  |
|       | 79 ps after the port budgets. A registered   |           | beat without room stalls at the queue write. | and hot runs. Planned.             |
|       | TREADY with 8-entry queues must reserve 12   |           | The cycle model then sustained 4.0 with      |                                    |
|       | entries and gave 2.67 keys per cycle.        |           | 4-entry queues (section 3.2).                |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R11   | The SRAM Liberty gives 1.345 pJ per clock    | medium    | The power run adds the difference between 3  | sign-off's power report, showing   |
|       | edge and 129 uW of leakage, about 2.55 mW at |           | mW and the Liberty's own power at the        | 3.0 mW for each SRAM instance.     |
|       | 900 MHz, and sign-off adds its macro power   |           | workload's SRAM clock activity (section      | Planned.                           |
|       | figure to that. Adding 3 mW gives 5.55 mW,   |           | 10.4).                                       |                                    |
|       | and adding nothing gives about 2.7 mW, so    |           |                                              |                                    |
|       | neither is the 3 mW that the requirements    |           |                                              |                                    |
|       | set.                                         |           |                                              |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| R12   | With the front table full, the coldest entry | medium    | The reserved slot of R1, so a demotion       | promotion run (full front table    |
|       | V is always the victim. V's bucket lost V's  |           | always has its slot and is never cancelled   | and uniform background keys,       |
|       | slot at promotion and soon fills with        |           | (section 3.7).                               | checking that promotions go on).   |
|       | uniform keys, so every promotion reads that  |           |                                              | Planned.                           |
|       | bucket, is cancelled and retries, and no key |           |                                              |                                    |
|       | is promoted or demoted until the next clear. |           |                                              |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| **Later review**                                                                                                                                     |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| C1    | A beat brings a new key K without TLAST and  | high      | An empty beat with TLAST ends any batch      | latency run (a batch ended by a    |
|       | the input pauses, and the next beat may end  |           | whose last result has already left, and the  | later beat), batches run (empty    |
|       | the batch. If TLAST may ride only on a beat  |           | merger never holds a result to wait for the  | TLAST beats after results) and     |
|       | with results, K can neither leave before the |           | end of its batch (sections 2.2 and 3.8).     | ring run (clear while a batch is   |
|       | batch end nor wait for it within 14 cycles.  |           |                                              | open). Planned.                    |
|       | If a clear or BIST start then stops the      |           |                                              |                                    |
|       | input, K never leaves, the drain never ends  |           |                                              |                                    |
|       | and the unit hangs.                          |           |                                              |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| C2    | core_rst_n alone falls 5 ps before a         | high      | Assertion is synchronized as well as         | resets run (reset at several       |
|       | core_clk edge in mid-traffic. With assertion |           | release. The handshakes are registers reset  | phases within a cycle, checking    |
|       | taken asynchronously, s_axis_tready and      |           | on the edge at which the logic behind them   | that the handshakes change only at |
|       | m_axis_tvalid fall through gates inside the  |           | enters reset, and the synchronizer delay is  | clock edges) and sign-off timing   |
|       | setup window of the neighbours, which are    |           | part of the minimum reset length (sections   | of the stream outputs. Planned.    |
|       | still running, and their flops can disagree  |           | 6.1 and 6.2).                                |                                    |
|       | or go metastable. RTL simulation shows a     |           |                                              |                                    |
|       | clean fall, and output delays time only      |           |                                              |                                    |
|       | clocked launches, so sign-off would pass.    |           |                                              |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| C3    | Uniform new keys arrive four per beat with   | high      | Batch ends travel as a count on the youngest | workload run (one-beat batches,    |
|       | TLAST on every beat. A queue that gets no    |           | waiting queue entry. A marker is written     | uniform_keys_per_cycle) and        |
|       | key from a beat needs a marker with          |           | only into a queue whose entries have all     | batches run. Planned.              |
|       | probability (7/8)^4 = 0.586, so each queue   |           | been read, so markers use only idle reads,   |                                    |
|       | receives 1.086 entries per beat but is read  |           | and the count passes through the slice to    |                                    |
|       | once a cycle, and the input falls to at most |           | the merger (section 3.3).                    |                                    |
|       | 4/1.086 = 3.68 keys per cycle before any     |           |                                              |                                    |
|       | bank stalls.                                 |           |                                              |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| C4    | After a BIST run the segment still holds     | medium    | Clear and BIST start are one-shot commands   | ring run (resend after a core      |
|       | BIST start = 1. A later core reset alone     |           | that the segment drops once their transfer   | reset with no replay of a clear or |
|       | requests a resend, which delivers BIST start |           | is acknowledged. The resend carries only     | BIST start) and bist run. Planned. |
|       | again, so BIST reruns and closes the input   |           | enable, threshold and aging exponent, and a  |                                    |
|       | for 2,560 more cycles, and a core reset used |           | transfer still in flight when the core       |                                    |
|       | to abort BIST restarts it every time.        |           | leaves reset is taken without its commands   |                                    |
|       |                                              |           | (section 5.3).                               |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| C5    | The banks hold 16,384 keys and only a clear  | medium    | Uniform throughput and the power window are  | workload run (windows after        |
|       | frees a slot. At four new keys per cycle a   |           | measured in the first 1,000 full-rate cycles | clears, insert rate of at least    |
|       | 10,000-cycle run inserts only about 40% of   |           | after each clear, over several clears, with  | 95%) and the power run on the      |
|       | its keys, so the activity understates write- |           | the sweeps excluded, and the run checks the  | workload's window. Planned.        |
|       | backs and SRAM clocking, IR is signed off    |           | insert rate (sections 3.9 and 10.3).         |                                    |
|       | below the peak, and the 4.0 figure is taken  |           |                                              |                                    |
|       | mostly without write-backs competing for the |           |                                              |                                    |
|       | SRAM port.                                   |           |                                              |                                    |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| **Model-checking findings**                                                                                                                          |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
| The results of the Murphi models are added here when they have run.                                                                                  |
+-------+----------------------------------------------+-----------+----------------------------------------------+------------------------------------+
