# Yellowhammer-BSE

Yellowhammer-BSE is the entropy-coding back end of a bzip2-compatible
compressor. It takes Burrows-Wheeler output in blocks of up to 32 KiB on one
64-bit AXI4-Stream, codes each block with move-to-front, zero-run (RUNA/RUNB)
and six-table Huffman coding, and returns one bzip2 block per input block on a
second 64-bit AXI4-Stream through an asynchronous FIFO. It is one flat block,
`bse`, on ASAP7 with the yield-approved cell list, at 1.4 GHz (`core_clk`) and
1.0 GHz (`out_clk`), with two engines and 22 SRAM macros. The four-engine
derivative `bse_quad`, with the same ports and 44 SRAM macros, is built as
two levels, the engine `bse_engine` hardened once and placed four times, and
is signed off at both levels as release 2.0. Release 2.1 of `bse_quad`, a
functional ECO of 2.0's routed top that fixes two input faults and answers a
header-only packet without an engine, is the version for chip integration
(see below).

![routed bse](doc/images/bse_layout.png)

Release 1.1 is the block as handed to chip integration (see the releases
below). It keeps release 1.0's ports, behaviour and frozen outline and takes
10% of the cells out of the engines: the code-length builder assigns
canonical codes one table at a time with one set of 17 next-code registers
(specification, Code assignment), and the layout was closed again at the
frozen outline with the smaller netlist (runs 013 to 020, before and after in
`runs/013-builder-recovery.rst`). The figures below are from run 020, a
clean-checkout `make signoff SIGNOFF_FLAGS=--record` of commit dd29743. Run 028, a sign-off of
commit fb8f954 in run 022's clean checkout after the engine's scan ports and the bench's
engine count, gave `SIGNOFF PASS` with the same figures and recorded the
bench's two new ones. Run 032, the flat block's part of a clean-checkout
`make signoff` of commit cbf71ee (with the memory models' read check), gave
`SIGNOFF PASS bse: 29 passed` with run 020's figures again.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| RTL freeze | afc0776 | 008 | RTL and outline frozen; run 008 on commit a2d46cd gave `SIGNOFF PASS` with 28 passed |
| 1.0 | 1f453f1 (figures from cef699d) | 011, 012 | `SIGNOFF PASS bse: 30 passed` (`signoff run --release`) |
| 1.1 | 0905791 (figures from dd29743) | 020, 021 | `SIGNOFF PASS bse: 30 passed` (`signoff run --release`) |
| bse_quad RTL freeze | f0cde97 | 026 | RTL and outline of the four-engine derivative frozen after its first full pass; not signed off |
| 2.0 (`bse_quad`, `bse_engine`) | 4ccd433 (layouts as in runs 024 and 026) | 032 to 037 | clean-checkout `make signoff` of cbf71ee: `SIGNOFF PASS` at `bse` (29 passed), `bse_engine` (29) and `bse_quad` (31), every own check passing; then `signoff run --release`: `SIGNOFF PASS bse_engine: 30 passed`, `SIGNOFF PASS bse_quad: 32 passed` |
| 2.1 (`bse_quad`, functional ECO) | 1878b65 (figures from c63f7d6) | 038 to 046 | clean-checkout `make signoff` of a9693f6 (`bse`, `bse_engine`, 2.0's top: `SIGNOFF PASS`, runs 040 to 042) and `make signoff-eco` of c63f7d6 in that checkout: `SIGNOFF PASS bse_quad_eco: 32 passed`, every own check passing (run 044); then `signoff run --release`: `SIGNOFF PASS bse_quad_eco: 33 passed` (run 046) |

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

## Four-engine derivative `bse_quad`

![routed bse_quad](doc/images/bse_quad_layout.png) ![routed bse_engine](doc/images/bse_engine_layout.png)

`bse_quad` (top module `bse_quad`, ports as `bse`) places four copies of the
hardened engine `bse_engine` across the north of its core, with the
dispatcher, arbiter, FIFO and a two-entry register slice on every engine
handshake in a strip below them (specification, Four-engine derivative).
The left picture is drawn from its merged GDS, with the memories filled in
from their outlines. The RTL and the outlines (die 522.72 x 349.92 um,
engine die 129.60 x 312.12 um) are frozen at f0cde97, and the layouts have
not changed since the first full pass (runs 024 and 026). Both levels give
`SIGNOFF PASS` from a clean checkout (runs 033 and 034, one `make signoff`
of commit cbf71ee) and with the release bars (runs 036 and 037), and the
project's own checks pass. The record of the closure is
`runs/029-quad-closure.rst`.

| Level | Sign-off | Run |
|---|---|---|
| `bse_engine` | `SIGNOFF PASS bse_engine: 29 passed`; release `30 passed` | 033, 036 |
| `bse_quad` | `SIGNOFF PASS bse_quad: 31 passed`; release `32 passed` | 034, 037 |

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| throughput | 4 blocks in flight, block and turnaround at most 236,608 cycles | 5 in flight, 225,071 and 225,068 cycles (0.815 GB/s on 32 KiB blocks at that turnaround) | 034, `test=workload` | met |
| cells | engine at most 78,000, top at most 15,000 | 38,293 and 9,214 synthesized; 162,080 at all levels | 033, 034 | met |
| setup, both modes, SS TT FF, 5% OCV | no negative slack | engine +78.6 ps; top 0 ps at a lockup latch that borrows, +75.2 ps flop to flop, `s_axis` +20.1 ps | 033, 034, 035 | met |
| hold, both modes, SS TT FF | no negative slack | engine +10.4 ps, top +6.1 ps at FF | 033, 034 | met |
| flat timing across the boundary, both modes, SS and FF | no negative slack, every loaded net annotated | setup met (0 ps at a latch, +114.8 ps func FF), hold +3.8 ps func FF on a top scan input, +53.4 ps into the engines, 0 unannotated | 034, `make flat-timing` | met |
| power | reported | 353.1 mW, each engine at its own run's 86.5 mW | 033, 034 | estimate |
| static IR drop | engine 1.2%, top 1.8%, sum 3% per rail | engine 0.87% VDD, 0.93% VSS; top 1.53% VDD, 0.79% VSS; sum 2.40% and 1.72% | 033, 034, `scripts/check_levels.py ir` | met |
| outline | die areas frozen | engine 40,450.75 um2, top 182,910.18 um2 (core 518.40 x 345.60 um), flat-equivalent utilization 54.6% | 033, 034, `make quad-check` | met, frozen |
| memories placed | 44 | 44 | 034, `make quad-check` | met |
| pins | order and edges of `bse` | pass | 034, `make quad-check` | met |
| scan | 16 chains within 5%, shift through every chain | 2,459 to 2,460 flops, 33 lockup latches, shift passes through the engines' netlists | 034, `make quad-scan-check` | met |
| routing, DRC, LVS | clean router, sign-off decks | 0 router violations at both levels, DRC and LVS pass | 033, 034 | met |
| bench, coverage, mutants | pass, 90%, 85% and 70% | engine 100% and 99.9%, 28 of 30 and 18 of 20; top 99.8% and 99.7%, 28 of 30 and 20 of 20 | 033, 034 | met (4 survivors argued) |
| removed cells, SLVT share | none, at most 28% at each level and over all | none; engine 7.30%, top 8.07%, all levels 7.35% of 186,313 cells | `make engine-views quad-views` (cell audits) | met |
| equivalence | proved | EQUIVALENT at both levels, the engines compared at their pins at the top | 033, 034 | met |
| planted turnaround fault | fails a check | the workload run fails at 321,037 cycles; sign-off's `faults` passes | 034 | met |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC of both modes, cell audit, at both levels | built by `make engine-views` and `make quad-views`; committed abstracts and models equal the rebuilt ones | 033, 034 (`rebuilt` 4 of 4 each) | met |

Power and IR figures rest on the memories' typical-only Liberty and are
estimates. The margins of every path class at both levels and flat, and the
reasons for the three thinnest (the stream inputs, the borrowing lockup
latch and the scan-input hold path), are in `runs/029-quad-closure.rst`.

What is open for `bse_quad`:

- Four mutants survive within the bars, each argued and not proved: the
  engine's counter `busy` term (2) and the emitter's clock-gate hold (27,
  power only), and the top's symbol-buffer read flag after a write (5) and
  the start slice's `main_free` (9). The arguments are in
  `runs/029-quad-closure.rst`.
- The stream inputs have +20.1 ps of setup at SS, against +46.7 ps in
  `bse`. The top's port budgets count from the mean of its own registers,
  12.5 ps later than the mean over every register, and hold buffers on some
  input port nets lie ahead of the header decode. Holding those nets from
  repair made the class worse (run 031) and was not kept.
- The memory models' read check is a high-water mark: it catches a read of a
  word above any written since power-up, not every read of a stale word.
- Power and drop are estimates. The top's drop peaks at an engine's centre,
  where sign-off puts each engine's load on one node.
- The scan shift simulation runs without delays, so it shows the lockup
  latches in place, not their timing.
- `blocks_in_flight` reads 5 for a few cycles of each block, because block
  *k* + 4's header is accepted once block *k*'s engine has handed on its
  status word, just before that word leaves the FIFO; the turnaround figure
  is the one that bounds the rate.

## Release 2.1 of `bse_quad`: functional ECO

![the ECO in the top's strip](doc/images/bse_quad_eco_strip.png)

Release 2.1 changes the dispatcher and arbiter of `bse_quad` by a
functional ECO on 2.0's routed top, which make still rebuilds from 2.0's
frozen RTL, constraints and scripts. It fixes two faults that 2.0 shares
with `bse` 1.1 (design review E1 and E2, and Known faults of bse 1.1 in the
integration notes): an input hang after a beat with `tuser` inside a packet
or a configuration in the discard after a missing `tlast`, and a first beat
accepted while the order queue is full. It also answers a header beat with
`tlast` by one status word without starting an engine. The ports, pins,
outline, grid, clock tree and placement of 2.0 are kept, and the engines are
2.0's.

The change stands in `eco/`: patches to the RTL, the interface and
specification text, the model, the cases and the testbench, which make
applies with no fuzz to a copy under `build/eco/src`; the ECO script
`eco/layout.tcl`, which edits 2.0's routed netlist by hand (70 cells added,
4 of them in place of removed gates, 17 new scan flops in chains 3 and 4),
places the new cells beside the logic they serve with every other cell
locked, and reroutes only the 147 nets that it touched; and the fault that
the ECO's sign-off plants. The picture above shows the strip with the ECO's
cells (green), the nets that cross the strip's centre or that the router
moved (yellow) and the centre (drawn by `make eco-picture` from the ECO's
final DEF). The record is `runs/038-quad-eco.rst`.

| Level | Sign-off | Run |
|---|---|---|
| `bse_quad_eco` (release 2.1 of `bse_quad`) | `SIGNOFF PASS bse_quad_eco: 32 passed`; release `33 passed` | 044, 046 |

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| input faults E1 and E2 | fail on 2.0's RTL, pass on 2.1's | `tuser_discard` and `tuser_data` hang 2.0 (watchdog after 80,262 and 80,361 cycles), `queue_full` has a beat accepted with the queue full; all pass on 2.1 | 038 (`make eco-cases-on-2.0`), 044 | met |
| bench, coverage, mutants of the patched RTL | pass, 90%, 85% and 70% | 16 of 16 runs; 99.8% and 99.7%; 28 of 30 and 20 of 20 (survivors 5 and 9, as 2.0) | 044 | met |
| frozen start (2.0's routed top) | ports, pins, pin order, outline, placement, clock tree kept but for the listed cells | 0 other changes; 4 replaced gates and 17 new registers listed | 044 | met |
| ECO size | at the ECO's own count | 70 cells added (4 in place of removed gates), 4 removed, 0 moved, 147 nets rerouted, 8 of them crossing the strip's centre | 044 (`goals` 8 of 8) | met |
| setup, hold | no negative slack | 0 ps at the borrowing latch as 2.0, hold +5.8 ps at FF; flat: hold +3.6 ps | 044 | met |
| equivalence | routed netlist equal to the patched RTL; a miswired edit refuted | EQUIVALENT; the miswired copy NOT-EQUIVALENT at `m_axis_tdata[60]` | 044, 039 | met |
| scan | 16 chains within 5%, shift through all | 2,459 to 2,474 flops (0.61%), shift passes | 044 | met |
| stream inputs' setup | 2.0's +20.1 ps or better | +19.4 ps at the top (+32.9 ps flat); same path and delays, the port budget's reference 1.0 ps later with the new registers | 045 | not met by 0.7 ps |
| top flop to flop, queue head to status word | compared with 2.0 | +53.5 ps (2.0 +75.2), at the free-entry term; +70.2 ps (2.0 +100.1) | 045 | reported |
| power, drop | reported; 1.8% at the top, 3% summed | 353.18 mW; 1.53% VDD and 0.79% VSS, sums 2.40% and 1.72% | 044 | estimate, met |
| hand-off views | as 2.0's, abstract unchanged | `views/2.1/`; rebuilt 4 of 4 | 046 | met |

What is open for release 2.1:

- The stream inputs keep +19.4 ps at the top, 0.7 ps short of 2.0's
  +20.1 ps; the path itself did not change (`runs/038-quad-eco.rst`).
- The full-queue check of the bench sees a full queue only while the output
  FIFO is full too, and its count can run low after a reset in traffic; the
  header-only packet after a reset of the output side alone does not come in
  the first cycle after it.
- Mutants 5 and 9 survive as in 2.0, argued and not proved. Power and drop
  are estimates, the scan shift runs without delays, and DRC covered 371 of
  1,855 windows.

## What is open

- `bse` stays at release 1.1 with two known input faults that release 2.1
  of `bse_quad` fixes (design review E1 and E2; integration notes, Known
  faults of bse 1.1). E1: after a header whose block ends without `tlast`, a
  configuration beat with `tlast` = 0 in the discard, or a data beat with
  `tuser` = 1 inside a block, hangs the input until `core_rst_n`. E2: with 8
  packets waiting for their status word, a configuration can still be
  accepted into the input slice and a second into its skid register.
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
- `bse` builds two engines. After the recovery three engines come to
  122,222 synthesized cells and four to 161,733 (trial syntheses, no
  layout), over the about 110,000 cells of one sign-off level, so `bse`
  sustains 0.39 GB/s on 32 KiB blocks. The four engines are built as the
  two-level `bse_quad` below.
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
model), the macro pin check and the four-state reset simulation, then two
halves side by side. For `bse`: the bench with coverage and mutants under
the sign-off command, the whole flow at full size to GDS, the sign-off
command's routing and slack checks on the routed layout (an unrouted net, a
router rule violation or negative slack fails it unless `signoff/pending`
lists it), the floorplan, layout and cell checks, the early sign-off run,
the scan shift through every chain and the equivalence proof of the routed
netlist. For the two levels of `bse_quad`: the quad's bench under the
sign-off command, the engine's flow through detailed routing and its views,
its routing and slack checks, early run, frame and chain checks and proof,
then the top's flow on those views through detailed routing, its routing and
slack checks, early run, memory, utilization, pin and chain checks, the scan
shift through all 16 chains with the engines' netlist in them, and its
proof. For release 2.1, beside these: the ECO's bench with mutants on the
patched copy, E1's and E2's cases run on 2.0's RTL, where they must fail
(`make eco-cases-on-2.0`), then the ECO stage on the top's routed database
with its routing and slack checks, the proof of its netlist against the
patched RTL, its chains, and the proof refuting a miswired copy of the ECO
script (`make eco-miswire-check`). It took 29 minutes (1,726 s) from a
clean clone with an empty `HOME` at commit 819cafc, beside a sign-off run,
37 minutes at a9693f6, beside three, and 32 minutes (1,904 s) at d9fa6f2 with
nothing else running; CI aims at 30 minutes, and with the ECO's stages it
runs a little over.

`make unit-counts` counts cells and registers by unit in the synthesized
netlist (`scripts/unit_counts.py`; registers and memories by instance path,
gates given to the unit of the nearest register, memory or port that they
feed), as tabled in `runs/013-builder-recovery.rst`.

`make signoff` signs off every level from what has changed up to the GDS
and the views: `make signoff-bse` beside `make signoff-engine`, then
`make signoff-quad` and `make signoff-eco` (release 2.1), each with the
project's own checks (the top's with the flat timing run, the scan shift
through all 16 chains and the sum of both levels' drops). From a clean checkout the levels and `bse` took 138 minutes
(8,307 s, runs 040 to 043, with the ECO's failed first run) and `make
signoff-eco` 48 minutes (2,864 s, run 044). It is not part of CI, and `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. `make views`, `make engine-views` and `make quad-views`
write the hand-off views of each level (see `doc/integration.rst`), and
`make commit-views`, `make engine-commit-views` and `make quad-commit-views`
copy the abstracts and models to `views/`. `make path-classes` gives the worst
slack of each path class of `bse` at sign-off's parasitics and `make
margin-table` that of both levels of `bse_quad` and flat, `make
congestion-map` draws the global route's demand, and `make picture-levels`
draws both levels of `bse_quad`, and `make eco-picture` the ECO's cells in the
top's strip. Each stage saves its database in `build/bse/`,
`build/bse_engine/`, `build/bse_quad/` or `build/eco/` and reruns only when the content of
its inputs changes.

The project needs the machine's `signoff` command, which is the sign-off of
this design (only `SIGNOFF PASS` counts as signed off), and the synthesis,
layout, equivalence and simulation tools listed with their versions and steps
in `tools/README.rst`. Open tools (OpenROAD for pictures, KLayout for the GDS
merge, Verilator for the bench) are used as installed, and the ASAP7 kit is
read from its installed location. `bse` is flat and sign-off times it in one
piece. The top of `bse_quad` is timed by the engine's Liberty model, so `make
flat-timing` times both levels' final netlists and parasitics together in
OpenSTA's `sta`.

## Documents

- `doc/specification.rst`: the design, its algorithm, memories, budgets, floorplan, power grid and clocking
- `doc/interface.rst`: ports, packets, order and reset behaviour
- `doc/integration.rst`: clocks, budgets, pins, power, resets and hand-off views
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/022-quad-first-pass.rst`: the first full pass of `bse_quad` at both levels
- `runs/029-quad-closure.rst`: the closure of `bse_quad`, its margins by path class, its views and release 2.0
- `runs/`: the run table, the records of runs that decided something, and `signoff.csv`, the figures of the recorded sign-off run
- `views/`: the committed LEF abstracts and timing models of `bse`, `bse_engine` and `bse_quad`, generated by each level's views target
