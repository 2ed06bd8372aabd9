Integration notes
=================

``bse_quad`` is a hard block of two levels. It sits between a suffix-sort
front end, which shares ``core_clk`` and abuts the block on its south edge,
and the stream DMA, which is reached across a routing channel on ``out_clk``.
Four engines are built, each a placement of the hardened level
``bse_engine``, and they sustain 0.886 GB/s on 32 KiB blocks with
``core_clk`` at 1.6 GHz.

This repository builds release 3.0 of ``bse_quad`` at both levels, the
version for chip integration at 1.6 GHz and at 1.4 GHz. The flat
two-engine block ``bse`` (release 1.1) and releases 2.0 and 2.1 of
``bse_quad`` are built from commit d27e02f by ``make release-signoff
RELEASE_COMMIT=d27e02f``, and their integration notes are kept in that commit.

Levels
------

The top's GDS holds four placements of ``bse_engine`` (die 129.60 x 312.12
um, all pins on its south edge, supply pins on M7), merged with the engine's
own GDS, and its netlist instantiates the engine as
``g_engine[0..3].u_engine``. A chip that places ``bse_quad`` as one block
needs only the top's abstract, models and GDS, because the top's models
already hold the paths through the engines, timed by the engine's models.

A flat netlist for timing or simulation is the top's netlist with the
engine's netlist read beside it, and the engine's SPEF read once for each
instance (``read_spef -path g_engine[N].u_engine``), as ``make flat-timing``
does. The engine's own views serve that flat timing and an integrator who
rebuilds the top.

Hand-off views
--------------

``make engine-views`` builds the engine's views into
``build/bse_engine/views/`` and ``make quad-views`` the top's into
``build/bse_quad/views/``. Each view is written in a layout session of its
own and each model and SPEF in a session of one corner, so that no view takes
another corner's delays. Each folder has a ``MANIFEST`` with the SHA-256 of
every file, the commit and whether the tree was clean.

==============  ==================================  ==================================
View            ``bse_engine``                      ``bse_quad``
==============  ==================================  ==================================
layout          ``bse_engine.gds``: cells merged,   ``bse_quad.gds``: cells merged and
                memories as empty cells             the engine's GDS in each frame
abstract        ``bse_engine.lef``: M1 to M7        ``bse_quad.lef``: M1 to M9
                closed, M7 straps as supply pins    closed, M9 straps as supply pins
netlists        ``bse_engine.v``,                   ``bse_quad.v``, ``bse_quad_lvs.v``:
                ``bse_engine_lvs.v``                engines as cells
constraints     ``bse_engine_func.sdc``,            ``bse_quad_func.sdc``,
                ``bse_engine_shift.sdc``            ``bse_quad_shift.sdc``
timing models   ``bse_engine_{SS,TT,FF}.lib``       ``bse_quad_{SS,TT,FF}.lib``, over
                                                    the engine's models
parasitics      ``bse_engine_{SS,TT,FF}.spef``      ``bse_quad_{SS,TT,FF}.spef``, the
                                                    top's wires only
cell audit      ``cell_audit.txt``                  ``cell_audit.txt`` (top),
                                                    ``cell_audit_all_levels.txt``
==============  ==================================  ==================================

The ``.v`` netlists leave out fill, tap and decap cells, and the ``_lvs.v``
netlists keep them with the supply connections, for LVS at the chip. The
constraints of both modes are read on the extracted layout at SS and written
back as plain SDC, so they need no file outside the views. Each port budget
in them refers to the register clock pin nearest the mean clock arrival at SS
of the level's own registers. Sign-off chooses that register at each corner, so
at TT and FF the resolved file can read a few picoseconds from sign-off's
figures.

Both abstracts and all six models are committed under ``views/`` from the
layouts that sign-off passes, and each level's sign-off run compares them
with the built ones. The figures of release 3.0's views, its cell audits
among them, are given in the run record of its closure and release.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same wires. They differ only in the last digits of some coupling
capacitances.

Timing models
~~~~~~~~~~~~~

Each model is written with the clock tree propagated and without the
``BUFx4`` input driver of the block's own budgets, so the chip's drivers count
at the top. ``scan_en`` is left free in the models, so that they hold its arcs
and those of the scan ports for the shift mode. Its setup to ``core_clk`` was
about 1.7 ns at SS in release 2.1's model, which only the shift period meets,
so the chip's functional analysis must hold ``scan_en`` at 0.

