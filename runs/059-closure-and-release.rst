Runs 059 to 065: closure and release 3.0 of bse_quad at 625 ps
===============================================================

This record covers the second part of release 3.0: spare cells at both
levels, a denser top grid over the engines' supply pins, the findings of the
first pass's reading (design review F1 to F6), the sign-off with the record,
the clean-checkout sign-off with the release bars and the hand-off. The RTL and
the engine's frame stay frozen at a1b7822, with one immediate assertion added
(F2), which changes no netlist. The lock of this step adds the engine's frame
as a goal (``die_area_um2`` from 40,450 to 40,452 um2), and ``signoff lock``
passed with 0 of 37 files missing or changed.

Assertion and faults (run 059)
------------------------------

Mutant 104, the start slice's skid-select copy stuck at 0, survives because
the start slice's skid entry is never loaded. An immediate assertion after the
start slice in ``rtl/bse_quad.sv`` now states that, over the slice's own port
nets, so it has no logic of its own. The dispatcher cannot see the skid load,
so the assertion stands in the top. A dispatcher whose engine choice loses its
idle term (``tests/faults/second_start.patch``) sends a second start to an
engine that still has one waiting. The assertion fails at 4,647.111 ns in
``test=edges``, and the testbench alone passes 8 of the 9 runs that the fault
breaks, so the case joined ``make assertion-check`` (11.1 s for both cases).
Mutant 104 stays a survivor, because the mutation run leaves assertions out.

The faults planted for S1 and S5 in run 052 are now sign-off faults of the top:

==============================  ======================================  ======================  ======================
Fault                           Change                                  First assertion         Testbench failure
==============================  ======================================  ======================  ======================
``buffer_room_3.patch``         input buffer ready bound 2 raised to 3  94.213 ns, pin          89,596 ns, output words
                                                                        register loaded while   differ
                                                                        full
``stale_head.patch``            head register reloads the popped slot   140,984 ns, head        281,876 ns, status CRC
                                                                        register unlike the     or tag
                                                                        queue's head entry
==============================  ======================================  ======================  ======================

Each fails all 12 bench runs. ``signoff run --only faults`` passed 4 of 4 in
154 s. The top synthesized with and without the assertion gave byte-identical
netlists on the same engine model. With the assertion the bench passed 16 of 16
(block 225,073 cycles, 5 in flight, turnaround 225,069), line coverage 99.85%
and branch coverage 99.68%, and the reset check passed.

Spare cells and the top grid (run 060)
--------------------------------------

A stage after placement (``flow/spares.tcl``) cuts each level's core into
tiles of about 43.2 um and puts one group of twelve spare cells and a tie-low
cell in every tile whose free rows cover at least 10% of it (specification,
Spare cells). Each level got 12 groups, 156 cells. The first build left the
spare flops' clock pins open, because the stage connected only pins of signal
use and a flop's clock pin has clock use. The layout check caught it
(``FAIL tie-off: ... 12 problems, first spare_0_0_dffhqn_0/CLK has no
clock``). The stage now connects clock pins to the tile's clock net, and the
tree builder balances the spare flops with their neighbours.

The top's worst drop node in run 057 was each engine's mid-height (191.7 um),
where the drop analysis draws the engine's current from its M7 pins. The
analysis's current report gave 7.2 mA on each VDD pin's 1.66 um of M7 down to
the VDD M8 strap 1.24 um below, about 8.8 mV of the 12.3 mV read on VDD, while
the VSS strap edge was 0.26 um away. The M8 straps became 1.7 um wide (the M8
spacing table wants 1.0 um between them at that width and run length), and
the flow places them from the engines' outline so that the mid-height lies
in the 1.0 um gap between a VSS strap (190.35 um) and a VDD strap (193.05 um).
The first try counted the offset from the core's top edge and put a VDD strap
over the mid-height. The floorplan's DEF showed that the pattern starts with a
VSS strap at the core's bottom edge plus the offset, and the offset was set
from that.

======================================  =====================  =====================
Flow figure (SS setup, FF hold)         First pass             With spares (run 060)
======================================  =====================  =====================
engine placed, setup                    +16.0 ps (run 050)     +16.0 ps
engine final, setup                     +22.0 ps (run 054)     +17.6 ps
engine final, hold                      not recorded           +10.7 ps
top placed, setup                       +15.8 ps (run 050)     +5.1 ps
top final, setup and hold               not recorded           0 ps (latch), +11.3 ps
======================================  =====================  =====================

