# Distinct-key deduplicator (Llangollen-DDU)

The deduplicator drops repeated 56-bit keys from a column stream. Beats of four
keys arrive on a 256-bit AXI4-Stream input. Each key is hashed, merged with its
copies in the beat and sent through a 4-to-8 crossbar to the slice that owns its
hash range. Each of the eight slices answers repeats of hot keys from a 32-entry
fully associative front table and keeps every other key in four 256 x 128 bank
SRAMs. Keys never seen before leave on the 256-bit output, flagged new or, when
their bucket is full, overflow. The block is built in ASAP7 for 900 MHz at SS,
0.63 V, 100 C, as a top level (`ddu_top`, 679.68 x 339.84 um) holding eight
copies of one hardened slice (`ddu_slice`, 138.24 um square), 32 SRAMs in all.

![Routed top: eight slices, the monitor keep-out and the spine](runs/top-15-route.png)

The picture is the top's detailed route of run top-15 (0 markers, before
its ECO): slices in blue, the monitor keep-out in red, top cells in the
spine and the upper part of the south row's wide gap, pins in green.

**State: not signed off.** The slice is routed to GDS and its whole
sign-off run passes all 27 checks (SIGNOFF PASS, figures in
`runs/signoff.csv`; run again on the rebuilt slice of run top-15 with the
same figures). The top no longer fits the plan's floorplan: its own logic
is 87,643 cells against the planned 16,000, so the spine was raised to 4.5
P7 and the die grew to 679.68 x 339.84 um (specification, section 9.6;
review rows P1 to P1.8). Run top-15 took the top again from synthesis,
with the pins kept off the grid's straps, through its clock tree, trunk,
hold and global route stages (overflow 0 once the route after repair held
back less on M4 to M7) to a detailed route with no marker. The routed,
extracted top misses functional setup by 59.1 ps and fast-corner hold by
27.7 ps on 77 endpoints. Its ECO repairs both in its own session, but
its route stopped at pins without access point (DRT-1231) in two runs;
the third, which also reroutes the nets beside changed cells and retries
after such a stop, got through its first iteration (28,034 markers) and
was stopped there to land the work.
The top has no GDS and no whole sign-off run, so its decks, power, IR,
flat timing and the levels check are open.

**RTL freeze.** The RTL is frozen at its state of commit 5a80cfa, unchanged
since. A later RTL change needs a reason from a report, a review or a failing
test. Coverage is in CI from this freeze on.

## Targets and results

