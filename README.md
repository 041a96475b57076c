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

![Routed top of run top-17: eight slices, the monitor keep-out and the top logic in the spine](runs/top-17-final.png)

The picture is the top's final database of run top-17 (slices in blue, the
monitor keep-out in red, top cells in orange, hold cells in teal, pins in
green). The routed slice of run 014 is in `runs/014-slice-final.png`, and
run top-19's routed top on the F9 queue, before its ECO, in
`runs/top-19-route.png`.

**State: not signed off.** The slice is signed off: its whole sign-off run
gives **SIGNOFF PASS** (27 checks, setup +63.8 ps, hold +3.5 ps, routed
utilization 54.4%), first at commit c593d42 (run 015) and again at commit
6bfed29 after a rebuild from an empty build folder (run 016, the same
figures). The top's last whole sign-off run, at commit b171075 on the
RTL before the ingress queue change below (run top-17), gives **SIGNOFF
FAIL** with 25 checks passed and two items open:

- Functional setup at SS missed by 27.8 ps on 93 of 40,982 endpoints. Of
  these, 80 start at the `in_ready` of slices 3 and 7 (424 to 449 ps
  clock-to-output) and cross about 140 ps of wire and 610 ps of the ingress
  queue's tail-merge logic, because the merge depends on whether the slice
  reads the tail entry in the same cycle (design review F9). The other 13
  start at the crossbar's key registers and pass the tail key compare.
- Clock slew at TT reached 63.5 ps (limit 60 ps) on 11 register clock pins
  behind one gated branch of output queue 0.

The ingress queue now works out its next state for a read and for no read,
and the late read selects one at the registers (commit 4a4339e). `make
queue-equiv` proves it equal to the earlier queue, and the bench passes on
it. Run top-18 placed the top on it at +8.8 ps, but its timing repair on
the built tree ran at about 30 s an iteration and did not finish (design
review F14). The cause was the timer's clock reconvergence pessimism
removal (CRPR), and the tree had put its balance stages below the clock
gates, which made the gate enables the worst paths. Run top-19 (commits
7c103f9 to e0ff0b2) puts the delay common to a gate's registers above the
gate and repairs setup with CRPR off. Its tree stage ended at +29.4 ps
(CRPR on) in 2,857 s, and the top routed with no overflow and no
violations. Routed and extracted, before the ECO, functional setup at SS
read -54.2 ps and hold -39.9 ps. The ECO's repair first stopped at its
first move with GRT-0703. Without buffer removal (commit 748bfbf) it
reached +31.5 ps on its own estimates, with 37 delay cells and 2 hold
buffers, and two clock drivers went one size up (81.7 and 85.0 ps at SS
before). Routed with 0 markers, the final top reads -31.1 ps functional
setup at SS (TNS -2.90 ns) and -25.8 ps hold on 139 endpoints in the
flow's final report, worse than run top-17, and the worst path is again a
queue key gate's enable behind the tail key compare. Sign-off's timing
checks alone (`--only timing`) read the same setup and hold and fail
electrical on the root-net branch of design review F15 (516.1 ps at SS).
No whole sign-off was run on it, so the top's figures below are still
those of run top-17.
Run top-19's final top is in `runs/top-19-final.png`.

