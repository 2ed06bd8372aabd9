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
2.1's function, outline, pins and memories, adds spare cells at both levels
for the metal-only ECO that comes next, and is the version for chip
integration, at 1.6 GHz and, as the integration notes show constraint by
constraint, at 1.4 GHz. Release 3.0 is signed off at both levels from a clean
checkout with the release bars (run 064, commit aa53b0e). Releases 1.1,
2.0 and 2.1 are built from commit d27e02f.

![routed bse_quad 3.0](doc/images/bse_quad_layout.png)

The picture is the routed top of release 3.0, drawn from the merged GDS of the
release run (`make picture-levels`), with the memories' outlines.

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
| 3.0 RTL freeze (`bse_quad` at 625 ps) | a1b7822 (RTL unchanged since d5bec94) | 050 to 058 | RTL and the engine's frame (die 129.60 x 312.12 um, 40,450.75 um2) frozen after the first full pass; both levels `SIGNOFF PASS` in the working build |
| 3.0 (`bse_quad` at 625 ps, with spares) | aa53b0e | 059 to 065 | `make signoff SIGNOFF_FLAGS=--record` in the working build: `SIGNOFF PASS bse_engine: 29 passed`, `SIGNOFF PASS bse_quad: 31 passed` (runs 061, 062); clean checkout with the lock beside it, `make signoff SIGNOFF_FLAGS=--release`: `SIGNOFF PASS bse_engine: 30 passed`, `SIGNOFF PASS bse_quad: 32 passed`, `rebuilt` 4 of 4 and `record` 17 of 17 and 18 of 18, every own check passing, 6,768 s (run 064) |

## Release 3.0: targets and results

Figures are from the release runs of commit aa53b0e: the sign-offs of
both levels with the record (runs 061 and 062), the margin table on their
parasitics (run 063) and the clean-checkout sign-off with the release bars
(run 064), which rebuilt the same layouts and compared the record and the
committed views. The record is `runs/059-closure-and-release.rst`, and these
figures are rows 059 to 065 of `runs/runs.csv`.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| throughput | 4 blocks in flight, block and turnaround at most 236,608 cycles | 5 in flight, 225,073 and 225,069 cycles (0.93 GB/s on 32 KiB blocks at 1.6 GHz at that turnaround) | 062, `test=workload` | met |
| cells | engine at most 78,000, top at most 15,000 | 38,338 and 10,375 synthesized; 187,663 placed at all levels | 061, 062 | met |
| placed timing | within 5% of the period (31 ps) at SS | engine +16.0 ps, top +5.1 ps (flow estimate) | 060 | met |
| setup, both modes, SS TT FF, 5% OCV | no negative slack at 625 ps | engine +22.5 ps; top 0 ps at a borrowing lockup latch, as in 2.x, with flop-to-flop paths at +49.8 ps | 061, 062, 063 | met |
| hold, both modes, SS TT FF | no negative slack | engine +10.4 ps, top +11.0 ps at FF | 061, 062 | met |
| flat timing across the boundary, both modes, SS and FF | no negative slack, every loaded net annotated | setup met (0 ps at a borrowing latch, +82.7 ps func FF), hold +10.4 ps func FF, 0 unannotated | 062, `make flat-timing` | met |
| margins by path class | reported beside 2.1's | every class closes; engine worst +22.5 ps in its own class, the builder's table select into its next-code registers; slices into the engine pins +24.8 ps at the engine; stream inputs +47.3 ps (2.1 +19.4) | 063, `runs/margins_3.0.txt` | reported |
| static IR drop | engine 1.2%, top 1.8%, sum 3% per rail | engine 0.96% VDD, 0.87% VSS; top 1.06% VDD (1.76% at the first pass), 1.19% VSS, with each engine at 99.16 mW; sums 2.02% and 2.06% | 061, 062 | met |
| outline | top die kept, engine frame frozen | top die 522.72 x 349.92 um (182,910.18 um2), engine 129.60 x 312.12 um (40,450.75 um2, goal 40,450 to 40,452), flat-equivalent utilization 0.546 | 061, 062 | met |
| memories, pins | 44 placed, order and edges of 2.1 | 44, pins pass | 062 | met |
| scan | 16 chains within 5%, shift through every chain | 2,469 to 2,470 flops, 33 lockup latches, shift passes through the engines' netlists | 062 | met |
| spare cells | groups as planned in every region with rows, a group within 50 um | 12 groups of 12 and a tie cell at each level; farthest row point 42.9 um (engine), 37.8 um (top); the check fails with one group taken out | 060, 062 | met |
| routing, DRC, LVS | clean router, sign-off decks | 0 router markers at both levels, DRC and LVS pass | 061, 062 | met |
| bench, coverage, mutants | pass, 90%, 85% and 70% | engine 100% and 99.9%, 28 of 30 and 18 of 20; top 99.8% and 99.7%, 29 of 30 and 19 of 20 | 061, 062 | met (6 survivors) |
| planted faults | each fails a check | turnaround, room flag without its handshake term, input buffer loaded while full and stale head register fail the bench (4 of 4); 2.0's admission and a second start fail their assertions | 062, 059 | met |
| removed cells, SLVT share | none, at most 28% | none; engine 8.44%, top 10.82%, all levels 8.61% of 187,663 cells | views of run 064 | met |
| equivalence | proved | EQUIVALENT at both levels, spares in the netlists | 061, 062 | met |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC, cell audit | built by `make engine-views` and `make quad-views`; abstracts and models committed, `rebuilt` 4 of 4 at both levels | 064 | met |