The models' clock tree paths and clock-to-output delays are nominal, while
their setup and hold include the block's 5% on-chip variation (10% on the
memories). The chip's own derate therefore applies to the former.

Clocks
------

=============  ===========  ============================================================
Clock          Period       Notes
=============  ===========  ============================================================
``core_clk``   625 ps       also clocks the front end, so the input needs no crossing
``out_clk``    1.000 ns     stream fabric clock, asynchronous to ``core_clk``
=============  ===========  ============================================================

The block has no generated clock. Port budgets count from the mean clock
arrival at the top's registers, so the chip's registers on each clock must be
balanced to the midpoint of the earliest and latest clock tree paths in the
models. The engines' registers are balanced to the top's inside the block.

Port timing
-----------

==========================================  ===============  ==============================
Ports                                       Budget           Reason
==========================================  ===============  ==============================
``s_axis_tvalid``, ``tdata``, ``tlast``,    input 250 ps     the front end abuts the block
``tuser``
``s_axis_tready``                           output 250 ps
``m_axis_tvalid``, ``tdata``, ``tlast``,    output 500 ps    the DMA sits across a channel
``tuser``
``m_axis_tready``                           input 500 ps
``scan_in``, ``scan_out``, ``scan_en``      30% of period    idle in functional mode
every port in scan shift                    3 ns
==========================================  ===============  ==============================

A budget is the time outside the block, from the clock edge at the chip's
balanced registers, and its minimum is 0. The block's own sign-off
times its inputs with a ``BUFx4`` driver, and loads of 4 fF on
``s_axis_tready`` and 10 fF on every other output.

An integrator can check the models against these budgets at the block's pins.
For an input, the room left outside is the period less the setup uncertainty,
the insertion delay and the model's setup, and for an output it is the period
less the uncertainty and the model's clock to output beyond the insertion
delay. It must be at least the budget. The hold margin allows the chip's path
no delay. It is the insertion delay less the model's hold and the 8 ps hold
uncertainty for an input, and the earliest clock to output less the insertion
delay and the uncertainty for an output. It must not be negative.

Pins
----

Signal pins are 24 nm wide and 84 nm deep on the die edge, spread evenly over
the core's span of the south edge and over the strip's span of the west edge.
South pins are numbered from west to east and west pins from north to south.
Positions are the pin centres from the die's lower left corner. No signal of
the block uses a layer above M7.

=====  ==========  =====  ==================================  ===  ==================
Edge   Order       Layer  Pins                                Dir  Position (um)
=====  ==========  =====  ==================================  ===  ==================
south  1           M5     ``s_axis_tvalid``                   in   x 3.996
south  2           M5     ``s_axis_tready``                   out  x 7.692
south  3           M5     ``s_axis_tlast``                    in   x 11.436
south  4           M5     ``s_axis_tuser``                    in   x 15.132
south  5 to 68     M5     ``s_axis_tdata[0]`` to ``[63]``     in   x 18.828 to 252.108
south  69          M5     ``core_clk``                        in   x 255.804
south  70          M5     ``core_rst_n``                      in   x 259.500
south  71          M5     ``out_clk``                         in   x 263.196
south  72          M5     ``out_rst_n``                       in   x 266.892
south  73 to 136   M5     ``m_axis_tdata[0]`` to ``[63]``     out  x 270.636 to 503.916
south  137         M5     ``m_axis_tuser``                    out  x 507.612
south  138         M5     ``m_axis_tlast``                    out  x 511.308
south  139         M5     ``m_axis_tvalid``                   out  x 515.004
south  140         M5     ``m_axis_tready``                   in   x 518.700
west   2k + 1      M4     ``scan_in[k]``, k = 0 to 15         in   y 34.092 to 4.620
west   2k + 2      M4     ``scan_out[k]``, k = 0 to 15        out  y 33.084 to 3.612
west   33          M4     ``scan_en``                         in   y 2.652
=====  ==========  =====  ==================================  ===  ==================

The south pitch is about 3.70 um and the west pitch about 0.98 um. Each pin
is snapped to its layer's track, so neighbouring pitches differ by a few tens
of nanometres.

Power
-----

The supply pins are the top's M9 straps, 96 for each rail, 1.2 um wide and
running north to south from y = 2.151 to 347.769 um. ``VSS`` straps are
centred at x = 3.51 + 5.4 k um and ``VDD`` straps at x = 6.21 + 5.4 k um
(k = 0 to 95). The chip's grid must land on them. The top's grid ends in
these straps:

=====  ==========  ========  =======  ==========================================
Layer  Direction   Width     Pitch    Use
=====  ==========  ========  =======  ==========================================
M9     vertical    1.2 um    5.4 um   supply pins, one ``VSS`` and one ``VDD``
                                      strap in each pitch
M8     horizontal  1.2 um    5.4 um   obstructed in the abstract
M7     vertical    0.544 um  10.8 um  the strip's grid, and the engines' supply
                                      pins in their frames
=====  ==========  ========  =======  ==========================================

The static drop is split between the levels: 1.2% per rail inside an
engine and 1.8% in the top, 3% in all. It is judged at sign-off's workload at
TT with the supply fed along every M9 strap, and each engine counts at the top
with the power of its own run. A drop in the chip's grid above the pins adds
to it, so the chip's budget must leave room for it. The chip's grid joins the
block only through the M9 straps, and no chip signal may be routed over the
block, since its timing is signed off without wires above M7.

Resets
------

``core_rst_n`` and ``out_rst_n`` are active low and asynchronous. Each must be
held low for at least 4 cycles of each clock, with both clocks running during
those cycles, at power-up too (4 ns in functional mode, 40 ns in scan shift).
Shorter pulses are not supported.

* Under ``core_rst_n`` alone ``s_axis_tready`` falls at the assertion and
  stays low after the release until the word on offer and the abort word, if
  one is sent, have been taken at ``m_axis`` and the output FIFO has been
  cleared, so this time has no bound while the DMA holds ``m_axis_tready``
  low. The interface chapter (Resets) gives which words still leave.
* Under ``out_rst_n`` alone ``m_axis_tvalid`` falls at the assertion. The
  receiver must treat ``out_rst_n`` as the end of any partial packet. When the
  reset has cost words, the first packet after it is a single abort word.
  Packets accepted shortly before or after the assertion can be lost with the
  FIFO's words; the interface chapter (Resets) bounds that time.
* When both resets are asserted together no abort word is sent, and the
  receiver starts from an empty state. Resets that overlap, or one that comes
  before the other's abort word has left, end the same way, except that one
  abort word can still come first.

Configuration after reset
-------------------------

After reset all four engines are enabled and the stream ID is 0. A
configuration that enables no engine is ignored and answered by a
configuration error status.

Scan
----

Full scan uses 16 chains from ``scan_in[k]`` to ``scan_out[k]``. Chain *k*
holds chain *k* mod 4 of engine *k* / 4 (integer division) and a share of the
top's flops, so that the chains end within 5% of each other. A chain passes a
lockup latch where it enters and where it leaves an engine. Chains 0 to 14
hold ``core_clk`` flops only, and chain 15 ends with a lockup latch and the
``out_clk`` flops of the output side, so that the shift across the two clock
trees has no hold race. The synchronizer flip-flops are not scanned. The
chain lengths of release 3.0 are given in the run record of its closure and
release. The spare flops are on no chain.

In scan shift ``scan_en`` is 1 and both clocks come from the tester at 100 MHz
in phase, so paths between them are timed as synchronous. These constraints
are ``bse_quad_shift.sdc``.

Estimates
---------

The memories have only a typical Liberty view, which serves every corner with
a 10% derate. Every figure that involves a memory is therefore an estimate.
This holds for the power and the static drop, for the models' internal paths
through the memories and for their minimum period. No stream port reaches a
memory without a register between, so the budgets at the ports do not rest on
the memories' views.

Spare cells
-----------

Release 3.0 carries 12 groups of spare cells in each level, for a metal-only
ECO. Every group has the same twelve cells and a tie-low cell (specification,
Spare cells): a ``DFFHQNx1_ASAP7_75t_R`` on the clock tree, two
``INVx2``, a ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,
``AOI22x1``, ``OAI22x1``, ``MAJx2`` and ``XOR2x1``, all LVT, and a
``TIELOx1``. Their inputs are tied low through the group's tie cell and their
outputs are open. An ECO that uses a gate moves its inputs from the tie net to
the new nets. An ECO that uses a flop also moves its data input, and the flop
stays off the scan chains.

Instances are named ``spare_C_R_KIND_N`` after the tile's column and row, the
cell's kind and its index (``spare_1_2_nand2_0``), with the tie cell
``spare_C_R_tie`` and its net ``spare_C_R_low``. The table gives each group's
centre in its level's own coordinates, as the layout check reads it from the
layouts of release 3.0. In
the top, an engine's coordinates are offset by its origin: (2.16, 35.64),
(131.76, 35.64), (261.36, 35.64) and (390.96, 35.64) um for engines 0 to 3,
all in R0.

