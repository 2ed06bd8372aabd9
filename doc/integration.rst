Integration notes
=================

``bse`` is one flat hard block. It sits between a suffix-sort front end, which
shares ``core_clk`` and abuts the block on its south edge, and the stream DMA,
which is reached across a routing channel on ``out_clk``. Two engines are built
(``ENGINES`` = 2), which gives 0.39 GB/s on 32 KiB blocks.

The figures below come from the views of the layout of commit ba4b26c (run
010), refreshed as described under Hand-off views.

Hand-off views
--------------

``make views`` builds every view from the routed layout into
``build/bse/views/``. Each layout session reads the final database on its own,
so that no view takes another corner's delays.

==============  ========================  ====================================================
View            Files                     Built from
==============  ========================  ====================================================
layout          ``bse.gds``               copy of the signed-off GDS, standard cells merged,
                                          memories as empty cells under the kit's names
abstract        ``bse.lef``               the routed layout, checked against the placed
                                          design and the pin file by
                                          ``scripts/check_abstract.py``
netlists        ``bse.v``,                the routed layout, ``bse.v`` without fill, tap and
                ``bse_lvs.v``             decap cells, ``bse_lvs.v`` with them and with the
                                          supply connections, for LVS at the top
constraints     ``bse_func.sdc``,         ``constraints/func.sdc`` and ``constraints/shift.sdc``
                ``bse_shift.sdc``         read on the extracted layout at SS and written
                                          back as plain SDC
timing models   ``bse_SS.lib``,           one session a corner, functional constraints
                ``bse_TT.lib``,           without the input driving cell, clocks propagated,
                ``bse_FF.lib``            wires from the corner's SPEF
parasitics      ``bse_SS.spef``,          extraction in each corner's session
                ``bse_TT.spef``,
                ``bse_FF.spef``
cell audit      ``cell_audit.txt``        ``bse_lvs.v`` against the yield-approved cell list
manifest        ``MANIFEST``              SHA-256 of every view, the commit and whether the
                                          tree was clean
==============  ========================  ====================================================

A second build of the views gives byte-identical files. The LEF abstract and
the three models are also committed under ``views/``, and the sign-off run
checks that they equal the built ones. After a new layout they are refreshed
by ``make commit-views`` from a clean checkout, and the tables of this chapter
by ``python3 scripts/port_timing.py``, whose output they are.

The abstract obstructs M1 to M7 over the whole block and M8 and M9 over the
block's own straps. The resolved constraints need no file outside the views.
Each port budget in them refers to the register clock pin nearest the mean
clock arrival at SS (``g_engine[1].u_engine.u_mtf.list[1336]`` for
``core_clk``, ``u_out_reset_sync.reset_sync_ff_first`` for ``out_clk``).
Sign-off chooses that register at each corner, so at TT and FF the resolved file can read a
few picoseconds from sign-off's figures.

The kit has one set of extraction rules, so the three SPEF files hold the same
wires. They differ only in the last digits of some coupling capacitances.

The routed netlist holds 105,912 standard cells (80.0% RVT, 10.5% LVT and
9.5% SLVT), 130,378 fill, tap and decap cells and 22 memories, and no cell
that the yield-approved list removes.

Timing models
~~~~~~~~~~~~~

Each model is written with the clock tree propagated and without the
``BUFx4`` input driver of the block's own budgets, so the chip's drivers count
at the top. ``scan_en`` is left free in the models, so that they hold its arcs
and those of the scan ports for the shift mode. Its setup to ``core_clk`` is
2.05 ns at SS, which only the shift period meets, so the chip's functional
analysis must hold ``scan_en`` at 0.

The models' clock tree paths and clock-to-output delays are nominal, while
their setup and hold include the block's 5% on-chip variation (10% on the
memories). The chip's own derate therefore applies to the former.

Clocks
------

