Run 012: release 1.0
====================

The release run followed run 011 in the same clean checkout, after
``runs/signoff.csv`` had been committed (18d8b3a): ``make views``, which
found every view up to date and renewed only the manifest (commit 18d8b3a,
tree clean), and then
``signoff run signoff/bse.toml --release --out build/signoff/release -j 4``,
with the lock folder beside the checkout. It took 67 minutes (3,998 s) and
ended::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  slack        42 of 42 items passed, 1007 s
   PASS  clocks       16 of 16 items passed, 1700 s
   PASS  routing      5 of 5 items passed, 2001 s
   PASS  ir           2 of 2 items passed, 2302 s
   PASS  drc          3 of 3 items passed, 3860 s
   PASS  mutants      2 of 2 items passed, 3992 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bse: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release, and no check was left out. The lock
now passes, ``rebuilt`` finds the committed abstract equal to the built one
and no entry of the three models different, and ``record`` finds every
figure within 2% of run 011's. No pending file exists, so nothing is open on
the pending lists.

Figures against the README
--------------------------

=============================  ==============  ==============
Figure                         README (011)    Run 012
=============================  ==============  ==============
setup slack, func SS           +36.6 ps        +36.6 ps
hold slack, FF                 +7.9 ps         +7.9 ps
block cycles, 32 KiB           222,113         222,113
cell area                      16,528 um2      16,528 um2
signal wire                    684,472 um      684,472 um
power                          178.7 mW        178.7 mW
static drop VDD                1.89%           1.89%
mutants, all and control       28/30, 18/20    28/30, 18/20
die area                       80,155 um2      80,155 um2
=============================  ==============  ==============

The run rebuilt nothing: it judged the layout, netlists and views that run
011 built from commit cef699d, and the commits up to 18d8b3a changed only
documents, records and ``tools/README.rst``. The project's own scripts ran in
run 011 and all passed (floorplan, layout, overflow, clock arrival, cell
audit, abstract, scan shift, reset and equivalence checks). A CI run of
``.ci/run`` on commit 1046c8e from a clean checkout with an empty ``HOME``
passed in 31 minutes.

Not run or not checked
----------------------

The release run did not repeat the project's scripts, which run 011 ran on
the same build. ``frozen``, ``antenna``, ``levels`` and ``faults`` had nothing
to judge, for the reasons in the README. DRC sampled 168 of 840 windows. The
memories' timing and power rest on typical-only views and are estimates. The
four surviving mutants stay as run 011 describes.
