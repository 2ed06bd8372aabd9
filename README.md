# Yellowhammer-BSE

Yellowhammer-BSE is the entropy-coding back end of a bzip2-compatible
compressor. It takes Burrows-Wheeler output in blocks of up to 32 KiB on one
64-bit AXI4-Stream, codes each block with move-to-front, zero-run (RUNA/RUNB)
and six-table Huffman coding, and returns one bzip2 block per input block on a
second 64-bit AXI4-Stream through an asynchronous FIFO. It is one flat block,
`bse`, on ASAP7 with the yield-approved cell list, at 1.4 GHz (`core_clk`) and
1.0 GHz (`out_clk`), with two engines and 22 SRAM macros.

![placed bse](doc/images/bse_placed.png)

The design is placed but not routed, and it is not signed off. The synthesis
and placement figures below come from commit 2ad7f4b (run 004 in
`runs/runs.csv`); a clean-checkout run of `make ci` at commit 32b18ea gave the
same placement figures and the check results shown.

## Targets and results

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| block time, 32 KiB block | at most 236,608 cycles | 222,113 (`FIGURE block_cycles`) | bench `test=workload` | met |
| engines, cells | 2 to 4 engines, about 88,000 cells | 2 engines, 92,573 cells | runs 001, 004 | met (see runs/001) |
| setup at SS, 5% OCV, 20 ps uncertainty | no negative slack | worst slack +43.3 ps after placement, ideal clocks | run 004 | open until routed |
| hold at SS and FF | no negative slack | -9.1 ps at SS after placement, ideal clocks, no hold repair yet | run 004 | open |
| outline | 3:2, long edge south, 62% | core 341.28 x 227.61 um, 61.6% as sized, 64.3% placed | run 004 | met, not frozen |
| removed cells, SLVT share | none, at most 28% | none, 0% SLVT in the synthesized netlist | run 004 (`make audit`) | met at synthesis |
| scan | 16 chains within 5% | 16 chains of 1,429 to 1,430 flops | run 004 | stitched, shift not simulated |
| static IR drop | at most 3% per rail | not run | | open |
| bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass, pass, pass (7 survivors) | sign-off `--only lock,design,bench,coverage,mutants` | met |
| constraints and taps | sign-off early run | 5 of 5 checks pass | sign-off `--early` on the placed DEF | met |
| no control output unknown after each reset | four-state simulation from an unknown start | passes (`make reset-check`) | `tests/reset_x_tb.sv` | met at RTL |
| equivalence of the last netlist (placed, with scan) to the RTL | proved | proved with `scan_en` held at 0 | `make equivalence` | met |

## What is open

- Clock trees, routing, GDS and the full sign-off run have not been done, so
  no sign-off figure exists for slack, clocks, electrical rules, power, IR
  drop, DRC or LVS.
- Only two engines are built, because the full design with four came to
  192,852 cells. The sustained rate is therefore 0.39 GB/s on 32 KiB blocks.
- Seven mutants survive within the bars and have no better test yet (listed in
  `runs/002-bench-and-yosys-form.rst`).
- The scan chains are stitched but no shift simulation runs through them, so
  shift mode is untested.
- Macro timing rests on the kit's typical-only Liberty, so every figure that
  involves a macro is an estimate.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, the macro pin check, the four-state reset simulation, the bench with coverage and mutants under the
sign-off command, the flow through placement, the floorplan check, the cell
audit, the early sign-off run and the equivalence proof. `make place` builds
the restricted library, synthesizes, floorplans and places into `build/bse/`.
Stages rerun only when the content of their inputs changes. The bench's runs
also pass in the four-state simulator (`test=workload` gives the same
`block_cycles` of 222,113), which CI does not repeat.

The project needs the machine's `signoff` command, which is the sign-off of
this design (only `SIGNOFF PASS` counts as signed off), and the synthesis,
layout, equivalence and simulation tools listed with their versions in
`tools/README.rst`. Open tools (OpenROAD for pictures, Verilator for the
bench, Yosys for the sign-off command's own reading) are used as installed,
and the ASAP7 kit is read from its installed location.

## Documents

- `doc/specification.rst`: the design, its algorithm, memories, budgets and clocking
- `doc/interface.rst`: ports, packets, order and reset behaviour
- `doc/integration.rst`: clocks, budgets, pins, power and resets for integration
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/`: the run table and the records of runs that decided something
