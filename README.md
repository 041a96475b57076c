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

![Final top: eight slices, the monitor keep-out and the spine](runs/top-16-final.png)

The picture is the top's final database of run top-16 (after its second
ECO round, 0 router markers): slices in blue, the monitor keep-out in
red, top cells in orange, clock cells in teal, pins in green.

**State: not signed off.** The slice is routed to GDS and its whole
sign-off run passes all 27 checks (SIGNOFF PASS, figures in
`runs/signoff.csv`; run again on the rebuilt slice of run top-15 with the
same figures). The top no longer fits the plan's floorplan: its own logic
is 87,643 cells against the planned 16,000, so the spine was raised to 4.5
P7 and the die grew to 679.68 x 339.84 um (specification, section 9.6;
review rows P1 to P1.8). Run top-15 took the top from synthesis to a
detailed route with no marker; run top-16 took that routed top through
two ECO rounds (each a repair on the extracted wires and a full reroute
from the guides, 0 markers), the final stage and stream-out to GDS, and
through the top's first whole sign-off run (commit 94e12a9, about 1.5 h at
13 cores): **SIGNOFF FAIL**, 21 checks pass, among them drc, lvs, bench,
gatesim (with the memory BIST test on the final netlist), mutants,
equiv, rtl, crossings, structure, grid, placement, macros, corners,
parasitics, sdc, constrained and exceptions. The misses:

- slack: functional setup at SS -38.3 ps (128 of 40,980 endpoints, TNS
  -1.49 ns), from `m_axis_tready` to output data registers; hold +3.9 ps;
- electrical: 3 pins over the 320 ps slew limit, worst 1.715 ns on the
  tie net of the 32 zero output lane bits;
- clocks: 2 of 472 port registers' clock arrival 64.8 ps from the mean
  (limit 55.6 ps);
- size: 79,843 cells with buffers and ties aside, against 48,000;
- power and IR did not run: the configuration named the bank SRAM, which
  lies inside the slices, as a macro of the top (fixed by commit 80a5b2e;
  run alone on the same top after the fix, both pass: 190.9 mW at TT
  and a drop of 1.440% VDD and 1.515% VSS against 1.9%, estimates on
  the typical-only SRAM view);
- routing, levels and record passed their items but failed on open-item
  rows that this run had made stale (removed since).