Power and drop rest on the memories' typical-only Liberty and are estimates.

What is closed for 3.0: the RTL and frames frozen at a1b7822 (one assertion
since, with no logic), spare cells at both levels, the top's grid over the
engines' pins, setup and hold at both levels and flat, the chains and scan
shift, both proofs, the record, and the release bars at both levels.

What is open for 3.0:

- Six mutants survive within the bars, each argued and not proved. In the engine: the counter's
  `busy` term (2) and the emitter's clock-gate hold (27), and in the control draw `fetch_on` kept
  on after the selector's walk (93, stopped by the fetch address limit) and the group selector
  written on every cycle (94, which keeps the pick cycle's value while the group index holds).
  The first pass named only 2 and 27 for the engine. At the top: a symbol buffer's read flag after
  a write (5) and the copy of the start slice's skid select (104). An assertion now checks in every
  bench run that the start slice's skid entry is never loaded, which is 104's argument.
- Power and drop are estimates on typical-only memory models.
- DRC ran on 84 of the engine's 416 windows and 371 of the top's 1,855, as sign-off samples them.
- The scan shift runs without delays.
- The assertion that no block header waits in the slice is the only check that catches its planted
  fault, and the bench's own full-queue check sees a full queue only while the output FIFO is full.
- 3.0 has not been timed at 714 ps; its coverage of the 1.4 GHz part is argued from the 625 ps
  figures.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, the code-length builder's unit test (1,200 seeded cases against the
model), the macro pin check, the four-state reset simulation of the quad and
the assertion check (`make assertion-check`: the queue_full and edges runs
pass, and fail on their assertions with release 2.0's admission rule and with
a dispatcher that sends a second start to a busy engine patched in), then two halves side by side: the quad's bench with coverage and mutants
under the sign-off command, and both levels' flows at full size through
detailed routing. The engine goes to its views, the sign-off command's
routing and slack checks (a router violation, an unrouted net or negative
slack fails unless `signoff/pending` lists it), its early run, frame and
chain and spare checks and proof; then the top on the engine's views through
detailed routing, its routing and slack checks, early run, memory,
utilization, pin, spare and chain checks, the spare check run once more on the
top's layout with one group taken out (it must fail), the scan shift through all 16 chains with the engine's
netlist in them, and its proof. It took 21 minutes (1,283 s) from a clean clone with an empty `HOME` at commit 1b3810f (run 065).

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

- `doc/specification.rst`: the design, its algorithm, memories, budgets, floorplan, power grid, clocking the speed grade's changes and the spare cells
- `doc/interface.rst`: ports, packets, order and reset behaviour, input stream timing
- `doc/integration.rst`: clocks, budgets, pins, power, resets, hand-off views, where the spares stand, 3.0 against 2.1 at the ports, and the 1.4 GHz part
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/047-speed-grade-first-pass.rst`: the fold, the trial at 625 ps, the RTL changes and the first full pass of release 3.0
- `runs/059-closure-and-release.rst`: spare cells, the top's grid, findings F1 to F6, the sign-offs and the release of 3.0
- `runs/`: the run table, the records of runs that decided something, and `signoff.csv`, the figures of the recorded sign-off run
- `views/`: the committed LEF abstracts and timing models of both levels
