# Yellowhammer-BSE

Yellowhammer-BSE is the entropy-coding back end of a bzip2-compatible
compressor. It takes Burrows-Wheeler output in blocks of up to 32 KiB on one
64-bit AXI4-Stream, codes each block with move-to-front, zero-run (RUNA/RUNB)
and six-table Huffman coding, and returns one bzip2 block per input block on a
second 64-bit AXI4-Stream through an asynchronous FIFO. The design is
`bse_quad`, on ASAP7 with the yield-approved cell list: four engines and 44
SRAM macros, built as two levels, the engine `bse_engine` hardened once and
placed four times under a top with the dispatcher, order queue, arbiter, FIFO
and register slices. `core_clk` runs the engines and the input stream and
`out_clk` (1.0 GHz) the output stream.

This branch is release 3.0 of `bse_quad`, the speed grade with `core_clk` at
1.6 GHz (625 ps), half the data clock of the chip's DDR5-6400 part. It keeps
2.1's function, outline, pins and memories, and also serves the 1.4 GHz part.
**Release 3.0 is in progress and is not signed off.** Its RTL and the
engine's frame are frozen after the first full pass (see the releases below),
in which both levels gave `SIGNOFF PASS` in the working build; the
clean-checkout sign-off and the release bars follow with closure. The signed-off release for chip integration is 2.1,
built from commit d27e02f.

![routed bse_quad 3.0](doc/images/bse_quad_layout.png)

The picture is the routed top of the first full pass at 625 ps, drawn from
its merged GDS (`make picture-levels`), with the memories' outlines.

## Releases

Commit d27e02f is the last commit that builds the flat block `bse` 1.1 and
`bse_quad` 2.0 and 2.1, and it stays their build: `make release-signoff`
checks it out into a work tree under `build/release/` and runs its own
`make signoff` there from nothing. Main builds only the two levels of
`bse_quad` at 625 ps.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| RTL freeze | afc0776 | 008 | RTL and outline of `bse` frozen; run 008 on commit a2d46cd gave `SIGNOFF PASS` with 28 passed |
| 1.0 | 1f453f1 (figures from cef699d) | 011, 012 | `SIGNOFF PASS bse: 30 passed` (`signoff run --release`) |
| 1.1 | 0905791 (figures from dd29743) | 020, 021 | `SIGNOFF PASS bse: 30 passed` (`signoff run --release`) |
| bse_quad RTL freeze | f0cde97 | 026 | RTL and outline of the four-engine derivative frozen after its first full pass; not signed off |
| 2.0 (`bse_quad`, `bse_engine`) | 4ccd433 (layouts as in runs 024 and 026) | 032 to 037 | `SIGNOFF PASS` at `bse` (29 passed), `bse_engine` (29) and `bse_quad` (31); release bars 30 and 32 passed |
| 2.1 (`bse_quad`, functional ECO) | 1878b65 (figures from c63f7d6) | 038 to 046 | `SIGNOFF PASS bse_quad_eco: 32 passed`, release bars 33 passed |
| build of 1.1, 2.0 and 2.1 | d27e02f | 047 | `make release-signoff` of d27e02f from nothing: `SIGNOFF PASS` at `bse` (29 passed), `bse_engine` (29), `bse_quad` (31) and `bse_quad_eco` (32), `rebuilt` 4 of 4 at each, own checks passing, 11,498 s |
| 3.0 RTL freeze (`bse_quad` at 625 ps) | a1b7822 (RTL unchanged since d5bec94) | 050 to 058 | RTL and the engine's frame (die 129.60 x 312.12 um, 40,450.75 um2) frozen after the first full pass; not signed off |

## Release 3.0: targets and first-pass results

