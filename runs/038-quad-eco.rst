Runs 038 to 046: functional ECO of bse_quad, release 2.1
==========================================================

This record covers release 2.1 of ``bse_quad``: a functional ECO on 2.0's
routed top that fixes two faults of the dispatcher (design review E1 and E2)
and answers a header beat with ``tlast`` by one status word without an
engine. 2.0's RTL, constraints, flow scripts and databases stay as they
are, and make still rebuilds 2.0. The change stands in ``eco/`` (patches, the
ECO script and the fault of its sign-off), and the ECO's sign-off
configuration is ``signoff/bse_quad_eco.toml``. The specification's section
"Functional ECO (release 2.1)" gives the RTL changes and the gates that make
them; the integration notes' "Release 2.1" gives the behaviour at the ports.

The faults on 2.0's RTL (run 038)
---------------------------------

The new cases were written from the patched interface text (``eco/cases.patch``,
with the model's and the bench's additions in ``eco/model.patch`` and
``eco/bench.patch``). ``make eco-cases-on-2.0`` applies every patch but the
RTL's to a copy and runs E1's two cases and E2's case alone, each in a run of
its own, with the ECO's bench on 2.0's RTL. Run 038 (commit 53e19dc) gave:

::

    fail run/test=tuser_discard: BENCH FAIL tuser_discard at 77280.861 ns: watchdog: no transfer
         for 80262 core cycles (input beat 4 of 16, output packet 1 of 1, 0 words open)
    fail run/test=tuser_data: BENCH FAIL tuser_data at 57481.641 ns: watchdog: no transfer
         for 80361 core cycles (input beat 4 of 19, output packet 0 of 1, 0 words open)
    fail run/test=queue_full: BENCH FAIL queue_full at 103.887 ns: input beat 25 of 35 accepted
         while 24 packets wait for their status word to leave, so the order queue is full

Both E1 sequences hang the input at the next header, and E2's sequence has a
first beat accepted with the order queue full. Every other run of the ECO's
bench list fails on 2.0's RTL too, on the first header-only packet, which 2.0
codes as a block (``errors``: 33 words received where 1 is expected). The
rule fails if any of the three cases passes; with the RTL patch applied, all
three pass and the rule failed, as it should.

Known weaknesses of the new cases, found while writing them:

- The bench's check counts the packets whose first beat was accepted and
  whose status word has not left, and fails a first beat accepted at 24. It
  sees the queue full only while the output FIFO's 16 words are full too, so
  an acceptance with 8 entries queued and room in the FIFO goes unseen.
- That count is cleared at each reset, so packets lost in a reset can leave
  it low, and after a reset in traffic the check may miss an acceptance.
- After a reset of the output side alone, the header-only packet of
  ``headers_reset`` comes after the bench's restart, not in the first cycle
  after the reset.
- ``queue_edge`` also fails on 2.0's RTL on its header-only packets, before
  it reaches the queue's edge, so it does not show E2 there by itself.

The RTL change
--------------

``eco/rtl.patch`` changes ``bse_dispatch.sv`` and ``bse_out_arbiter.sv`` and
the wiring between them in ``bse_quad.sv``:

- ``expect_header`` takes ``tlast || (expect_header && tuser)``: a beat's
  ``tuser`` keeps a first beat expected only where one was expected (E1).
- A free-entry term, ``order_count + slice_valid + skid_valid < 8``, joins the
  registered admission of a configuration (``config_offered``) and of the new
  header-only beat (``header_only_offered``), so no first beat is accepted
  into the slice or skid register while the queue cannot take it (E2).
- A block starts only from a first beat without ``tlast``; a header with
  ``tlast`` is taken from the slice and pushes an entry of its own.
- Each order entry grows from 9 to 11 bits: header-only (10), ORG (9), and
  bit 8 "status only", set for a configuration error and for a header-only
  packet (E4).
- The arbiter loads the status word from a status-only entry as before and
  sets CFG = 0, LEN, ORG and the tag for a header-only one.

