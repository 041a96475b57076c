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

![Routed slice at 130.68 um: four bank SRAMs on the south edge, logic towards the pins](runs/014-slice-final.png)

The picture is the slice's final database of run 014 (54.4% routed, 0
router markers). The last routed top, on the earlier floorplan, is in
`runs/top-16-final.png`.

**State: not signed off.** The slice side became 130.68 um (484 rows), so
that the routed slice meets the 54% utilization target (54.4%, run 014);
its x origins still step by whole M7 pitches and its M6 supply pattern is
symmetric about its middle (specification, section 9; review rows F4 and
P2.1 to P2.6). The die shrank to 649.44 x 324.72 um (210,886 um2). The
slice's whole sign-off run at commit c593d42 gives **SIGNOFF PASS** (27
checks; setup +63.8 ps, hold +3.5 ps, figures in `runs/signoff.csv`). Its
first run on the new slice had failed gatesim's bist run on the final
netlist: the scan shift also moves the cfg_clk chain, which cleared the
enable bit, so a ring reset, a core reset and a configuration write now
follow a shift (specification section 7, run 014).

The top is being rebuilt from synthesis on the new floorplan (run top-17)
with the fixes of the closure findings F1 to F7 (design review): the
busy status bit as a core_clk register (RTL change of commit c330d69),
every stage reading its wires before the SDC takes its port-budget
reference (the cause of the 21.8 ps by which the flow read the
`m_axis_tready` paths better than sign-off), a clock tree balanced to a
40 ps target with the stream port registers at the mean arrival, the
ready input's wide nets given buffer trees at the output register bank,
one tie cell for each constant load, and an incremental ECO route. Its
placement met timing (+0.8 ps setup, +0.9 ps hold), its tree put the 468
stream port registers within 21 ps of the registers' mean arrival, and its
global route converged with no overflow at -15.6 ps functional setup and
+3.2 ps hold (run top-15 on the earlier floorplan: -75.7 and -10.8 ps). It
routed with no marker (-92.6 ps functional setup on the extracted wires,
read as sign-off reads them), and its first ECO round, with the incremental
route (645 nets rerouted, no marker), left -30.2 ps functional setup (TNS
-0.93 ns) and +5.0 ps hold. Its second and third ECO rounds, final stage,
stream-out and whole sign-off run are still to come, so the top is not
signed off on the new floorplan. The last complete top,
run top-16 on the earlier floorplan and RTL, gave SIGNOFF FAIL: setup
-38.3 ps at func/SS on `m_axis_tready`, 3 slew pins, 2 port registers
64.8 ps from the mean arrival; its size row is closed by the corrected
ceiling of 176,000 cells.

**RTL.** The RTL changed after its freeze at commit 5a80cfa only for
finding F5 (commit c330d69, the busy register), with the bench (12 of 12),
coverage (100% of lines and branches) and mutants (29 of 30) run again.

## Targets and results

