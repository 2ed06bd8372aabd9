Runs 047 to 056: release 3.0 of bse_quad at 625 ps, first full pass
====================================================================

This record covers the first part of release 3.0: ``bse_quad`` closed again
with ``core_clk`` at 625 ps (1.6 GHz), with 2.1's function, outline, pins and
memories. It takes the design through the fold of 2.1 into the sources, a
trial at 625 ps, the planned RTL changes, the first full pass at both levels
and the RTL freeze. Closure and the release follow later.

Fold of 2.1 into the sources
----------------------------

The lock of release 3.0 was taken in first (``rsync -rl --exclude pending``;
``signoff lock``: 0 of 37 locked files missing or changed). The ECO's patches
(``eco/rtl.patch``, ``doc.patch``, ``model.patch``, ``cases.patch``,
``bench.patch``) were applied with ``patch -p1 --fuzz=0`` to the sources of
d27e02f, and the sources were compared with the patched copy that
``make eco-src`` of d27e02f builds under ``build/eco/src``:

::

    $ for d in rtl tb model tests doc; do diff -r $d build/eco/src/$d; echo "exit $?"; done
    $ diff -r rtl build/eco/src/rtl
    exit 0
    $ diff -r tb build/eco/src/tb
    exit 0
    $ diff -r model build/eco/src/model
    exit 0
    $ diff -r tests build/eco/src/tests
    exit 0
    $ diff -r doc build/eco/src/doc
    exit 0

Every difference is empty, and the folded bench and cases equal the locked
ones. The turnaround fault's patch (``tests/faults/hold_block4.patch``) was
taken from the ECO's copy with its paths set to the folded sources; the
first sign-off of the top found it still naming ``build/eco/src`` (its fault
was then not caught), and it was corrected before the sign-off of run 053.
Main then lost the flat block's design file, configuration, limits,
constraints, flow and top RTL, the ECO's folder and configuration, and the
views of 1.1, 2.0 and 2.1. All of them stay in d27e02f.

Released designs rebuilt from d27e02f (run 047)
-----------------------------------------------

``make release-signoff`` checks d27e02f out into ``build/release/d27e02f``
and runs its own ``make signoff`` there from nothing, with that commit's
thread count (8), on cores of its own beside the rest of this work.

Run 047 passed at all four configurations, and every ``rebuilt`` check found
the committed abstracts and models of that commit equal to the ones it built:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    SIGNOFF PASS bse_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  rebuilt      4 of 4 items passed, 1 s
    SIGNOFF PASS bse_quad: 31 passed; not applicable: lock, frozen, antenna
    PASS  rebuilt      4 of 4 items passed, 1 s
    SIGNOFF PASS bse_quad_eco: 32 passed; not applicable: lock, antenna
    PASS  rebuilt      4 of 4 items passed, 0 s
    SIGNOFF PASS bse: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    release d27e02f make signoff: 11497.86 s

The project's own checks of that commit passed too (frames and chains,
memories, utilization, pins, the scan shifts of ``bse``, 2.0's top and the
ECO, the flat timing runs, the drop sums and the four proofs). The whole
``make signoff`` took 3 hours 12 minutes, on eight of the fifteen cores beside
the rest of this work. ``lock`` is not applicable there, because the work
tree has no lock folder beside it, and the lock has moved on to 3.0's limits
in any case.

Trial at 625 ps with 2.1's RTL (run 048)
----------------------------------------

Both levels were synthesized, placed and routed at 625 ps with 2.1's RTL and
2.x's floorplans, to name the paths before any RTL change. Figures are the
flow's, on its own extraction at SS.

================================  =============  ================================================
Stage                             Engine         Top
================================  =============  ================================================
synthesis                         39,161 cells   9,780 in 2.1
placement, worst setup            +11.4 ps       +12.2 ps
routed, worst setup               +15.0 ps       +8.7 ps flop to flop, +15.0 ps at the stream inputs
routed, worst hold (FF)           +6.8 ps        +10.5 ps
router markers                    3              0
================================  =============  ================================================

