Runs 029 to 037: closure of the four-engine derivative and release 2.0
======================================================================

This record covers the closure of both levels of ``bse_quad`` after its first
full pass (runs 024, 026 and 027), the margins of each path class at both
levels and flat, the hand-off views of both levels, and release 2.0. The
RTL and both outlines stay as frozen at f0cde97, and neither layout changed.

Limits
------

Three limits changed. The top no longer gives a power for each memory type,
because the memories are macros of the engine's layout only, so each engine
counts at the top with the power of its own run. The static drop is shared
as 1.2% inside an engine and 1.8% in the top, 3% per rail in all, and both
frozen outlines are die-area goals (engine 40,450.75 um2, top 182,910.1
um2). The specification's power section follows.

Power and IR at the top
-----------------------

Run 029 ran only the top's power and ir checks on the layout of run 026 with
the new limits. Both ran, and passed:

::

    PASS  power  total 7.101 mW on the run test=workload, mode func, corner TT
    PASS  ir     drop/VDD 0.50214 % (at most 1.8), drop/VSS 0.48914 % (at most 1.8)
    note: the power of bse_engine is only what Liberty and power.macro_mw state, if anything

At that time the engine's own run (024) had failed, and sign-off counted
the engines with no power. Once the engine's run passed (run 033), the top's run
(run 034) counted each engine with that run's 86.51 mW:

::

    PASS  power  note: each bse_engine counts with the 86.51 mW of its own run
    PASS  ir     drop/VDD 1.535 % (at most 1.8), 10.7 mV at g_engine[1].u_engine (197.108, 191.7)
                 drop/VSS 0.78814 % (at most 1.8), 5.52 mV at g_engine[1].u_engine (196.02, 191.7)

The top takes 353.1 mW, 346.0 of it in the engines. Its worst drop lies at
an engine's centre, where sign-off places that engine's load on one node, so
the figure follows the M8 strap nearest that node more than the grid as a
whole; the M8 and M9 grid at 5.4 um meets the 1.8% share with 0.27 points to
spare, and it was not changed. ``scripts/check_levels.py ir`` adds both
levels' figures from sign-off's reports: 1.53% + 0.87% = 2.40% on VDD and
0.79% + 0.93% = 1.72% on VSS, against 3%.

Mutants
-------

The survivors of runs 024 and 026 were read one by one. Four of them change
only extra reads at a memory's pins, which no port shows. The specification
(Memories) now states that a word of a count memory or of the symbol buffer
is read only after it has been written since power-up, and that no memory is
read while the engine is held in reset. The project's models of
``fakeregfile_128x64`` and ``fakeram7_2048x39``, which every simulation and
sign-off use, print a bench failure on a read above the highest word written
since power-up. Three others needed longer blocks on one engine than the bench
had, and ``config_four`` now ends with two such blocks on engine 2.

======  ======  ========================================  ============================================
Design  Mutant  Change                                    Caught by
======  ======  ========================================  ============================================
engine  7       count memory wrapper's read request       model check, every run (read of word 127 at
                reset to 1                                5.355 ns)