=============  ===========  ============================================================
Clock          Period       Notes
=============  ===========  ============================================================
``core_clk``   714 ps       shared with the front end, so the input needs no crossing
``out_clk``    1.000 ns     stream fabric clock, asynchronous to ``core_clk``
=============  ===========  ============================================================

The block has no generated clock. The insertion delay below is the earliest
(Min) and latest (Max) clock tree path of each model, with a 20 ps transition
at the clock pin.

============  ======  ========  ========  ===============
Clock         Corner  Min (ps)  Max (ps)  Balance to (ps)
============  ======  ========  ========  ===============
``core_clk``  SS      306.1     340.6     323.3
``core_clk``  TT      233.1     256.5     244.8
``core_clk``  FF      188.7     209.8     199.2
``out_clk``   SS      96.9      101.7     99.3
``out_clk``   TT      76.4      80.3      78.3
``out_clk``   FF      63.7      67.3      65.5
============  ======  ========  ========  ===============

Port budgets count from the mean clock arrival at the block's registers, so
the chip's registers on each clock must be balanced to the midpoint of the
insertion (Balance to). Sign-off's mean latency of 335.5 ps at SS (run 020) is
12 ps larger, because it includes the ``BUFx4`` driver of the block's own
budgets, which the models leave out.

Port timing
-----------

==========================================  ===============  ==============================
Ports                                       Budget           Reason
==========================================  ===============  ==============================
``s_axis_tvalid``, ``tdata``, ``tlast``,    input 285 ps     the front end abuts the block
``tuser``
``s_axis_tready``                           output 285 ps
``m_axis_tvalid``, ``tdata``, ``tlast``,    output 500 ps    the DMA sits across a channel
``tuser``
``m_axis_tready``                           input 500 ps
``scan_in``, ``scan_out``                   30% of period    idle in functional mode
every port in scan shift                    3 ns
==========================================  ===============  ==============================

The block's own sign-off times its inputs with a ``BUFx4`` driver, and loads
of 4 fF on ``s_axis_tready`` and 10 fF on every other output.

The tables below give the models' figures at the block's pins, with a 20 ps
transition on clock and data inputs and the loads above beyond the pins' own
capacitance. The input stream's inputs are ``s_axis_tvalid``, ``tdata``,
``tlast`` and ``tuser`` and its output is ``s_axis_tready``. The output
stream's input is ``m_axis_tready`` and its outputs are ``m_axis_tvalid``,
``tdata``, ``tlast`` and ``tuser``. Setup and hold are the worst over a
stream's inputs, and clock to output the latest (Max) and earliest (Min) over
its outputs.

Left outside is the time that the chip's path may take from the clock edge at
its registers, balanced as above. For an input it is the period less the setup
uncertainty, the latency and the setup, and for an output the period less the
uncertainty and the clock to output beyond the latency. It must be at least
the budget. The hold margin allows the chip's path no delay, as the budgets'
minimum of 0 does. It is the latency less the hold and the 8 ps hold
uncertainty for an input, and the earliest clock to output less the latency
and the uncertainty for an output.

=============  ======  ==========  =========  =================  ===========  ================
Inputs of      Corner  Setup (ps)  Hold (ps)  Left outside (ps)  Budget (ps)  Hold margin (ps)
=============  ======  ==========  =========  =================  ===========  ================
input stream   SS      3.9         270.8      366.8              285.0        44.6
input stream   TT      -7.9        209.8      457.2              285.0        27.0
input stream   FF      -9.5        174.9      504.3              285.0        16.3
output stream  SS      212.8       30.4       657.9              500.0        61.0
output stream  TT      145.3       28.0       746.3              500.0        42.3
output stream  FF      110.2       25.4       794.3              500.0        32.1
=============  ======  ==========  =========  =================  ===========  ================

