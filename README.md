# Distinct-key deduplicator (Llangollen-DDU)

The deduplicator drops repeated 56-bit keys from a column stream. Beats of four
keys arrive on a 256-bit AXI4-Stream input. Each key is hashed, merged with its
copies in the beat and sent through a 4-to-8 crossbar to the slice that owns its
hash range. Each of the eight slices answers repeats of hot keys from a 32-entry
fully associative front table and keeps every other key in four 256 x 128 bank
SRAMs. Keys never seen before leave on the 256-bit output, flagged new or, when
their bucket is full, overflow. The block is built in ASAP7 for 900 MHz at SS,
0.63 V, 100 C, as a top level (`ddu_top`, 649.44 x 324.72 um) holding eight
copies of one hardened slice (`ddu_slice`, 130.68 um square), 32 SRAMs in all.

![Routed top of run top-22: eight slices, the monitor keep-out and the top logic in the spine](runs/top-22-final.png)

The picture is the top's final database of run top-22 (slices in blue, the
monitor keep-out in red, top cells in orange, hold cells in teal, pins in
green). The routed slice of run 014 is in `runs/014-slice-final.png`.

**State: both levels signed off on the present databases; the
clean-checkout repeat and release 1.0 are still to come.** The slice's
whole sign-off run gives **SIGNOFF PASS** (27 checks, setup +63.8 ps, hold
+3.5 ps, routed utilization 54.4%), first at commit c593d42 (run 015),
again at commit 6bfed29 after a rebuild from an empty build folder (run
016, the same figures), and again on the present RTL at commit 400b51e
(run 017, the same figures). The top's whole sign-off run on run top-22's
final top (`signoff run signoff/ddu_top.toml -j 13 --record`, commit
2195597, 3 h 47 min) gives **SIGNOFF PASS** with 29 checks passed, among
them slack in every mode and corner (setup **+21.3 ps** at SS, hold
+5.0 ps), clocks (16 of 16), electrical, routing, sdc, constrained,
exceptions, ir (VDD 1.68%, VSS 1.37%), power, drc, lvs, crossings,
gatesim with the memory BIST, mutants, bench, coverage, equivalence,
levels and goals. `signoff/pending` is empty. `make signoff` from a clean
checkout has not yet run to its end (see the open items below).

The top on the F9 RTL (run top-22, flow of commit 2195597, record
`runs/top-22-clock-pin.rst`) takes run top-19's routed database through
three ECO rounds; rounds 1 and 2 are those of run top-21 (record
`runs/top-21-eco-layers.rst`). Its final report reads **+21.3 ps**
functional setup at SS and **+5.2 ps** hold with no failing endpoint, with
no slew or capacitance miss, and sign-off reads the same setup. Run
top-20's rounds had lost 72 to 74 ps between their own view and the routed
top, because the incremental route laid the crossbar's long key nets again
on M2 and M3 (design review F17). Since run top-21 every changed net that
spans 30 um or more is globally routed on M4 to M7, and the last round
resizes no cell on a net of 8 pins or more spanning 60 um or more, so that
those nets keep their wires. Run top-21's final top missed the clock slew
limit on one register clock pin, 80 um from the driver of its leaf net
(design review F18); the last round now moves such a pin to a near leaf
net of the same clock gate, and no register clock pin of run top-22 reads
over 50 ps at TT. The worst functional path runs from a slice's
`in_ready` to a crossbar queue's key gate.

