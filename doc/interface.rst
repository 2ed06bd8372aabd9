Interface
=========

Yellowhammer-BSE (``bse_quad``) takes Burrows-Wheeler output on one 64-bit
AXI4-Stream and returns one bzip2 block per input block on a second 64-bit
AXI4-Stream. This chapter gives everything that is seen at the ports. Internal
structure is in the specification chapter.

Ports
-----

=================  =====  =====  ==========  =============================================
Port               Dir    Width  Clock       Use
=================  =====  =====  ==========  =============================================
``core_clk``       in     1                  1.6 GHz core clock (625 ps)
``core_rst_n``     in     1      async       core reset, active low
``out_clk``        in     1                  1.0 GHz stream fabric clock
``out_rst_n``      in     1      async       output reset, active low
``s_axis_tvalid``  in     1      core_clk    input beat valid
``s_axis_tready``  out    1      core_clk    input beat accepted
``s_axis_tdata``   in     64     core_clk    input data
``s_axis_tlast``   in     1      core_clk    last beat of a packet
``s_axis_tuser``   in     1      core_clk    1 on a configuration beat
``m_axis_tvalid``  out    1      out_clk     output word valid
``m_axis_tready``  in     1      out_clk     output word accepted
``m_axis_tdata``   out    64     out_clk     output data
``m_axis_tlast``   out    1      out_clk     last word of a packet (the status word)
``m_axis_tuser``   out    1      out_clk     1 on a status word
``scan_en``        in     1                  scan shift enable, 0 in functional mode
``scan_in``        in     16                 scan chain inputs
``scan_out``       out    16                 scan chain outputs
=================  =====  =====  ==========  =============================================

A beat is transferred on a rising clock edge at which valid and ready are both
1. Byte *k* of a beat is ``tdata[8k+7:8k]`` on both streams.

Input packets
-------------

Block packet
~~~~~~~~~~~~

A block packet is one header beat followed by the block's *n* bytes,
eight to a beat, with ``tlast`` on the last beat. Byte 0 of the block is in
``tdata[7:0]`` of the first data beat. Unused bytes of the last beat are
ignored. ``s_axis_tuser`` is 0 on the header beat. A header beat with
``tlast`` is a header-only packet (below).

==========  ===============  ==================================================
Bits        Field            Meaning
==========  ===============  ==================================================
31:0        block CRC        CRC-32 of the block's source data, returned in the status word
46:32       origin pointer   bzip2 origin pointer, must be less than *n*
61:47       length - 1       *n* - 1, so *n* is 1 to 32,768
63:62       tag              returned in the status word
==========  ===============  ==================================================

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is a single beat with ``s_axis_tuser`` = 1, taken
where the first beat of a packet is expected. Its ``tlast`` is not checked.

=====  ==============  =====================================================
Bits   Field           Meaning
=====  ==============  =====================================================
3:0    engine enable   bit *e* enables engine *e*, masked with the engines that are built
13:8   stream ID       returned in the status word of later blocks
=====  ==============  =====================================================

Other bits are ignored. After reset every built engine is enabled and the
stream ID is 0. A configuration applies to the blocks whose header is accepted
after it. A configuration that would leave no built engine enabled is ignored
(enables and stream ID keep their values) and is answered by a configuration
error status, in input order.

Header-only packet
~~~~~~~~~~~~~~~~~~

A header beat with ``tlast`` = 1 and ``s_axis_tuser`` = 0 is a header-only
packet. No engine starts and pacing is not started. It is answered, in input
order, by one status word, described under Status word. It waits for neither
an engine nor pacing, only for a free order-queue entry and room in the input
buffer, as a configuration does (Order and shared resources).

Beats inside a packet
~~~~~~~~~~~~~~~~~~~~~

``s_axis_tuser`` is read only on the first beat of a packet. Every later beat
of a packet, up to and including the beat with ``tlast``, is a data beat of
that packet or is discarded (see Errors), whatever its ``s_axis_tuser``. The
beat after a beat with ``tlast`` is the first beat of the next packet, and so
is the beat after a configuration beat taken where a first beat was expected.

Output packets
--------------

Block packet
~~~~~~~~~~~~

Each block leaves as one packet: the bzip2 block bit string in data words,
then one status word. The bit string is packed most significant bit first into
bytes, so bit 0 of the string is bit 7 of byte 0, and byte 0 is
``tdata[7:0]`` of the first data word. The last data word is padded with zero
bits. Data words have ``tuser`` = 0 and ``tlast`` = 0. The status word has
``tuser`` = 1 and ``tlast`` = 1. A packet holds ceil(*L* / 64) data words for a
block of *L* bits.