========  ==============  ========  ========  ============
Level     Group           x (um)    y (um)    Flop clock
========  ==============  ========  ========  ============
engine    spare_0_0           22.5      24.3  ``clk``
engine    spare_1_0           64.8      24.1  ``clk``
engine    spare_2_0          106.3      23.9  ``clk``
engine    spare_0_1           33.7      67.5  ``clk``
engine    spare_1_1           65.0      67.9  ``clk``
engine    spare_2_1          106.7      67.7  ``clk``
engine    spare_0_2           26.3     115.2  ``clk``
engine    spare_1_2           64.8     107.5  ``clk``
engine    spare_2_2          105.6     111.3  ``clk``
engine    spare_0_3           23.2     137.9  ``clk``
engine    spare_1_3           64.8     138.0  ``clk``
engine    spare_2_3          106.4     137.9  ``clk``
top       spare_0_0           23.8      18.3  ``core_clk``
top       spare_1_0           66.9      18.3  ``core_clk``
top       spare_2_0          110.0      18.3  ``core_clk``
top       spare_3_0          153.4      18.4  ``core_clk``
top       spare_4_0          196.5      18.4  ``core_clk``
top       spare_5_0          239.7      18.3  ``core_clk``
top       spare_6_0          283.0      18.3  ``core_clk``
top       spare_7_0          326.1      18.3  ``core_clk``
top       spare_8_0          369.3      18.3  ``core_clk``
top       spare_9_0          412.5      18.4  ``core_clk``
top       spare_10_0         455.8      18.3  ``core_clk``
top       spare_11_0         498.9      18.4  ``core_clk``
========  ==============  ========  ========  ============

Every row of the engine's logic area lies within 42.9 um (Manhattan) of a
group, and every row of the top's strip within 37.8 um. The engines' four
copies give the chip 48 engine groups in addition to the top's 12.

Release 3.0 against 2.1
-----------------------

Release 3.0 has the function of release 2.1 and takes its place on the chip's
floorplan. It runs ``core_clk`` at 625 ps where 2.1 ran at 714 ps, and the
registers that this needed add cycles of latency but no loss of throughput
(specification, Speed grade at 1.6 GHz). It is signed off at both levels
from a clean checkout with the release bars (run 064), and it is the version
for chip integration, at 1.6 GHz and at 1.4 GHz (The 1.4 GHz part).

=======================================  ===================================================
Item                                     Release 3.0 against release 2.1
=======================================  ===================================================
pins, pin order, edges and layers        the same
outline, die 522.72 x 349.92 um          the same
memories, 44                             the same
supply pins                              the same
``core_clk`` period                      625 ps, where 2.1 had 714 ps
``s_axis`` budgets outside the block     250 ps, where 2.1 had 285 ps
``m_axis`` budgets outside the block     the same, 500 ps
acceptance of a beat to the              one ``core_clk`` cycle more
dispatcher's slice
start of a block                         3 cycles after its header is accepted, where 2.1
                                         took 2
packets at ``m_axis``                    each leaves one cycle later
first ``s_axis_tready`` after a core     one cycle later
reset
engine reset                             each engine enters and leaves reset one cycle
                                         later
abstracts and timing models              new at both levels, 2.1's kept in d27e02f
top grid                                 M8 straps 1.7 um wide where 2.1 had 1.2 um, at
                                         the same 5.4 um pitch; M9 pins the same
spare cells                              12 groups in each level, none in 2.1 (Spare
                                         cells)
1.4 GHz part                             served, as by 2.1 (The 1.4 GHz part)
sign-off                                 ``SIGNOFF PASS`` at both levels with the release
                                         bars (run 064)
=======================================  ===================================================

Against ``bse`` 1.1 and release 2.0, releases 2.1 and 3.0 answer a header beat
with ``tlast`` by one status word without starting an engine, read
``s_axis_tuser`` only on the first beat of a packet, and accept no first beat
while the order queue is full. The interface chapter gives these rules.

The 1.4 GHz part
----------------

The chip's 1.4 GHz part (DDR5-5600) runs ``core_clk`` at 714 ps with release
3.0's layouts, views and models. Its constraints are those of release 2.1,
which differ from 3.0's only in the ``core_clk`` period, the ``s_axis``
budgets, the crossing bound and the engine's pin shares. Release 3.0 is timed
at 625 ps alone, and that closure covers each of these constraints.

