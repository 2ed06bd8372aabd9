Specification
=============

Yellowhammer-BSE is the entropy-coding back end of a bzip2-compatible
compressor. It codes each block of Burrows-Wheeler output with move-to-front,
zero-run (RUNA/RUNB) and six-table Huffman coding, and returns one bzip2 block
per input block. The chip holds eight of these blocks, each behind a
suffix-sort front end. The block is ``bse_quad`` on ASAP7, restricted to the
yield-approved cell list, with four engines and ``core_clk`` at 1.6 GHz
(release 3.0). It is built as two levels: the engine ``bse_engine`` is
hardened once and placed four times in the top. The ports and packet formats
are given in the interface chapter.

The flat two-engine block ``bse`` (release 1.1) and releases 2.0 and 2.1 of
``bse_quad``, at 714 ps, are built from commit d27e02f, whose documents
describe them. Figures of those releases that are kept below are marked as
theirs.

Block structure
---------------

=========================  ========================  =====================================================
Unit                       Module                    Job
=========================  ========================  =====================================================
input buffer, dispatcher   ``bse_dispatch``          registers the input, decodes configuration, hands each
                                                     block to an idle enabled engine one byte per cycle,
                                                     keeps the order queue
register slices            ``bse_slice``             two entries on every handshake between the top and an
                                                     engine
engine                     ``bse_engine``            codes one block at a time, four copies
output arbiter             ``bse_out_arbiter``       passes whole packets to the FIFO in order
output FIFO                ``bse_async_fifo``        16 words of 66 bits in flip-flops, Gray pointers
reset synchronizers        ``bse_reset_sync``        each reset into each clock
=========================  ========================  =====================================================

The top module ``bse_quad`` holds these units and one reset register per
engine, and ``ENGINES`` is 4. The engine is hardened as a level of its own
and placed four times (Four-engine derivative). At the first synthesis of release 3.0 the engine
has 38,338 cells (2.1: 38,293) and the top 10,403 (2.1: 9,780).

Each engine contains these units.

=========================  ========================  =====================================================
Unit                       Module                    Job
=========================  ========================  =====================================================
move-to-front              ``bse_mtf``               256-entry list in flip-flops, one byte per cycle
zero-run coder             ``bse_zero_run``          RUNA/RUNB coding of rank-0 runs
symbol buffer              ``bse_symbol_buffer``     four 2048x39 macros, four symbols a word
table selector             ``bse_selector``          initial tables, cost of each 50-symbol group
count unit                 ``bse_counter``           counts one symbol per cycle in two-port macros
code-length builder        ``bse_code_builder``      six length-limited Huffman tables, canonical codes
emitter                    ``bse_emitter``           block bit string packed to 64-bit words, status word
sequencer                  ``bse_engine_control``    phases, clock-gate enables
=========================  ========================  =====================================================

SRAMs, clock gates and synchronizers are instantiated only inside the
wrappers ``bse_sram_*``, ``bse_clock_gate`` and ``bse_sync``.

Coding
------

The alphabet is fixed at 258 symbols because every byte value is marked in
use. Move-to-front therefore runs on the bytes as they arrive, and every table
gives all 258 symbols a length. The cost is a 272-bit bitmap and 1,548 code
lengths in every block.

Move-to-front
~~~~~~~~~~~~~

The list holds 0 to 255 in order at the start of each block. Each byte is
replaced by its position in the list (its rank) and moved to the front.

Zero-run coding
~~~~~~~~~~~~~~~

RUNA is symbol 0, RUNB symbol 1, rank *r* from 1 to 255 is symbol *r* + 1, and
end-of-block (EOB) is symbol 257. A run of *z* rank-0 values is coded when it
ends as bzip2 codes it: with *k* = *z* - 1, RUNB is sent if *k* is odd and RUNA
if it is even, and while *k* is 2 or more, *k* becomes (*k* - 2) / 2 and the
step repeats. *S* symbols are stored, at most *n*. EOB is not stored. Every
pass treats index *S* as EOB.

Histogram and initial tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The histogram *H* counts the stored symbols, and EOB once. The six initial
tables are bzip2's partition of the histogram, exactly as in its encoder with
six groups: each table covers a run of consecutive symbols holding about a
sixth of the remaining count, cost 0 inside its run and 15 outside. With
``remF`` = *S* + 1 and ``gs`` = 0, for ``nPart`` = 6 down to 1:

#. ``tFreq`` = ``remF`` / ``nPart`` (integer division), ``ge`` = ``gs`` - 1,
   ``aFreq`` = 0.
#. While ``aFreq`` < ``tFreq`` and ``ge`` < 257, ``ge`` is incremented and
   *H*\ [``ge``] added to ``aFreq``.
#. If ``ge`` > ``gs``, ``nPart`` is neither 6 nor 1, and 6 - ``nPart`` is odd,
   the last symbol is given back (``ge`` is decremented and its count taken off).
#. Table ``nPart`` - 1 gets length 0 for symbols ``gs`` to ``ge`` and 15 for the
   rest. ``gs`` = ``ge`` + 1 and ``remF`` is reduced by ``aFreq``.

Selection passes
~~~~~~~~~~~~~~~~

Four passes each re-read the stored symbols. Symbols are taken in groups of 50,
the last group ending with EOB, so there are *G* = ceil((*S* + 1) / 50)
groups. For each group the cost of each table is the sum of its lengths over
the group's symbols. The cheapest table is the group's selector, the lowest
table number winning a tie, and the group's symbols are counted into that
table. After each pass the six tables are rebuilt from those counts. The
selectors of the fourth pass and the tables built after it are sent.

Code-length build
~~~~~~~~~~~~~~~~~

A table is built from the counts *C* of its 258 symbols.

#. The weight of a symbol is its count, raised to 1 if it is 0, as bzip2 does,
   so every build has exactly 258 leaves. Weights fit 16 bits, because the
   weights of one table add up to at most 32,769 + 257 = 33,026.
#. Each weight gets a sort key of 6 bits: the weight itself below 4, else
   4 x (*e* - 1) + *m*, where *e* is the position of its leading one and *m*
   the two bits below it (keys 4 to 59). The key does not decrease as the
   weight grows.
#. The symbols are sorted by key, then by symbol number, with a counting sort
   over the 64 keys.