The table gives each target of the specification against the latest
measurement. Bench figures come from sign-off's bench check in the slice's
whole run at commit c593d42 (the testbench of that commit). Layout figures name
their run in `runs/`, whose records give the state they were made from.
The slice's sign-off figures come from its whole run at commit c593d42
(SIGNOFF PASS), recorded in `runs/signoff.csv`. The top's figures come
from run top-16 (earlier floorplan, whole sign-off run at commit 94e12a9)
until run top-17 reaches them (its stage figures come from the flow's
reports at commit 6ef59b5, which read the extracted wires as sign-off
does). A CI run of commit e6a247d in a clean worktree with an empty HOME
passed in 8 min 41 s; later commits change only records, the README and
open-item text.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Uniform throughput | 4.0 keys/cycle | 4.000 (16-, 64- and one-beat batches, seeds 1 to 4) | bench `workload`, slice whole run (run 015), commit c593d42 | met |
| Hot-key throughput | at least 3.0 keys/cycle | 4.000 | bench `hot`, run 015, commit c593d42 | met |
| Miss latency | at most 14 cycles | 13 | bench `latency`, run 015, commit c593d42 | met |
| Slice setup at SS | slack >= 0, routed | +37.4 ps (sign-off: +63.8 ps) | run 014 flow at commit 0c27c3c; sign-off run 015, commit c593d42 | met |
| Slice hold at FF | slack >= 0, routed | +3.5 ps (sign-off: +3.5 ps) | run 014 flow at commit 0c27c3c; sign-off run 015, commit c593d42 | met |
| Slice utilization | 54% routed, within a point | 54.4% | floorplan check on run 014, commit 0c27c3c | met |
| Slice clock skew | 40 ps at SS (own target) | 38.2 ps at the tree stage, 54.8 ps routed | run 014, commit 0c27c3c | open |
| Plain channels | at most 12 um | 7.56 um | floorplan check of run top-17, commit 75723a2 | met |
| Die area | at most 220,000 um2 | 210,886 um2 | floorplan of run top-17, commit 75723a2; not yet judged by sign-off's goal | met (own measure) |
| Top setup at SS, placed | WNS no worse than -56 ps | +0.8 ps | run top-17, commit 75723a2 | met |
| Top after the first ECO round | slack >= 0 | functional setup -30.2 ps (TNS -0.93 ns), hold +5.0 ps, 0 router markers | run top-17 stage report, commit 6ef59b5 | open |
| Top global route | no overflow, timing near closure | 0 overflow; functional setup -15.6 ps (TNS -0.08 ns), hold +3.2 ps | run top-17, commit 6ef59b5 | met (overflow); timing open |
| Top clock tree | 40 ps skew at SS over the top's registers and the slices' leaves (own target); port registers within 5% of the period of the mean | 64.2 ps after balancing, then 171 gate enable stages put 6% of the registers 50 to 150 ps later; port registers within 21 ps of the mean | run top-17 tree stage estimates, commit 39d8003 | open (skew); met at the tree stage (port registers, estimate), not yet judged by sign-off |
| Top final timing | slack >= 0 | sign-off: functional setup -38.3 ps at SS (128 of 40,980 endpoints), hold +3.9 ps | whole run of run top-16, commit 94e12a9 (earlier floorplan) | open |
| Top slew and clock arrival | within Liberty's limits; port registers within 5% of the period of the mean | 3 pins over 320 ps; 2 of 472 port registers 64.8 ps from the mean (limit 55.6 ps) | whole run of run top-16, commit 94e12a9 | open |
| SLVT share | at most 25% | slice 5.41% (run 014 final report, commit 0c27c3c); top 4.72%, whole design 7.08% (`make slvt-share`, run top-16, commit cf73ddb) | stage report; own check | met (new top not yet measured) |
| Slice size | about 24,000 cells, ceiling 48,000 | 19,336 cells (sign-off's count) | run 015, commit c593d42 | met |
| Top size | corrected plan 88,000 cells, ceiling 176,000 | 86,832 cells (synthesis of run top-17) | run top-17, commit c330d69 RTL; sign-off's size check not yet run on it | met (synthesis count) |
| Static IR drop, slice | 0.5% at the workload's power | passes sign-off's ir (2 of 2), 22 VDD and 23 VSS M6 pins (estimate: typical-only SRAM view) | run 015, commit c593d42 | met |
| Static IR drop, top | 3% per rail at 1.25 times the power, slice included | 2.000% VDD, 2.059% VSS on the earlier floorplan (estimate) | `make ir-own`, run top-16, commit 5efd924 | open on the new floorplan (not yet run) |
| Slice power | recorded | 19.43 mW at TT (estimate: typical-only SRAM view) | run 015, commit c593d42 | recorded |
| Mutants (top) | 85% of all, 70% in control | 29 of 30 caught, 20 of 20 in control | `signoff --only mutants`, commit c330d69 (before the testbench changes of commits 7906787 and ef93ee9) | met |
| Mutants (slice) | 85% of all, 70% in control | 28 of 30 caught (93.3%), 17 of 20 in control (85%); survivors listed under the weaknesses | run 015, commit c593d42 | met |
| Coverage | 90% of lines and branches | 100% lines and branches at both levels (slice 458 lines, 214 branches) | top: `signoff --only coverage`, commit c330d69; slice: run 015, commit c593d42 | met |
| Memory BIST | passes in simulation on the final netlist | passes on RTL and on the slice's final netlist (gatesim, four starts); the top's final netlist is not yet built | run 015, commit c593d42 | met at the slice; open at the top |
| Flat timing across levels | slack >= 0 | -43.7 ps functional setup at SS on the earlier floorplan | `make flat-timing`, run top-16, commit cf73ddb | open |

Open items with their figures are listed in `signoff/pending`.

Weaknesses found by reasoning or by the runs, not yet mended:

- The busy status bit is now a core_clk register (finding F5), and the
  bench's resets run checks it across 15 core resets (commit 7906787; it
  fails on a busy stuck at 0 and on the old one-cycle-early compare). A
  busy that falls one core cycle late is not caught, because the ring's
  capture rules allow its fall to show one cfg_clk edge later.
- The slice's routed clock spread (54.8 ps at SS) misses its 40 ps target:
  the balance stages are sized on the tree stage's estimates.
- The flow's estimate stages (tree, trunk, hold, global route) take the
  port budgets' reference from estimated wires, which may differ from
  the routed reference by a few ps.
- Surviving mutants, with no better test written yet. Slice (run 015): an
  adder input bit of the bank read check (`ddu_pkg.sv` line 154), a
  constant bit of the front table's reset value (`ddu_front_table.sv` line
  105), and in control the ring segment's acknowledge and resend request
  (`ddu_ring_segment.sv` lines 124 and 196, `ddu_sync.sv` line 13 in the
  resend synchronizer). Top (commit c330d69): `ddu_tracker.sv` line 52.
- `flow/common/views.tcl` names the FF corner as 25 C in a comment; the
  kit's Liberty gives 0 C. The top's SDC sets its driving cells without the
  timing-view guard of the slice's, which the hand-off Liberty script works
  round by filtering a copy. The hand-off LEF obstructs M4 and above over
  the monitor keep-out, so the monitor's wiring has no path out (open item
  in the integration notes).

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