The first ECO of this change kept bit 8 for configuration errors alone and
took the arbiter's load condition as bit 8 or header-only after the entry
multiplexer. Its routed slack was -190 ps at SS on the path from the queue
head through that OR to the arbiter's state register, since the OR came after
the multiplexer's select path. Bit 8 now marks every entry answered without
an engine, so the load and the state transition keep 2.0's select path, and
the new word bits join one gate after the word's multiplexer. The patch and
the script were changed together, and the -190 ps run was not kept.

The ECO script
--------------

``eco/layout.tcl`` reads 2.0's routed top as make rebuilds it and edits its
netlist by hand:

- 70 cells are added: 49 new gates, 17 registers, and 4 gates that take
  the place of 4 removed ones, with one more input or another function on
  the same nets (``_09490_`` and ``_15840_``: AND3 to AND4; ``_12448_`` and
  ``remap1921``: NOR2 to OAI21).
- 17 new registers (16 entry bits and ``header_only_offered``) are scan flops
  named as synthesis names them in the patched RTL, each placed beside the
  register of its entry's bit 8 (or ``config_offered``) and following it in
  its chain. They stand in chains 3 and 4, which now hold 2,463 and 2,474
  flops against 2,459 to 2,460 in the others, 0.61% apart.
- Each new gate starts at the mean place of the placed cells that its signal
  nets reach, clamped west of the strip's centre for the dispatcher and east
  of it for the arbiter (E5), and is legalized with every other cell locked.
  Fill is removed and put back only around them.
- The 142 nets whose pins changed lose their wires and are routed again by
  incremental global and detailed routing; the router moved 5 more, so 147
  nets were rerouted, as sign-off's ``frozen`` check counts them. Eight
  rerouted nets cross the strip's centre: ``eco_net_order_header_only``,
  ``eco_net_order_origin_error``, ``eco_net_order_engine1``,
  ``eco_net_word59_set``, ``eco_net_word60_set``, ``_06969_``, ``_02714_``
  and ``_05924_``.
- Hold at FF and the slew, capacitance and fanout limits are checked after
  the route, and a repair step runs only where the edit broke one of them.
  None was broken (+10.13 ps of hold at the FF corner and no limit
  violation in the script's own timing), so the repair did not run. The
  script runs in about 7 s.

The script writes ``build/eco/eco_counts.txt`` with these counts, and the
ECO's sign-off goals bound them: ``cells_added`` 70, ``cells_removed`` 4 and
``nets_rerouted`` 147, with the crossing nets among them.

Equivalence and the miswiring plant (run 039)
----------------------------------------------

``make eco-equivalence`` proves the ECO's routed netlist equal to the patched
RTL with the quad's job (engines compared at their pins, ``scan_en`` at 0).
An early version of the script left out entry 6's own push term, which the
quad's netlist gives that entry alone; the proof failed on it, and the job in
its paired-register mode (registers matched by name, listed in
``tools/README.rst``) named the entry's register as the first point that
differs. The script now replaces that term's gate (``remap1921``).

Design review E3 asks for the proof to be seen refuting a wrong hand edit.
``make eco-miswire-check`` runs a copy of the ECO script in which the head
entry's new bits are read through two of the tail's decodes in place of the
head's, into a folder of its own, and requires the proof against the patched
RTL to fail. Run 039 (commit 7530ac0) gave:

::

    [eqcheck] Found difference for PO: m_axis_tdata[60] (index 0)
    [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)

Routing and slack checks do not compare function, and CI runs no gate
simulation, so in CI the proof is the check that can see such an edit. CI
now runs both rules.

Sign-off of the ECO
-------------------

Run 043 was the ECO's part of a clean-checkout ``make signoff`` with
``--record`` of commit a9693f6, after ``bse`` (run 040, ``SIGNOFF PASS bse:
29 passed``), ``bse_engine`` (run 041, 29 passed) and 2.0's top (run 042, 31
passed), whose figures equal runs 032 to 034, so ``runs/signoff.csv`` kept
them. The ECO's run failed: ``make signoff-eco`` made the layout and views
but not the patched copy of the sources or its synthesis, which the run
reads, so design, bench, coverage, mutants, gatesim, size, equiv, rtl, power,
ir and a macro item could not run. It was stopped. Commit c63f7d6 makes
``signoff-eco`` build both first, and run 044, ``make signoff-eco
SIGNOFF_FLAGS=--record`` in the same checkout at that commit, gave::

    SIGNOFF PASS bse_quad_eco: 32 passed; not applicable: antenna, record
    PASS  frozen   7 of 7: 0 changes to ports, pins, pin order, outline, placement and clock tree
                   beyond the 4 and 17 that frozen.except lists; cells_added 70, cells_removed 4,
                   cells_resized 0, cells_moved 0, nets_rerouted 147
    PASS  goals    8 of 8 (cells_added 70 of 70, cells_removed 4 of 4, nets_rerouted 147 of 147)
    PASS  mutants  93.333 % (28 of 30; survivors 5 and 9, as in 2.0), control 100 % (20 of 20)
    PASS  faults   hold_block4 caught: turnaround 321037 cycles is over the budget of 236608
    PASS  levels   on run 041