The project's own checks on the same final top: SLVT share, scan shift
(27 of 27 chains) and static IR at 1.25 times the workload (1.700% VDD,
1.743% VSS against 2.375%, estimate) pass; flat timing across the
levels misses functional setup at SS by 43.7 ps on the same
`m_axis_tready` paths. A third ECO round (one tie cell for each load of
a constant net that misses slew, commit e7ec6fe) is the flow's last ECO
stage now. It routed with 0 markers and went through the final stage and
stream-out; its report reads -18.3 ps functional setup, +4.4 ps hold and
no slew miss, and a timing-only sign-off run on it passes electrical
in every mode and corner and reads -40.0 ps setup at func/SS (148
endpoints; stopped in its clocks check). Every whole-run figure here is the second round's
(run top-16); the build folder now holds the third round's final top.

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
slice with the same figures. The top's routed figures come from run
top-15 (flow of commit 2935b56 to hold, global route and route of commit
69a47b8); its final figures come from run top-16: ECO round 1 by the
script of commit 847059f, round 2 by that of commit 74855c4, the final
stage and stream-out of the same commit, the whole sign-off run at
commit 94e12a9 (recorded in `runs/signoff.csv`) and the own checks at
commits cf73ddb and 5efd924. A full CI run of commit edbf2e6 in a clean
worktree with an empty HOME passed in 645 s; later commits change only
documents, records and open items.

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
| Top detailed route | no marker | 0 markers (39 min at 13 threads); both ECO rounds' full reroutes 0 markers | runs top-15, top-16 | met |
| Top final timing | slack >= 0 | sign-off: functional setup -38.3 ps at SS (128 of 40,980 endpoints, TNS -1.49 ns), hold +3.9 ps; stage report -27.8 ps setup, +3.9 ps hold | whole run of run top-16 | open |
| Top slew and clock arrival | within Liberty's limits; port registers within 5% of the period of the mean | 3 pins over 320 ps (1.715 ns on the tie net of the zero lane bits); 2 of 472 port registers 64.8 ps from the mean (limit 55.6 ps) | whole run of run top-16 | open |
| Timing closed, both modes, both corners | slack >= 0 after routing | slice: met in its whole sign-off run; top: shift mode and hold met, functional setup at SS open | slice run 012, whole run of run top-16 | open |
| SLVT share | at most 25% | slice 8.63%, top 4.72%, whole design 7.08% (final databases) | `make slvt-share`, run top-16 | met |
| Slice utilization | 54% routed | 48.68% routed | run 012 | open |
| Plain channels | at most 12 um | 11.52 um | floorplan check, run top-8 | met |
| Slice size | about 24,000 cells, ceiling 48,000 | 19,336 cells (synthesis) | slice run 012 | met |
| Top size | about 16,000 cells, ceiling 32,000 | 87,643 cells (synthesis, 16-entry ingress queues; 79,843 with buffers and ties aside, sign-off's count against 48,000); 120,019 in the final database | synthesis of runs top-8 to top-15; whole run of run top-16 | open |
| Static IR drop, slice | 0.5% at the workload's power | 0.22% VDD, 0.23% VSS (estimate: typical-only SRAM view) | slice run 012 | met |
| Static IR drop, slice, 1.25 x power | 0.625% (3% shared) | 0.300% VDD, 0.316% VSS (estimate) | `make ir-own`, slice run 012 | met |
| Static IR drop, top | 1.9% at the workload's power; 3% at 1.25 times with the slice | own check: 1.700% VDD, 1.743% VSS at 1.25 times against 2.375%; 2.000% and 2.059% with the slice's own drop (estimate); sign-off's ir (at the workload's power, bumps as sources): 1.440% VDD, 1.515% VSS against 1.9% (estimate) | `make ir-own` and `signoff run --only power,ir`, run top-16 | met |
| Top power | recorded | sign-off's power check passes (4 of 4), each slice at its own run's 19.19 mW: 190.9 mW at TT on the workload, 153.5 mW of it in the slices (estimate: typical-only SRAM view) | `signoff run --only power,ir`, run top-16 | recorded |
| Slice power | | 19.1 mW at TT, 12.7 mW of it in the SRAMs (estimate) | slice run 012 | recorded |
| Mutants (top) | 85% of all, 70% in control | 29 of 30 caught, 20 of 20 in control | `signoff --only mutants`, commit 80e3637 | met |
| Mutants (slice) | 85% of all, 70% in control | 28 of 30 caught (93.3%), 17 of 20 in control (85%) | `signoff --only mutants`, commit 5f268b3 | met |
| Coverage | 90% of lines and branches | 100% lines and branches at both levels | `signoff --only coverage`, commit 80e3637 | met |
| Memory BIST | passes in simulation on the final netlist | passes on RTL, on the slice's final netlist and on the top's final netlist (gatesim, four starts) | bench `bist`; slice run 012, whole run of run top-16 | met |
| Scan chains | every chain shifts | 3 slice chains and 27 top chains pass on the final netlists | `make scan-shift`, run top-16 | met |
| Flat timing across levels | slack >= 0 | functional setup at SS -43.7 ps (TNS -3.87 ns); hold +3.3 ps; shift met | `make flat-timing`, run top-16 | open |

Open items with their figures are listed in `signoff/pending`.

Weaknesses found by reasoning or by the runs, not yet mended:

- The busy status bit that the configuration ring reads is a
  combinational compare of the sweep timer, sampled by a two-flop
  synchronizer in the cfg_clk domain. A count step can glitch through the
  end value (255 to 256 through 260), and the ring segment's one-cycle
  hold of busy hides a single low sample; sign-off lists the crossing
  with scheme "other" and does not prove it. A register on busy in the
  core domain would remove the glitch; it is an RTL change, left for the
  next change that reruns the top from synthesis.
- The `m_axis_tready` paths: about 124 ps of hold buffers on the input,
  a buffer with 103 loads and capture registers clocked about 106 ps
  before the mean arrival. The ECO's own timing reads them about 10 ps
  better than sign-off and flat timing do; the cause is not found.
- Two of the top's port registers are clocked 64.8 ps from the mean
  arrival (limit 55.6 ps); not yet diagnosed.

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
