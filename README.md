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

![Routed top of run top-26: eight slices, the monitor keep-out and the top logic in the spine](runs/top-26-route.png)

The picture is the top of run top-26 after its detailed route, on the
present RTL (slices in blue, the monitor keep-out in red, top cells in
orange, delay cells in teal, pins in green). The routed slice of run 018
is in `runs/018-slice-final.png`, and the last signed-off top, run top-22
on the RTL before commit 83aa0b7, in `runs/top-22-final.png`.

**State: the slice is signed off on the present RTL; the top is not.**
The slice of run 018 gives **SIGNOFF PASS** in its whole sign-off run at
commit 6b62f82 (27 checks, setup +96.8 ps, hold +3.5 ps). The top on the
present RTL has not been routed to its end, timing-closed or signed off:
run top-29 (record `runs/top-29-rebuild.rst`) lays it out from synthesis
and has ended its hold stage, whose report reads -24.7 ps functional
setup at SS and +9.4 ps hold at FF, equal to run top-26's; its global
route was started and stopped unfinished, about 17 minutes in, because it
could not end within the session. The layout rows of the table below stay open until a top
on the present RTL is finished and signed off. The last top that was
finished and signed off is run top-22 (commit 2195597, **SIGNOFF PASS**,
setup +21.3 ps). Its RTL, the one before commit 83aa0b7, has three
defects that the present RTL mends (design review F19 to F22): a hot key
that is an overflow key got 1.4 keys per cycle with one-beat batches,
uniform new keys at full rate stalled the input in long runs, and a BIST
start taken while BIST ran was carried out again. The integration notes
give run top-22's figures.

**RTL.** The present RTL is that of commit 54c10bf. It differs from its
freeze at commit 5a80cfa by the mends of design review F5, F9 and F19 to
F22, each with the behaviour that the specification states in sections
3.3, 3.5, 3.8, 3.9 and 4. `make queue-equiv` proves the ingress queue
equal to its reference, the queue before F9.

## Targets and results