Status word
~~~~~~~~~~~

=====  ==========  =================================================================
Bits   Field       Meaning
=====  ==========  =================================================================
31:0   CRC         block CRC from the header
51:32  bit length  *L*, bits from the block magic to the end of the last code
57:52  stream ID   stream ID in force when the block's header was accepted
59:58  tag         tag from the header
60     LEN         the packet's beats did not match its length
61     ORG         origin pointer not less than *n*
62     CFG         configuration error status
63     ABORT       packet cut by a reset
=====  ==========  =================================================================

A configuration error status is a packet of one status word with CFG = 1, the
stream ID in force when the configuration was accepted, and every other field
0. The status word of a header-only
packet has LEN = 1, ORG as for any header (1 when the origin pointer is not
less than *n*), the header's tag, the stream ID in force when the header was
accepted, and every other field 0 (no data words, bit length 0, CRC 0). An
abort status word has ABORT = 1 and every other field 0. The data words before an abort word in the same
packet are a prefix of the block's true packet and must be discarded.

Block bit string
~~~~~~~~~~~~~~~~

The bit string is a bzip2 block as a bzip2 decoder reads it, without the
stream header, the end-of-stream marker and the combined CRC, which are added
downstream when the blocks are joined at bit level.

=================  ===========  =======================================================
Field              Bits         Content
=================  ===========  =======================================================
block magic        48           0x314159265359
block CRC          32           from the header
randomised         1            0
origin pointer     24           from the header, zero-extended
bitmap             16 + 256     all ones (every byte value is in use)
table count        3            6
selector count     15           *G* = ceil((*S* + 1) / 50)
selectors          1 to 6 each  move-to-front coded over the list 0 to 5, unary
code lengths       6 tables     5-bit start length, then delta codes for 258 symbols
data               variable     one code per symbol, end-of-block last
=================  ===========  =======================================================

*S* is the number of symbols after zero-run coding, end-of-block not counted.
The alphabet always has 258 symbols (RUNA, RUNB, ranks 1 to 255 and
end-of-block), six tables are always sent, and every code is at most 17 bits
long. The way the tables are chosen is given in the specification. The codes
are canonical, assigned in order of length and then of symbol, as bzip2
assigns them.

Errors
------

Blocks with errors are coded anyway, with flags in the status word.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
``tlast`` before the last beat of *n*      missing bytes are coded as 0x00, LEN is set
bytes
no ``tlast`` on the last beat              beats are discarded up to and including the next
                                           ``tlast``, LEN is set
``tlast`` on the header beat               header-only packet: no block is coded, one status
                                           word with LEN set, in input order
origin pointer not less than *n*           the field is sent as given, ORG is set
configuration enabling no built engine     ignored, one CFG status word in input order
``tuser`` = 1 on a beat inside a packet    the beat is a data beat or is discarded, as any
                                           other beat in its place
=========================================  ====================================================

Order and shared resources
--------------------------

====================================  ==============================================================
Where requests meet                   Outcome
====================================  ==============================================================
several engines idle                  the lowest-numbered idle enabled engine takes the block
output order                          packets leave in the order their first beats were accepted
                                      (headers, header-only beats and rejected configurations),
                                      never interleaved
a short block behind a long one       its packet waits for the long block's packet, and its engine
                                      stays busy until its packet has left it
header with no engine free            the header beat is not accepted until an enabled engine is
                                      idle, pacing allows the start, the order queue has an entry
                                      and the input buffer is empty, the block ahead fed to its
                                      engine; it is accepted at most 3 ``core_clk`` cycles after
                                      the last of these. A configuration or header-only beat in its
                                      place is accepted at most 3 ``core_clk`` cycles after the last
                                      of these: it is offered, the order queue has an entry for it
                                      and for each beat ahead of it in the input buffer, and at most
                                      one beat is held in the input buffer. The input buffer empties
                                      at one byte a cycle while the dispatcher feeds the block ahead,
                                      the missing bytes of an early ``tlast`` included
block starts                          a block starts no sooner than the previous block's *n* plus
                                      3,700 ``core_clk`` cycles after the previous start