**RTL.** The RTL changed after its freeze at commit 5a80cfa for finding F5
(commit c330d69, the busy register) and for finding F9 (commit 4a4339e, the
ingress queue's late read, behaviour unchanged and proven equal). From
commit 2e7a2cd the queue writes each outcome as a concatenation, because
Icarus rejected the named assignment pattern; `make queue-equiv` proves
that text equal to the reference too. Three mutants of the new queue
survived the testbench at first; commit a9518ae adds three testbench cases
that fail on each of them.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run and commit that made it. The top's rows come
from its whole sign-off run on run top-22's final top (commit 2195597, on
the F9 RTL), recorded in `runs/signoff.csv`, and the own checks ran on the
same databases at the same commit. The slice's rows come from its
whole runs at commit c593d42 (run 015) and commit 6bfed29 (run 016),
which gave the same figures, as did run 017 on the present RTL (commit
400b51e). CI of commit 2195597 passed in 944 s in a clean worktree with
an empty HOME, beside the top's whole run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Uniform throughput | 4.0 keys/cycle | 4.000 (16-, 64- and one-beat batches) | bench `workload`, goals of the top whole run of run top-22, commit 2195597 | met |
| Hot-key throughput | at least 3.0 keys/cycle | 4.000 | bench `hot`, goals of the top whole run of run top-22, commit 2195597 | met |
| Miss latency | at most 14 cycles | 13 | bench `latency`, goals of the top whole run of run top-22, commit 2195597 | met |
| Slice setup at SS | slack >= 0, routed | +37.4 ps (sign-off: +63.8 ps) | run 014 flow at commit 0c27c3c; sign-off run 015, commit c593d42 | met |
| Slice hold at FF | slack >= 0, routed | +3.5 ps (sign-off: +3.5 ps) | run 014 flow; sign-off run 015, commit c593d42 | met |
| Slice utilization | 54% routed, within a point | 54.4% | floorplan check on run 014, commit 0c27c3c | met |
| Slice clock skew | 40 ps at SS (own target) | 38.2 ps at the tree stage, 54.8 ps routed | run 014, commit 0c27c3c | open |
| Plain channels | at most 12 um | 7.56 um (run top-17's floorplan, unchanged since); every plain gap at most 12 um in the floorplan check, which reads the placed databases of both levels (the top's of run top-18, kept through run top-22) | floorplan check, commits b171075 and 2195597 | met |
| Die area | at most 220,000 um2 | 210,886 um2 | goals of the top whole run of run top-22, commit 2195597 | met |
| Top setup at SS | slack >= 0 | +21.3 ps, worst from `u_slice_3/in_ready` to queue 3's entry-2 key gate; the flow's final report +21.3 ps. Run top-20: -37.221 ps behind the crossbar's key nets (design review F17) | top whole run of run top-22, commit 2195597 | met |
| Top hold | slack >= 0 | passes in every mode and corner, worst +5.0 ps at SS, +8.1 ps at TT and +5.2 ps at FF; the flow's final report +5.2 ps with no failing endpoint | top whole run of run top-22, commit 2195597 | met |
| Top slew and capacitance | within Liberty's limits | electrical passes (13 of 13 items); worst data slew 319.9 ps at SS against 320 ps. Run top-20: 11 data pins over the 320 ps slew limit | top whole run of run top-22, commit 2195597 | met |
| Top routing rules | no marker, no open or short | routing passes (6 of 6 items) | top whole run of run top-22, commit 2195597 | met |
| Top clocks | port registers within 5% of the period of the mean; clock slew at TT at most 60 ps | clocks passes (16 of 16 items) in both modes; no register clock pin over 50 ps at TT on the final stage's wires, worst 58.4 ps at SS. Run top-21: 63.452 ps at TT on `u_beat_merge.merged_last` (design review F18) | top whole run of run top-22, commit 2195597 | met |
| Top clock tree | 40 ps skew at SS over the top's registers and the slices' leaves (own target) | run top-22's final top: top registers 716.3 to 828.8 ps at SS (mean 768.8), slices' core_clk pins 585.8 to 590.3 ps; run top-19 tree stage (commit 7c103f9): 82.1 ps | run top-22 final report, commit 2195597; run top-19 tree stage | open |
| Flat timing across levels | slack >= 0 | func/SS setup +22.2 ps; hold +5.0 ps at SS and +2.4 ps at FF; shift met (setup +889.2 ps at SS and +992.3 ps at FF, hold +2.4 ps at FF) | `make flat-timing` on run top-22, commit 2195597 | met |
| SLVT share | at most 25% | top 8.79%, slice 8.75%, whole design 8.77% | `make slvt-share` on run top-22, commit 2195597 | met |
| Slice size | about 24,000 cells, ceiling 48,000 | 19,336 cells (sign-off's count) | run 015, commit c593d42 | met |
| Top size | corrected plan 88,000 cells, ceiling 176,000 | size passes in sign-off (2 of 2 items; cells inside the slices are not counted); 112,155 cells at synthesis, 137,169 in run top-22's final top (flow count, with taps and buffers) | top whole run of run top-22, commit 2195597; run top-18 synthesis | met |
| Static IR drop, slice | 0.5% at the workload's power | passes sign-off's ir (2 of 2), 22 VDD and 23 VSS M6 pins; `make ir-own` at 1.25 times the workload: VDD 0.341%, VSS 0.357% (limit 0.625%). Estimates: typical-only SRAM view | run 015, commit c593d42; `make ir-own`, commit 2195597 | met |
| Static IR drop, top | 3% per rail at 1.25 times the power, slice included | `make ir-own` at 1.25 times the workload (243.4 mW): VDD 1.971%, VSS 1.571% in the top (its share 2.375%), with the slice's own drop VDD 2.313%, VSS 1.929%; sign-off's ir at the workload passes, VDD 1.68%, VSS 1.37%. Estimates: typical-only SRAM view | `make ir-own` and the top whole run of run top-22, commit 2195597 | met |
| Power | recorded | top 202.7 mW at TT (202.726 mW), with the slices at the 19.43 mW of their own run; slice 19.43 mW (estimates: typical-only SRAM view) | top whole run of run top-22, commit 2195597; run 015 | recorded |
| Mutants (top) | 85% of all, 70% in control | 30 of 30, 20 of 20 in control (one more proved equivalent) | top whole run of run top-22, commit 2195597 | met |
| Mutants (slice) | 85% of all, 70% in control | 30 of 30, 20 of 20 in control (run 015 at commit c593d42, before the testbench of commit 5811604: 28 of 30) | slice whole run 016, commit 6bfed29 | met |
| Coverage | 90% of lines and branches | pass at both levels (3 of 3 items at the top) | top whole run of run top-22, commit 2195597; run 015 | met |
| Memory BIST | passes in simulation on the final netlist | passes on the top's final netlist (gatesim, 16 of 16 items) and the slice's | top whole run of run top-22, commit 2195597; run 015 | met |
| Scan shift | every chain | 27 of 27 chains at the top, 3 of 3 in the slice | `make scan-shift` on run top-22, commit 2195597 | met |
| Floorplan check | pin sides, channels, keep-out, bumps, chains | every item passes on the placed databases of both levels (the top's of run top-18, which the later runs kept) | `make check-floorplan`, commit 2195597 | met |

`signoff/pending`, the list of open sign-off items, is empty.

Weaknesses found by reasoning or by the runs, not yet mended:

- Setup repair after the tree, at global route and in the ECO runs with
  clock reconvergence pessimism removal (CRPR) off, because with it each
  repair step took about 30 s on the top's tree (design review F14). The
  repair then works to a target that is pessimistic by up to 36 ps at SS
  where launch and capture share clock path, so it changes more cells than
  the timing needs (5,074 endpoints entered the ECO's repair in run top-19).
- The bench's runs took 60 s in all in run top-22's sign-off, with CI
  running beside it (advice 40 s; 44 s in run top-21's, 64 s in run
  top-20's), since the three queue cases of commit
  a9518ae lengthen the batches and promotion runs.
- The F9 queue costs about 2,100 um2 over the eight queues, and the top's
  logic is 112,155 cells at synthesis against 86,832 before it.
- The ECO's detailed route lays again every net whose wires a round
  destroys. A net whose global route is kept is laid inside its old
  guides, on any of their layers (design review F17): the last round
  avoids that only for the long wide nets that it holds out of its repair
  (19,472 cells on 1,174 nets in run top-21), which it repairs by sizing
  and Vt swaps alone. The lift of long changed nets to M4-M7 rests on the
  global router's layer range for clock-type nets, and the nets are signal
  nets again before the detailed route.
- Buffer removal is left out of the ECO's setup repair (GRT-0703 in run
  top-17's second round and run top-19's first); the seven rounds of runs
  top-19 to top-21 without it did not stop.
- The last ECO round moves a register clock pin over 60 ps at SS to a
  leaf net of the same clock gate or root whose driver lies within 25 um
  (design review F18); a pin with no such net is left as it is and the
  round's log names it. The move shifts that register's clock (10.2 ps
  earlier in run top-22) before the setup repair, which then works on it.
  The other clock drivers are still sized up only above 70 ps at SS.
- The top's thread counts are pinned per stage to those that made the
  present databases (10 up to detailed route, 12 for the ECO rounds and
  the final stage); whether another count changes a stage's result has
  not been tried.
- The tree stage can still raise a late gate's clock pin up to the tree
  builder's root net (design review F15). The ECO mends the long branch
  with repeaters; the tree stage itself is unchanged.
- The hold stage before routing still uses repair_timing -hold after its
  delay chains, which can put delay on a shared port input (design review
  F2); the ECO rounds no longer use it.
- The bench's check that the top's busy bit does not fall one core cycle
  late rests on a reading of specification section 5.3 (section 13.2): a
  synchronizer stage that resolves late, which a simulation with delays
  could show, would fail it.
- The slice's routed clock spread (54.8 ps at SS) misses its 40 ps target:
  the balance stages are sized on the tree stage's estimates.
- The flow's estimate stages (tree, trunk, hold, global route) take the
  port budgets' reference from estimated wires, which may differ from
  the routed reference by a few ps.
- `flow/common/views.tcl` names the FF corner as 25 C in a comment; the
  kit's Liberty gives 0 C. The top's SDC sets its driving cells without the
  timing-view guard of the slice's, which the hand-off Liberty script works
  round by filtering a copy. The hand-off LEF obstructs M4 and above over
  the monitor keep-out, so the monitor's wiring has no path out (open item
  in the integration notes).
- `make signoff` from a clean checkout has not yet run to its end on the
  present flow, and the release run of both levels has not been made. A
  first try from a clean clone of commit 2195597 stopped in its target
  check, which ran the slice's ORFS synthesis under `make -n` (mended in
  commit 0d2680d); a clean clone of commit 0d2680d into an empty build
  folder was started at 02:21 UTC on 2026-12-28 and had not ended at this
  commit. Both levels from synthesis, both whole sign-off runs and the own
  checks take longer than one eight-hour session, so its build folder is
  carried over; each stage is stamped by the content of its inputs.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs `signoff` (lock, design, bench and mutants at the top; lock, design and
bench at the slice), the slice flow through global placement, the top's
synthesis, `signoff run --early` at both levels, the floorplan check, the
four-state run, the ingress queue's equivalence proof and the planted faults
of the project's own checks.

Other targets are listed in the following table.

| Target | Does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make model` | the Murphi protocol models (needs the `rumur` package, outside CI) |
| `make slice-gds`, `make slice-views` | the slice flow to GDS, and its LEF and Liberty views |
| `make top-place`, `make top-gds` | the top flow to placement, and on to GDS |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make scan-shift`, `make scan-shift-bad` | shift simulation through every chain of both levels, and its planted faults |
| `make fourstate` | Icarus run in which no control output may be unknown after reset |
| `make queue-equiv`, `make queue-equiv-bad` | Yosys proof that the ingress queue equals its reference (the queue before F9), and its planted fault |
| `make flat-timing` | flat timing across the levels in OpenSTA, both modes and corners |
| `make slvt-share` | SLVT share of instances per level and for the whole design |
| `make ir-own` | static drop at 1.25 times the workload's power, per rail and level |
| `make ir-map` | small drop picture and excerpt per rail from a level's sign-off IR run (`runs/top-14-slice-ir-vdd.png`, `runs/top-16-ir-vss.png`) |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every own check (hours) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, bump map and grid description in `build/handoff/` |

The project needs these installed tools: the `signoff` command (the sign-off of
the project), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys
with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.
`build/` is not part of the repository and is rebuilt by `make`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `tests/` | Self-checking testbench, SRAM model, vector case, four-state and scan shift checks, planted faults |
| `model/` | Python reference model and Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Synthesis settings and the project's floorplan, grid, scan, placement, clock tree, routing, ECO and stream-out stages, bump map, own checks |
| `signoff/` | Sign-off configurations, locked limits, open items and recorded figures |
| `doc/` | Specification, interface, integration notes, design review, model checking |
| `runs/` | Table of runs and a record of each run that decided something |