**RTL.** The RTL changed after its freeze at commit 5a80cfa for finding F5
(commit c330d69, the busy register) and for finding F9 (commit 4a4339e, the
ingress queue's late read, behaviour unchanged and proven equal). The
bench, coverage and mutants at the top were run again on the F9 RTL with
`signoff run --only` (see the targets table). From commit 2e7a2cd the
queue writes each outcome as a concatenation, because Icarus rejected the
named assignment pattern; `make queue-equiv` proves that text equal to the
reference too, and CI's bench and mutants pass on it. Three mutants of
the new queue survived the testbench at first. Commit a9518ae adds three
testbench cases that fail on each of them, and `signoff run --only
lock,design,bench,coverage,mutants` at the top on commit e0ff0b2 catches 30
of 30 mutants, 20 of 20 in control (one more proved equivalent), with the
bench at 12 of 12 and coverage at 3 of 3.

## Targets and results

The table gives each target of the specification against the latest
measurement. The top's figures come from its whole sign-off run at commit
b171075 (run top-17, recorded in `runs/signoff.csv`) and the project's own
checks on the views of that run, on the RTL before the F9 queue change. The
slice's come from its whole runs at commit c593d42 (run 015) and commit
6bfed29 (run 016), which gave the same figures. Bench, coverage and mutants
of the top on the present RTL and testbench come from `signoff run --only
lock,design,bench,coverage,mutants` on commit e0ff0b2, made beside run
top-19. A CI run of commit 748bfbf in a clean worktree with an
empty HOME passed in 1,075 s; later commits change only documents and
records.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Uniform throughput | 4.0 keys/cycle | 4.000 (16-, 64- and one-beat batches) | bench `workload`, top whole run, commit b171075, and the same on the F9 RTL (`signoff run --only`, RTL of commit 4a4339e) | met |
| Hot-key throughput | at least 3.0 keys/cycle | 4.000 | bench `hot`, top whole run, commit b171075, and the same on the F9 RTL (`signoff run --only`, RTL of commit 4a4339e) | met |
| Miss latency | at most 14 cycles | 13 | bench `latency`, top whole run, commit b171075, and the same on the F9 RTL (`signoff run --only`, RTL of commit 4a4339e) | met |
| Slice setup at SS | slack >= 0, routed | +37.4 ps (sign-off: +63.8 ps) | run 014 flow at commit 0c27c3c; sign-off run 015, commit c593d42 | met |
| Slice hold at FF | slack >= 0, routed | +3.5 ps (sign-off: +3.5 ps) | run 014 flow; sign-off run 015, commit c593d42 | met |
| Slice utilization | 54% routed, within a point | 54.4% | floorplan check on run 014, commit 0c27c3c | met |
| Slice clock skew | 40 ps at SS (own target) | 38.2 ps at the tree stage, 54.8 ps routed | run 014, commit 0c27c3c | open |
| Plain channels | at most 12 um | 7.56 um | floorplan check of run top-17's final top, commit b171075 | met |
| Die area | at most 220,000 um2 | 210,886 um2 | sign-off goals, top whole run, commit b171075 | met |
| Top setup at SS | slack >= 0 | -27.8 ps (93 endpoints, TNS -1.122 ns) before F9; the flow's final report -27.8 ps. On the F9 RTL (run top-19): +29.4 ps after the tree stage, -54.2 ps routed before the ECO, -31.1 ps (TNS -2.90 ns) in the final report | top whole run, commit b171075; run top-19 flow, commit 748bfbf | open |
| Top hold | slack >= 0 | +4.8 ps over both modes and all corners; on the F9 RTL (run top-19) -25.8 ps on 139 endpoints in the flow's final report | top whole run, commit b171075; run top-19 flow, commit 748bfbf | met (top-17), open on the F9 RTL |
| Top slew and capacitance | within Liberty's limits | pass in every mode and corner (13 of 14 items, the 14th the stale open-item row) | top whole run, commit b171075 | met |
| Top clocks | port registers within 5% of the period of the mean; clock slew | port registers pass; clock slew 63.5 ps at TT on 11 pins (limit 60 ps). Run top-19: port registers within 30.3 ps of the mean at the tree stage, two clock pins over 60 ps at TT on estimates (ECO step from commit e0ff0b2) | top whole run, commit b171075; run top-19 tree stage | open (slew) |
| Top clock tree | 40 ps skew at SS over the top's registers and the slices' leaves (own target) | run top-19 (commit 7c103f9): 82.1 ps at the tree stage, top registers 758.7 to 826.8 ps; run top-17: 64.2 ps after balancing at the tree stage, then 171 gate enable stages put 6% of the registers 50 to 150 ps later | run top-19 and run top-17 tree stage estimates | open |
| Flat timing across levels | slack >= 0 | func/SS setup -26.5 ps (TNS -1.02 ns); hold +2.3 ps at FF; shift met (run top-17, before F9). Not run on run top-19's final top | `make flat-timing` on the views of the top whole run, commit b171075 | open |
| SLVT share | at most 25% | top 5.33%, slice 8.75%, whole design 7.42% (run top-17); run top-19's final top 7.94% in the flow's final report | `make slvt-share`, commit b171075; run top-19 final report, commit 748bfbf | met |
| Slice size | about 24,000 cells, ceiling 48,000 | 19,336 cells (sign-off's count) | run 015, commit c593d42 | met |
| Top size | corrected plan 88,000 cells, ceiling 176,000 | 86,824 cells (sign-off's count) on the RTL before F9; on the F9 RTL 112,155 cells at synthesis and 137,028 in run top-19's final top (flow count, with taps and buffers) | top whole run, commit b171075; run top-18 synthesis, RTL of commit 4a4339e; run top-19 final report, commit 748bfbf | met (sign-off count of top-17); not counted by sign-off on the F9 RTL |
| Static IR drop, slice | 0.5% at the workload's power | passes sign-off's ir (2 of 2), 22 VDD and 23 VSS M6 pins (estimate: typical-only SRAM view) | run 015, commit c593d42 | met |
| Static IR drop, top | 3% per rail at 1.25 times the power, slice included | not measured on this floorplan: sign-off's ir failed on the earlier die's supply points | top whole run, commit b171075 | open |
| Power | recorded | top 193.67 mW at TT with the slices, slice 19.43 mW (estimates: typical-only SRAM view) | top whole run, commit b171075; run 015 | recorded |
| Mutants (top) | 85% of all, 70% in control | 30 of 30, 20 of 20 in control (one more proved equivalent) with the testbench cases of commit a9518ae; on the F9 RTL before them 28 of 30, 19 of 20 | `signoff run --only lock,design,bench,coverage,mutants` on commit e0ff0b2; the same on the RTL of commit 4a4339e | met |
| Mutants (slice) | 85% of all, 70% in control | 30 of 30, 20 of 20 in control (run 015 at commit c593d42, before the testbench of commit 5811604: 28 of 30) | slice whole run 016, commit 6bfed29 | met |
| Coverage | 90% of lines and branches | pass at both levels, and at the top on the F9 RTL (3 of 3 items) | top whole run, commit b171075; run 015; `signoff run --only` on the RTL of commit 4a4339e | met |
| Memory BIST | passes in simulation on the final netlist | passes on the top's and the slice's final netlists (gatesim) | top whole run, commit b171075; run 015 | met |
| Scan shift | every chain | 27 of 27 chains | `make scan-shift`, commit b171075 | met |
| Floorplan check | pin sides, channels, keep-out, bumps, chains | every item passes on run top-19's final top and the routed slice (the `m_axis_tuser` pins now on the east edge); run top-17's final top failed on them | `flow/check_floorplan.py` (the `make check-floorplan` command on the final databases), run top-19, commit 748bfbf | met |

Open items with their figures are listed in `signoff/pending`.

Weaknesses found by reasoning or by the runs, not yet mended:

- Setup repair after the tree, at global route and in the ECO runs with
  clock reconvergence pessimism removal (CRPR) off, because with it each
  repair step took about 30 s on the top's tree (design review F14). The
  repair then works to a target that is pessimistic by up to 36 ps at SS
  where launch and capture share clock path, so it changes more cells than
  the timing needs (5,074 endpoints entered the ECO's repair in run top-19).
- The bench's eight runs take 59 s in all in sign-off (advice 40 s), since
  the three queue cases of commit a9518ae lengthen the batches and
  promotion runs.
- The F9 queue costs about 2,100 um2 over the eight queues, and the top's
  logic is 112,155 cells at synthesis against 86,832 before it.
- A second ECO round on run top-17 stops in repair_timing's first move
  with GRT-0703 (no route segment at a pin position), and so did run
  top-19's first round. The message names no net. Buffer removal, the
  first move tried, is suspected and left out from commit 748bfbf, which
  is not yet shown to cure it. The flow takes one round.
- The tree stage can raise a late gate's clock pin up to the tree
  builder's root net, and run top-19's routed tree has a 270 um branch of
  that net reading 522 ps of slew at SS at a balance stage (design review
  F15), which sign-off's electrical check would fail.
- The ECO's own timing of the nets that it changes rests on placement
  estimates, 10.6 ps better than their routed result in run top-17.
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
- `make signoff` from a clean checkout has not been run on the present
  flow, and the release run of both levels has not been made.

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