engine  11      symbol-buffer bank request held on        model check, every run (word 0 at 9.639 ns)
engine  33      selector ``words_total[1]`` set at pass   model check, every run (one word past the
                start                                     block's last, 446.607 ns in ``errors``)
top     90      symbol-buffer request held on (engine 3)  model check, every run
top     3       bit 153 of the counter's ``ab_flops``     ``config_four``: 600 RUNB in table 4
                update stuck at 0 (engine 2)
top     29      bit 12 of the builder's leaf return       ``config_four``: heaviest leaf 4,200
                value stuck at 0 (engine 2)
top     109     code load condition stuck at 1 (engine    ``config_four``: 600 RUNB in table 4
                2)
======  ======  ========================================  ============================================

Each was seen to fail sign-off's mutant bench rebuilt with the new files, and
the unmutated runs of all three designs pass (22.0, 19.1 and 18.8 s for the
whole lists of ``bse_quad``, ``bse_engine`` and ``bse``). Four survivors
remain. None changes an output, and each has its argument:

- Engine 2 (``bse_counter.sv``, ``busy`` without ``in_valid``). ``busy`` is
  read only in the control's two drain states. The control enters
  LOAD_DRAIN one cycle after the EOB count, with ``in_taken`` at 1, and no
  byte is accepted after the last, so ``in_valid`` stays 0 there. It enters
  PASS_DRAIN one edge after the last replayed count, with ``cnt_valid`` at 0
  until the next pass start. Whenever ``busy`` is read, ``in_valid`` is 0 or
  ``in_taken`` is 1, and both forms are equal. A probe copy of the RTL counted
  4,758 drain cycles over the 12 runs and none with ``in_valid`` high while
  ``in_taken`` and every stage were low.
- Engine 27 (``bse_engine_control.sv``, the emitter's clock-gate hold
  inverted). The emitter's clock then runs while the engine is idle or in
  another phase and stops for the three cycles after emission. The status
  word is taken at the edge where ``done`` rises, and the edge after it is
  clocked in both forms, since the enable was registered in EMIT. From then
  on, with the phase idle and no start, every emitter register is at a fixed
  point, so extra or missing edges change no register, and a start sets every
  register that emission reads before it reads it. Only power changes. The
  gate is the kit's cell, the bench may not look inside, and the mutant model
  drops the RTL's assertions, so no sign-off run can see it. The
  specification (Clock trees) states when the emitter's clock must run.
- Top 5 (``bse_sram_2048x39.sv``, a bank's read flag set after a write, engine
  3). The macro's pins do not change. The extra read-valid rises three
  cycles after each write, and nothing samples the read data then: during
  loading no consumer is active, and in a pass the selector write-backs fall
  at cost positions 1 or 3 while reads are sampled at 3 and 1 and never share
  a cycle with a write (26,417 write-backs counted, none beside a read).
- Top 9 (``bse_slice.sv``, ``main_free`` without ``main_valid`` in engine 0's
  start slice). The dispatcher starts only an engine that it has seen idle,
  and the engine's ``start_ready`` is its idle, so a start in the slice is
  taken in the cycle it appears and the skid register never loads. No cycle
  with ``main_valid`` and not ``out_ready`` was counted after the first reset
  in any of the 48 start slices of the 12 runs.

In the clean-checkout sign-off the engine caught 28 of 30 (93.3%, bar 85%)
and 18 of 20 in control logic (runs 033 and 036; survivors 2 and 27, and 93
and 94 in control, which run 024 also left), and the top 28 of 30 and 20 of
20 (run 034; survivors 5 and 9). ``bse`` kept its 27 of 30 and 19 of 20
(run 032).

Timing margins by class
-----------------------

``make margin-table`` times every path class at the engine (its netlist,
SPEF and SDC), at the top (its netlist on the engine's model) and flat (both
netlists, the engine's SPEF once per instance), from sign-off's parasitics,
one level, mode and corner a session. Each whole-design figure is compared
with sign-off's and the table fails beyond 5 ps. Slack in ps, setup at SS and
hold at FF, functional mode unless marked.

Run 035 made the table from the parasitics of runs 033 and 034, two sessions
at a time (about 15 minutes beside a release run). Its whole-design figures
lie within 2.1 ps of sign-off's.

::

    class                                    engine setup engine hold     top setup    top hold    flat setup   flat hold
    s_axis inputs to the dispatcher                     -           -         +20.1        +9.3         +32.6        +6.8
    s_axis_tready                                       -           -        +141.4       +89.9        +137.7      +101.5
    m_axis outputs                                      -           -        +149.3       +49.9        +155.7       +53.3
    m_axis_tready                                       -           -        +112.7       +85.5        +112.7       +85.5
    dispatcher to start and byte slices                 -           -         +83.9       +32.8         +84.0       +32.8
    slices into the engine pins                     +94.0       +11.2         +97.8       +55.1        +107.2       +53.4
    engine pins to the slices                      +126.3       +42.0         +96.4       +58.4        +100.0       +56.8
    reset register to engine rst_n                 +124.9       +29.3         +88.8       +53.7         +90.9       +56.0
    out slices to the arbiter                           -           -        +112.8       +45.4        +112.8       +45.4
    arbiter to the FIFO                                 -           -        +146.2       +39.7        +146.1       +39.8
    top registers, flop to flop                         -           -         +75.2       +11.9         +75.2       +11.9
    reset synchronizers onward                          -           -        +146.2       +18.5        +142.4       +18.5
    move-to-front, list to list                    +417.3       +33.0             -           -        +417.4       +33.0
    move-to-front, list to match                   +191.7       +56.6             -           -        +191.7       +56.5
    move-to-front, match to list                    +96.8       +52.8             -           -         +96.8       +52.8
    count memory read                              +399.8      +167.6             -           -        +399.8      +167.6
    count increment with bypass                    +103.2       +29.5             -           -        +103.3       +29.5
    count write data and mask                      +179.4       +62.7             -           -        +179.5       +62.7
    code write-back                                 +92.5       +31.1             -           -         +92.5       +31.1
    codes memory read                              +405.1      +169.2             -           -        +405.1      +169.2
    lengths memory read                            +390.7      +180.0             -           -        +390.7      +180.0
    workspace memory read                          +401.2      +182.0             -           -        +401.1      +182.0
    symbol buffer read                             +324.8      +186.4             -           -        +324.7      +186.4
    channel wires to the symbol buffers            +360.7       +12.8             -           -        +360.8       +12.8
    out_clk registers                                   -           -        +112.7       +11.9        +112.7       +11.9
    FIFO pointers to out_clk, 714 ps bound              -           -        +564.4           -        +564.4           -
    FIFO pointers to core_clk, 714 ps bound             -           -        +564.2           -        +564.3           -
    FIFO words to out_clk, 714 ps bound                 -           -        +237.9           -        +237.9           -
    reset inputs, 714 ps bound                          -           -        +711.8           -        +711.8           -
    lockup latch to out_clk, 714 ps bound               -           -        +581.8           -        +581.8           -
    lockup latches, inputs (borrow)                     -           -          +0.0       +66.1          +0.0       +66.1
    lockup latches, outputs                             -           -        +102.9      +268.5        +111.8      +267.7
    whole design, functional                        +78.5       +10.6          +0.0        +6.2          +0.0        +3.8
    shift mode, whole design                      +6518.0       +10.6        +564.2        +6.2        +564.3        +5.6
    shift, scan inputs of the flops               +6780.3       +10.6       +4520.3        +6.2       +4520.2        +5.6
    shift, engine scan_in                         +6780.3       +16.5       +4800.9     +4911.5       +4838.2     +4919.4
    shift, engine scan_out                        +6727.1       +52.9       +4634.5       +75.9       +4666.0       +76.8
    shift, lockup latch inputs                          -           -       +4618.6       +66.1       +4620.7       +66.1
    shift, lockup latch outputs                         -           -       +4520.3     +4911.5       +4520.2     +4919.4

The engine-pin rows give the engine's own side of each budget at the
engine, the slice registers up to the model's pins at the top, and whole
paths through the pins flat. The engine's own classes agree between the
engine and flat within 0.1 ps. The table fails on a session that stops, a
class that matches no path, a session file cut short, or a whole-design
figure more than 5 ps from sign-off's; each was seen to fail on a bad input
(the engine's SPEF given to the top, a deleted row, a removed closing line,
an edited slack).

The stream inputs
~~~~~~~~~~~~~~~~~

The worst ``s_axis`` path is an input, ``s_axis_tdata[49]`` to the
dispatcher's ``slice_length[13]``, and not ``s_axis_tready`` (+141.4 ps).
The pin is 18 um from the register. The path crosses a hold buffer on the
port net, the port buffer, 22 um of wire and ten gates of header decode (253
ps at SS). ``bse`` had +46.7 ps on this class in release 1.1 (run 020); the
figure of 82 ps quoted for ``bse`` in the first pass's record matches none of
its runs and was wrong, as was that record's +14.5 ps, which the margin table
reads as +20.1 ps. Of the 26.6 ps lost against ``bse``:

- About 12.5 ps is the reference of the port budgets. The top counts the mean
  clock arrival of its own 2,772 registers, because the engines are macros
  there, and that mean is 12.4 ps later than the mean over every register,
  which ``bse`` and the flat run use. The same path reads +32.6 ps flat.
- 25 to 30 ps on the worst bits is hold repair. Hold repair put a buffer on 22
  of the 67 input port nets, ahead of both the short branches to the skid and
  slice registers, which need the delay at FF, and the decode. Removing them
  on the routed layout (an estimate) gave +45.2 ps on ``tdata[49]`` and left
  the class at +22.3 ps on ``tdata[47]``, whose buffer sits after the port
  buffer, and one hold miss of 0.54 ps.
- The capturing register sits at the mean (348.3 against 348.8 ps). The
  timer gives an input delay with a reference pin no common-path credit, which
  costs 51.8 ps here, but ``bse`` pays it too.

Run 031 tried the fix at the cause in the flow: the stream inputs' port nets
were held from repair before placement, so that hold delay would go on the
branches. Hold repair then placed its delay at the decode registers' data
pins instead (a 25 ps buffer at ``slice_origin_error``), and the class fell
from +19.6 to +12.6 ps on the views' parasitics. The change was not kept.
The remaining levers are a register between the pins and the header decode,
an RTL change to the dispatcher that ``bse`` shares, or a constraint that
measures the budget from another reference; neither is taken for a class
that meets its budget.

Worst paths beside the borrowing latch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's setup of 0 ps at the top is a lockup latch that borrows: the path
from the engine model's ``scan_out[1]`` (clock to output 435.6 ps at SS)
through four hold buffers to ``scan_lockup_leave_9`` borrows 8.5 ps, and the
latch's onward paths have +102.9 ps. The worst flop-to-flop path at the top
has +75.2 ps, the same flat: ``g_engine[0].u_out_slice.skid_valid`` steers
65 data bits of the slice through a buffered fanout tree (about 300 ps) and
ends in two hold buffers (73 ps) at ``main_data[57]``.

Hold across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~

The flat run's +3.8 ps of hold at FF is not a boundary path. It is the head
of top chain 3, from ``scan_in[3]`` on the west edge to
``u_dispatch.skid_beat[46]/SI``: 196 um of buffered wire (51.5 ps) against a
hold need of 47.8 ps, which is the capture's late clock minus the
reference's early clock with no common-path credit, plus 8 ps of uncertainty
and 4.7 ps of hold time. The same path has +6.1 ps at the top, where the
reference of the ``-min 0`` input delay is 2.5 ps later. Paths into the
engines have +53.4 ps of hold at FF and paths out of them +56.8 ps. The first
pass's record read the 3.8 ps as the boundary's and was wrong. Against flat,
the engine's model is up to 9.4 ps pessimistic in setup and within 1.8 ps
in hold.

Views
-----

``make engine-views`` and ``make quad-views`` build each level's GDS,
abstract, netlists, SDC of both modes, Liberty and SPEF per corner and cell
audit, each in a session of its own. Two builds of the top's views, at four
and eight threads, gave identical abstracts and models. The GDS merge now writes no time stamps,
so a merge repeats byte for byte (two engine merges gave one SHA-256). The
abstracts and models of both levels are committed under ``views/`` and
compared by each level's sign-off run (``rebuilt``, 4 of 4 at each level).

===============  =========  ==========  =========  ========  ===========
Netlist          Cells      RVT         LVT        SLVT      Removed
===============  =========  ==========  =========  ========  ===========
``bse_engine``   43,585     35,926      4,478      3,181     0
                            (82.4%)     (10.3%)    (7.30%)
``bse_quad``     11,973     10,048      959        966       0
                            (83.9%)     (8.0%)     (8.07%)
all levels       186,313    153,752     18,871     13,690    0
                            (82.5%)     (10.1%)    (7.35%)
===============  =========  ==========  =========  ========  ===========

Release
-------

Runs 032 to 034 are one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of cbf71ee, with ``bse`` beside the engine and then the top
(114 minutes in all):

::

    SIGNOFF PASS bse: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS bse_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS bse_quad: 31 passed; not applicable: frozen, antenna, record

Every own check passed: the floorplan, layout, scan shift and proof of
``bse``; the engine's frame, chains and proof; and the top's memories,
flat-equivalent utilization (54.6%), pins, chains, scan shift through all 16
chains (157 s of simulation), flat timing, the sum of both levels' drops and
its proof. ``runs/signoff.csv`` changed only by the top's power, which run
026 could not record. With it committed (4ccd433), ``signoff run --release``
ran at both levels in the same checkout, the engine's beside the top's record
run and the top's after it (49 and 51 minutes). Lock, rebuilt and record pass
at both:

::

    SIGNOFF PASS bse_engine: 30 passed; not applicable: frozen, antenna, levels, faults      (run 036, cbf71ee)
    SIGNOFF PASS bse_quad: 32 passed; not applicable: frozen, antenna                      (run 037, 4ccd433)

=================================  ================  ================  ================
Figure                             Before            After             Runs
=================================  ================  ================  ================
engine verdict                     FAIL (mutants)    PASS, release     024, 033, 036
top verdict                        FAIL (power, ir,  PASS, release     026, 034, 037
                                   levels, faults)
engine mutants, all                25 of 30          28 of 30          024, 033
top mutants, all and control       26/30, 18/20      28/30, 20/20      026, 034
top power                          not measured      353.1 mW          026, 034
top drop VDD, VSS (limit)          not measured      1.53%, 0.79%      026, 034
                                   (1.0%)            (1.8%)
engine drop VDD, VSS (limit)       0.87%, 0.93%      same (1.2%)       024, 033
                                   (2.0%)
sum of drops VDD, VSS              not taken         2.40%, 1.72%      034
engine setup SS, hold FF           +78.6, +10.4 ps   same              024, 033
top setup SS, hold FF              0, +6.1 ps        same              026, 034
s_axis setup SS                    +14.5 ps (as      +20.1 ps (same    026, 035
                                   read then)        layout)
flat hold FF                       +3.8 ps           same              027, 034
committed views                    ``bse`` only      all three levels  033, 034
=================================  ================  ================  ================

The layouts did not change, so every timing, area and wire figure equals the
first pass's. What changed is what the runs could judge: the engine's
mutants, the top's power and drop with the engines counted, the views of
both levels and their comparison, and the release bars.

Not run or not met
------------------

- Four mutants survive, argued above and not proved. The engine's control
  survivors 93 and 94 (selector) are within the bar and were read, not tested.
- The memory models' read check is a high-water mark. A first form with one
  flag per word made the four-state scan simulation about seven times slower
  and was dropped, so a read of a stale word below the highest one written is
  not caught.
- The stream inputs keep +20.1 ps at SS; the tried fix was worse (run 031).
- Power and drop are estimates from the memories' typical-only Liberty, and
  the top's drop puts each engine's load on one node.
- The scan shift simulation runs without delays.
- The flat timing run and the margin table are the project's own; sign-off
  times the top through the engine's model.