It took 48 minutes (2,864 s) with the own checks, which all passed: 44
memories, flat-equivalent utilization 0.546, pin order and edges, the 16
chains traced (2,459 to 2,474 flops, 0.61% apart), the scan shift through all
of them (110.5 s of simulation), flat timing, the sum of both levels' drops
and the proof of the routed netlist against the patched RTL (EQUIVALENT). The
ECO's figures went into ``runs/signoff.csv`` at commit 1878b65.

Before and after
----------------

Against 2.0's top in the same clean checkout (run 042, whose figures equal
run 034's):

==========================================  ===================  ===================
Figure                                      2.0 (run 042)        2.1 (run 044)
==========================================  ===================  ===================
synthesized cells (of the RTL)              9,214                9,780
cell area                                   1,955.4 um2          1,967.7 um2
wire                                        149,125 um           150,152 um
timed endpoints                             11,850               11,918
setup, SS                                   0 ps at a lockup     0 ps at a lockup
                                            latch that borrows   latch that borrows
hold, FF                                    +6.1 ps              +5.8 ps
power, TT, ``test=workload``                353.14 mW            353.18 mW
drop VDD / VSS (top)                        1.535% / 0.788%      1.535% / 0.788%
drop sum with the engine's                  2.40% / 1.72%        2.40% / 1.72%
flat timing, func SS setup / hold           0.0 / +13.2 ps       0.0 / +12.8 ps
flat timing, func FF setup / hold           +114.8 / +3.8 ps     +114.7 / +3.6 ps
flat timing, shift FF hold                  +5.6 ps              +5.7 ps
coverage, lines / branches                  99.8% / 99.7%        99.846% / 99.677%
mutants, all / control                      28 of 30 / 20 of 20  28 of 30 / 20 of 20
block and turnaround cycles                 225,071 / 225,068    225,071 / 225,068
scan chains                                 2,459 to 2,460       2,459 to 2,474
==========================================  ===================  ===================

The synthesized count is that of the patched RTL, which sign-off's size
check reads; the routed netlist holds 2.0's cells with 66 more and 4 of
them replaced. Power, drop and the block figures are unchanged within
0.05 mW, since the engines carry 346.0 of the 353.2 mW.

Margins by class (run 045)
--------------------------

Run 045 made the margin table twice in the same checkout at commit 1878b65:
for 2.1 from run 044's parasitics (``make margin-table QUAD_BUILD=build/eco
MARGIN_TOP=bse_quad_eco MARGIN_DIR=build/eco/margins``, 321 s), and for 2.0
from run 042's (``make margin-table``, 331 s), so that 2.0 also has the new
class "order queue head to the status word". 2.0's rows equal run 035's.
Slack in ps, setup at SS and hold at FF; the engine's rows are unchanged.