The engine's worst placed path runs from the emitter's ``group_base[0]`` to
``group_base[13]`` (the group base's 14-bit add of 25, 13 gates, +11.4 ps).
It lies in none of the named classes and closes after the clock tree. The
top's worst flop-to-flop path ends at an out slice's ``skid_data``, fed from
the engine's output pins, and its worst stream-input path decodes the header
into ``slice_origin_error`` and ``slice_length``. The slack of each engine
pin group at both levels, with 2.x's shares, set the new port budgets
(specification, Engine port budgets):

=====================  ==============  ==============
Pin group              Engine          Top
=====================  ==============  ==============
start inputs           +74.5 ps        +84.0 ps
byte inputs            +146.1 ps       +107.6 ps
``out_ready``          +104.0 ps       +102.7 ps
``rst_n``              +60.4 ps        +45.0 ps
``start_ready``        +105.2 ps       +45.9 ps
``byte_ready``         +88.9 ps        +65.3 ps
output word            +94.2 ps        +8.7 ps
``idle``               +79.0 ps        +127.2 ps
=====================  ==============  ==============

RTL changes (run 049)
---------------------

The planned changes went in at the top and the engine boundary (specification,
Speed grade at 1.6 GHz): the three-place input buffer with a registered
``s_axis_tready`` (S1), the room flag that counts its own cycle's handshake
(S2), a registered full flag for the header start and the slice's take and
the out slices' select copied once per 17 bits (S4), the order queue's head
register (S5), a registered pacing flag, and a reset register inside the
engine that drives its units, with ``idle`` held low while it is asserted
(S3). The locked bench passed all 16 runs (``--only lock,design,bench``), and
the mutants passed their bars (29 of 30 and 19 of 20).

=======================  ===========  ===========  ==========
Workload figure          2.1 RTL      3.0 RTL      Goal
=======================  ===========  ===========  ==========
block cycles             225,073      225,073      236,608
blocks in flight         5            5            4
turnaround cycles        225,068      225,069      236,608
=======================  ===========  ===========  ==========

First synthesis of 3.0: 38,338 engine cells (2.1: 38,293) and 10,403 top
cells (2.1: 9,780).

First full pass (runs 050, 051 and 053)
---------------------------------------

Run 050 took both levels of 4e91ebb through the flow. The engine placed with
+16.0 ps at SS in the flow's estimate and routed with +19.7 ps setup and
+10.1 ps hold, with the same three router markers beside count memory 3.
The top's first placement read -190.1 ps at ``scan_out[14]`` in the
functional mode: the setup repair had met every path (+15.6 ps), and then
legalization carried a repair buffer far from its net in the crowded strip.
A second repair on the legal placement (``flow/quad/place.tcl``) gave +15.8
ps, and the top routed with no marker and with 0 ps at a borrowing lockup
latch, +10.8 ps of hold. Both levels' placed timing is within 5% of the
period (31 ps).

Run 051 signed off the engine of that pass in a clean work tree:
``SIGNOFF FAIL bse_engine: 24 passed; failed: routing, ir, rebuilt, record``.

::

    FAIL  routing      4 of 6 items passed, 2336 s
            fail rules/Lef58SpacingEndOfLine/M4: 1 in build/signoff/bse_engine/routing/violations.txt:
                 _10682_ and inst:u_count_ram3.u_macro at 95.927 116.412 um
            fail rules/Metal_Spacing/M4: 2 in build/signoff/bse_engine/routing/violations.txt: VDD and
                 _10682_ at 95.901 116.388 um, _10682_ and inst:u_count_ram3.u_macro at 95.927 116.412 um
    FAIL  ir           1 of 2 items passed, 2863 s
            fail drop/VSS: 1.3909 % (at most 1.2), 9.74 mV at clkbuf_4_9__f_clk (106.002, 124.2)

Setup was +24.0 ps at SS and hold +9.8 ps at FF, power 99.2 mW (2.1: 86.5),
mutants 28 of 30 and 18 of 20, coverage 100% of lines and 99.9% of
branches; ``rebuilt`` had no committed views yet and ``record`` still held
2.1's figures at 714 ps. Run 053 signed off the top of that pass on the
engine's run 051: ``SIGNOFF FAIL bse_quad: 29 passed; failed: rebuilt,
levels, record``. Setup was 0 ps at a borrowing lockup latch and hold +10.6
ps at FF, mutants 29 of 30 and 19 of 20, coverage 99.8% and 99.7%, and both
planted faults failed the bench. Because the engine's run had failed,
``levels`` failed and the top counted the engines with no power (8.6 mW), so
its drop (0.76% VDD, 0.71% VSS) leaves the engines' current out. The own
checks passed: 44 memories, flat-equivalent utilization 0.546, pins, 16
chains of 2,469 to 2,470 flops with 33 lockup latches, the scan shift
through all 16 chains, both proofs, and the flat timing of both levels'
final netlists and parasitics:

=========  ==========  =========  ===========
Session    Setup ps    Hold ps    Unannotated
=========  ==========  =========  ===========
func SS    0.0         30.1       0
func FF    97.2        9.8        0
shift SS   474.9       30.1       0
shift FF   556.6       10.6       0
=========  ==========  =========  ===========

The router's markers sit where the router dropped the access via of
``wdata_in[37]`` onto the M5 track just inside the memory's pin edge; its M4
landing came within 24 nm of the memory's own VDD bar, which starts 48 nm
inside the edge. The drop peaks in the 9 um row segment between count
memory 3 and the lengths memory, which a clock buffer and the memory's
output registers fill; the rows there reach only the one pair of M5 straps
that crosses them at a 5.4 um pitch. Two changes followed, judged by
``signoff run --only routing,ir`` on a rebuilt engine (run 054): M5 is
closed over a 0.22 um strip inside each small memory's pin edge, and the M5
straps of the engine's grid stand every 2.7 um.

===================  =================  =================
Engine               Run 051            Run 054
===================  =================  =================
router markers       3                  0
drop VDD             1.16%              0.96%
drop VSS             1.39%              0.87%
setup (flow, SS)     +19.7 ps           +22.0 ps
===================  =================  =================

Assertions and planted faults (run 052)
---------------------------------------

The dispatcher carries four immediate assertions, evaluated in every bench
run. A checker bound into the dispatcher from the bench was tried first and
failed sign-off's design check (``bench/inside: ... bind bse_dispatch``), so
the assertions stand at the end of ``rtl/bse_dispatch.sv``, with no register
or logic of their own; synthesis of the dispatcher gives the same netlist
with and without them. Each was seen to fail once on a bad input:

=================================================  ==========================================  =======================
Assertion                                          Fault                                       First failure
=================================================  ==========================================  =======================
first beat accepted without a free entry           release 2.0's admission rule                20.97 ns, ``queue_full``
                                                   (``make assertion-check``)
first beat accepted without a free entry           room flag without ``s_axis_tready``         ``queue_full`` (7 entries
                                                   (sign-off fault)                            in the queue)
pin register loaded while full                     ``buffer_room`` bound raised to 3           94.2 ns, ``workload``
skid register loaded while full                    pin register moving on with the skid full   94.2 ns, ``workload``
slice loaded while full                            slice load without the free term            93.6 ns, ``workload``
block header waiting in the slice                  pacing flag left out of ``start_possible``  20.6 us, ``workload``
head register unlike the queue's head entry        head register reloading the old slot        141 us, ``workload``
=================================================  ==========================================  =======================

The header-wait fault is caught by the assertion alone: the bench itself
passes on it. The one-line faults of the buffer and head register were run
on scratch copies and are not kept; the admission rule and the room flag stay
as ``tests/faults/admission_2.0.patch`` and ``tests/faults/room_without_ready.patch``.

Second sign-off of the engine (run 055)
---------------------------------------

The views of the changed engine and of the top placed on them were committed
(92ac3ab), and ``make signoff-engine SIGNOFF_FLAGS=--record`` signed off the
engine of a1b7822, renewing its rows of ``runs/signoff.csv``:

::

    PASS  routing      5 of 5 items passed, 1391 s
    PASS  ir           2 of 2 items passed, 1514 s
    PASS  mutants      2 of 2 items passed, 3212 s
            note: survivor 2 (all): rtl/bse_counter.sv:161: u_counter.in_valid stuck at 0 in 'in_valid | in_taken'
            note: survivor 27 (all): rtl/bse_engine_control.sv:224: 'emitter_hold != 2'd0' inverted in
                  'emitter_active | (emitter_hold != 2'd0)', in the logic of u_control.emitter_en
    SIGNOFF PASS bse_engine: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

