Runs 009 and 010: logic channels beside the band
================================================

Run 008 signed off, but its global route ended with 309 tracks over the 25%
routing reserve on 309 gcell edges (372 on 366 before the repair round), all
in two patches over the stacks of count memories, one in each engine::

   [INFO GRT-9010] 366 gcell edges exceed the adjusted capacity by 372 tracks; all have free tracks.
   M6             1250567        228410           18.26%             2 /  0 / 370
   [INFO GRT-9010] 309 gcell edges exceed the adjusted capacity by 309 tracks; all have free tracks.

Cause
-----

The overflow was horizontal, on M6, over the count memories at x 140 to
155 um and y 77 to 167 um (engine 0) and the same place in engine 1. Over a
memory M6 is the only horizontal signal layer, because the memories block M1
to M4 and M5 and M7 run north to south. The congestion report named
1,008 nets on the 309 edges:

==========================================================  =====
Nets (first match in this order)                            Count
==========================================================  =====
codes memory read data and its ``rdata`` registers          109
codes memory write data and its ``wdata_q`` registers       123
count memories' read data and their ``rd_data`` registers   125
count memories' write data, masks, addresses and controls   326
lengths and workspace memories                              46
symbol buffer registers                                     36
other logic                                                 243
==========================================================  =====

The floorplan of run 008 put the codes and workspace memories (R180, pins to
the east) facing the four count memories (MX, pins to the west) across a
6 um channel. That channel faced 1,246 memory pins and was too narrow to keep
rows, so every wrapper register of these memories went to the free space east
of the count stack and around the lengths memory, and the wires from the
codes memory's pins crossed the count stack on M6 to reach them. The
congestion map (``make congestion-map``, route guides a gcell on M5 to M7,
edges over the reserve in red) shows the two patches:

.. image:: ../doc/images/congestion_before.png

Fix
---

The count memories now face a logic channel on the band side, and the codes
and workspace memories stand back to back with them and face a second
channel, which they share with the lengths memory across it. Both channels
keep their rows and taps: the symbol-buffer channels lose their row pieces by
name before the taps go in, so the least row piece could drop from 16.16 to
4 um. The orientations, the band, the outline, the pins and the power grid
are unchanged, and the memories' dense M5 straps follow them.

Run 009 split the 16 um of free width 10.2 um to the count channel and
5.7 um to the second one. The first global route ended with 2 tracks over the
reserve and the repair round with 1, a vertical M7 edge in engine 1's count
channel, where the count registers' wires run south to the count unit. The
ratio of the pins that face each channel is 840 to 481, and the second
channel was not congested, so run 010 gave 10.74 um and 5.16 um. Its global
route, first route and repair round alike, ends with no edge over the
reserve:

.. image:: ../doc/images/congestion_after.png

Results
-------

Runs 009 and 010 used the same netlist as run 008 and the flow at 8
threads. Run 010 was routed to GDS and taken through sign-off's placement,
grid, routing, macros, parasitics, slack, electrical, clocks, power and drop
checks, all of which passed. Run 011, the full sign-off from a clean
checkout, gives its DRC count.

=================================  =================  ===============  ===============
Figure                             Run 008            Run 009          Run 010
=================================  =================  ===============  ===============
tracks over the reserve, first     372 on 366 edges   2 on 2 edges     0
tracks over the reserve, repaired  309 on 309 edges   1 on 1 edge      0
flow setup slack at global route   +28.0 ps           +24.4 ps         +28.0 ps
flow hold slack at global route    +9.9 ps            +11.2 ps         +9.2 ps
sign-off setup slack, SS           +25.9 ps           not run          +36.6 ps
sign-off hold slack, FF            +10.5 ps           not run          +7.9 ps
WNS, TNS                           0, 0               0, 0             0, 0
router violations                  0                  not run          0
signal wire                        733,651 um         not run          684,472 um
placed cells                       108,332            not run          105,912
cell area                          16,667 um2         not run          16,528 um2
utilization                        65.7%              not run          65.6%
static drop VDD, VSS               1.87%, 1.74%       not run          1.89%, 1.65%
=================================  =================  ===============  ===============

The wire on M6 fell from 104,343 um to 90,998 um. The worst VDD drop is still
on engine 1's count memory 1 (13.2 mV), now on the band side of the stack.

Checks written for this
-----------------------

``scripts/check_layout.py overflow`` reads the global route's log and fails
on any route that ends over the reserve, or when the log holds no congestion
table. It fails on run 008's log (372 tracks, 2 routes over) and on an empty
file, and passes on run 010's. It is part of ``make check-layout``.

The routing check on run 010 first failed on a 2.016 um M3 piece of
``clknet_3_7_0_core_clk``, a tree net whose only load is a buffer 2 um north
of its driver, so the whole net runs on M2 and M3. The check now counts tree
nets with less than 5 um of wire (8 in run 010) without judging their low
layer pieces, and still fails on this net with the bound set to 1 um.