::

    class                                  2.0 top setup  hold   2.1 top setup  hold   2.1 flat setup  hold
    s_axis inputs to the dispatcher              +20.1    +9.3         +19.4    +9.2          +32.9    +6.8
    s_axis_tready                               +141.4   +89.9         +98.9   +94.8         +102.6  +102.7
    dispatcher to start and byte slices          +83.9   +32.8         +60.3   +32.8          +60.2   +32.8
    out slices to the arbiter                   +112.8   +45.4        +110.6   +45.2         +110.6   +45.2
    order queue head to the status word         +100.1   +63.0         +70.2   +67.6          +70.3   +67.6
    top registers, flop to flop                  +75.2   +11.9         +53.5   +11.9          +53.4   +11.9
    whole design, functional                      +0.0    +6.2          +0.0    +6.2           +0.0    +3.6

- The stream inputs lose 0.7 ps at the top: +19.4 ps against 2.0's +20.1
  (flat +32.9 against +32.6). The worst path is the same, ``s_axis_tdata[49]``
  to ``slice_length[13]``, through the same cells with the same delays to
  0.1 ps. The port budget counts from the register whose clock arrival is
  nearest the mean of the top's registers, and with the 17 new registers on
  the tree that reference arrives 1.0 ps later, while the capturing
  register's clock arrives 0.3 ps later. The ECO's target of 2.0's +20.1 ps
  or better is missed by 0.7 ps (see Not run or not met).
- The top's flop-to-flop class falls from +75.2 to +53.5 ps. Its worst path
  is now ``order_count[3]`` to ``slice_beat[27]``: the free-entry term (MAJ
  and OA31 on the count's inverted outputs) feeds the registered admission
  of the next beat, whose enable loads the slice. The same term sets the
  dispatcher-to-slices class (+60.3 ps, from ``order_count[3]``) and, through
  ``expect_header``'s new gate, ``s_axis_tready`` (+98.9 ps).
- The new path from the queue head to the status word, named for design
  review E5, is ``order_head[0]`` through the copies of the entry
  multiplexer and the new word gates to ``main_word[60]``: +70.2 ps, against
  +100.1 ps for the class in 2.0 (to ``main_word[16]``). The status word's
  load keeps 2.0's select path, as the status-only bit intended.
- Whole-design figures are sign-off's: 0 ps at the borrowing lockup latch,
  and hold +6.2 ps at the top and +3.6 ps flat.

Release run (run 046)
---------------------

Run 046, ``signoff run signoff/bse_quad_eco.toml --release`` in the same
checkout at commit 1878b65 with its own output folder, gave ``SIGNOFF PASS
bse_quad_eco: 33 passed; not applicable: antenna``: record 18 of 18 within 2%
of run 044's figures, rebuilt 4 of 4 (2.1's committed abstract and models
equal the rebuilt ones), lock, levels, goals and faults pass. It took 40
minutes (2,384 s) beside the margin tables.

CI at commit 819cafc, from a clean clone with an empty ``HOME``, passed in 29
minutes (1,726 s) beside run 044; at a9693f6, before the two new rules, it
passed in 37 minutes (2,221 s) beside runs 040 to 042.

Not run or not met
------------------

- The stream inputs' setup at the top is +19.4 ps, 0.7 ps under 2.0's
  +20.1 ps, which the ECO was to keep. The data path is unchanged; the loss
  is the port budget's reference moving with the new registers on the clock
  tree. Upsizing a gate on that path (its AO221x1 takes 54 ps at SS) could
  win it back, at the cost of a placement change beyond the function; it was
  not tried.
- The full-queue check sees a full queue only while the output FIFO is full,
  and its count can run low after a reset in traffic (above).
- The header-only packet after a reset of the output side alone is not sent
  in the first cycle after that reset.
- Power and drop rest on the memories' typical-only Liberty, as in 2.0. The
  scan shift runs without delays. Capture mode is not simulated.
- Mutants 5 and 9 survive as in 2.0, with 2.0's arguments
  (``runs/029-quad-closure.rst``).
- DRC ran on 371 of the die's 1,855 windows.
- ``bse`` stays at 1.1 with E1 and E2.