The table gives each target of the specification against the latest
measurement on the present RTL (commit 54c10bf), with the run and commit
that made it. The throughput rows come from sign-off's bench check at
testbench commit b70a0e3 and from the testbench's own builds at commit
3cd9664 for the seed ranges.
The slice's rows come from run 018 (laid out on the RTL of commit 83aa0b7,
whose slice RTL is the present one) and its whole sign-off run at commit
6b62f82. The top's layout rows are open
until a top on the present RTL has been finished and signed off. Until
then they give
the latest figures on the present RTL, from runs top-24 to top-26, and the
figure of run top-22, on the RTL before commit 83aa0b7, only for
comparison.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Uniform throughput | 4.0 keys/cycle sustained | 4.0000 with no input stall in every run: 100,000 full-rate cycles after a clear for batches of 1, 16, 32, 64 and 128 beats on three key streams; no empty TLAST beat | bench `sustained` (seeds 1 to 3), testbench commit 3cd9664 on the RTL of commit 54c10bf; seed 1 again 4.0 in sign-off's bench check at commit b70a0e3 | met |
| Hot-key throughput | at least 3.0 keys/cycle | 3.210 in the run without a seed at commit b70a0e3 (sign-off's bench check, lowest case a key promoted in a pair and evicted, next an overflow hot key with one-beat batches at 3.256); the same run drew other keys at commit 3cd9664 and gave 3.163, and seeds 1 to 4 gave 3.17 to 3.21 there: lowest cases an overflow hot key and keys promoted again after eviction, both with one-beat batches; holds for T from 2 to 127, at T = 0 a key held in its bank gives 2.54 to 2.67 | bench `hot`, sign-off's bench check at testbench commit b70a0e3 and the testbench at commit 3cd9664, both on the RTL of commit 54c10bf | met |
| Miss latency | at most 14 cycles | 13 | bench `latency`, sign-off's bench check at testbench commit b70a0e3 on the RTL of commit 54c10bf | met |
| Slice setup at SS | slack >= 0, routed | +34.8 ps (sign-off: +96.8 ps) | run 018 flow (commit 83aa0b7) and whole sign-off run (commit 6b62f82) | met |
| Slice hold at FF | slack >= 0, routed | +3.5 ps (sign-off: +3.5 ps) | run 018 flow (commit 83aa0b7) and whole sign-off run (commit 6b62f82) | met |
| Slice utilization | 54% routed, within a point | 54.54% routed (sign-off's figure); 52.5% placed, inside the floorplan check's band | run 018 whole sign-off run, commit 6b62f82; `make check-floorplan`, commit 6b62f82 | met |
| Slice clock skew | 40 ps at SS (own target) | 93.5 ps routed: core_clk register latency 207.8 to 301.3 ps at SS | run 018's final report (`report_clock_latency`, one corner), commit 83aa0b7 | missed |
| Plain channels | at most 12 um | 7.56 um; every plain gap at most 12 um in the floorplan check on the placed databases of runs 018 and top-24 | `make check-floorplan`, commit 6b62f82 | met |
| Die area | at most 220,000 um2 | 210,886 um2 (649.44 x 324.72 um) | placement report of run top-24 (flow of commit 54c10bf); the same die in run top-25 (commit 544be74) | met |
| Top setup at SS | slack >= 0 | run top-26's route report -146.9 ps (the merger's select paths into the output data registers); its first ECO round -17.8 ps in its own view before its route; run top-22: +21.3 ps | run top-26 (flow of commit da59979), run top-22 whole sign-off (commit 2195597, RTL before 83aa0b7) | open |
| Top hold | slack >= 0 | run top-26's route report -25.5 ps at FF on 124 endpoints; its first ECO round +5.0 ps in its own view before its route; run top-22: +5.0 ps at SS, +5.2 ps at FF | run top-26 (commit da59979), run top-22 (commit 2195597) | open |
| Top slew and capacitance | within Liberty's limits | not measured by sign-off on the present RTL (run top-26's ECO rounds still to run); run top-22: electrical 13 of 13 | run top-22 whole sign-off, commit 2195597 | open |
| Top routing rules | no marker, no open or short | not measured on the present RTL by sign-off; run top-24's detailed route 0 violations (commit 54c10bf, not kept); run top-22: routing 6 of 6 | run top-24 route log; run top-22 whole sign-off, commit 2195597 | open |
| Top clocks | port registers within 5% of the period of the mean; clock slew at TT at most 60 ps | not measured by sign-off on the present RTL; run top-26's route report: largest clock-pin slew 56.5 ps at SS; run top-22: clocks 16 of 16 | run top-26 (commit da59979); run top-22 whole sign-off, commit 2195597 | open |
| Top clock tree | 40 ps skew at SS (own target) | run top-25: 69.2 ps over the top's registers and the slices' leaves at the tree stage; run top-26 routed (same tree): top registers 890.8 to 1,059.4 ps at SS | run top-25 tree log (commit 544be74); run top-26 route report (commit da59979) | missed |
| Flat timing across levels | slack >= 0 | not run on the present RTL (needs the final top); run top-22: func/SS setup +22.2 ps | `make flat-timing`, run top-22 at commit 2195597 | open |
| SLVT share | at most 25% | slice 5.14% (run 018 final report), top 7.30% in run top-26's route report; the whole design not yet measured | run 018 (commit 83aa0b7); run top-26 route report (flow of commit da59979) | open |
| Slice size | about 24,000 cells, ceiling 48,000 | 19,306 cells (sign-off's count) | run 018 whole sign-off run, commit 6b62f82 | met |
| Top size | corrected plan 88,000 cells, ceiling 176,000 | 141,040 cells at synthesis, 142,375 placed (flow count, with taps and buffers) | run top-24 synthesis and placement, commit 54c10bf | met |
| Static IR drop, slice | 0.5% at the workload's power | sign-off's ir: VDD 0.261%, VSS 0.277% (estimates: typical-only SRAM view) | run 018 whole sign-off run, commit 6b62f82 | met |
| Static IR drop, top | 3% per rail at 1.25 times the power, slice included | not run on the present RTL (needs the final top); run top-22: VDD 1.971%, VSS 1.571% in the top, 2.313% and 1.929% with the slice (estimates) | `make ir-own`, run top-22 at commit 2195597 | open |
| Power | recorded | slice 19.47 mW at TT (estimate: typical-only SRAM view); top not yet measured on the present RTL (run top-22: 202.7 mW, estimate) | run 018 whole sign-off run, commit 6b62f82; run top-22 whole sign-off, commit 2195597 | open |
| Mutants (slice) | 85% of all, 70% in control | 30 of 30, 20 of 20 in control | run 018 whole sign-off run, commit 6b62f82 | met |
| Mutants (top) | 85% of all, 70% in control | 30 of 30, 20 of 20 in control (one more proved equivalent) | `signoff run --only lock,design,bench,coverage,mutants` at testbench commit b70a0e3 (RTL of commit 54c10bf), mutants 1,450 s at -j 8 | met |
| Coverage | 90% of lines and branches | top 100% of 768 lines and 347 branches; slice passes (3 of 3) | the same run at commit b70a0e3; run 018 whole sign-off run, commit 6b62f82 | met |
| Memory BIST | passes in simulation on the final netlist | passes on the slice's final netlist (gatesim 16 of 16); every run, BIST and the three sustained runs included, passes on the top's synthesized netlist from four starts; the top's final netlist is not yet built | run 018 whole sign-off run, commit 6b62f82; `signoff run --only gatesim` at commit eaaf562 (1,793 s at -j 2, final netlist missing) | open |
| Scan shift | every chain | not yet run on the present layout (needs the final netlists); run top-22: 27 of 27 and 3 of 3 | `make scan-shift`, run top-22 at commit 2195597 | open |
| Floorplan check | pin sides, channels, keep-out, bumps, chains | every item passes on the placed databases of runs 018 and top-24 | `make check-floorplan`, commit 6b62f82 | met |

`signoff/pending`, the list of open sign-off items, holds two rows of the
top: `gatesim` (the final-netlist item, no final top yet) and `slack`
(run top-26's route report, -146.9 ps setup and -25.5 ps hold).
The other checks of the top's layout have not been run on the present RTL
and are open in the table above.

Weaknesses found by reasoning or by the runs, not yet mended:

- Setup repair after the tree, at global route and in the ECO runs with
  clock reconvergence pessimism removal (CRPR) off, because with it each
  repair step took about 30 s on the top's tree (design review F14). The
  repair then works to a target that is pessimistic by up to 36 ps at SS
  where launch and capture share clock path, so it changes more cells than
  the timing needs (5,074 endpoints entered the ECO's repair in run top-19).
- The three `sustained` runs measure 100,000 full-rate cycles for each of
  five batch lengths, about 500 s each in the testbench's own -O0 build;
  sign-off's bench check took 311 s at -j 8 and its runs 365 s in all
  (commit b70a0e3), far over its advice of 40 s, and gate simulation and
  mutants repeat them (the mutant check took 1,450 s at -j 8). The figure
  `bench_uniform_keys_per_cycle` is read from the first of them (seed 1),
  and each of the three fails on its own below 4.0 or on any stall. Each
  run is 100,000 cycles long, the length that specification 3.9 gives for
  the sustained figure.
- The hot-key figure's margin is about 5% (3.16 to 3.21 over the run
  without a seed and seeds 1 to 4, lowest cases an overflow hot key and
  keys promoted again after eviction, both with one-beat batches). With
  promotion off (T = 0) a hot key held in its bank gives 2.54 to 2.67 keys
  per cycle, below 3.0, because every lookup of it writes its count, and at
  T = 1 neither throughput figure holds (specification 3.9). Thresholds
  other than 0, 1, 2, 8 and 127 were not run.
- After a clear, uniform traffic loses a few output beats at batch ends
  while the output queues hold few results (9 to 19 beats with one to
  three keys in each 100,000-cycle run, nearly all in the first 4,000
  cycles). Each lost beat leaves four results waiting in the queues, and no
  run stalled the input, including one run of 300,000 cycles for each of
  64- and 128-beat batches (seed 4, outside the testbench's runs). That the
  backlog stays within the queues for every key stream rests on the
  reasoning of specification 3.9, not on a proof.
- The bist run resets the core in the middle of the last March element,
  where the read-data flag is set on every cycle. No run resets the core
  on the few cycles at the end of March C- in which the last read's flag
  travels to done (edges 2,561 to 2,564 of specification section 4),
  because the bench does not see the edge that samples the start to the
  cycle. A register on that path that kept its value through a reset
  would set done after the reset, and no run would show it.
- The BIST case's bound (busy falls 2,819 to 2,907 core cycles after the
  update) allows 14 cycles of drain for an empty slice, which the
  specification does not state; the case covers slice 7 only.
- The F9 queue costs about 2,100 um2 over the eight queues, and the
  32-entry output queues with the merger's five-entry window about 4,100
  um2 more at synthesis: the top's logic is 141,040 cells at synthesis
  (run top-24).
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
  present databases: run top-25's tree and trunk stages ran at 10 threads
  (the make default `TOP_THREADS`), and run top-26's hold, global route
  and detailed route stages at 12 (`make top-gds TOP_THREADS=12`), as do
  the ECO rounds and the final stage (`TOP_ECO_THREADS`). A rebuild with
  the defaults runs the hold to route stages at 10; whether another count
  changes a stage's result has not been tried.
- The tree stage can still raise a late gate's clock pin up to a net of
  the tree builder and put its delay stages at the gate (design review
  F15). Since commit 544be74 every clock pin over 80 ps at SS on placement
  estimates then gets repeaters from its driver; on run top-24's wires a
  far branch read about twice its placement estimate on the global
  route's estimate and routed, so a pin just under the bound may still
  read up to about 160 ps routed. The ECO repeats clock pins over the
  slew limit as a second step.
- The hold stage and the global route stage still use repair_timing
  -hold after their delay chains. Since commit a7d29e0 each input port's
  nets up to its first fanout are held out of it, but it can still put
  delay on a net shared by several endpoints one gate further on (design
  review F2): run top-26's global route has three delay cells behind the
  first gate after `m_axis_tready` (-132.2 ps in its report). Each ECO
  round turns such cells on failing setup paths into BUFx2 ahead of its
  repair (commit da59979), and the ECO rounds do not remove buffers.
- The bench's check that the top's busy bit does not fall one core cycle
  late rests on a reading of specification section 5.3 (section 13.2): a
  synchronizer stage that resolves late, which a simulation with delays
  could show, would fail it.
- The slice's routed clock spread (93.5 ps at SS in run 018's final
  report) misses its 40 ps target; the slice's balance stages are sized on
  the tree stage's estimates, and the paths behind the spread have not
  been read on run 018.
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
  present RTL and flow, and the release run of both levels has not been
  made. A clean clone of commit 0d2680d was started into an empty build
  folder on 2026-12-28 and did not finish before the RTL changed. Both
  levels from synthesis, both whole sign-off runs and the own checks take
  longer than one eight-hour session: the top took about 20,000 s from
  synthesis to its detailed route over runs top-24 to top-26, and its
  whole sign-off run 9,896 s and 13,610 s (runs top-21 and top-22). A
  build folder is carried over where the machine keeps it, and each stage
  is stamped by the content of its inputs; for runs top-27 and top-28 it
  was not kept, and for run top-29 it held only the slice to global
  placement and the top to its grid, so each started again from
  synthesis. Run top-29 took about five hours from synthesis to the end
  of its hold stage on this machine (tree 9,894 s, against 7,644 s in run
  top-25).
- The tree stage inserts its balance stages one `insert_buffer` call at
  a time, about a quarter of a second each on the top: the first balance
  of the gated branches took 1,023 s for 3,792 stages in run top-28, and a
  trial that read every branch's arrival ahead of the insertions took
  910 s for 3,703 stages and a wider spread (record
  `runs/top-28-rebuild.rst`), so the stage's time is not mended.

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