``record`` was recording, not comparing. The engine check and its proof passed.

================================  =================  =================
Engine                            Run 051            Run 055
================================  =================  =================
setup, SS, func                   +24.0 ps           +29.1 ps
hold, FF                          +9.8 ps            +9.9 ps
router markers                    3                  0
drop VDD, VSS (limit 1.2%)        1.16%, 1.39%       0.96%, 0.87%
power                             99.2 mW            99.2 mW
clock skew, latency at SS         14.1, 220.5 ps     13.4, 219.0 ps
cells placed                      43,971             44,059
mutants                           28 of 30, 18 of 20 28 of 30, 18 of 20
================================  =================  =================

The survivors are 2.x's two (``runs/029-quad-closure.rst``). The engine's
frozen die area is 40,450.75 um2 (129.60 x 312.12 um), for its die-area goal.

Margin table at 625 ps (run 056)
--------------------------------

``make margin-table MARGIN_COMPARE=runs/margins_2.1.tsv`` timed every class
from the netlists and parasitics of runs 051 and 053 (the first pass), at
the engine, at the top on the engine's model and flat, with the ten worst
endpoints of each class. Its whole-design figures equal sign-off's. The
changes of a1b7822 touch only the engine's grid and the memories' pin
strips, and run 055 moved the engine's worst setup from +24.0 to +29.1 ps.
Setup at SS and hold at FF, in ps, beside 2.1's (engine from run 035, top and
flat from run 045; '-' where 2.1's table has no row):

