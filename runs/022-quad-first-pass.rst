Runs 022 to 028: the four-engine derivative through its first full pass
=======================================================================

``bse_quad`` is built as two levels: the engine ``bse_engine``, hardened once,
and the top, which places it four times. This record covers the engine's
frame trials, the first full sign-off of each level, the flat timing run
across the boundary, and the two sign-off runs of ``bse`` from the same head.

Engine frame
------------

The frame was sized from trial placements and global routes of one engine
(runs 023a to 023f), each judged at global route and, once no edge was over
the routing reserve, by the router's faults.

=====  ==========================================  ===================  =============
Run    Change                                      Global route         Router faults
=====  ==========================================  ===================  =============
023a   6 um channels between the small memories    4 edges over         not routed
023b   9 um channels                               none over            69
023c   pins of every small memory on M5 tracks     none over            1,467
023d   26 um logic strip (core 289.7 um)           tightest gcell 100%  9
023e   35 um logic strip (core 298.6 um)           none over            3
023f   44 um strip, pins between M3 and M5 tracks  none over            0
=====  ==========================================  ===================  =============

The edges over the reserve in 023a lay on M6 at the pins of the east count
memory, one track over each, so the channels were widened to 9 um. The faults
of 023b were all at one count memory whose pin column sat on an M3 track.
Moving every small memory onto the M5 tracks made it worse, and moving each
so that its pin column falls between the M3 and M5 tracks cleared them. This
rule rests on these runs and not on an analysis of the spacing rules. The
plan's frame height (26 um of strip) and a 35 um strip both left faults, so
the frame keeps a 44 um strip: core 125.28 x 307.80 um, die 129.60 x 312.12
um. Its width is the band with its margins rounded up to six 21.6 um
pitches of the top's grid.

With the builder's assertion in the RTL, the engine synthesizes to 38,293
cells and 9,154 registers. At placement its worst setup slack was +25.2 ps
at SS with scan flops, clock gates, 5% OCV and uncertainty, and no stage
after it had negative slack.

Port budgets
------------

The engine's pins were first given 35% of the period on the top side. After
synthesis ``start_valid`` and ``out_ready`` had about 40 ps to spare at that
budget, and ``rst_n``, which reaches every register, missed by 121 ps. The
inputs now take 25% (178 ps), the outputs 35% and ``rst_n`` 15% (107 ps).
The top meets them with a slice register within about 30 um of each pin: at
the top's sign-off, paths into the engine pins had +95 ps of setup and paths
out of them +63 ps.

Engine sign-off (runs 023 and 024)
----------------------------------

Run 023 failed ``structure``, because the engine never reads
``start_length`` (the dispatcher counts the bytes). The quad's start slice no
longer carries the length (commit f0cde97, 64 flops fewer), the engine's
configuration lists the input as unread with that reason, and run 024 passes
``structure``. Run 023's bench was still the two-engine list; run 024 tests
the engine where it stands, through the quad's bench, as engine 0.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

=====================================  ======================
Figure (run 024)                       Value
=====================================  ======================
synthesized cells                      38,293
placed cells                           43,585
setup, func, SS                        +78.6 ps
hold, func, FF                         +10.4 ps
clock insertion, SS (mean)             227 ps
port skew, SS                          4.6 ps of 35.7 ps
static drop VDD, VSS                   0.87%, 0.93% of 2.0%
power (estimate, typical memories)     86.5 mW
lines, branches                        100%, 99.9%
mutants, all and control               25 of 30, 18 of 20
=====================================  ======================

The five survivors (2, 7, 11, 27, 33) are in the counter's busy flag, a
count memory wrapper's read-request reset, a symbol-buffer bank request, the
emitter's clock-gate hold and the selector's read count. Survivor 33 sets
bit 1 of ``cost_words`` at the start of a pass, which only adds reads past
the block's last word. None of them has a test that catches it yet, and the
miss is in the pending list.

Top
---

The top synthesizes to 9,214 cells and 2,772 registers with the engine as a
cell of its SS model. Four frames abut across the north of a 518.40 x
345.60 um core, with a 32.4 um strip below them, and the flat-equivalent
utilization is 54.6% (``make quad-check``). Its placement had +22.0 ps of
setup at SS and global routing no overflow. The tree builder first left the
engines' registers about 30 ps after the top's, so an engine that lags by
more than 12 ps has its leaf buffer fed one level higher, and the lockup
latches in front of each engine run on a twin of that engine's leaf buffer.
At sign-off's parasitics the engines' registers (pin arrival and insertion)
lie 14.4 ps before to 12.9 ps after the top's mean at SS.