#. A two-queue merge builds the tree. The leaf queue holds the sorted symbols
   and the node queue the new nodes in the order they are made. Each of the
   257 steps takes the lighter head twice, the leaf on a tie, and makes a node
   of the sum. Leaves are compared and summed with their true weights, and the
   key sets only their order. The step records how many of its two children
   were nodes.
#. The number of leaves at each depth follows from those records alone.
   Nodes are taken from the node queue in the order they were made, so depth
   does not increase with node number, and a walk from the root (node 256)
   down to node 0 visits the levels in turn. Leaves at depth 17 or more are
   counted at 17.
#. If the Kraft sum then exceeds 1, one leaf at a time is moved one level
   down from the deepest level shallower than 17 that holds a leaf, until the sum is at
   most 1. A table whose tree is no deeper than 17 is left as built.
#. Lengths are handed out along the sorted order, the longest to the lightest
   symbols.

Because the key orders weights only to within a quarter of their value,
leaves whose weights share a key can enter the merge out of weight order, so
the tree need not be a Huffman tree of the true weights. The result is always
a valid prefix code of at most 17 bits, complete unless the limit acted.

Canonical codes
~~~~~~~~~~~~~~~

Codes are assigned as bzip2 assigns them: by length from 1 to 17, and within
a length by symbol number, each code one more than the previous and shifted
left by one when the length grows.

Builder schedule
~~~~~~~~~~~~~~~~

The builder works on three tables at once, each step on a memory that no other
step uses at that time.

==========================  ===========  ========================================================
Step (one table)            Cycles       Work
==========================  ===========  ========================================================
key histogram               264          one symbol a cycle into 59 bucket counters in flip-flops,
                                         which end up holding each bucket's first position
scatter                     264          each symbol's weight to its sorted position in the
                                         workspace, and the position over its count lane
merge                       519          two cycles a node, leaves streamed from the workspace,
                                         new nodes in an 8-entry queue that overflows into
                                         addresses 64 to 127 of the histogram macro
levels, limit, bases, fill  84 + 275     leaf counts per level, the limit loop one step a cycle,
                                         the length thresholds and each length's first code
                                         (written to the codes memory), then each lane rewritten
                                         from position to length
final sweep                 263          the 256 lengths words written, slots 0 to 5 cleared
==========================  ===========  ========================================================

The histogram of a table runs during the merge of the one before, and its
levels, limit and fill during the next table's scatter and merge, so a table
costs about 785 cycles. A rebuild of six tables took 5,597 to 5,653 cycles
over 1,209 unit-test cases, and at most 5,864 cycles with the limit loop at its
ceiling of 257 steps, against the budget of 7,900. The 5,864-cycle bound
assumes that the merge never waits for a node after its first five cycles,
which was measured in every test and is not proved. The assertion
``merge_no_late_wait`` in the builder fails any simulation in which the merge,
after its first five cycles, cannot take its next two heads at once because a
leaf read or the read of a spilled node has not returned.

Code assignment
~~~~~~~~~~~~~~~

Codes are assigned one table at a time, after the fourth rebuild, with one
set of 17 next-code registers (17 bits each) that the six tables share.

The first code of each length comes from the bound step of the build, which
walks the lengths from 1 to 17 with the running code. At length *n* of table
*t* it writes codes word 17\ *t* + *n* - 1 with that first code in bits 118
to 102 and zeros elsewhere. The codes memory serves nothing else during a
build, and every build writes all 102 words, so the fourth build's values are
the ones used. Bits 127 to 102 of a codes word are otherwise unused.

For each table the code phase then runs three steps.

======================  ===========  ========================================================
Step (one table)        Cycles       Work
======================  ===========  ========================================================
load                    20           the 17 first codes read from bits 118 to 102 of words
                                     17\ *t* to 17\ *t* + 16 into the next-code registers
RUNA and RUNB           2            lengths from flip-flops, codes to flip-flops
symbols 2 to 257        514          one symbol every two cycles: the lengths word and the
                                     codes word of the symbol are read together, and three
                                     cycles later the codes word is written back with lane
                                     *t* replaced by the next code of the symbol's length
======================  ===========  ========================================================

Reads are issued on even cycles of the symbol step and writes on odd ones, so
the single port of the codes memory is never asked twice in a cycle. The code
of symbol *v* is taken, and its length's register incremented, in the cycle
of its write. The next symbol's code is taken two cycles later, so no bypass
is needed for two symbols of the same length. No word is read between its
read and its write, because each word is touched once per table. The
write-back keeps bits 127 to 102 as read, so the first codes of later tables
survive, and the pass of table 5 writes them as zeros, which leaves the codes
memory in the layout given under Lengths and codes. The load of table *t* + 1
starts after the last write of table *t*, and reads only bits that the
write-backs keep.

The three steps take 536 cycles a table, and the code phase takes 3,218
cycles from its start pulse to its done pulse for every block, against 264
when the six tables were assigned together with 102 registers. The added
cycles come out of the rebuild budget. No builder step depends on the block's
length, because every table has 258 leaves, so the worst 32 KiB block costs
the builder at most 4 x 5,864 + 3,218 = 26,674 cycles, the same as any block.

State in flip-flops
~~~~~~~~~~~~~~~~~~~

The workspace holds only the weights of one table in sorted order, one
weight in bits 15 to 0 of word *p* for sorted position *p* from 0 to 255,
from the scatter until the merge has read them. Positions 256 and 257 have no
word and are kept in two 16-bit registers. The sort buckets (59 counters of 9
bits), the leaf and node queue heads, the
level counts and the length thresholds stay in flip-flops. Each bucket update
is a read-modify-write, and the workspace has one port and no write mask. A
table's histogram and scatter would need at least four workspace accesses per
symbol (two for the bucket, one for the weight, and a read before each write
that shares a word with a bucket), against one now, and the histogram could
no longer run beside the previous table's merge, because every word then
holds a weight that the merge has yet to read. Packing four weights to a word
frees words for the buckets but turns each scatter write into a
read-modify-write as well. That adds about 1,400 cycles to each of the 24
table builds of a block, or about 33,000 cycles, which the block budget
cannot hold. The level counts and thresholds are used while the next table's
weights fill the workspace, and the queue heads are compared every cycle.
The other units' register arrays (the move-to-front list, the zero-run
coder's queue, the selector's and emitter's word queues and windows, and the
count unit's RUNA and RUNB counts) belong to units that have no memory of
their own.

Emission
~~~~~~~~

