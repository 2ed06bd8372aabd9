# Yellowhammer-BSE

Yellowhammer-BSE is the entropy-coding back end of a bzip2-compatible
compressor. It takes Burrows-Wheeler output in blocks of up to 32 KiB on one
64-bit AXI4-Stream, codes each block with move-to-front, zero-run (RUNA/RUNB)
and six-table Huffman coding, and returns one bzip2 block per input block on a
second 64-bit AXI4-Stream through an asynchronous FIFO. It is one flat block,
`bse`, on ASAP7 with the yield-approved cell list, at 1.4 GHz (`core_clk`) and
1.0 GHz (`out_clk`), with two engines and 22 SRAM macros.

![routed bse](doc/images/bse_layout.png)

Release 1.1 is the block as handed to chip integration (see the releases
below). It keeps release 1.0's ports, behaviour and frozen outline and takes
10% of the cells out of the engines: the code-length builder assigns
canonical codes one table at a time with one set of 17 next-code registers
(specification, Code assignment), and the layout was closed again at the
frozen outline with the smaller netlist (runs 013 to 020, before and after in
`runs/013-builder-recovery.rst`). The figures below are from run 020, a
clean-checkout `make signoff SIGNOFF_FLAGS=--record` of commit dd29743.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| RTL freeze | afc0776 | 008 | RTL and outline frozen; run 008 on commit a2d46cd gave `SIGNOFF PASS` with 28 passed |
| 1.0 | 1f453f1 (figures from cef699d) | 011, 012 | `SIGNOFF PASS bse: 30 passed` (`signoff run --release`) |
| 1.1 | 0905791 (figures from dd29743) | 020, 021 | `SIGNOFF PASS bse: 30 passed` (`signoff run --release`) |

The frozen outline is the one that 62% utilization gave at the first
two-engine synthesis (run 003): core 341.28 x 227.61 um, die 345.60 x
231.93 um, die area 80,155 um2. Later RTL changes need a reason from a
report, a review or a failing test; release 1.1's reason is the register
count of the builder in run 001's and release 1.0's synthesis.

## Targets and results

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| block time, 32 KiB block | at most 236,608 cycles | 225,069 (`FIGURE block_cycles`) | 020, bench `test=workload` | met |
| engines, cells | 2 to 4 engines, about 88,000 cells | 2 engines, 83,703 synthesized cells (83,725 with the memories); trial syntheses give 122,222 for 3 and 161,733 for 4 | 001, 020, runs/013 | met (see runs/001 and runs/013) |
| setup, both modes, SS TT FF, extracted, 5% OCV | no negative slack | +37.3 ps (func, SS) | 020 | met |
| hold, both modes, SS TT FF | no negative slack | +7.7 ps (FF) | 020 | met |
| clocks | port registers within 5% or 30 ps of the mean, slew at most 60 ps at TT | port skew 10.0 ps, skew 25.2 ps, latency 335.5 ps at SS, slew 33.1 ps | 020 | met |
| outline | 3:2, long edge south, 62% at first synthesis | frozen core 341.28 x 227.61 um, die area 80,155 um2; 63.2% routed | 003, 020 | met, frozen |
| routing | signals on M1 to M7, M8 and M9 power only, clean router | M2 to M7, 0 router violations, 641,744 um of wire | 020, `make check-layout` | met |
| global route overflow | none before detailed routing | none over the 25% routing reserve, first route and repair | 019, 020, `make check-layout` | met |
| DRC, LVS | sign-off decks | pass, no marker beyond a stock block's | 020 | met |
| static IR drop | at most 3% per rail | 1.85% VDD, 1.60% VSS at 177.9 mW | 020 | met |
| removed cells, SLVT share | none, at most 28% | none, 6.2% SLVT in the routed netlist | 020, `make check-layout` | met |
| scan | 16 chains within 5%, shift through every chain | 1,247 to 1,248 flops, shift passes on the routed netlist | 020, `make scan-check` | met |
| bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass; 99.7% and 99.3%; 27 of 30 and 19 of 20 | 020 | met (4 survivors) |
| gate-level simulation | every run on both netlists | pass, from three random starts and all ones | 020 | met |
| equivalence, routed netlist to RTL | proved | EQUIVALENT with `scan_en` held at 0 | 020, `make equivalence` | met |
| no control output unknown after each reset | four-state simulation from an unknown start | passes | 020, `make reset-check` | met |
| hand-off views | LEF, Liberty per corner, netlist, SPEF, SDC, GDS, cell audit | built by `make views`; committed abstract and models equal the rebuilt ones | 020, 021 | met |