The table gives each target of the specification against the latest
measurement. Bench figures come from commit 5a80cfa (16-entry ingress
queues; the RTL is unchanged since). Layout figures name their run in
`runs/`, whose records give the state they were made from. The slice's
sign-off figures come from its whole run recorded in `runs/signoff.csv`
(commit 33d4b03), which runs top-14 and top-15 repeated on the rebuilt
slice with the same figures. The top's figures come from run top-15: the
flow of commit 2935b56 to hold, the global route of commit 69a47b8 and the
route stage of the same commit. The ECO runs of commits fce5853 and
402ef3f were ended after DRT-1231 stops and, in the third, after its
first routing iteration. The table was last brought up to date at the
commit that put the ECO stage back to that third run's script; a full CI run of commit 2935b56 in a clean worktree with an
empty HOME passed in 9 min 20 s, and later commits change only flow
scripts outside CI and documents.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Uniform throughput | 4.0 keys/cycle | 4.000 (16-, 64- and one-beat batches, seeds 1 to 4) | bench `workload`, commit 5a80cfa | met |
| Hot-key throughput | at least 3.0 keys/cycle | 4.000 | bench `hot`, commit 5a80cfa | met |
| Miss latency | at most 14 cycles | 13 | bench `latency`, commit 5a80cfa | met |
| Slice setup at SS | slack >= 0, routed | +33.3 ps (sign-off: +34.6 ps) | run 012 | met |
| Slice hold at FF | slack >= 0, routed | +5.0 ps | run 012 | met |
| Top setup at SS, placed | WNS no worse than -56 ps | -2.7 ps (route estimate -5.2 ps) | run top-8 | met |
| Top global route | no overflow | 0 (twice: after repair the route runs again in full, holding back 5% on M4 to M7); functional setup -75.7 ps, hold -10.8 ps on 5 endpoints | run top-15 | met (overflow); timing open |
| Top after clock tree | slack >= 0 | setup -21.3 ps (func, SS), hold -84.1 ps on 2,393 endpoints (FF); after the hold stage +9.6 ps hold | runs top-10, top-12, top-15 | open |
| Top detailed route | no marker | 0 markers (39 min at 13 threads); the ECO's route stopped at DRT-1231 | run top-15 | met before the ECO |
| Top routed timing | slack >= 0 | functional setup -59.1 ps (SS), hold -27.7 ps on 77 endpoints (FF), extracted, before ECO | run top-15 | open |
| Timing closed, both modes, both corners | slack >= 0 after routing | slice: met in its whole sign-off run; top: routed, not through its ECO | slice runs 012 and top-15 | open |
| SLVT share | at most 25% | slice 8.63%, top 5.17% placed (run top-8) and 4.59% routed (run top-15 stage report), whole design 7.50% (placed) | `make slvt-share`, runs 012 and top-8; top-15 report | met before the final database |
| Slice utilization | 54% routed | 48.68% routed | run 012 | open |
| Plain channels | at most 12 um | 11.52 um | floorplan check, run top-8 | met |
| Slice size | about 24,000 cells, ceiling 48,000 | 19,336 cells (synthesis) | slice run 012 | met |
| Top size | about 16,000 cells, ceiling 32,000 | 87,643 cells (synthesis, 16-entry ingress queues); 119,677 after tree, hold and repair | synthesis of runs top-8, top-14 and top-15 | open |
| Static IR drop, slice | 0.5% at the workload's power | 0.22% VDD, 0.23% VSS (estimate: typical-only SRAM view) | slice run 012 | met |
| Static IR drop, slice, 1.25 x power | 0.625% (3% shared) | 0.300% VDD, 0.316% VSS (estimate) | `make ir-own`, slice run 012 | met |
| Static IR drop, top | 1.9% at the workload's power; 3% at 1.25 times | 1.686% VDD, 1.743% VSS at 1.25 times on the placed top (development run, not a verdict) | `make ir-own` on the placed top, before the clock tree of run top-10 | open |
| Slice power | | 19.1 mW at TT, 12.7 mW of it in the SRAMs (estimate) | slice run 012 | recorded |
| Mutants (top) | 85% of all, 70% in control | 29 of 30 caught, 20 of 20 in control | `signoff --only mutants`, commit 80e3637 | met |
| Mutants (slice) | 85% of all, 70% in control | 28 of 30 caught (93.3%), 17 of 20 in control (85%) | `signoff --only mutants`, commit 5f268b3 | met |
| Coverage | 90% of lines and branches | 100% lines and branches at both levels | `signoff --only coverage`, commit 80e3637 | met |
| Memory BIST | passes in simulation on the final netlist | passes on RTL and on the slice's final netlist | bench `bist`; slice run 012 (gatesim) | open on the top's netlist |
| Scan chains | every chain shifts | 3 slice chains and 27 top chains pass | `make scan-shift`, runs 012 and top-8 | met |
| Flat timing across levels | slack >= 0 | not judged: no final top database | `make flat-timing` | open |

Open items with their figures are listed in `signoff/pending`.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs `signoff` (lock, design, bench and mutants at the top; lock, design and
bench at the slice), the slice flow through global placement, the top's
synthesis, `signoff run --early` at both levels, the floorplan check, the
four-state run and the planted faults of the project's own checks.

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
| `make flat-timing` | flat timing across the levels in OpenSTA, both modes and corners |
| `make slvt-share` | SLVT share of instances per level and for the whole design |
| `make ir-own` | static drop at 1.25 times the workload's power, per rail and level |
| `make ir-map` | small drop picture and excerpt per rail from a level's whole sign-off run (`runs/top-14-slice-ir-vdd.png`) |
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