The emitter sends the fields of the block bit string listed in the interface
chapter. Selectors are move-to-front coded over the list 0 to 5, which starts
in order in every block, and each is sent as as many ones as its position
followed by a zero. Each table's lengths are sent as a 5-bit start value equal
to the length of symbol 0, then for each symbol "10" for each step up, "11"
for each step down, and "0".

Memories
--------

=====================  ======================  =======  ==========  =====  ============
Use                    Macro                   Ports    Per engine  Total  Size (um)
=====================  ======================  =======  ==========  =====  ============
symbol buffer          ``fakeram7_2048x39``    1        4           16     20.33 x 166.60
counts                 ``fakeregfile_128x64``  1R 1W    4           16     8.36 x 33.60
code lengths           ``fakeram7_256x32``     1        1           4      8.36 x 42.00
canonical codes        ``fakeram_256x128``     1        1           4      16.72 x 84.00
builder workspace      ``fakeram_256x64``      1        1           4      16.72 x 42.00
=====================  ======================  =======  ==========  =====  ============

Every macro input and output is registered in its wrapper, so a read returns
its data three cycles after the request. A read one cycle after a write to the
same address returns the new data. A read and a write of the same word of the
two-port macro at the same edge return the old data.

The kit gives only typical Liberty for these macros, so every timing figure
that involves a macro is an estimate. The kit's simulation models OR a write
into the old word, and its ``fakeregfile_128x64`` model has the wrong ports, so
the project's own models (a write replaces the word, the contents start
unknown) are used in every simulation and named to sign-off. Their pins are
checked against the LEF by ``scripts/check_macro_pins.py``.

A word of a count memory or of the symbol buffer is read only after it has
been written since power-up. The counter clears every count word after each
reset before any read, the symbol buffer is read only at words that hold
symbols of the current block, and no memory is read while the engine is held
in reset. The models of ``fakeregfile_128x64`` and ``fakeram7_2048x39``
report a bench failure on a read above the highest word written since
power-up. They leave the first seven clock edges unjudged, because the top's
reset reaches the wrappers only after its synchronizers.

Symbol buffer word
~~~~~~~~~~~~~~~~~~

Word *w* (0 to 8,191) holds symbols 4\ *w* to 4\ *w* + 3 and lies in bank
*w* mod 4 at address *w* / 4.

=======  ============================================================
Bits     Content
=======  ============================================================
8:0      symbol 4\ *w*
17:9     symbol 4\ *w* + 1
26:18    symbol 4\ *w* + 2
35:27    symbol 4\ *w* + 3
38:36    selector of the group whose first symbol lies in this word
=======  ============================================================

Groups are 50 symbols long, so no word holds the start of two groups. The
selector field is written by the count path of each pass. The last group's
selector is held in a register, because that group can hold EOB alone (when
*S* is a multiple of 50) and then has no stored word.

Count layout
~~~~~~~~~~~~

Seven count slots are kept: slots 0 to 5 for the tables and slot 6 for the
histogram. The count of symbol *v* (2 to 257) in slot *t* is in word
*W* = 64\ *t* + (*v* - 2) / 4, macro *W* / 128, address *W* mod 128, lane
(*v* - 2) mod 4 (bits 16 x lane + 15 to 16 x lane). The bit mask writes one lane.
Slots 0 and 1 are in macro 0, 2 and 3 in macro 1, 4 and 5 in macro 2, and the
histogram alone in macro 3, so the builder can read one table while another
macro is written. RUNA and RUNB counts of every slot are flip-flops. A count
never exceeds 32,769, so 16 bits suffice.

Lengths and codes
~~~~~~~~~~~~~~~~~

Address *v* - 2 of the lengths macro holds the six 5-bit lengths of symbol *v*
(table *t* in bits 5\ *t* + 4 to 5\ *t*), so the selector reads all six costs
of a symbol in one access. Address *v* - 2 of the codes macro holds the six
17-bit codes of symbol *v* (table *t* in bits 17\ *t* + 16 to 17\ *t*, right
aligned), and bits 127 to 102 are zero once the codes are assigned. Lengths
and codes of RUNA and RUNB are flip-flops.

Cycle budget
------------

==========================  ==========================  ==============================================
Phase                       Cycles for *n* bytes         Notes
==========================  ==========================  ==============================================
move-to-front, zero-run     *n*                         one byte per cycle, histogram counted on the way
initial tables              at most 600                 partition of the histogram
four selection passes       4\ *n* + at most 500        one symbol per cycle, counts per table
four rebuilds               at most 4 x 7,900           six tables of 258 leaves each
canonical codes             at most 3,300               one table at a time
emission                    *n* + at most 3,700         header, selectors, lengths, data
==========================  ==========================  ==============================================

The rows add up to 6\ *n* + 39,700, so a block takes at most
6\ *n* + 40,000 cycles of engine time, or 236,608 cycles for 32,768 bytes.
The budget assumes that the input offers a block's bytes at one a cycle;
cycles in which a block's bytes are not offered add to its time.
The four engines sustain 4 x 32,768 B x 1.6 GHz / 236,608 = 0.886 GB/s, and
0.776 GB/s at 1.4 GHz. The input stream is busy for
*n* cycles of each block, so four engines occupy it for 4\ *n* of every
6\ *n* + 40,000 cycles.

Emission of a block of *S* symbols sends *G* selectors (656 at most), 1,548
lengths at one a cycle and *S* + 1 codes at one a cycle, so its overhead is
about 2,300 cycles, inside the 3,700 allowed.

To keep the emission phases of equal blocks from overlapping, the dispatcher
starts a block no sooner than the previous block's *n* plus 3,700 cycles after
the previous start. The first beat of a packet is accepted only when a block
could start from it at once (an enabled engine idle, pacing elapsed, room in
the order queue, the input buffer empty), so a block's wait for an engine is
spent before its header is accepted. A configuration beat offered at that
point is taken without waiting for an engine. Four such starts at 32 KiB take 4 x 36,468 = 145,872
cycles, less than one block time, so the sustained rate is unchanged. A block
that waits for an earlier block's packet is not counted in the engine time.

A configuration or header-only beat that was offered and refused in one cycle
can be accepted in the next if the order queue has an entry for it and for
every beat ahead of it in the input buffer (Room and full flags). Every
admission condition reaches the port through the ready register, because the
engines' state is far from the port.
``expect_header`` is 1 where the next beat is the first of a packet. It takes
the accepted beat's ``tlast``, except that a configuration taken where a first
beat was expected keeps it at 1, so ``s_axis_tuser`` on a later beat of a
packet changes nothing.