=============  ======  ========  ========  =================  ===========  ================
Outputs of     Corner  Max (ps)  Min (ps)  Left outside (ps)  Budget (ps)  Hold margin (ps)
=============  ======  ========  ========  =================  ===========  ================
input stream   SS      601.6     521.7     415.7              285.0        190.4
input stream   TT      439.9     389.8     498.9              285.0        137.0
input stream   FF      347.2     312.6     546.0              285.0        105.3
output stream  SS      328.0     223.1     741.3              500.0        115.8
output stream  TT      235.1     162.8     813.2              500.0        76.5
output stream  FF      181.7     127.0     853.8              500.0        53.5
=============  ======  ========  ========  =================  ===========  ================

Every stream meets its budget at every corner. The least room is at the input
stream's inputs at SS, 81.8 ps over the 285 ps budget.

Pins
----

Signal pins are 24 nm wide and 84 nm deep on the die edge, spread evenly over
the core's span of each edge. South pins are numbered from west to east and
west pins from north to south. Positions are the pin centres from the die's
lower left corner. No signal of the block uses a layer above M7.

=====  ==========  =====  ==================================  ===  ==================
Edge   Order       Layer  Pins                                Dir  Position (um)
=====  ==========  =====  ==================================  ===  ==================
south  1           M5     ``s_axis_tvalid``                   in   x 3.372
south  2           M5     ``s_axis_tready``                   out  x 5.820
south  3           M5     ``s_axis_tlast``                    in   x 8.268
south  4           M5     ``s_axis_tuser``                    in   x 10.716
south  5 to 68     M5     ``s_axis_tdata[0]`` to ``[63]``     in   x 13.116 to 166.716
south  69          M5     ``core_clk``                        in   x 169.164
south  70          M5     ``core_rst_n``                      in   x 171.564
south  71          M5     ``out_clk``                         in   x 174.012
south  72          M5     ``out_rst_n``                       in   x 176.460
south  73 to 136   M5     ``m_axis_tdata[0]`` to ``[63]``     out  x 178.908 to 332.460
south  137         M5     ``m_axis_tuser``                    out  x 334.908
south  138         M5     ``m_axis_tlast``                    out  x 337.356
south  139         M5     ``m_axis_tvalid``                   out  x 339.804
south  140         M5     ``m_axis_tready``                   in   x 342.204
west   2k + 1      M4     ``scan_in[k]``, k = 0 to 15         in   y 61.164 to 7.884
west   2k + 2      M4     ``scan_out[k]``, k = 0 to 15        out  y 59.388 to 4.908
west   33          M4     ``scan_en``                         in   y 3.084
=====  ==========  =====  ==================================  ===  ==================

The south pitch is about 2.44 um and the west pitch 1.776 um, so
``scan_in[k]`` lies at y = 61.164 - 3.552 k um.

Power
-----

The supply pins are the block's M9 straps, 16 for each rail, 1.6 um wide and
running north to south from y = 2.151 to 229.779 um. ``VSS`` straps are
centred at x = 7.56 + 21.6 k um and ``VDD`` straps at x = 10.76 + 21.6 k um
(k = 0 to 15). The chip's grid must land on them. The block's grid ends in
these straps:

=====  ==========  ========  =======  ==========================================
Layer  Direction   Width     Pitch    Use
=====  ==========  ========  =======  ==========================================
M9     vertical    1.6 um    21.6 um  supply pins, one ``VSS`` and one ``VDD``
                                      strap in each pitch
M8     horizontal  1.6 um    21.6 um  obstructed in the abstract
M7     vertical    0.544 um  10.8 um
=====  ==========  ========  =======  ==========================================

The static drop is 1.85% on ``VDD`` (13.0 mV) and 1.60% on ``VSS`` (11.2 mV)
against the block's limit of 3% per rail (run 020). It was judged at 177.9 mW,
sign-off's workload at TT, of which 148.5 mW is in the memories (their Liberty
power plus the specification's figures), with the supply fed along every M9
strap. A drop in the chip's grid above the pins adds to it, so the chip's
budget must leave room for it. The chip's grid joins the block only through
the M9 straps. M8 over the block holds the block's own straps, and no chip
signal may be routed over the block, since its timing was signed off without
wires above M7.

