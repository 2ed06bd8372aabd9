Run 021: release 1.1
====================

The release run followed run 020 in the same clean checkout, after
``runs/signoff.csv`` and the run 020 record had been committed (0905791):
``make views``, which found every view up to date and renewed only the
manifest (commit 0905791, tree clean), ``make commit-views``, which left
``views/`` unchanged, and then
``signoff run signoff/bse.toml --release --out build/signoff/release -j 4``,
with the lock folder beside the checkout. It took 63 minutes (3,806 s) and
ended::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 425 s
   PASS  equiv        6 of 6 items passed, 479 s
   PASS  electrical   13 of 13 items passed, 649 s
   PASS  parasitics   3 of 3 items passed, 650 s
   PASS  slack        42 of 42 items passed, 655 s
   PASS  corners      17 of 17 items passed, 657 s
   PASS  crossings    6 of 6 items passed, 783 s
   PASS  bench        16 of 16 items passed, 885 s
   PASS  rtl          7 of 7 items passed, 1029 s
   PASS  routing      5 of 5 items passed, 1289 s
   PASS  macros       23 of 23 items passed, 1449 s
   PASS  coverage     3 of 3 items passed, 1454 s
   PASS  constrained  19 of 19 items passed, 1459 s
   PASS  exceptions   3 of 3 items passed, 1459 s
   PASS  clocks       16 of 16 items passed, 1459 s
   PASS  sdc          23 of 23 items passed, 1459 s
   PASS  power        4 of 4 items passed, 1663 s
   PASS  ir           2 of 2 items passed, 1898 s
   PASS  gatesim      24 of 24 items passed, 2754 s
   PASS  drc          3 of 3 items passed, 3692 s
   PASS  mutants      2 of 2 items passed, 3801 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bse: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release, and no check was left out. ``lock``
finds the 17 locked files (the limits, the bench and its cases) unchanged
and no pending row outside the locked list; ``rebuilt`` finds the committed
abstract equal to the built one and no entry of the three models different;
``record`` finds every figure within its tolerance of run 020's. No pending
file exists in the project, so nothing is open on the pending lists.

Figures against the README
--------------------------

=============================  ==============  ==============
Figure                         README (020)    Run 021
=============================  ==============  ==============
setup slack, func SS           +37.3 ps        +37.3 ps
hold slack, FF                 +7.7 ps         +7.7 ps
block cycles, 32 KiB           225,069         225,069
synthesized cells              83,703          83,703
placed cells                   95,425          95,425
cell area                      14,603 um2      14,603 um2
utilization                    63.2%           63.2%
signal wire                    641,744 um      641,744 um
power                          177.9 mW        177.9 mW
static drop VDD                1.85%           1.85%
mutants, all and control       27/30, 19/20    27/30, 19/20
die area                       80,155 um2      80,155 um2
=============================  ==============  ==============

``record`` compared the 14 figures of ``runs/signoff.csv`` and found each
equal to run 020's.

The run rebuilt nothing: it judged the layout, netlists and views that run
020 built from commit dd29743, and the commits up to 0905791 changed only
documents and records. The project's own scripts ran in run 020 and all
passed (floorplan, layout, overflow, clock arrival, cell audit, abstract,
scan shift, reset and equivalence checks). A CI run of ``.ci/run`` on commit
0905791 from a clean checkout with an empty ``HOME`` passed in 26 minutes
(1,536 s), beside this run.

Not run or not checked
----------------------

The release run did not repeat the project's scripts, which run 020 ran on
the same build. ``frozen``, ``antenna``, ``levels`` and ``faults`` had
nothing to judge, for the reasons in the README. DRC sampled 168 of 840
windows. The memories' timing and power rest on typical-only views and are
estimates. The four surviving mutants stay as the run 013 to 020 record
describes.