The top's placed slack moved with the engine's new model. The engine's flow
took 65 s from floorplan to the routed repair, and the top's about 40 s. The layout check passed at both levels (engine: 12 regions,
farthest row point 42.9 um from a group; top: 12 regions, 37.8 um, of the 50
um bound), and with one group taken out of the top's layout it fails:

::

    FAIL region 5,0 (1400 um2 of rows): 0 spare cells placed in it, group of 0 missing {...}
    FAIL reach: farthest row point 59.1 um from a group at 239.3, 2.2 (wanted at most 50 um, Manhattan)
    spares fault: the check fails on the region without spares

Sign-off with the record (runs 061 and 062)
-------------------------------------------

The views of these layouts were committed (7be7fc9), and ``make signoff
SIGNOFF_FLAGS=--record`` ran both levels in the working build in 6,987 s:

::

    SIGNOFF PASS bse_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS bse_quad: 31 passed; not applicable: frozen, antenna, record
    PASS  faults       4 of 4 items passed, 151 s
    pass  VDD top 1.06% + engine 0.96%             2.02%                    <= 3.0%
    pass  VSS top 1.19% + engine 0.87%             2.06%                    <= 3.0%
    flat timing: PASS
    scan shift: PASS, simulation 180.2 s, total 185.7 s

Every own check passed except the top's chain check, which counted the 12
spare flops of each level as flops without scan:

::

    FAIL  bse_engine flops without scan: 12, first spare_0_0_dffhqn_0 (limit: 0)
    FAIL  top flops without scan outside the synchronizers: 12, first spare_0_0_dffhqn_0 (limit: 0)

The spare flops are off the chains by plan, so the check now counts them apart
and still holds the other flops without scan to none (44bbfa2). Run again on
the same layouts it passed, and it passed in the clean checkout (run 064).
Both proofs gave EQUIVALENT with the spares in the netlists, and the
sign-off's own proof (``equiv``) and structure check passed without any entry
for them.

==============================  ====================  ======================
Figure                          First pass (055/057)  Closure (061/062)
==============================  ====================  ======================
engine setup, SS                +29.1 ps              +22.5 ps
engine hold, FF                 +9.9 ps               +10.4 ps
engine power                    99.24 mW              99.16 mW
engine drop, VDD and VSS        0.96%, 0.87%          0.96%, 0.87%
top setup                       0 ps (latch)          0 ps (latch)
top hold, FF                    +10.3 ps              +11.0 ps
top power                       405.6 mW              405.2 mW
top drop, VDD                   1.76%                 1.06%
top drop, VSS                   0.90%                 1.19%
drop sums, VDD and VSS          2.72%, 1.78%          2.02%, 2.06%
flat timing, func FF hold       +9.9 ps               +10.4 ps
engine cell area                6,758.9 um2           6,697.8 um2
engine wire                     298,452 um            296,996 um
mutants, engine                 28 of 30, 18 of 20    28 of 30, 18 of 20
mutants, top                    29 of 30, 19 of 20    29 of 30, 19 of 20
faults, top                     2 of 2                4 of 4
==============================  ====================  ======================

The grid change took the top's VDD drop from 1.76% to 1.06%, and the worst
rail is now VSS at 1.19%, 0.61% under its share where the first pass left
0.04%. VSS rose by 0.29% because its strap edge moved from 0.26 um to 0.5 um
of the mid-height. A wider gap favours neither rail, so the grid cannot lower
one rail further without raising the other, within the 5.4 um pitch and the M8
spacing rule. The engine's setup fell by 6.6 ps with the changed placement,
and its worst path is the builder's table select into its next-code
registers, as before. ``runs/signoff.csv`` was renewed with these figures and
holds only ``bse_engine`` and ``bse_quad`` (F6).

Margin table (run 063)
----------------------

``make margin-table`` ran on the parasitics of runs 061 and 062 in 720 s. The
engine's worst path now has its own class. Its ten worst endpoints all start
at ``u_builder.codes_table[0]``:

::

    builder table select to next code: engine, func, SS, setup
       1     +22.5  u_builder.codes_table[0]$_SDFFE_PP0P_/QN -> u_builder.code_next[232]$_DFFE_PP_/D
       2     +22.8  u_builder.codes_table[0]$_SDFFE_PP0P_/QN -> u_builder.code_next[287]$_DFFE_PP_/D
      10     +24.4  u_builder.codes_table[0]$_SDFFE_PP0P_/QN -> u_builder.code_next[231]$_DFFE_PP_/D

======================================  ========  ===========  ===========
Class (setup at SS, ps)                 Level     2.1          Closure
======================================  ========  ===========  ===========
``s_axis`` inputs to the dispatcher     top       +19.4        +47.3
slices into the engine pins             engine    +94.0        +24.8
builder table select to next code       engine    no class     +22.5
code write-back                         engine    +92.5        +50.7
top registers, flop to flop             top       +53.5        +49.8
whole design, functional                engine    +78.5        +22.5
======================================  ========  ===========  ===========

On the first pass's parasitics (run 056) the stream inputs had +68.5 ps, the
slices into the engine pins +36.7 ps at the engine, the top's flop-to-flop
paths +51.0 ps and the engine's worst path +24.0 ps, so the layouts with spares
lost 21.2, 11.9, 1.2 and 1.5 ps there. Every class still closes. The whole
table, with 2.1's column, is ``runs/margins_3.0.txt``.

Clean checkout and release bars (run 064)
-----------------------------------------

The record and the views were committed, and commit aa53b0e was cloned into
a new folder with the lock beside it and an empty build folder. There, ``make
signoff SIGNOFF_FLAGS=--release`` built both levels from nothing and signed
them off with the release bars, in 6,768 s, while the margin table ran beside
it:

::

    SIGNOFF PASS bse_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bse_quad: 32 passed; not applicable: frozen, antenna
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s      (engine: die area 40,451 um2, 40,450 to 40,452)
    PASS  faults       4 of 4 items passed, 72 s
    engine frame: PASS (0 failed)
    engine scan chains: PASS (0 failed)
    spares: PASS (0 failed)
    memories: PASS
    flat-equivalent utilization: PASS
    pins: PASS
    scan shift: PASS, simulation 134.6 s, total 138.7 s
    flat timing: PASS
    static drop of both levels: PASS
    Verdict: EQUIVALENT (exit 0)  (engine and top)

Every figure equalled run 061's and 062's (``record`` 17 of 17 at the engine,
18 of 18 at the top), and ``rebuilt`` found the committed abstracts and models
equal to the rebuilt ones at both levels, so the layouts repeat exactly at 8
threads. The top's chain check passed with the spare flops counted apart. The
clean checkout's cell audits show no removed cell and SLVT at 8.44% in the
engine and 10.82% at the top (8.61% of 187,663 cells at all levels). The
layout pictures under doc/images were drawn from this checkout's
layouts (``make picture-levels``).

CI from a clean clone with an empty ``HOME`` passed at 00388e2 in 2,260 s on
three cores beside the release run, and in 1,283 s at 1b3810f on an idle machine
(run 065).

Open
----

- Mutant survivors, each argued and not proved: in the engine 2 (the counter's
  ``busy`` term) and 27 (the emitter's clock-gate hold) of the full draw, and
  93 (``fetch_on`` kept on after the selector's walk, which the fetch address
  limit stops anyway) and 94 (the group selector written on every cycle, which
  leaves the value of the pick cycle in place while the group index holds) of
  the control draw. The first pass's README named only 2 and 27 for the
  engine. At the top 5 (a symbol buffer's read flag after a write) and 104
  (the start slice's skid select), now with the assertion behind its argument.
- Power and drop rest on typical-only memory models and are estimates.
- DRC ran on 84 of the engine's 416 windows and 371 of the top's 1,855, as
  sign-off samples them.
- The scan shift runs without delays.
- The header-wait assertion is the only check that catches its fault, and the
  bench's own full-queue check sees a full queue only with the FIFO full.
- 3.0 has not been timed at 714 ps; the 1.4 GHz part's coverage is argued
  from the 625 ps figures (integration notes, The 1.4 GHz part).