An order-queue entry holds 11 bits: header-only, ORG, status-only (set for a
configuration error and for a header-only packet), the engine (the tag for a
header-only entry) and the stream ID. A header-only beat pushes its
entry from the input slice without starting an engine or pacing. The arbiter
forms the status word of a CFG or header-only entry itself and writes it to
the FIFO, and the entry leaves when that word has been written.

Clocks and resets
-----------------

=============  =========  ================================================
Clock          Period     Contents
=============  =========  ================================================
``core_clk``   625 ps     input, dispatcher, engines, arbiter, FIFO write side
``out_clk``    1.000 ns   FIFO read side, output stream
=============  =========  ================================================

The clocks are asynchronous. ``core_clk`` is half the chip's DDR5-6400 data
clock and also clocks the front end, so the input needs no crossing. The
same design serves the chip's 1.4 GHz part (714 ps, DDR5-5600) as well,
because every path keeps at least as much time inside the block at 714 ps as
at 625 ps and hold does not depend on the period (integration notes, The 1.4
GHz part).

Each reset is asserted asynchronously and released through a two-flop
synchronizer in each clock. Logic behind the synchronizers uses synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous reset. Every clock
gate's enable is forced on while its domain is in reset, so that gated flops
see the reset. ``s_axis_tready`` is ANDed with the core domain's synchronizer
output for ``core_rst_n``, and ``m_axis_tvalid`` with the output domain's for
``out_rst_n``, which both assert asynchronously, so no port accepts a transfer
in the cycle where its own reset arrives. ``core_rst_n`` reaches the output
domain only through a plain two-flop synchronizer, so the output stream never
changes between ``out_clk`` edges because of it.

Modes
~~~~~

=========  =====================================================
Mode       Settings
=========  =====================================================
``func``   ``scan_en`` = 0, clocks as above
``shift``  ``scan_en`` = 1, both clocks at 100 MHz
=========  =====================================================

Full scan uses 16 chains whose lengths are within 5% of each other. The
synchronizer flip-flops are not scanned. Every engine has clock gates with
their test enable on ``scan_en``.

Clock trees
~~~~~~~~~~~

Both clock pins are on the top's south edge, between the input and output
data pins. Each level builds its own trees of LVT buffers (x4 to x16, an x24
root) with a skew bound of 25 ps, which leaves room under the sign-off rule
that registers on port paths lie within 5% of the period of the mean arrival.
The memories' clock pins stay on the engine's register tree, because their
arrivals fall within the flops' spread. The clock gates of each engine
(move-to-front list, builder, emitter) stand at the head of their branches,
so they are reached well before the registers they feed, and the branches
behind them are balanced with the rest of the tree. The emitter's clock runs
during the emission phase and for three cycles after it, and is stopped at
all other times outside reset. The top's tree is balanced against the
engines' insertion delay (Clock and reset across the boundary).

The layout stage estimates clock wires on M5. The trees' figures are given in
the run records.

Timing
------

The slow corner is SS (0.63 V, 100 C) with 5% on-chip variation. Setup
uncertainty is 20 ps on ``core_clk`` and 30 ps on ``out_clk``, and hold
uncertainty is 8 ps. The FIFO's crossings and the asynchronous reset inputs
are bounded by one ``core_clk`` period (625 ps).

The move-to-front recurrence is the critical loop. Comparing the byte with
all 256 entries, the 256-bit prefix that sets the shift range and the shift
multiplexer were estimated at about 575 ps of LVT logic at SS, which leaves
too little of the period for setup, uncertainty, variation and skew, as it
already did at the 714 ps of releases 1.1 to 2.1. The unit therefore compares
the next byte with the list before the current update, and corrects that
match vector by the current move: entries above the current rank
keep their position, entries below it move down by one, and a byte equal to
the current one has rank 0. The comparators leave the loop, which keeps only
the prefix OR and the multiplexers. The byte register is replicated so that no
copy drives more than 32 comparators.

Floorplan
---------

Four engine frames stand in a row across the north of the top's core, and the
dispatcher, arbiter, FIFO and boundary slices fill a strip below them. The
frame and the outline are derived under Frame and outline. The top's outline
(die 522.72 x 349.92 um) is that of releases 2.0 and 2.1, so release 3.0
takes 2.1's place on the chip's floorplan.

Inside a frame the four symbol-buffer banks stand across the north as two
facing pairs around 14 um channels. The west bank of a pair is turned R180 and
the east one MX, so all pins face the channel and the clock, address and
enable pins come to its south end. The band has no rows, so the channels carry
routing only, and the banks' wrapper registers stand at their mouths. A wire
that runs up a channel, where no buffer can stand, gets an x8 driver at the
mouth.

The seven small memories stand in one row 10.8 um under the band, as facing
pairs around 9 um channels (codes and workspace, then the count memories two
by two) with the lengths memory last. Each is moved east until its pin column
lies between the M3 and M5 tracks, because a pin column on either layer's
tracks made the router's access break the M4 spacing rules. M5 is also
closed over a 0.22 um strip inside each small memory's pin edge, because the
router otherwise dropped an access via on the M5 track just inside that edge,
whose M4 landing came within 24 nm of the memory's own supply bar. The engine's
logic and its boundary registers fill the 44 um strip below the codes memory,
and all engine pins are on its south edge on M5.

In the top's strip the dispatcher stands west of the centre and the arbiter,
FIFO and ``out_clk`` logic east of it, and each engine's slices and reset
register stand below that engine's pins. The stream, clock and reset pins are
on the south edge on M5 in the order given in the integration notes, and the
scan ports on the west edge on M4.

Power grid
~~~~~~~~~~

============  ==================================  =========  ===========================================
Layer         Shapes                              Level      Use
============  ==================================  =========  ===========================================
M1, M2        rails on every row                  both       cells
M5            0.12 um straps, 2.7 um pitch        engine     rails
M5            0.12 um straps, 5.4 um pitch        top        rails
M5            0.12 um straps, 1.08 um pitch       engine     over each memory, its M4 bars
M6            0.288 um straps, 5.4 um pitch       both
M7            0.544 um straps, 10.8 um pitch      both       the engine's supply pins
M8            1.7 um straps, 5.4 um pitch         top        a VSS and a VDD strap either side of the
                                                             engines' mid-height