========================================  ===============  ===============  ===============  ==========
Class                                     Engine           Top              Flat             2.1 setup
========================================  ===============  ===============  ===============  ==========
s_axis inputs to the dispatcher           -                +68.5 / +24.6    +54.3 / +34.0    +19.4 top
s_axis_tready                             -                +100.4 / +79.2   +137.6 / +83.5   +98.9 top
dispatcher to start and byte slices       -                +76.7 / +45.0    +76.6 / +45.0    +60.3 top
slices into the engine pins               +36.7 / +15.8    +59.1 / +32.4    +67.6 / +31.6    +94.0 engine
engine pins to the slices                 +56.5 / +41.2    +48.1 / +51.9    +57.8 / +51.3    +126.3 engine
reset register to engine rst_n            +144.7 / +36.4   +189.1 / +75.8   +191.7 / +74.7   +124.9 engine
engine reset register onward              +102.7 / +25.0   -                +102.7 / +25.0   -
out slices to the arbiter                 -                +127.5 / +47.5   +127.5 / +47.5   +110.6 top
order queue head to the status word       -                +120.2 / +41.5   +120.2 / +41.5   +70.2 top
top registers, flop to flop               -                +51.0 / +10.6    +51.1 / +10.6    +53.5 top
move-to-front, match to list              +56.1 / +55.3    -                +56.0 / +55.3    +96.8 engine
count increment with bypass               +60.6 / +28.9    -                +60.6 / +28.9    +103.2 engine
code write-back                           +49.5 / +36.6    -                +49.5 / +36.6    +92.5 engine
whole design, functional                  +24.0 / +9.8     0.0 / +10.6      0.0 / +9.8       +78.5 engine
========================================  ===============  ===============  ===============  ==========