Both releases time the same corners (SS, TT and FF) with the same
uncertainty (20 ps setup on ``core_clk``, 30 ps on ``out_clk``, 8 ps hold on
both), the same derates, minimum delays of 0 at every port and the same
exceptions apart from the crossing bound. The uncertainty and derates do not
scale with the period, so a ``core_clk`` path within one cycle has 89 ps more
setup slack at 714 ps, and its hold, checked against the edge that launches
the data, does not change. The ``s_axis`` budgets are given in picoseconds in
both releases (40% of the period, 285 ps and 250 ps), while the scan ports'
budgets in functional mode and the engine's pin shares are fractions of the
period. An outside budget that grows with the period is covered as long as
the inside share does not shrink. On the ``s_axis`` ports the inside share is
429 ps at 714 ps against the 375 ps at which 3.0 closed (specification,
Stream budget), so 3.0's timing covers a chip at 714 ps that takes up to 339
ps outside the block. 2.1's 285 ps is within that.

==============================  ======================  ======================  ==============================================
Constraint                      1.4 GHz part            Release 3.0             Why 3.0's closure covers it
==============================  ======================  ======================  ==============================================
``core_clk``                    714 ps                  625 ps                  89 ps more on every path within a cycle
                                                                                (engine +22.5 ps in run 061, top flop to flop
                                                                                +49.8 ps in run 063)
minimum period in the models    at most 714 ps          596.7 ps at SS          117 ps below the part's period
``s_axis`` inputs               285 ps outside,         250 ps outside,         54 ps more inside, so +47.3 ps (run 063)
                                429 ps inside           375 ps inside           becomes +101.3 ps
``s_axis_tready``               285 ps outside,         250 ps outside,         54 ps more inside, so +69.6 ps (run 063)
                                429 ps inside           375 ps inside           becomes +123.6 ps
``m_axis`` ports                ``out_clk`` 1.000 ns,   the same                the same constraint, closed in run 062
                                500 ps outside
crossing bound                  714 ps                  625 ps                  a path within 625 ps is within 714 ps
scan ports, functional          30%, 214.2 ps outside   30%, 187.5 ps outside   62.3 ps more inside, and ``scan_out[15]``
                                                                                keeps 300 ps on ``out_clk``
scan shift                      10 ns, 3 ns budgets     the same                the same, with the crossing bound above
lockup latches                  open 357 to 714 ps      open 312.5 to 625 ps    89 ps more into a latch, at least 44.5 ps
                                                                                more out of it
hold, both modes                8 ps uncertainty,       the same                independent of the period (engine +10.4 ps in
                                minimum delays 0                                run 061, top +11.0 ps and flat +10.4 ps in
                                                                                run 062)
engine pin shares               25%, 35%, 15% outside   25%, 45%, 40% outside   3.0's engine closed with less inside than
                                                                                2.1's shares leave at 714 ps
==============================  ======================  ======================  ==============================================

The crossing bound is the ``set_max_delay`` on every path between the two
clocks in both modes: the FIFO's pointers and flags into the synchronizers,
the FIFO words, the lockup latch ahead of the ``out_clk`` flops and the two
reset inputs. The minimum period is that of ``core_clk`` in the top's SS
model, committed from the layouts of runs 061 and 062. A lockup latch is
transparent while its clock is low, so at 714 ps it opens 44.5 ps later and
closes 89 ps later. A path launched when it opens has its hold checked
against the rising edge half a period earlier, so its hold margin grows by
44.5 ps, and every other hold check is unchanged.

The engine's pin shares constrain the engine alone. The top times every path
through an engine on the engine's models, and flat, so those paths gain 89
ps like any other. Inside the engine, 3.0 closed with 469 ps on its inputs,
344 ps on its outputs and 375 ps on ``rst_n``, and 2.1's shares leave 536,
464 and 607 ps at 714 ps (specification, Engine port budgets).

No constraint of the 1.4 GHz part falls outside 3.0's closure, but 3.0 has
not been timed at 714 ps. The figures at 714 ps above are those at 625 ps
moved by the change of period. The constraint files in the views are written
for 625 ps, so a chip that times the block's netlist at 1.4 GHz must change
``core_clk`` to 714 ps, the ``s_axis`` budgets to 285 ps and the crossing
bound to 714 ps in its copy.