M9            1.2 um straps, 5.4 um pitch         top        M9 shapes are the pins
============  ==================================  =========  ===========================================

The memories draw most of an engine's power, and a count memory is only 8.4
um wide, so each memory has its own dense M5 straps. The rows in the 9 um
channels between the small memories reach only the core straps that cross
them, so the engine's M5 straps stand every 2.7 um, half the top's pitch. At
5.4 um the channel beside count memory 3 dropped 1.39% on VSS, against 0.87%
at 2.7 um (runs 051 and 054). For IR analysis each
memory's Liberty power is raised by 2.9 mW for a ``fakeram7_2048x39``, 1.8 mW
for a ``fakeregfile_128x64`` and 1.4 mW for any other macro. These are the
figures at 1.4 GHz (2.5, 1.5 and 1.2 mW) scaled by 1.6 / 1.4 and rounded up.

Signals route on M2 to M7. The clock tree's nets between its buffers route on M4 to M7, with
pieces of at most 2 um on M2 and M3 where a net only joins two neighbouring pins. A tree net whose
whole wire is under 5 um joins two neighbouring buffers and stays on M2 and M3. Leaf nets, from
the last buffer to the registers, route on the signal layers like data nets. M8 and M9 carry power
only.

Four-engine derivative
----------------------

``bse_quad`` is the block with the four engines of the requirements. It
derives from the flat block ``bse`` of release 1.1, which built two engines
and sustained 0.39 GB/s at 1.4 GHz, and keeps its ports, modes and pin order.
Trial syntheses of ``bse`` gave 161,733 cells for four engines, over the about
110,000 cells that sign-off can run on one level, so the engine is hardened
once as a level of its own and placed four times.

Levels
~~~~~~

==============  ==================  ===============================================================
Level           Top module          Contents
==============  ==================  ===============================================================
``bse_engine``  ``bse_engine``      one engine: its 11 memories, three clock gates and its logic
``bse_quad``    ``bse_quad``        dispatcher, arbiter, FIFO, reset synchronizers, register
                                    slices, one reset register per engine, four ``bse_engine``
==============  ==================  ===============================================================

The engine is the module of ``bse`` with a pair of scan ports,
``scan_in[3:0]`` and ``scan_out[3:0]``, with ``scan_out`` tied low in the RTL,
and from release 3.0 with a reset register of its own (Engine reset
register). Its chains are stitched after placement. Each level has its own
configuration and design file, and the engine is signed off first.

Boundary
~~~~~~~~

In ``bse`` (release 1.1) the dispatcher chose an engine from the engines'
``idle`` and ``start_ready`` in the cycle in which it raised ``start_valid``,
and the byte handshake advanced the dispatcher on the engine's
``byte_ready``. At the
quad an engine's pins can be 240 um from the dispatcher, so a path out to an
engine and back within one cycle does not fit. Every handshake across the
boundary therefore passes a two-entry register slice on the top side, placed
below that engine's pins.

============  =====  ===========================================================================
Slice         Bits   Entry
============  =====  ===========================================================================
start         56     origin, CRC, tag, stream and origin flag, with ``start_valid``
byte          10     byte, last flag and length flag, with ``byte_valid``
out           65     output word and status flag, with ``out_valid``
============  =====  ===========================================================================

A slice holds a main and a skid entry. Its ready toward the sender is the
inverse of the skid entry's valid bit, a register, so no combinational path
crosses a slice and a full slice still moves one entry a cycle. Each slice
adds one cycle of latency and no loss of throughput. The start fields travel
in the same entry as ``start_valid``, so an engine never sees the fields of
one block with the valid of another. The engine never reads ``start_length``,
because the dispatcher counts the bytes and marks the last one, so the quad
ties that input low and the slice does not carry it. The engine's sign-off
lists it as an unread input.

The engine's ``idle`` is registered at the top, gated by the engine's reset
register, and reaches the dispatcher two cycles late. A start that has been
sent to an engine marks it busy until its registered ``idle`` has been seen
low, so the dispatcher never sends a second block to an engine that has not
yet taken the first. The dispatcher's pacing already spaces the starts of
32 KiB blocks by 36,468 cycles, so the late ``idle`` costs no throughput.

The dispatcher's input stays at the input pins. In ``bse`` (release 1.1)
the ``s_axis`` inputs had only 46.7 ps of setup slack at SS, and at the top of
releases 2.0 and 2.1 less (+20.1 and +19.4 ps at 714 ps), because their worst
paths decoded the block header in about ten gates between the pin and the
dispatcher's registers. At the top the port budget also counts from the mean
clock arrival of the top's own registers, about 12 ps later than that of all
registers, and hold repair delays a few input nets. In release 3.0 a pin
register takes each beat before any decode (Input buffer).

The period is split at each engine pin group between the top side with the
wire and the engine. The top side of every pin is a slice register or the
reset register within about 30 um of the pin, whose clock-to-output and wire
take about 100 ps at SS. Releases 2.0 and 2.1 gave the top side 25% of the
period at the inputs, 35% at the outputs and 15% at ``rst_n``. The shares at
625 ps are derived under Engine port budgets.

These budgets are the engine's input and output delays in its constraints.
The top is timed through the engine's Liberty model, which carries the
engine's part of each path, and a flat timing run of both levels' final
netlists and parasitics checks every path across the boundary.

Clock and reset across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the south edge and feeds the four engines' ``clk``
pins and the top's registers. Each engine builds its own tree, whose
insertion delay is in its Liberty model as the clock-to-output and setup and
hold arcs of its pins. The top's tree delays its own registers by the
engine's insertion delay, so that a top register and an engine register see
the same clock arrival within the skew of one level. ``out_clk`` stays in the
top, and the clock gates stay inside each engine.

The engine's ``rst_n`` comes from the top's synchronized logic reset through
one register per engine, placed at that engine's pins, and is timed as a
synchronous input. Inside the engine it loads a second register, which resets
every unit (Speed grade at 1.6 GHz), so an engine enters and leaves reset two
cycles after the top. The registered ``idle`` resets low, and the engine holds
its ``idle`` low while its units are in reset, so no start reaches an engine
that is still in reset.

Scan
~~~~

