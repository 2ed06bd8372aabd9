Run 008: the whole sign-off run passes
======================================

Commit a2d46cd was built from a clean checkout to GDS (``make gds``, about
four minutes on eight threads) and the whole sign-off command ran on it with
``--record`` on four jobs. The layout is identical to run 007's. The run took
61 minutes, most of it in DRC (168 windows) and mutants::

   PASS  slack        42 of 42 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 1607 s
   PASS  clocks       16 of 16 items passed, 1901 s
   PASS  routing      5 of 5 items passed, 2434 s
   PASS  gatesim      24 of 24 items passed, 2483 s
   PASS  drc          3 of 3 items passed, 3518 s
           note: 110278 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3656 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  =========  =========  =========
Slack (ps)             SS         TT         FF
=====================  =========  =========  =========
setup, func            +25.9      +138.4     +193.9
hold, func             +31.5      +17.7      +10.5
setup, shift           +511.3     +583.4     +623.3
hold, shift            +31.5      +17.7      +10.5
=====================  =========  =========  =========

Other figures: clock latency 323 ps and skew 20.5 ps at SS, port skew 8.2 ps,
clock slew 32.8 ps at TT, static drop 1.87% (13.1 mV), power 178.6 mW of
which 148.4 mW in the memories, 0 router violations, 0 DRC markers beyond a
stock block's, 733,651 um of signal wire, 108,332 placed cells with 16,667 um2
of cell area, utilization 65.7%. The mutant check caught 28 of 30 and 18 of
20 control mutants.

The project's own checks on this layout all passed in a CI run (26 minutes, a clean
checkout of commit a2d46cd with an empty home, with the fixed layout check
of commit 0b65a2f put in before that step ran): the routed netlist proved
EQUIVALENT to the RTL, the scan shift passed on all 16 chains, and the layout
checks passed after one fix. The chain trace of ``check_layout.py scan`` had
stopped at a CKINVDCx14 that the routed repair put on chain 1, which is a
fault of the check, not of the chain (the shift simulation passed on the same
netlist); the check now follows CKINV and CKBUF cells. A second CI run, from a clean
checkout of commit afc0776 (the RTL freeze) with an empty home, passed
every step in 23 minutes.

Left out or unchecked: DRC ran on 168 of the die's 840 windows, as sign-off
draws them. Paths through the memories are timed with their typical-only
Liberty and 10% derates. The ``rtl`` proof leaves 2 of 70,883 compare points
(``u_builder.fill_length[1]`` of each engine) to 20,000 random cycles.
