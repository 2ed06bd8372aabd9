Run 001: engine count from the first synthesis
==============================================

The first synthesis of the full design with four engines gave 192,852 cells,
44,824 of them registers, and 95,526 um2 of cell and macro area. Each engine
came to about 47,000 cells, twice the plan's estimate. The largest parts of an
engine are the code-length builder (about 16,000 cells, 3,000 flops, most of
them the next-code counters of the canonical codes and the bucket counters of
the sort) and the move-to-front list (about 10,600 cells for 2,048 list flops,
their multiplexers and 256 comparators).

::

   Note: [FLOW-040] 192852 cells, 44824 of them registers, area 95525.6; the clock
   of 714 ps is missed by 101 ps, by an estimate of the layout

The design is sized by ``ENGINES`` (2 to 4), and the engine count that comes
nearest the planned 88,000 cells is two. Two engines also keep the block
within what sign-off can run on one level of this machine (about 110,000
cells). ``ENGINES`` was set to 2 in the RTL.

==========  =======  =========  ==========================
Engines     Cells    Registers  Area (um2, with macros)
==========  =======  =========  ==========================
4           192,852  44,824     95,526
2           92,573   22,902     47,352
==========  =======  =========  ==========================

Two engines halve the sustained rate to 0.39 GB/s on 32 KiB blocks and leave
22 macros instead of 44. Neither the builder nor the list was reduced to make
four engines fit, because no change that keeps their function was found in
the time available.