The quad keeps the 16 chains of ``bse`` on the same west-edge ports. Each
engine has four chains of its own, balanced within a few flops, and top chain
4\ *k* + *j* takes chain *j* of engine *k*. The top's own flops are spread
over all 16 chains so that the chains end within 5% of each other. A chain passes a
lockup latch where it enters and where it leaves an engine, because the
top's tree and the engine's tree are balanced only to one level's skew.

Frame and outline
~~~~~~~~~~~~~~~~~

The engine's frame is sized first, from trial placements and global routes
of one engine in its frame, and the outline follows from four frames in a
row across the north of the core and a strip below them.

==============================  ======================  ===============================================
Item                            Value                   Derivation
==============================  ======================  ===============================================
band width                      111.48 um               4 x 20.33 um buffers, two 14 um channels, halos
engine die width                129.60 um               band, halos and 2.16 um margins, rounded up to
                                                        six 21.6 um pitches of the top's M8 and M9
engine core height              307.80 um               166.6 um band, 10.8 um gap, halos, 84 um codes
                                                        memory and a 44 um logic strip, on 1,140 rows
engine die                      129.60 x 312.12 um      40,451 um2
top core                        518.40 x 345.60 um      four frames and a 32.4 um strip, 3:2
top die                         522.72 x 349.92 um      2.16 um margins, 182,910 um2
==============================  ======================  ===============================================

A frame of 118 x 290 um, which an outline at 62% of the flat equivalent
would give, leaves about 9,600 um2 of rows below the band for 6,800 um2 of
cells, a local density of 71%, where ``bse`` routed only at a placement
density of 0.58. The trials placed the engine at that density. With 6 um
channels between the small memories, four gcell edges were over the routing
reserve, and 9 um channels left none. A 26 um logic strip (core 289.7 um
tall, about the plan's frame) left nine router faults and a 35 um strip
three, and only the 44 um strip routed clean. In release 2.0 the engine's
rows held 49% cells, and the quad's flat-equivalent utilization (standard
cells, taps and memories of all levels over the core) was 54.6%, below the
62% of ``bse``, because the frame's height is set by the band and the logic
strip and not by the engine's cell area.

Both outlines were frozen with the RTL of release 2.0 and are kept in release
3.0 (Frame at 625 ps).

Power grid and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine has its own grid from the M1 rails up to M7, and its M7 straps are
its power pins. The top's M8 and M9 straps cross the whole core, drop onto
the engines' M7 pins, and feed the strip's own grid of M1 to M7. The static
drops of the two levels add, so the 3% per rail is split as 1.2% inside an
engine and 1.8% in the top. The top takes the larger share because its current
enters through the bumps' M9 points and crosses the core on M8 and M9 to every
engine, while an engine's grid carries only its own load from its M7 pins (run
024 measured 0.87% on VDD and 0.93% on VSS inside an engine). Each level's
sign-off judges its own share, and a project check holds the sum of the two
levels' drops per rail to 3%.

The top's M8 and M9 stand at a quarter of the 21.6 um pitch of ``bse``.
With each engine at 87.3 mW, the top's drop read 6.1% at 21.6 um, 2.2% at 10.8
um and 1.55% on VDD at 5.4 um (run 022). The drop analysis draws each engine's
current from its twelve M7 pins of each rail at the engine's mid-height (191.7
um), so the top's worst node is there, and its drop follows the M7 run from
that point to the nearest M8 strap of the rail. With 1.2 um M8 straps the
nearest VDD strap was 1.24 um away, and at 99.2 mW an engine each M7 pin
carried 7.2 mA over that run, about 8.8 of the 12.3 mV (1.76%) that run 057
read on VDD. The M8 straps are therefore 1.7 um wide, the most that their 1.0
um spacing leaves in the 5.4 um pitch, and they are placed so that the
engines' mid-height lies in the middle of the gap between a VSS strap and the
VDD strap above it, 0.5 um from each. The flow computes that offset from the
engines' placed outline. M9 and the pins are unchanged.

Functional ECO (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 changed the dispatcher and arbiter of ``bse_quad`` by a
functional ECO on 2.0's routed top. It fixed two faults that 2.0 had in common
with ``bse`` 1.1 (design review E1 and E2) and answered a header beat with
``tlast`` by one status word without an engine. Its changes to the RTL, the
interface, this chapter, the model, the cases and the testbench are now part
of the sources, and release 3.0 builds them through the whole flow like the
rest of the design. 2.1 added three rules to the interface: the header-only
packet, ``s_axis_tuser`` read only on the first beat of a packet, and no
first beat admitted while the order queue is full.

===================================  =========================================================
Change in the RTL                    Gates of 2.1's ECO
===================================  =========================================================
``expect_header`` follows ``tlast``  an AND2 that keeps ``tuser`` only where a first beat was
                                     expected
free entry for an offered beat       ``order_count`` + ``slice_valid`` + ``skid_valid`` < 8
                                     from the registers' inverted outputs (MAJ and OA31),
                                     into ``config_offered`` and the new
                                     ``header_only_offered``
header-only decode in the slice      ``header_only_take`` beside the block start, which now
stage                                also needs no ``tlast``; the slice is taken and the
                                     queue pushed for it
two bits in each of the 8 entries    header-only (10) and ORG (9): 16 scan flops with their
                                     write multiplexers, and a copy of the engine field's
                                     read multiplexer for each
entry bit 8 is status-only           set for a configuration error and for a header-only
                                     entry, so the arbiter's load and state transition keep
                                     2.0's select path
tag in the engine field              a multiplexer on the entries' engine data
status word from the arbiter         CFG cleared and LEN, ORG and the tag set for a
                                     header-only entry, one gate after the word's
                                     multiplexer
===================================  =========================================================

The ECO edited 2.0's routed netlist by hand (70 cells added, 4 of them in
place of removed gates, and 17 new scan flops in chains 3 and 4). Each new
cell was placed at the mean place of the cells that it connects, the
dispatcher's west of the strip's centre and the arbiter's east of it, with
every other cell locked, and only the 147 nets whose pins changed were routed
again. Its sign-off
kept 2.0's ports, pins, placement and clock tree, with the replaced gates and
the new registers as the only exceptions. The record is
``runs/038-quad-eco.rst``.

Release 3.0 replaces the free-entry sum by the room flag ``room_q``,
``order_full`` by the full flag ``full_q``, and the read of the queue's head
by the register ``head_entry`` (Speed grade at 1.6 GHz).