Figures are from the first full pass at 625 ps. Runs 055 and 057 signed off
the layouts of commit a1b7822 (the frozen RTL and frame) with the views
committed at 92ac3ab; runs 050, 051 and 053 are the earlier layouts of
4e91ebb, whose engine had the grid and pin-strip faults that a1b7822 fixed,
and run 056 is the margin table on their parasitics. The record is
`runs/047-speed-grade-first-pass.rst`, and these figures come from commit
60d3ef9's run table.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| throughput | 4 blocks in flight, block and turnaround at most 236,608 cycles | 5 in flight, 225,073 and 225,069 cycles (0.93 GB/s on 32 KiB blocks at 1.6 GHz at that turnaround) | 055, `test=workload` | met |
| cells | engine at most 78,000, top at most 15,000 | 38,338 and 10,403 synthesized (2.1: 38,293 and 9,780) | 050 | met |
| placed timing | within 5% of the period (31 ps) at SS | engine +16.0 ps, top +15.8 ps (flow estimate) | 050 | met |
| setup, both modes, SS TT FF, 5% OCV | no negative slack at 625 ps | engine +29.1 ps; top 0 ps at a borrowing lockup latch, as in 2.x, with flop-to-flop paths at +51.0 ps (run 056) | 055, 057 | met |
| hold, both modes, SS TT FF | no negative slack | engine +9.9 ps, top +10.3 ps at FF | 055, 057 | met |
| flat timing across the boundary, both modes, SS and FF | no negative slack, every loaded net annotated | setup met (0 ps at a borrowing latch, +100.7 ps func FF), hold +9.9 ps func FF, 0 unannotated | 057, `make flat-timing` | met |
| margins by path class | reported beside 2.1's | every named class closes; thinnest engine class the slices into its pins (+36.7 ps), engine worst +24.0 ps at the builder's next-code registers; stream inputs +68.5 ps (2.1 +19.4) | 056 | reported |
| static IR drop | engine 1.2%, top 1.8%, sum 3% per rail | engine 0.96% VDD, 0.87% VSS; top 1.76% VDD, 0.90% VSS with each engine at its run's 99.24 mW; sums 2.72% and 1.78% | 055, 057 | met (top VDD within 0.04% of its share) |
| outline | top die kept, engine frame frozen | top die 522.72 x 349.92 um (182,910.18 um2), engine 129.60 x 312.12 um (40,450.75 um2), flat-equivalent utilization 0.546 | 053, 055 | met, frozen |
| memories, pins | 44 placed, order and edges of 2.1 | 44, pins pass | 053 | met |
| scan | 16 chains within 5%, shift through every chain | 2,469 to 2,470 flops, 33 lockup latches, shift passes through the engines' netlists | 053, 058 | met |
| routing, DRC, LVS | clean router, sign-off decks | 0 router markers at both levels (3 at the engine in run 051, fixed), DRC and LVS pass | 055, 057 | met |
| bench, coverage, mutants | pass, 90%, 85% and 70% | engine 100% and 99.9%, 28 of 30 and 18 of 20; top 99.8% and 99.7%, 29 of 30 and 19 of 20 | 055, 053 | met (4 survivors) |
| planted faults | each fails a check | turnaround fault and room flag without its handshake term fail the bench; 2.0's admission fails the dispatcher's assertion | 053, 052 | met |
| removed cells, SLVT share | none, at most 28% | none; engine 9.69%, top 11.50%, all levels 9.81% of 189,130 cells | views of a1b7822 | met |
| equivalence | proved | EQUIVALENT at both levels | 053, 055 | met |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC, cell audit | built by `make engine-views` and `make quad-views`; abstracts and models committed (92ac3ab), `rebuilt` 4 of 4 at both levels | 055, 057 | met |

Power and drop rest on the memories' typical-only Liberty and are estimates.

What is closed for 3.0: the fold of 2.1 into the sources (an empty
difference against the patched copy), the top's planned RTL changes (input
buffer, room and full flags, head register, out slice select copies, the
engine's reset register), the dispatcher's assertions, the constraints and
engine budgets at 625 ps, placed timing within 5% of the period at both
levels, setup and hold at both levels, the chains, the equivalence proofs and
the cycle goals.

What is open for 3.0:

