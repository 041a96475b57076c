# Distinct-key deduplicator (Llangollen-DDU)

The deduplicator drops repeated 56-bit keys from a column stream. Beats of four
keys arrive on a 256-bit AXI4-Stream input; each key is hashed, merged with its
copies in the beat and sent through a 4-to-8 crossbar to the slice that owns its
hash range. Each of the eight slices answers repeats of hot keys from a 32-entry
fully associative front table and keeps every other key in four 256 x 128 bank
SRAMs. Keys never seen before leave on the 256-bit output, flagged new or, when
their bucket is full, overflow. The block is built in ASAP7 for 900 MHz at SS,
0.63 V, 100 C, as a top level (`ddu_top`) holding eight copies of one hardened
slice (`ddu_slice`), 32 SRAMs in all.

![Top placement: eight slices, the monitor keep-out and the spine](runs/top-7-placement.png)

The picture is the top's placement of run top-7: slices in blue, the monitor
keep-out in red, top logic in the spine and the south row's wide gap.

**State: not signed off.** The slice is routed to GDS (run 011); its first
whole sign-off run (before the queues were deepened) passed 20 checks and
failed mutants, power and IR (then blocked by the workload run's one-beat
miss), crossings, one DRC rule and the record. The bench now passes every
run, and the top's mutant check passes in CI.
The top is placed on the designed floorplan (run top-7, with 8-entry ingress
queues) but does not route:
its east-west wiring has only the spine and the south gap. The RTL is not
frozen yet.

## Targets and results

The table gives each target of the specification against the latest
measurement. Bench figures come from commit 5a80cfa (16-entry ingress
queues; the RTL is unchanged since); layout figures name their run in `runs/`, whose records give the
state they were made from; the slice's sign-off figures come from a whole run
on commit 38d5630.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Uniform throughput | 4.0 keys/cycle | 4.000 (16-, 64- and one-beat batches, seeds 1 to 4) | bench `workload`, commit 5a80cfa | met |
| Hot-key throughput | at least 3.0 keys/cycle | 4.000 | bench `hot`, commit 5a80cfa | met |
| Miss latency | at most 14 cycles | 13 | bench `latency`, commit 5a80cfa | met |
| Slice setup at SS | slack >= 0, routed | +32.8 ps (sign-off: +34.0 ps) | run 011 | met |
| Slice hold at FF | slack >= 0, routed | +5.1 ps | run 011 | met |
| Top setup at SS, placed | WNS no worse than -56 ps at placement | -69.6 ps on the routed slice views | run top-7 | open |
| Top global route | no overflow | 77,695 overflow (estimate) | run top-7 | open |
| Timing closed, both modes, both corners | slack >= 0 after routing | slice: met in sign-off; top: not routed | sign-off of run 011 | open |
| SLVT share | at most 25% | slice 9.8%, top 5.6% | runs 007, top-4 | met at placement |
| Slice utilization | 54% routed | 48.68% routed | run 011 | open |
| Plain channels | at most 12 um | 11.52 um | floorplan check, run top-3 | met |
| Slice size | about 24,000 cells | 19,171 cells (synthesis) | run 007 | recorded |
| Top size | about 16,000 cells, ceiling 32,000 | 87,643 cells (synthesis, 16-entry ingress queues); 68,168 with 8 | CI synthesis at commit 70eeb79; run top-7 | open |
| Static IR drop | 3% per rail at 1.25 x peak power | not run | | open |
| Mutants (top) | 26 of 30, 14 of 20 in control | 26 of 30 caught, 16 of 20 in control (one proved equivalent) | CI `signoff --only mutants`, commit 70eeb79 | met |
| Memory BIST | passes in simulation on the final netlist | passes on RTL and, in the slice's whole run, on its netlists | bench `bist`, commit 5a80cfa; whole slice run at 38d5630 | open on the top's netlist |

Open items with their figures are listed in `signoff/pending`. The top has
had no whole sign-off run yet, since it has no routed database.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It runs `signoff` (lock, design, bench and mutants at the top; lock, design and
bench at the slice), the slice flow through global placement, the top's
synthesis, `signoff run --early` at both levels and the floorplan checks.
Other targets: `make bench` (all testbench runs in Verilator), `make model`
(the Murphi protocol models; needs the `rumur` package, outside CI),
`make slice-place`, `make top-place`, `make check-floorplan`, `make fourstate` (Icarus run in which no control output may be unknown after reset).

The project needs these installed tools: the `signoff` command (the sign-off of
the project), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. `build/` is
not part of the repository and is rebuilt by `make`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `tests/cases/` | Self-checking testbench, SRAM model and vector case |
| `model/` | Python reference model and Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Synthesis settings and the project's floorplan, grid, scan and placement stages, bump map |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review, model checking |
| `runs/` | Table of runs and a record of each run that decided something |