Speed grade at 1.6 GHz
~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 runs ``core_clk`` at 1.6 GHz (625 ps) with the function of
release 2.1. With 20 ps of setup uncertainty and 5% derate at SS, a path
inside one cycle needs 89 ps more than it had at 714 ps, and the stream
inputs keep 375 ps inside the block where they had 429 ps. The changes below
are made in the RTL, each at the cause of a class that had less than about
110 ps in 2.1's margin table. They add registers on the input side, at the
order queue's head, in the output slices and at each engine's reset. Where
they add a cycle of latency, it falls inside the pacing of each block, so the
throughput is that of 2.1.

==============================  ===================  ==============================================
Change                          Latency added        Where
==============================  ===================  ==============================================
input buffer                    1 cycle              from the acceptance of a beat to the
                                                     dispatcher's slice, so to a block's start, its
                                                     bytes and its order entry
room and full flags             none                 a configuration or header-only beat may wait
                                                     one cycle longer at a full queue
order queue head register       none
output slice select copies      none
pacing flag                     none
engine reset register           1 cycle              each engine enters and leaves reset one cycle
                                                     later
==============================  ===================  ==============================================

The locked testbench's workload run at 625 ps gives these figures, against
the limits of release 3.0.

=====================  ===========  ===========  ===========
Figure                 2.1 RTL      3.0 RTL      Limit
=====================  ===========  ===========  ===========
block cycles           225,073      225,073      236,608
blocks in flight       5            5            at least 4
turnaround cycles      225,068      225,069      236,608
=====================  ===========  ===========  ===========

Input buffer
^^^^^^^^^^^^

In 2.1 the header's length and origin check were decoded between the
``s_axis`` pins and the slice's registers, in about ten gates, and the stream
inputs had +19.4 ps at 714 ps. A register stage at the pins now takes the
beat first. The stream enters a buffer of three places: the pin register
(``pin_beat``), then the slice and the skid register of 2.1. Beats stay in
the order slice, skid, pin. The pin register's beat moves to the slice when
the slice is free and the skid is empty, to the skid when the slice is held,
and waits while the skid is full. The length, the pacing count and the origin
check are decoded from the pin register, and the skid keeps its own copy of
the decode, so the decode has a whole cycle after a register and the port
drives the pin register alone.

``s_axis_tready`` is one register, ANDed with the asynchronously asserting
port enable as before, because the output has little of the cycle left after
its budget outside. It is set for the next cycle only when at most one place
stays full after the edge, counting the moves inside the buffer but not a
beat accepted in that cycle. A beat accepted in the last cycle before ready
falls therefore finds the third place, and no place is loaded while full.
The pin and skid data are written whenever their place is free, so no
handshake term drives their enables.

The first beat of a packet is admitted with all three places counted. A
block header is accepted only when the dispatcher is idle, every place is
empty, pacing is done, an enabled engine is idle and the queue is not full,
so the header never waits in the slice, and no beat ahead of it can take the
last queue entry or disable the only idle engine. The buffer adds one cycle
between the acceptance of a beat and the slice. A block starts three cycles
after its header is accepted, where it started after two, and each packet
leaves one cycle later.

Room and full flags
^^^^^^^^^^^^^^^^^^^

A configuration or header-only beat that waits at the port is accepted once
the queue has an entry for it and for every beat ahead of it. In 2.1 that
sum was formed from ``order_count`` and the slice and skid in the cycle before
the acceptance, and with ``order_full`` it reached the admission registers and
the slice's take (+53.5 ps at 714 ps). The room flag ``room_q`` is now a
register, computed from registers a cycle ahead:

    ``order_count`` + ``pin_valid`` + ``slice_valid`` + ``skid_valid`` + ``s_axis_tready`` < 8

The flag is two cycles old when the waiting beat is taken, so it counts the
beat that may be accepted in its own cycle as well as every beat in the
buffer, and it sees pops a cycle late. It never admits a first beat into a
full queue, and at the queue's edge it gives up at most one cycle of
acceptance. Without its ``s_axis_tready`` term the locked queue_full run
accepts input beat 25 while 24 packets wait, the fault of 2.0.

The full flag ``full_q`` is bit 3 of the next ``order_count``, registered, and
is exact in every cycle. It replaces ``order_full`` in the block start, the
header-only and configuration takes and the start test, so no sum or compare
of the count lies in the slice's take or in the start slices' load.

Order queue head register
^^^^^^^^^^^^^^^^^^^^^^^^^

The arbiter's choice and the status word read the head entry from a register
(``head_entry``) in place of the eight-way read of the queue, which had +70.2
ps at 714 ps. The register is loaded from the pushed entry when the queue is
empty, or holds one entry that pops in the same cycle, and from the next slot
on any other pop. ``order_valid`` is its own valid bit, and ``order_count``
still counts the head entry, so the queue holds eight. Every entry is still
written into the queue's array, and the head register equals the array's
head entry whenever ``order_valid`` is 1. The head register is loaded at the
edge at which ``order_count`` changed in 2.1, so no latency is added.

Output slice select copies
^^^^^^^^^^^^^^^^^^^^^^^^^^

The worst flop-to-flop path of 2.0's top (+75.2 ps at 714 ps) ran from an out
slice's ``skid_valid`` through the fan-out tree that steers its 65 data bits.
``bse_slice`` now has a parameter ``GROUP``, and each group of that many bits
takes its select and load enables from its own copy of ``skid_valid``. The
out slices use groups of 17 bits, four copies of which the first is
``skid_valid`` itself. The start and byte slices keep one. The copies follow
``skid_valid`` at every edge, so no latency is added.

Pacing flag
^^^^^^^^^^^

The block start and the start test read a register ``pace_done``, set in
the cycle in which ``pace_count`` reaches zero, in place of a 16-bit compare.
The count loaded at a block start (*n* - 1 + 3,700) is decoded with the
header in the input buffer, so no adder lies between the slice and
``pace_count``. The start spacing is unchanged.

Engine reset register
^^^^^^^^^^^^^^^^^^^^^

