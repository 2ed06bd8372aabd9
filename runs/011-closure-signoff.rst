Run 011: sign-off of the closed layout from a clean checkout
============================================================

A clean checkout of commit cef699d, with an empty ``build/``, ran
``make signoff SIGNOFF_FLAGS=--record`` in 72 minutes (4,314 s): synthesis,
the flow to GDS, the views, the whole sign-off run at four jobs, and the
floorplan, layout, scan shift, reset and equivalence checks. The layout is
the one of run 010, byte for byte (the final DEF's SHA-256 matched). The
sign-off report's summary::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        42 of 42 items passed, 843 s
   PASS  clocks       16 of 16 items passed, 1656 s
   PASS  ir           2 of 2 items passed, 2404 s
   PASS  routing      5 of 5 items passed, 2422 s
   PASS  drc          3 of 3 items passed, 3918 s
   PASS  mutants      2 of 2 items passed, 3983 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every project script passed: floorplan, utilization, scan chain, routing
layer, global-route overflow and clock arrival checks, the cell audit, the
abstract check, the scan shift through all 16 chains (43 s of simulation),
the four-state reset check and the equivalence proof of the routed netlist
(EQUIVALENT with ``scan_en`` at 0). The figures went to ``runs/signoff.csv``
(commit 18d8b3a).

Sign-off gave these checks no verdict, with the reason it printed (for lock,
in other words):

=======  ===========================================================  ============================================
Check    Reason printed                                               Why
=======  ===========================================================  ============================================
lock     no lock folder beside the checkout, so nothing was compared  the checkout stood where no lock folder was
                                                                      beside it; run 012 compares it and passes
frozen   the configuration freezes nothing                            no ECO on a frozen database
antenna  the kit has no antenna rules                                 ASAP7 has none
levels   no macro is a hardened block with a gds and no netlist       the design is flat, the memories have models
faults   no [[fault]] is listed for this run                          no fault special to this design is listed
record   14 figures were written to runs/signoff.csv, not compared    the run recorded them (--record)
=======  ===========================================================  ============================================

Before and after the floorplan change
-------------------------------------

==================================  ==========================  ==========================
Figure                              Run 008 (a2d46cd)           Run 011 (cef699d)
==================================  ==========================  ==========================
global route, over the reserve      309 tracks on 309 edges     0
global route, over capacity         0                           0
WNS, TNS                            0, 0                        0, 0
worst setup, func SS                +25.9 ps                    +36.6 ps
worst hold, FF                      +10.5 ps                    +7.9 ps
worst setup, shift SS               +511.3 ps                   +549.8 ps
router violations                   0                           0
DRC beyond a stock block's          0 (110,278 stock markers)   0 (108,500 stock markers)
placed cells                        108,332                     105,912
cell area                           16,667 um2                  16,528 um2
utilization                         65.7%                       65.6%
signal wire                         733,651 um                  684,472 um
clock latency, skew, port skew      323, 20.5, 8.2 ps           303, 27.9, 11.3 ps
static drop VDD, VSS                1.87%, 1.74%                1.89%, 1.65%
power                               178.6 mW                    178.7 mW
==================================  ==========================  ==========================

The new floorplan leaves 2,420 fewer cells after repair and 7% less wire.
Hold at FF is 2.6 ps tighter, on a scan input path of the emitter.

Slack by path class
-------------------

``make path-classes`` timed the final layout with this run's parasitics, one
corner and mode a session, with sign-off's derates. The worst slack of each
class, setup at SS and hold at FF, in the functional mode unless named:

================================================  ==============  ============
Class                                             Setup SS (ps)   Hold FF (ps)
================================================  ==============  ============
move-to-front, list to list (shift multiplexer)   +394.8          +27.5
move-to-front, list to match (compare)            +144.5          +52.6
move-to-front, match to list (rank, shift)        +70.5           +47.0
count memory read to its registers                +378.4          +157.0
count increment with same-symbol bypass           +68.9           +28.6
count write data and mask                         +123.4          +58.2
codes memory read                                 +396.8          +148.4
lengths memory read                               +404.0          +149.8
workspace memory read                             +408.6          +167.9
symbol buffer read                                +372.5          +145.4
channel wires to the symbol buffers               +144.9          +12.6
``s_axis`` inputs                                 +33.1           +15.5
``s_axis_tready``                                 +111.4          +58.1
``m_axis`` outputs                                +164.4          +61.4
``m_axis_tready``                                 +126.2          +56.8
reset inputs, against the 714 ps bound            +675.2          no hold check
FIFO pointers to ``out_clk`` synchronizers        +554.9          no hold check
FIFO pointers to ``core_clk`` synchronizers       +549.8          no hold check
FIFO words to ``out_clk``, 714 ps bound           +275.6          no hold check
scan lockup latch to ``out_clk``, 714 ps bound    +431.0          no hold check
shift mode, whole design                          +549.8          +7.9
================================================  ==============  ============

The crossings carry a 714 ps max-delay bound and a false path for hold
(functional constraints, with their reasons). The known risks end as
follows. The move-to-front loop closes with +70.5 ps at SS on its tighter
half (match to list). The count update, read, increment and write back with
the same-symbol bypass, closes with +68.9 ps. The congestion at the memories
is gone at global route, and detailed routing has no violation.

The worst setup of the design is an input path of the dispatcher
(``s_axis_tdata`` to ``slice_origin_error``). The worst hold is a scan input
of an emitter register, in both modes.

Flow and sign-off figures
-------------------------

==========================  ===========  ==============  ==========
Whole design                Flow         Path classes    Sign-off
==========================  ===========  ==============  ==========
setup, func SS              +26.9 ps     +33.1 ps        +36.6 ps
hold, func FF               +8.4 ps      +7.9 ps         +7.9 ps
setup, shift SS             not timed    +549.8 ps       +549.8 ps
hold, shift FF              not timed    +7.9 ps         +7.9 ps
==========================  ===========  ==============  ==========

The flow's figure comes from its last repair round, with both corners
loaded, the scan enable free and its own extraction. The path-class script
and sign-off time the same worst path at SS and differ by 3.5 ps. On run
008's layout the same kind of gap (3.7 ps) was traced to the register from
which the port budgets count, which the sign-off command's SDC procedure
picks by a different rule in the layout tool's timer: OpenROAD's own timer,
given the same SPEF and SDC, gave sign-off's figure exactly. There the
flow's gap to sign-off split into about 8 ps from the layout tool's joint
switching of a gate's inputs (which the path-class script turns off), 2.8 ps
from the reference register with two corners loaded and 2.7 ps from the
flow's own extraction. The flow therefore reads setup about 10 ps
pessimistic and hold within 0.5 ps.

Surviving mutants
-----------------

Four mutants survive within the bars, as in run 008. Mutants 6 (the
emitter's clock-hold counter bit) and 17 (the move-to-front clock-gate enable
held on) change only when registers are clocked, which no port shows. The
two selector mutants were worked through cycle by cycle and run against
hand-mutated copies of the RTL, outside the repository, with every output
port traced. Neither changes a port under any input sequence, so no bench
case can catch them, and the bench was left as it is.

Mutant 108 holds ``~replay_last`` at 1 in the condition of ``back_pending``
(``bse_selector``). It acts only when EOB opens a group, which needs a
stored-symbol count S that is a multiple of 50, and then writes
``{selector, replay_buf}`` to symbol-buffer word S/4 in the cycle after EOB
is shown, when no other access is made. With S mod 4 = 2 that word is the
block's last one, as read in this pass, so its symbols are written back
unchanged and only its selector field changes. That word opens the last
group, whose selector the emitter takes from ``last_selector``, never from the
word. With S mod 4 = 0 no read was made, ``replay_buf`` is 0, and the write
goes to the word after the block, which no pass or emit of this block reads
and which the loading of any later block writes in full before it is read.

Mutant 110 holds ``fetch_on`` at 1. Its only use is ``fetch_issue``, which
reaches count memory 3 only while ``phase_init`` is high. After a reset the
mutant issues two or three histogram reads and stops with its two-word queue
full, within eight cycles, while the engine spends at least 128 cycles
clearing the counts with ``phase_init`` low. In the cycle where ``phase_init``
rises the queue is still full (after a reset) or ``fetch_addr`` is 64 (after
a block), so the mutant issues nothing, and ``init_start`` clears the fetch
state in that cycle. After the walk ``fetch_addr`` is again 64, because the
last partition always walks to EOB in word 63.

The traced runs covered the twelve bench runs and a case of 60 blocks with
S = 50k for k = 1 to 40 and larger multiples of 200, plain, with gaps and
stalls, with core resets in traffic and from a random start. The 108
condition was reached 240 to 284 times a run with S mod 4 = 0 and 2, and the
110 mutant issued 6 to 36 extra reads a run, none with ``phase_init`` high.
Every port trace equalled the clean RTL's, also for a harsher copy of 108
that writes the selector field inverted. Sign-off's bounded proofs of both
ended without a verdict, so both stay listed as survivors with this reason.

Not run or not checked
----------------------

DRC ran on 168 of the die's 840 windows, as sign-off draws them. The
memories are black boxes in DRC and LVS, and their timing and power come
from typical-only views, so every figure that involves them is an estimate.
The scan shift simulation runs without delays and with RVT models for L and
SL cells, and capture mode is not simulated.