Resets
------

``core_rst_n`` and ``out_rst_n`` are active low and asynchronous. Each must be
held low for at least 4 cycles of each running clock (4 ns in functional
mode, 40 ns in scan shift). Shorter pulses down to 50 ps were seen to work in
simulation, but only the stated length is supported.

* Under ``core_rst_n`` alone ``s_axis_tready`` falls at the assertion and
  stays low after the release until the output FIFO has been cleared on both
  sides, 6 to 21 ``core_clk`` cycles when ``m_axis_tready`` is high. The
  output side finishes the word on offer first, so this time has no bound
  while the DMA holds ``m_axis_tready`` low.
* Under ``out_rst_n`` alone ``m_axis_tvalid`` falls at the assertion. The
  receiver must treat ``out_rst_n`` as the end of any partial packet. When the
  reset has cost words, the first packet after it is a single abort word.
* When both resets are asserted together no abort word is sent, and the
  receiver starts from an empty state.

Configuration after reset
-------------------------

After reset every built engine is enabled and the stream ID is 0. Two engines
are built, so enable bits 2 and 3 are ignored, and a configuration that
enables only engines 2 or 3 is rejected with a configuration error status.

Scan
----

Full scan uses 16 chains from ``scan_in[k]`` to ``scan_out[k]``. The
synchronizer flip-flops are not scanned.

=========  =========  ==========================================================
Chains     Flops      Contents
=========  =========  ==========================================================
0 to 14    1,429 or   ``core_clk`` flops (1,430 in chains 3, 7 and 11)
           1,430
15         1,430      1,337 ``core_clk`` flops, the lockup latch
                      ``scan_lockup_15``, then the 93 ``out_clk`` flops of the
                      output side
=========  =========  ==========================================================

The lockup latch (``DLLx1``) stands between the last ``core_clk`` flop and
the first ``out_clk`` flop, so that the shift across the two clock trees has
no hold race. In scan shift ``scan_en`` is 1 and both clocks come from the
tester at 100 MHz in phase, so paths between them are timed as synchronous.
Every port then has a budget of 3 ns. These constraints are
``bse_shift.sdc``.

Estimates
---------

The memories have only a typical Liberty view, which serves every corner with
a 10% derate. Every figure that involves a memory is therefore an estimate.
This holds for the power and the static drop, for the models' internal paths
through the memories and for their minimum period. No stream port reaches a
memory without a register between, so the port timing tables do not rest on
the memories' views.

Known faults of bse 1.1
-----------------------

``bse`` stays at release 1.1, whose dispatcher has two faults that
``bse_quad`` 2.0 shares and release 2.1 of ``bse_quad`` fixes (design review
E1 and E2):

* E1, input hang. After a header whose block ends without ``tlast``, a
  configuration beat with ``tlast`` = 0 in the discard that follows sets the
  dispatcher's expectation of a first beat while the discard goes on, and
  the next header is refused until ``core_rst_n``. A data beat with
  ``tuser`` = 1 inside a block does the same. The source must drive
  ``tuser`` = 0 on every beat after a packet's first and end every packet
  with ``tlast``; a hang is cleared only by ``core_rst_n``.
* E2, acceptance while the order queue is full. With 8 packets waiting for
  their status word, a configuration can still be accepted into the input
  slice, and a second into its skid register, before an entry leaves. Both
  wait there and are taken in order once entries leave, so no status word
  is lost, but ``s_axis_tready`` does not show the full queue as the
  interface states.

A header beat with ``tlast`` is coded by an engine as *n* bytes of 0x00 in
1.1; release 2.1 of ``bse_quad`` answers it by one status word instead.