In 2.1 the top's reset register drove the engine's whole reset tree through
its ``rst_n`` pin (+88.8 ps at the top at 714 ps). Inside ``bse_engine`` the pin
now loads one register, which resets every unit, so the pin loads one flop.
``idle`` is the sequencer's idle ANDed with that register, so it is low while
the units are in reset, and the top's registered ``idle``, gated by the top's
reset register, stays low from the top's reset until the engine has been
reset and reached its idle state, also for a reset of one cycle. The engine's
ports are unchanged. An engine enters and leaves reset one cycle later than
in 2.1, and after a core reset ``s_axis_tready`` first rises one cycle later.

Stream budget
^^^^^^^^^^^^^

The input stream keeps the share of the period that the chip had outside the
block at 714 ps, 40% (285 ps). At 625 ps that is 250 ps outside the block for
the ``s_axis`` inputs and for ``s_axis_tready``, which leaves 375 ps inside.
The output stream stays on ``out_clk`` with its 500 ps budgets, and the scan
ports keep 30% of the period in functional mode.

Engine port budgets
^^^^^^^^^^^^^^^^^^^

The engine's shares at 625 ps come from the first placement and routing of
both levels at 625 ps, which still used the shares of 2.x. The table gives
the worst setup slack of each pin group on each side, from the flow's timing
on extracted wires at SS.

======================  ===============  ===============
Pin group               Engine (ps)      Top (ps)
======================  ===============  ===============
start inputs            +74.5            +84.0
byte inputs             +146.1           +107.6
``out_ready``           +104.0           +102.7
``rst_n``               +60.4            +45.0
``start_ready``         +105.2           +45.9
``byte_ready``          +88.9            +65.3
output word             +94.2            +8.7
``idle``                +79.0            +127.2
======================  ===============  ===============

Both sides of every input group had room, so the inputs keep 25%. The outputs
leave the engine straight from registers, and the top's out slices had the
least slack of any group, so the outputs' outside share rose to 45%. With the
engine reset register, ``rst_n`` loads only that register next to the pin, so
its share rose to 40%.

=============================  ===========  ===========  ===============================================
Engine pins                    Top side     Engine       Reason
=============================  ===========  ===========  ===============================================
inputs (start, bytes,          25%, 156 ps  469 ps       room on both sides at 25%
``out_ready``)
outputs (``start_ready``,      45%, 281 ps  344 ps       driven straight from registers, and the top's
``byte_ready``, word,                                    out slices had +8.7 ps at 35%
``idle``, ``scan_out``)
``rst_n``                      40%, 250 ps  375 ps       loads only the engine's reset register
scan inputs, ``scan_en``       25%          75%          functional mode, 3 ns each way in shift
=============================  ===========  ===========  ===============================================

Frame at 625 ps
^^^^^^^^^^^^^^^

The engine's frame keeps 129.60 x 312.12 um. Its width is fixed by four
frames across the top's core, and its height by the band of symbol buffers
and the 44 um logic strip. The first placement at 625 ps placed and routed
the engine in that frame, at 62% utilization of the core after routing, so
the frame and the top's outline are unchanged.

Spare cells
~~~~~~~~~~~

The next change to ``bse_quad`` is planned as a metal-only ECO, which can use
only cells already in the base layers. Release 3.0 therefore places groups of
spare cells at both levels. They are inserted by a stage of their own after
placement (``spares``, between placement and the clock tree), so the RTL,
the synthesized netlists, the proofs and the scan chains are those without
spares.

Each group holds twelve cells and a tie cell, all from the approved list, with
no fractional drive and no SLVT flop:

=========================  =====  ==========================================
Cell                       Count  Use
=========================  =====  ==========================================
``DFFHQNx1_ASAP7_75t_R``   1      register, on the clock tree
``INVx2_ASAP7_75t_L``      2      inversion, the select and output of a mux
``BUFx4_ASAP7_75t_L``      1      repeater or hold delay
``NAND2x1_ASAP7_75t_L``    1
``NOR2x1_ASAP7_75t_L``     1
``AND2x2_ASAP7_75t_L``     1
``OR2x2_ASAP7_75t_L``      1
``AOI22x1_ASAP7_75t_L``    1      with the two inverters, a 2-to-1 mux
``OAI22x1_ASAP7_75t_L``    1
``MAJx2_ASAP7_75t_L``      1      carry or vote, as in 2.1's ECO
``XOR2x1_ASAP7_75t_L``     1      parity and compare
``TIELOx1_ASAP7_75t_L``    1      ties every input of the group low
=========================  =====  ==========================================

The approved list has no mux cell, so the AOI22 and the two inverters form one.
The gates are LVT so that a spare can also mend a path that proves slow.

The count follows the ECOs seen in this project. Release 2.1's functional ECO
added 70 cells to the top, all in the dispatcher and arbiter. Each level
carries about twice that, 144 spare cells in 12 groups, so that a change of
2.1's size still finds its cells when the nearest groups are partly used. The
engine gets the same count as the top, because the size of a change follows
the fix, not the size of the level. The spares add 156 cells to each level
(0.4% of the engine's and 1.5% of the top's cells).

The groups follow a grid over the core. The core is cut into tiles of about
43.2 um (3 x 7 tiles of 41.76 x 43.97 um in the engine, 12 x 8 of 43.2 um at
the top), and every tile whose free rows cover at least 10% of it gets one
group. The group stands at the row point nearest the centre of the tile's
free rows, where placement blockages are not counted. That gives 12 groups in
the engine, four rows of three under the band, and 12 at the top, one every
43.2 um along the strip. Every row of each level's logic area then has a group
within 50 um (Manhattan), the bound that the layout check holds.

Every input of a spare gate is tied to its group's tie-low cell, and every
output is left open. The gates and the tie cells are ``dont_touch``, so repair
leaves them alone. The spare flops are on the clock tree: each takes the clock
net that clocks most registers of its tile (``clk`` in the engine, ``core_clk``
in every top tile), so the tree builder balances it with its neighbours and a
change that uses it needs no clock wiring. The cost is 12 clock pins a level.
The flops are not ``dont_touch``, because the tree builder stops on a
``dont_touch`` register. Their data input is tied low, and they are on no scan
chain. A change that uses a spare flop leaves that flop out of the chains.

The layout check (``make engine-check`` and ``make quad-check``) counts the
spares of each group and each tile, and fails when a tile with rows has none,
when a group differs from the mix, when an input is not on its tie cell or a
flop has no clock, or when a row point lies farther than 50 um from every
group. ``make spares-check-fault`` takes one group out of the top's layout
and shows the check failing on that tile. The integration notes list where the
groups stand.