configuration against blocks          it applies from the next header on, blocks already
in flight                             dispatched keep their stream ID
order queue full (8 entries)          no header, header-only or configuration beat is accepted
                                      until an entry leaves. Each packet takes an entry when its
                                      first beat is accepted, and the entry leaves when the packet's
                                      status word is written into the output FIFO. A configuration
                                      that is applied takes no entry. With ``m_axis_tready`` held
                                      low, the FIFO's 16 words and the 8 entries hold 24 packets of
                                      one status word, and ``s_axis_tready`` stays 0 from the
                                      acceptance of the 24th until a word leaves at ``m_axis``
status word without an engine         a header-only or configuration error status word is written
                                      into the output FIFO 3 ``core_clk`` cycles after the status
                                      word of the packet ahead of it was written, or 4 after its own
                                      beat was accepted if the order queue and the input buffer were
                                      empty, given a free FIFO word
same symbol counted back to back      every update is counted, the count path forwards updates in
                                      flight
symbol-buffer banks                   each engine's phases use the banks exclusively, except the
                                      selection pass, whose cost and count readers are arbitrated
output FIFO                           16 words, written in ``core_clk`` and read in ``out_clk``
====================================  ==============================================================

Input stream timing
-------------------

``s_axis_tready`` is driven from a register, gated only by the core reset, so
it changes at ``core_clk`` edges and falls at once when ``core_rst_n`` is
asserted. Accepted beats enter an input buffer of three beats.
``s_axis_tready`` is 0 in a cycle when two of the beats held before the edge
that starts it are still held after that edge. A beat accepted at that edge
takes the third place. Release 3.0 differs from release 2.1 at the ports only
in timing.

==============================================  ==================================================
Item                                            Release 3.0, and against release 2.1
==============================================  ==================================================
input buffer                                    three beats, where 2.1 held two
acceptance of a packet's first beat to the      one ``core_clk`` cycle more
packet's first output word
first ``s_axis_tready`` after the release       a configuration or header-only beat on offer is
of ``core_rst_n``                               accepted at most 4 ``core_clk`` cycles after the
                                                FIFO has been cleared on both sides, and a header
                                                at most 135, because the engines first clear their
                                                count memories; one ``core_clk`` cycle later than
                                                in 2.1
==============================================  ==================================================

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
block. No port accepts a transfer while the logic behind it is in reset.

==========================  =====================================================================
Reset                       What it does
==========================  =====================================================================
``core_rst_n`` alone        Engines, dispatcher, order queue and arbiter are reset and every
                            block in them is lost. ``s_axis_tready`` falls at the assertion.
                            Words that reach ``m_axis`` within 7 ``out_clk`` cycles of the
                            assertion leave as usual, and the last of them is completed (held
                            until accepted): the output side reads the FIFO until the reset has
                            crossed to it, at most 4 ``core_clk`` and 4 ``out_clk`` cycles after
                            the assertion. It then discards the words left in the FIFO and ends
                            an open packet with an abort word. ``s_axis_tready`` stays 0 until
                            the word on offer and the abort word, if one is sent, have been taken
                            at ``m_axis`` and the FIFO has been cleared.
``out_rst_n`` alone         The FIFO read side is reset and ``m_axis_tvalid`` falls at the
                            assertion. Words in the FIFO are lost, and so are the words written
                            into it until the reset reaches the write side, at most 4 ``out_clk``
                            and 3 ``core_clk`` cycles after the assertion (5.9 ns with
                            ``core_clk`` at 1.6 GHz). From then no word is written until the FIFO
                            has been cleared after the release, and words written after that are
                            kept. A packet of which a word had entered the FIFO counts as having
                            lost words. After the release, if a packet lost words, the rest of it
                            is discarded and one abort word is sent, the first word written after
                            the clear. The abort word takes a FIFO word, so with
                            ``m_axis_tready`` held low 23 packets of one status word fit behind
                            it. Engines and dispatcher keep working.
both                        Everything is reset. No abort word is sent.
overlapping, or one soon    The two resets asserted at different times with their low times
after the other             overlapping, or the second asserted before the first one's abort word
                            has left and the FIFO has been cleared: each acts as alone until the
                            second is asserted, and the end is as for both. Every packet in
                            flight is lost, apart from words that have already left, and nothing
                            accepted after the last release is lost, except that one abort word
                            can still come first.
==========================  =====================================================================

``m_axis_*`` change only on ``out_clk`` edges under ``core_rst_n`` alone.
The minimum reset length is given in the integration chapter.
