Runs 013 to 020: area recovery in the code-length builder
=========================================================

Cells and registers by unit
---------------------------

``make unit-counts`` (``scripts/unit_counts.py``) counts the synthesized
netlist by instance path. Registers and memories keep their RTL names, so
they are counted exactly; gates lose theirs in synthesis and are given to the
unit of the nearest register, memory or output port that they feed, so the
gate share of each unit is an attribution, not a boundary. Release 1.0 is the
synthesis of commit 1f453f1 (the same netlist as run 011's), and 1.1 that of
commit 594da93, from which run 020 signed off. Engine 0 by unit, both
engines and the block:

======================================  =========  =========  =========  =========
\                                       1.0                   1.1
--------------------------------------  --------------------  --------------------
unit                                    cells      registers  cells      registers
======================================  =========  =========  =========  =========
u_builder                               15,915     3,881      12,117     2,401
u_mtf                                   11,732     2,398      11,861     2,398
u_emitter                               4,342      968        4,347      968
u_selector                              2,954      740        2,908      740
u_zero_run                              1,857      496        1,909      496
u_symbol_buffer                         1,021      467        941        467
u_counter                               1,491      370        1,374      370
u_code_ram                              1,256      240        863        266
u_count_ram0                            491        208        481        208
u_count_ram1                            402        208        400        208
u_count_ram2                            401        208        400        208
u_count_ram3                            439        208        424        208
u_length_ram                            295        72         282        72
u_control                               323        84         274        84
engine own, clock gates                 266        60         273        60
engine 0                                43,185     10,608     38,854     9,154
engine 1                                43,284     10,608     39,106     9,154
top (dispatch, arbiter, FIFO, resets)   6,104      1,686      5,765      1,686
block                                   92,573     22,902     83,725     19,994
======================================  =========  =========  =========  =========

The cell counts include the 22 memories, which sign-off's ``synth_cells``
leaves out (92,551 and 83,703). The builder lost 1,480 registers and 3,798
cells an engine, and the block 10% of its cells. The codes memory's wrapper
gained 26 registers, because bits 127 to 102 of its write data now carry
the first codes, which were constant zero before.

The change
----------

The builder kept the next code of every length for all six tables (6 x 17
registers of 17 bits), because it assigned the six tables' codes in one pass
over the 256 lengths words. It now keeps one set of 17 and assigns the
tables one after another after the fourth rebuild (specification, Code
assignment). The first code of each length comes from the build's bound
step as before, and is parked in the spare bits 118 to 102 of codes words
0 to 101, which no one reads during a build. Each table's pass reads the
lengths word and the codes word of a symbol, and three cycles later writes
the codes word back with its lane replaced, one symbol every two cycles, so
the single port is never asked twice in a cycle. The pass of table 5 clears
the spare bits, so the codes memory ends exactly as before and the emitter
is unchanged.

The schedule went into the specification first (commit 9afd6a1), and was
then read by a review given only the specification and the change. Its two
findings, a cycle figure that did not follow from the steps and a workspace
argument that contradicted itself, are B1 and B2 of the design review, and
the four cases that it worked without a fault are listed there.

The sort buckets stay in flip-flops. The workspace has one port and no write
mask, and the merge keeps every word of it holding a weight until read, so
the key histogram and the scatter would each need read-modify-writes there:
about 1,400 more cycles for each of the 24 table builds of a block, far more
than the block budget holds (specification, State in flip-flops). No other
unit has a memory of its own that could take its register arrays.

Tests and cycles
----------------

``make unit-builder`` (new, in CI) runs the builder's unit testbench on eight
seeded sets of 150 cases: every length and code of all six tables against the
model, the cleared count slots, slot 6 untouched, and bits 127 to 102 of every codes word zero. All 1,200 cases
pass; the worst build takes 5,640 cycles (budget 7,900) and the code phase
3,218 in every case (budget 3,300). Two hand-made faults were seen to fail
it: keeping the spare bits in the last pass ("codes word 7 has bits 127:102
set") and incrementing the next code only on symbol writes, not for RUNA and
RUNB ("table 0 symbol 1: code 0007a, expected 0007b").

The top-level testbench and its cases are as released and pass in sign-off
(16 of 16). The workload block takes 225,069 cycles (``block_cycles``),
against 222,113 at 1.0 and the goal of 236,608: the code phase grew from 264
to 3,218 cycles.

Closure at the frozen outline
-----------------------------

The outline, band, memory places, pins and grid are those of release 1.0.
The first layout with the new netlist (run 013, release 1.0's settings)
routed with positive slack but left one gcell edge over the routing reserve,
on the vertical layers of engine 0's count channel at x = 121 um. The
placement log showed why the old density no longer fitted: the movable area
fell from 15,171 to 13,494 um2, so at a density of 0.65 the placer packed
the smaller netlist into a smaller footprint around the memories.

==========  ===============================  ===================  ===================  ==============
Run         Change                           Over the reserve     Setup / hold (flow)  Stage
==========  ===============================  ===================  ===================  ==============
013         release 1.0's settings           1 edge               +17.5 / +9.1 ps      routed
014         density 0.58                     0                    +23.9 / +7.4 ps      global route
015         0.58, channels by pins           7 edges              +24.6 / +7.3 ps      global route
016         0.58, port buffers held          1 edge               +24.6 / +9.3 ps      routed
017         016, count channel 11.28 um      0                    +31.7 / +7.8 ps      global route
018         016, density 0.55                2 edges              +24.5 / +9.4 ps      global route
019         017, committed (594da93)         0                    +31.8 / +7.4 ps      routed
==========  ===============================  ===================  ===================  ==============

Density 0.58 spreads the new netlist over about the footprint that 0.65
gave the old one (run 014). The channel widths of release 1.0 were set in
the ratio of the pins that face them; the new netlist adds 26 live pins on
the codes memory, but splitting by the new ratio narrowed the count channel
and overflowed it (run 015). A sign-off subset on run 014's settings, routed, failed
``electrical``: ``s_axis_tdata[37]`` met logic with no buffer, because setup
repair had removed its port buffer while rebuffering the net. The flow now
holds every buffer on a port net from repair (``flow/place.tcl``), and with
that change alone the count channel overflowed by one track again (run 016),
so its width, not the density, was the cause. Lower density did not help
(run 018). The count channel carries the count data south as well as the
registers at the memory pins, and 0.54 um moved to it from the memory
channel, which had no demand near its capacity, left no edge over the
reserve in the first route or in any repair (runs 017, 019). The grid is
unchanged: the static drop is 1.85%, and the power fell by 0.7 mW.

Two project checks changed with the new layout. The floorplan check held
the utilization as sized (now 59.9%) to the 62% start; with the outline
frozen it now holds the core to the frozen size and reports the utilization,
and it fails on a core that differs. The routing-layer check called a clock
net that feeds only a clock gate a trunk net, and failed on a 10.4 um M3
segment of the move-to-front gate's feed (``clknet_leaf_2_core_clk``); the
tree builder makes that net a leaf, and leaf nets route on the signal
layers (specification, Power grid), so the check now counts it as a leaf.
Trunk nets are still held to 2 um a segment, and the check fails on this
layout with the bound at 0.5 um.

Before and after
----------------

Release 1.0 is run 011 (commit cef699d); 1.1 is run 020, a clean checkout
of commit dd29743 with an empty ``build/``, which ran
``make signoff SIGNOFF_FLAGS=--record`` in 71 minutes (4,234 s) with the
lock folder beside it. Its summary::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  slack        42 of 42 items passed, 845 s
   PASS  ir           2 of 2 items passed, 1649 s
   PASS  bench        16 of 16 items passed, 1677 s
   PASS  clocks       16 of 16 items passed, 1737 s
   PASS  routing      5 of 5 items passed, 1993 s
   PASS  gatesim      24 of 24 items passed, 2892 s
   PASS  drc          3 of 3 items passed, 3858 s
   PASS  mutants      2 of 2 items passed, 3948 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bse: 29 passed; not applicable: frozen, antenna, levels, faults, record

(lines of the other passing checks left out here: size, placement,
structure, grid, design, lvs, equiv, crossings, electrical, parasitics,
corners, power, rtl, exceptions, constrained, sdc, coverage and macros).
The project's checks that ``make signoff`` runs after it all passed: the
floorplan check (frozen core), the layout checks, the scan shift through all
16 chains, the four-state reset check and the equivalence proof of the
routed netlist (EQUIVALENT with ``scan_en`` at 0). The layout's flow slack
(+31.8 ps setup, +7.4 ps hold) and every figure below equal those of the
sign-off subset on run 019's build of the same design. The figures went to
``runs/signoff.csv``.

The 1.0 figures per corner and mode come from a sign-off run of only
``slack`` and ``power`` on a new clean build of commit 1f453f1, whose flow
slack (+26.9 / +8.4 ps) and the figures that run 011 also recorded are
run 011's.

==============================================  ===================  ===================
Figure                                          1.0 (run 011)        1.1 (run 020)
==============================================  ===================  ===================
cells, synthesized with the 22 memories         92,573               83,725
cells, sign-off's ``synth_cells``               92,551               83,703
registers                                       22,902               19,994
engine 0, cells and registers                   43,185 / 10,608      38,854 / 9,154
builder of engine 0, cells and registers        15,915 / 3,881       12,117 / 2,401
placed cells                                    105,912              95,425
cell area (standard cells)                      16,528 um2           14,603 um2
utilization of the core                         65.6%                63.2%
leakage power, workload, TT                     3.00 mW              2.94 mW
total power, workload, TT                       178.7 mW             177.9 mW
of which in the memories                        148.4 mW             148.5 mW
setup slack, func, SS                           +36.6 ps             +37.3 ps
hold slack, func, SS                            +27.5 ps             +29.4 ps
setup slack, func, TT                           +141.0 ps            +147.9 ps
hold slack, func, TT                            +15.4 ps             +18.0 ps
setup slack, func, FF                           +191.3 ps            +200.4 ps
hold slack, func, FF                            +7.9 ps              +7.7 ps
setup slack, shift, SS                          +549.8 ps            +538.5 ps
hold slack, shift, SS                           +27.5 ps             +29.4 ps
setup slack, shift, TT                          +610.1 ps            +598.8 ps
hold slack, shift, TT                           +15.4 ps             +18.0 ps
setup slack, shift, FF                          +639.6 ps            +630.8 ps
hold slack, shift, FF                           +7.9 ps              +7.7 ps
block cycles, 32 KiB workload block             222,113              225,069
signal wire                                     684,472 um           641,744 um
static drop VDD, VSS                            1.89%, 1.65%         1.85%, 1.60%
clock latency, skew, port skew at SS            303, 27.9, 11.3 ps   335.5, 25.2, 10.0 ps
clock slew at TT                                34.5 ps              33.1 ps
timed endpoints                                 95,550               84,022
mutants caught, all and control                 28/30, 18/20         27/30, 19/20
lines and branches covered                      99.7%, 99.2%         99.7%, 99.3%
==============================================  ===================  ===================

The recovery took 10% of the synthesized cells, 13% of the registers, 10% of
the placed cells and 12% of the standard-cell area out of the block, and 6%
of its signal wire. The power barely moves, because the memories draw 148.5
of the 177.9 mW; leakage fell by 2%, from 3.00 to 2.94 mW. Setup gained at
every corner of the functional mode and lost 9 to 11 ps in the shift mode,
which has over 500 ps to spare; hold at FF is 0.2 ps tighter. The block
takes 2,956 more cycles: 11,539 cycles (4.9%) remain below the goal, against
14,495 at 1.0. The clock tree is 32 ps longer at SS: the tree builder used
one more level (9 against 8) for registers that the lower density spreads
wider (specification, Clock tree).

Mutants
-------

The mutant set is drawn from the netlist, so its members changed with it.
Three survive in the whole set and one in the control set, all within the
bars. 6 (the emitter's clock-hold counter bit) and 17 (the move-to-front
clock-gate enable held on) change only when registers are clocked, which no
port shows, as at 1.0. 109 holds ``~replay_last`` at 1 in the condition of
``back_pending``, run 011's mutant 108 under a new number, and run 011's
reasoning and traced runs stand for it. Mutant 30 is new: bit 15 of the
selector's ``need`` held at 0 in ``need == 0`` (``walk_empty``). ``need`` is
what the current partition still has to take, at most its share of the
frequency not yet given to a partition (it counts down from that share). A block has at most 32,769 symbols with EOB; with fewer
than six tables it has under 2,400, and with six the first partition's share
is at most 5,462 and every later one at most what the first partition left,
under 27,309. Bit 15 of ``need`` is therefore 0 whenever the test is made, and
the mutant cannot change a port. Sign-off left the four undecided, so they
stay listed as survivors. Run 011's mutant 110 (``fetch_on`` held at 1) is
no longer drawn.

Slack by path class
-------------------

``make path-classes`` timed the layout with sign-off's parasitics (the same
layout as run 020, byte for byte), setup at SS and hold at FF, in the
functional mode unless named. The code write-back path is new.

================================================  =================  =================
Class                                             1.0 setup / hold   1.1 setup / hold
================================================  =================  =================
move-to-front, list to list (shift multiplexer)   +394.8 / +27.5     +408.2 / +26.9
move-to-front, list to match (compare)            +144.5 / +52.6     +164.7 / +49.3
move-to-front, match to list (rank, shift)        +70.5 / +47.0      +73.7 / +39.6
count memory read to its registers                +378.4 / +157.0    +400.6 / +158.9
count increment with same-symbol bypass           +68.9 / +28.6      +69.3 / +25.9
count write data and mask                         +123.4 / +58.2     +140.5 / +65.6
code write-back (lengths and codes words)         not present        +59.2 / +31.5
codes memory read                                 +396.8 / +148.4    +385.2 / +162.5
lengths memory read                               +404.0 / +149.8    +389.1 / +163.9
workspace memory read                             +408.6 / +167.9    +398.1 / +168.8
symbol buffer read                                +372.5 / +145.4    +363.8 / +159.3
channel wires to the symbol buffers               +144.9 / +12.6     +252.4 / +7.8
``s_axis`` inputs                                 +33.1 / +15.5      +46.7 / +17.6
``s_axis_tready``                                 +111.4 / +58.1     +86.5 / +85.2
``m_axis`` outputs                                +164.4 / +61.4     +230.1 / +48.0
``m_axis_tready``                                 +126.2 / +56.8     +140.3 / +29.8
reset inputs, against the 714 ps bound            +675.2 / none      +675.2 / none
FIFO pointers to ``out_clk`` synchronizers        +554.9 / none      +538.5 / none
FIFO pointers to ``core_clk`` synchronizers       +549.8 / none      +555.7 / none
FIFO words to ``out_clk``, 714 ps bound           +275.6 / none      +263.7 / none
scan lockup latch to ``out_clk``, 714 ps bound    +431.0 / none      +441.5 / none
whole design, functional                          +33.1 / +7.9       +37.3 / +7.8
shift mode, whole design                          +549.8 / +7.9      +538.5 / +7.8
================================================  =================  =================

The move-to-front loop and the count update close as before. The worst hold
is now on a symbol buffer's write data at the end of its channel (+7.8 ps at
FF), where release 1.0's was a scan input of the emitter. The worst setup is
an emitter register. The flow read +31.8 ps and +7.4 ps, sign-off +37.3 ps
and +7.7 ps.

Three and four engines
----------------------

Trial syntheses of the new engine, with no layout, at ``ENGINES`` = 3 and 4
(``make synth BUILD=... BSE_ENGINES=N``, commit 2c986c1's RTL):

=========  ===================  ==========  ==========================================
Engines    Cells (with macros)  Registers   Synthesis estimate of the clock
=========  ===================  ==========  ==========================================
2          83,725               19,994      missed by 53 ps before layout
3          122,222              29,149      missed by 48 ps before layout
4          161,733              38,304      missed by 104 ps before layout
=========  ===================  ==========  ==========================================

Two engines remain the count nearest the planned 88,000 cells (83,725, 5%
under), and the only one that fits one sign-off level of about 110,000
synthesized cells: three engines come to 122,222 and four to 161,733, which
was 192,852 before the recovery (run 001). ``ENGINES`` stays at 2. The
synthesis estimates of the clock are not layout results; two engines closed
with +37.3 ps after layout from a similar estimate.

Not done or not checked
-----------------------

The sort buckets, level counts, thresholds, queue heads and RUNA and RUNB
codes stay in flip-flops, for the reasons above. The 5,864-cycle bound of a
rebuild still assumes that the merge never waits for a node after its first
five cycles, which every test showed and nothing proves. The memories'
timing and power rest on typical-only Liberty and are estimates.
DRC ran on 168 of the die's 840 windows, as sign-off draws them. Sign-off's
``rtl`` proof leaves 2 of 62,159 compare points (``fill_length[1]`` of each
builder) to 20,000 random cycles. The scan shift simulation runs without
delays and with RVT models for L and SL cells. The four surviving mutants
are argued above, not proved.