Every class the plan named closes at 625 ps. The stream inputs gained 49 ps
at the top because the header decode now follows the pin register, and the
queue head to the status word 50 ps from the head register. The engine's
classes lost what the shorter period takes (89 ps) less what the flow's
repair at 625 ps gave back, and each keeps more than 36 ps. The top's 0 ps is
the borrowing lockup latch ahead of each engine, as in 2.x. The engine's
worst path at sign-off runs from the code builder's table select
(``u_builder.codes_table[0]``) into its next-code registers (``code_next``),
+24.0 ps, with its ten worst endpoints within +25.6 ps. It lies in none of
the named classes, as 2.1's +78.5 ps path did, and the first placement's
worst path (the emitter's group base, +11.4 ps placed) closed after the
clock tree. Every path of the engine keeps at least 24 ps, about 4% of the
period, so no RTL change followed in the engine beyond its reset register,
and the move-to-front loop kept its one byte a cycle without the
pre-compare (+56.1 ps). The full table, with the ten worst endpoints of every class,
is ``build/bse_quad/margins/margins.txt`` and ``margins_paths.txt`` of that
make call.

Second sign-off of the top (run 057)
------------------------------------

``make signoff-quad SIGNOFF_FLAGS=--record`` then signed off the top of
a1b7822, placed on the engine views of run 055:

::

    PASS  power        4 of 4 items passed, 692 s
            note: each bse_engine counts with the 99.24 mW of its own run
    PASS  ir           2 of 2 items passed, 884 s
    PASS  mutants      2 of 2 items passed, 2316 s
            note: survivor 5 (all): rtl/bse_sram_2048x39.sv:53: ...u_symbol_buffer.u_bank0.we_q stuck at 0
            note: survivor 104 (control): rtl/bse_slice.sv:66: g_engine[0].u_start_slice.g_group[0].skid_copy
                  stuck at 0 in 'skid_copy || in_valid'
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 124 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bse_quad: 31 passed; not applicable: frozen, antenna, record

=================================  ===============  ===============================
Top                                Run 053          Run 057
=================================  ===============  ===============================
setup, SS                          0 ps (latch)     0 ps (latch)
hold, FF                           +10.6 ps         +10.3 ps
power                              8.6 mW (no       405.6 mW, each engine 99.24 mW
                                   engine power)
drop VDD, VSS (top's share 1.8%)   0.76%, 0.71%     1.76%, 0.90%
levels                             fail             pass
mutants                            29 of 30,        29 of 30, 19 of 20
                                   19 of 20
clock skew, slew                   229.1, 33.1 ps   238.1, 35.1 ps
cells synthesized, placed          10,403, 12,641   10,322, 12,894
=================================  ===============  ===============================

The top was synthesized again on the changed engine model, which gave 10,322
cells; the count at its first synthesis is 10,403. With the engines' current
the top's drop on VDD is 1.76% of its 1.8% share, the figure the plan
estimated for 2.1's grid at about 14% more current (1.77%). The grid over
the engines' pins was left as it is.

The project's own checks of the same call passed: 44 memories, flat-equivalent
utilization 0.546, pins, 16 chains of 2,469 to 2,470 flops with 33 lockup
latches, the scan shift through all 16 chains with the engine's netlist in
each instance (170 s of simulation), the proof of the top (EQUIVALENT), and:

::

    session      setup ps    hold ps     tns ps  unannotated
    func_SS           0.0       27.9        0.0            0
    func_FF         100.7        9.9        0.0            0
    shift_SS        433.0       27.9        0.0            0
    shift_FF        543.3       10.6        0.0            0
    flat timing: PASS
    pass  VDD top 1.76% + engine 0.96%             2.72%                    <= 3.0%
    pass  VSS top 0.90% + engine 0.87%             1.78%                    <= 3.0%
    static drop of both levels: PASS

``make signoff-quad`` took 3,645 s and ``make signoff-engine`` 3,233 s.

RTL freeze
----------

The RTL and the engine's frame are frozen at a1b7822: the RTL as of d5bec94
(no RTL file changed after it) and the engine's die of 129.60 x 312.12 um,
40,450.75 um2, with the floorplan, pin strips and grid of a1b7822. The top's
die (522.72 x 349.92 um, 182,910.18 um2) stays 2.x's, and its goal passed.
Later changes to the RTL or the frame need a reason from a report, a review
or a failing test.

CI (run 058)
------------

``.ci/run`` from a clean clone of 92ac3ab with an empty ``HOME`` passed in
1,480 s beside run 055: the model, the builder unit test, the macro pins, the
reset check, the assertion check, the quad's bench with coverage and mutants,
both levels' flows through detailed routing with clean routing and slack,
both early runs, the frame, memory, utilization, pin and chain checks, the
scan shift and both proofs. Its sign-off runs found no lock folder beside the
clone, so ``lock`` was not applicable there; it passed in the working tree.

What failed or went unchecked
-----------------------------

- Release 3.0 is not signed off: the clean-checkout ``make signoff`` and the
  release bars were not run at 625 ps. Runs 055 and 057 were made in the
  working build of the named commits.
- The margin table rests on the first pass's parasitics (runs 051 and 053);
  it was not taken again on the layouts of a1b7822.
- The top's drop on VDD is 1.76% of its 1.8% share with each engine at 99.24
  mW; the sums are 2.72% on VDD and 1.77% on VSS of 3%. The grid over the
  engines' pins was not made denser, since it passed, but it has 0.04% left.
  Power and drop are estimates on typical-only memory models.
- Mutants 2 and 27 of the engine and 5 and 104 of the top survive within the
  bars. 104 is the stuck copy of the start slice's skid select, whose skid
  entry no run can fill because the dispatcher never sends a second start to
  an engine with one waiting; this is an argument, not a proof.
- The assertion on a header waiting in the slice is the only check that
  catches its planted fault. The buffer and head-register faults of run 052
  were run on scratch copies and are not kept as sign-off faults.
- ``s_axis_tready`` is a register ANDed with the asynchronously asserting
  port reset, and synthesis estimated that gate 10 to 14 ps short in some
  seeds (run 049); the routed top gives the class +100.4 ps, so it was not
  changed.
- The scan shift runs without delays, DRC covered 84 of the engine's 416
  windows, and capture mode is not simulated.