- Release 3.0 is not signed off. Both levels gave `SIGNOFF PASS` in the first pass (`SIGNOFF PASS
  bse_engine: 28 passed`, run 055; `SIGNOFF PASS bse_quad: 31 passed`, run 057), in the working
  build of a1b7822 with `--record`, so `record` was written and not compared. A clean-checkout
  `make signoff` and the release bars (`signoff run --release`) are part of closure and have not
  been run at 625 ps.
- Four mutants survive within the bars, each argued and not proved: the engine's counter `busy`
  term (2) and emitter clock-gate hold (27), as in 2.x, and at the top the symbol buffer's read flag
  after a write (5) and the copy of the start slice's skid select (104). The start slice's skid
  entry is never used, because the dispatcher sends no second start to an engine whose first is
  still in its slice, so a stuck copy changes no output that a run can reach.
- The engine's classes are thinner than at 714 ps: the slices into its pins keep +36.7 ps and the
  engine's worst path, the code builder's next-code registers, +24.0 ps at the first pass (+29.1 ps
  at run 055). The margin table was taken on the first pass's parasitics (runs 051 and 053), before
  the engine's grid and pin-strip change.
- The assertion that no block header waits in the slice is the only check that catches its planted
  fault; the locked bench passes on it. The bench's own full-queue check still sees a full queue
  only while the output FIFO is full too.
- Power and drop are estimates on typical-only memory models, the scan shift runs without delays,
  and DRC covered 84 of the engine's 416 windows.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, the code-length builder's unit test (1,200 seeded cases against the
model), the macro pin check, the four-state reset simulation of the quad and
the admission assertion check (`make assertion-check`: the queue_full case
passes, and fails on the assertion with release 2.0's admission rule patched
in), then two halves side by side: the quad's bench with coverage and mutants
under the sign-off command, and both levels' flows at full size through
detailed routing. The engine goes to its views, the sign-off command's
routing and slack checks (a router violation, an unrouted net or negative
slack fails unless `signoff/pending` lists it), its early run, frame and
chain checks and proof; then the top on the engine's views through detailed
routing, its routing and slack checks, early run, memory, utilization, pin
and chain checks, the scan shift through all 16 chains with the engine's
netlist in them, and its proof. It took 25 minutes (1,480 s) from a clean clone with an empty `HOME` at commit 92ac3ab, beside the engine's sign-off run (run 058).

`make signoff` signs off both levels from what has changed up to the GDS and
the views, the engine first and then the top, each with the project's own
checks (the top's with the flat timing run, the scan shift through all 16
chains and the sum of both levels' drops). It is not part of CI, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make release-signoff`
rebuilds and signs off a released commit (d27e02f by default) in a work tree.
`make engine-views` and `make quad-views` write the hand-off views of each
level (see `doc/integration.rst`), `make margin-table` gives the ten worst
paths of every path class at the engine, the top and flat from sign-off's
netlists and parasitics, and `make picture-levels` draws both levels. Each
stage saves its database in `build/bse_engine/` or `build/bse_quad/` and reruns
only when the content of its inputs changes.

The project needs the machine's `signoff` command, which is the sign-off of
this design (only `SIGNOFF PASS` counts as signed off), and the synthesis,
layout, equivalence and simulation tools listed with their versions and steps
in `tools/README.rst`. Open tools (OpenROAD for pictures, OpenSTA for flat
timing, KLayout for the GDS merge, Verilator for the bench) are used as
installed, and the ASAP7 kit is read from its installed location.

## Documents

- `doc/specification.rst`: the design, its algorithm, memories, budgets, floorplan, power grid, clocking and the speed grade's changes
- `doc/interface.rst`: ports, packets, order and reset behaviour, input stream timing
- `doc/integration.rst`: clocks, budgets, pins, power, resets, hand-off views, and 3.0 against 2.1 at the ports
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/047-speed-grade-first-pass.rst`: the fold, the trial at 625 ps, the RTL changes and the first full pass of release 3.0
- `runs/`: the run table, the records of runs that decided something, and `signoff.csv`, the figures of the recorded sign-off run
- `views/`: the committed LEF abstracts and timing models of both levels