Four-engine derivative
----------------------

``bse_quad`` has the ports, pin order, clocks, resets, modes and port budgets
of ``bse`` on a die of 522.72 x 349.92 um. It is delivered as two levels.
The top's GDS holds four placements of the engine ``bse_engine`` (die 129.60
x 312.12 um, all pins on its south edge, supply pins on M7), merged with the
engine's own GDS, and its netlist instantiates the engine as
``g_engine[0..3].u_engine``. The README gives the sign-off state of each
level.

Views of each level
~~~~~~~~~~~~~~~~~~~

``make engine-views`` builds the engine's views into
``build/bse_engine/views/`` and ``make quad-views`` the top's into
``build/bse_quad/views/``, each view in a layout session of its own and each
model and SPEF in a session of one corner, from an SDC without a driving cell.
Each folder has a ``MANIFEST`` with the SHA-256 of every file and the commit.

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

Both abstracts and all six models are also committed under ``views/`` and
compared with the built ones by each level's sign-off run. In release 2.0
they are the views of the layouts signed off in runs 033 and 034, and every
rebuild gave the committed files again. The cell audits find no removed cell
and 7.30% SLVT in the engine, 8.07% in the top and 7.35% over all levels
(186,313 cells).

A chip that places ``bse_quad`` as one block needs only the top's abstract,
models and GDS: the top's models already hold the paths through the engines,
timed by the engine's models. A flat netlist for timing or simulation is the
top's netlist with the engine's netlist read beside it, and the engine's SPEF
read once for each instance (``read_spef -path g_engine[N].u_engine``), as
``make flat-timing`` does. The engine's own views serve that flat timing and
an integrator who rebuilds the top.

The engine's scan ports ``scan_in[3:0]`` and ``scan_out[3:0]`` are stitched
into the top's 16 chains through lockup latches, so the top's scan interface
is that of ``bse``, with chains of 2,459 to 2,460 flops.

The static drop is shared between the levels: 1.2% per rail inside an
engine and 1.8% in the top, 3% in all. The top's M9 straps carry its supply
pins.

Release 2.1
~~~~~~~~~~~

Release 2.1 of ``bse_quad`` is a functional ECO of 2.0's routed top. The
ports, pins, pin order, outline, power grid, clock tree and placement of 2.0
are kept, and the engines and their views are those of 2.0. A chip that
placed 2.0 takes 2.1 without a change to its floorplan, wiring or
constraints. What changes at the ports is the behaviour of the input stream.

=======================================  ==========================================  ==========================================
Case                                     2.0                                         2.1
=======================================  ==========================================  ==========================================
header beat with ``tlast``               *n* bytes of 0x00 coded by an engine,       one status word, no engine started (LEN,
                                         LEN set                                     ORG as for any header, tag, stream ID)
``tuser`` = 1 on a beat inside a         may hang the input until ``core_rst_n``     data or discarded as any beat in its place
packet
configuration with ``tlast`` = 0 in      hangs the input until ``core_rst_n``        discarded, the discard goes on to ``tlast``
the discard after a missing ``tlast``
order queue full (8 entries)             a configuration may still be accepted       no first beat accepted until an entry
                                         into the input slice and skid register      leaves
=======================================  ==========================================  ==========================================

A header-only packet waits for neither an engine nor pacing and is not a
block in flight. Its status word keeps its place in the output order. A DMA
that discarded 2.0's coded block after a header with ``tlast`` now receives a
packet of the status word alone.

The views of 2.1 are built by ``make eco-views`` into ``build/eco/views/``
with the files of the table above, and its abstract and models are committed
under ``views/2.1/`` beside 2.0's. The abstract is 2.0's, since pins and
obstructions did not change. The models differ from 2.0's on the paths that
the ECO touched. The scan interface is unchanged, and the 17 new registers
stand in chains 3 and 4, so the chains hold 2,459 to 2,474 flops.