The first full pass (run 026) passed 26 checks, and failed four:

::

    ERROR power        error run: power.macro_mw: fakeram7_2048x39 must be a macro of the layout
    ERROR ir           error run: power.macro_mw: fakeram7_2048x39 must be a macro of the layout
    FAIL  levels       fail bse_engine: build/signoff/bse_engine/report.json says FAIL
    ERROR faults       error hold_block4: fails = 'goals' is not a check that can catch a fault

The limits of the top give a power for each memory type, but the memories
are inside the engine, so the top's power and IR checks stop. The entries are
in the locked limits and were not edited. In a copy of the configuration
without them and with each engine's 87.3 mW, the M8 and M9 grid at 21.6 um
read 6.1% of drop, at 10.8 um 2.2%, and at 5.4 um (as built) 1.55% on VDD and
0.79% on VSS, against the top's 1.0%. Sign-off places each engine's current
on one node at its centre row, so the drop there follows the nearest M8
strap more than the grid as a whole. The faults entry named the goals check,
which cannot catch a fault; the bench's workload run now fails when the
turnaround or a block's time is over the budget of its longest block, and the
fault passes sign-off's faults check against ``bench``.

=====================================  ======================
Figure (run 026)                       Value
=====================================  ======================
setup, func, SS                        0 ps, at a lockup latch that borrows
setup, s_axis to the dispatcher        +14.5 ps (82 ps in bse)
hold, func, FF                         +6.1 ps
setup, shift, SS                       +564.3 ps
port skew, core_clk and out_clk, SS    5.4 ps and 1.5 ps
router violations, DRC markers         0, 0 beyond a stock block's
chains                                 16 of 2,459 to 2,460, 33 lockup latches
lines, branches                        99.8%, 99.7%
mutants, all and control               26 of 30, 18 of 20
block cycles, in flight, turnaround    225,071, 5, 225,068
=====================================  ======================

``blocks_in_flight`` reads 5, one more than the engines, for about three
cycles of each block: block *k* + 4's header is accepted once block *k*'s
engine has handed on its status word, just before that word leaves the
output FIFO.

Flat timing (run 027)
---------------------

``make flat-timing`` reads both levels' final netlists and sign-off's
parasitics into ``sta``, the engine's once for each instance, and times each
mode and corner in a session of its own.

==========  ========  =======  ===========
Session     Setup     Hold     Unannotated
==========  ========  =======  ===========
func SS     0.0       +13.2    0
func FF     +114.8    +3.8     0
shift SS    +564.3    +13.2    0
shift FF    +640.5    +5.6     0
==========  ========  =======  ===========

Slack in ps; the setup of 0.0 is a lockup latch that borrows. Paths into the
engines had +90.9 ps of setup at SS and +53.4 ps of hold at FF, and paths out
of them +56.8 ps of hold at FF. Hold at FF is 3.8 ps flat against the top's
own +6.1 ps and the engine's +10.4 ps, so about 2 to 7 ps thinner across the
hierarchy, as expected.

bse from the same head (runs 022, 025 and 028)
-----------------------------------------------

The engine's scan ports leave ``bse``'s synthesized netlist byte-identical,
and run 022 gave ``SIGNOFF PASS`` with run 020's figures. Run 025 failed
only ``record``, on the bench's two new figures, and run 028 recorded them
and gave ``SIGNOFF PASS bse: 28 passed`` (``record`` recording). The later
change to the bench adds only the workload run's budget check, under which
``bse``'s bench passes (16 of 16).

Not run or not met
------------------

- The top's power and IR checks, and so the sum of both levels' drops, stop
  on the locked memory power entries; the stand-in figure misses on VDD.
- The engine's mutant bar (25 of 30 against 26) and with it the top's
  ``levels`` check.
- The ``s_axis`` input path has 14.5 ps at SS, and hold across the hierarchy
  3.8 ps at FF.
- The scan shift simulation runs without delays, so it does not show that the
  lockup latches hold timing.