Sign-off reports some checks as not applicable, with these reasons (run 020):
`frozen`, "the configuration freezes nothing" (no ECO on a frozen database);
`antenna`, "the kit has no antenna rules"; `levels`, "no macro is a hardened
block with a gds and no netlist" (the design is flat and the memories have
models); `faults`, "no [[fault]] is listed for this run"; and `record`, "14
figures were written to runs/signoff.csv, not compared", in a run with
`--record`. In the release run `record` compares them. A checkout with no
lock folder beside it gets `lock` as not applicable.

The slack of each path class, the known risks among them, is in
`runs/013-builder-recovery.rst` for release 1.1 and `runs/011-closure-signoff.rst`
for 1.0: the move-to-front loop closes with +73.7 ps at SS, the count update
with its bypass with +69.3 ps and the new code write-back with +59.2 ps, and
the congestion at the memories is gone (`runs/009-logic-channels.rst`,
`runs/013-builder-recovery.rst`).

## What is open

- Four mutants survive within the bars (run 020). The emitter's clock-hold
  counter bit (6) and the move-to-front clock gate held on (17) change only
  the clock gating, which the bench cannot see at the ports. The selector's
  `replay_last` condition (109) was worked through cycle by cycle and traced
  in simulation (runs/011), and bit 15 of the selector's `need` (30) is 0
  whenever it is tested (runs/013). These are arguments, not proofs:
  sign-off's proof left all four undecided.
- The builder's sort buckets, level counts, thresholds, queue heads and
  RUNA and RUNB codes stay in flip-flops. With the workspace's one port and
  no write mask, buckets there would cost about 1,400 cycles in each of a
  block's 24 table builds, over the block-cycle goal (specification, State
  in flip-flops). The 5,864-cycle bound of a rebuild assumes that the merge
  never waits for a node after its first five cycles, which every test
  showed and nothing proves.
- Only two engines are built. After the recovery three engines come to
  122,222 synthesized cells and four to 161,733 (trial syntheses, no
  layout), over the about 110,000 cells of one sign-off level. The sustained
  rate is therefore 0.39 GB/s on 32 KiB blocks.
- Macro timing and power rest on the kit's typical-only Liberty of the
  memories, so every figure that involves a macro is an estimate. The
  specification's IR figures for the memories are added to that Liberty's own
  power (148.5 of the 177.9 mW), so the drop is judged on more than the
  specification's memory power.
- The sign-off `rtl` proof leaves 2 of 62,159 compare points (each
  builder's `fill_length[1]`) to random cycles, and DRC ran on 168 of the
  die's 840 windows.
- The scan shift simulation runs without delays and with RVT models for L and
  SL cells, because the kit ships Verilog for RVT only; capture mode is not
  simulated.
- Clock leaf nets route on M2 and M3 like data, because the router bounds only
  the tree's inner nets by the clock layers (specification, Power grid).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, the code-length builder's unit test (1,200 seeded cases against the
model), the macro pin check, the four-state reset simulation, the bench with
coverage and mutants under the sign-off command, the whole flow at full size
to GDS, the sign-off command's routing and slack checks on the routed layout
(an unrouted net, a router rule violation or negative slack fails it unless
`signoff/pending` lists it), the floorplan, layout and cell checks, the early
sign-off run, the scan shift through every chain and the equivalence proof of
the routed netlist. It took 26 minutes from a clean checkout with an empty
`HOME` (commit 0905791).

`make unit-counts` counts cells and registers by unit in the synthesized
netlist (`scripts/unit_counts.py`; registers and memories by instance path,
gates given to the unit of the nearest register, memory or port that they
feed), as tabled in `runs/013-builder-recovery.rst`.

`make signoff` rebuilds what has changed up to the GDS and the views, then
runs the whole sign-off command and the project's own checks; it took 71
minutes from a clean checkout (run 020) and is not part of CI, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make views` writes the
hand-off views (see `doc/integration.rst`), and `make commit-views` copies
the abstract and the models to `views/`. `make path-classes` gives the worst
slack of each path class at sign-off's parasitics, and `make congestion-map`
draws the global route's demand. Each stage saves its database in `build/bse/` and
reruns only when the content of its inputs changes.

The project needs the machine's `signoff` command, which is the sign-off of
this design (only `SIGNOFF PASS` counts as signed off), and the synthesis,
layout, equivalence and simulation tools listed with their versions and steps
in `tools/README.rst`. Open tools (OpenROAD for pictures, KLayout for the GDS
merge, Verilator for the bench) are used as installed, and the ASAP7 kit is
read from its installed location. The design is flat, so no flat timing run
across a hierarchy is needed: sign-off times the whole block in one piece.

## Documents

- `doc/specification.rst`: the design, its algorithm, memories, budgets, floorplan, power grid and clocking
- `doc/interface.rst`: ports, packets, order and reset behaviour
- `doc/integration.rst`: clocks, budgets, pins, power, resets and hand-off views
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/`: the run table, the records of runs that decided something, and `signoff.csv`, the figures of the recorded sign-off run
- `views/`: the committed LEF abstract and timing models, generated by `make views`
