--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -43,7 +43,8 @@
 A block packet is one header beat followed by the block's *n* bytes,
 eight to a beat, with ``tlast`` on the last beat. Byte 0 of the block is in
 ``tdata[7:0]`` of the first data beat. Unused bytes of the last beat are
-ignored. ``s_axis_tuser`` is 0 on every beat.
+ignored. ``s_axis_tuser`` is 0 on the header beat. A header beat with
+``tlast`` is a header-only packet (below).
 
 ==========  ===============  ==================================================
 Bits        Field            Meaning
@@ -57,8 +58,8 @@
 Configuration packet
 ~~~~~~~~~~~~~~~~~~~~
 
-A configuration packet is a single beat with ``s_axis_tuser`` = 1. Its
-``tlast`` is not checked.
+A configuration packet is a single beat with ``s_axis_tuser`` = 1, taken
+where the first beat of a packet is expected. Its ``tlast`` is not checked.
 
 =====  ==============  =====================================================
 Bits   Field           Meaning
@@ -73,6 +74,24 @@
 (enables and stream ID keep their values) and is answered by a configuration
 error status, in input order.
 
+Header-only packet
+~~~~~~~~~~~~~~~~~~
+
+A header beat with ``tlast`` = 1 and ``s_axis_tuser`` = 0 is a header-only
+packet. No engine starts and pacing is not started. It is answered, in input
+order, by one status word, described under Status word. It waits for neither
+an engine nor pacing, only for a free order-queue entry, as a configuration
+does.
+
+Beats inside a packet
+~~~~~~~~~~~~~~~~~~~~~
+
+``s_axis_tuser`` is read only on the first beat of a packet. Every later beat
+of a packet, up to and including the beat with ``tlast``, is a data beat of
+that packet or is discarded (see Errors), whatever its ``s_axis_tuser``. The
+beat after a beat with ``tlast`` is the first beat of the next packet, and so
+is the beat after a configuration beat taken where a first beat was expected.
+
 Output packets
 --------------
 
@@ -104,8 +123,11 @@
 =====  ==========  =================================================================
 
 A configuration error status is a packet of one status word with CFG = 1, the
-current stream ID, and every other field 0. An abort status word has ABORT = 1
-and every other field 0. The data words before an abort word in the same
+current stream ID, and every other field 0. The status word of a header-only
+packet has LEN = 1, ORG as for any header (1 when the origin pointer is not
+less than *n*), the header's tag, the stream ID in force when the header was
+accepted, and every other field 0 (no data words, bit length 0, CRC 0). An
+abort status word has ABORT = 1 and every other field 0. The data words before an abort word in the same
 packet are a prefix of the block's true packet and must be discarded.
 
 Block bit string
@@ -149,9 +171,12 @@
 bytes
 no ``tlast`` on the last beat              beats are discarded up to and including the next
                                            ``tlast``, LEN is set
-``tlast`` on the header beat               all *n* bytes are coded as 0x00, LEN is set
+``tlast`` on the header beat               header-only packet: no block is coded, one status
+                                           word with LEN set, in input order
 origin pointer not less than *n*           the field is sent as given, ORG is set
 configuration enabling no built engine     ignored, one CFG status word in input order
+``tuser`` = 1 on a beat inside a packet    the beat is a data beat or is discarded, as any
+                                           other beat in its place
 =========================================  ====================================================
 
 Order and shared resources
@@ -161,17 +186,26 @@
 Where requests meet                   Outcome
 ====================================  ==============================================================
 several engines idle                  the lowest-numbered idle enabled engine takes the block
-output order                          packets leave in the order their headers (and rejected
-                                      configurations) were accepted, never interleaved
+output order                          packets leave in the order their first beats were accepted
+                                      (headers, header-only beats and rejected configurations),
+                                      never interleaved
 a short block behind a long one       its packet waits for the long block's packet
 header with no engine free            the header beat is not accepted until an enabled engine is
-                                      idle and pacing allows the start, a configuration beat in its
-                                      place is accepted at once
+                                      idle and pacing allows the start, a configuration or
+                                      header-only beat in its place is accepted as soon as the
+                                      order queue has a free entry
 block starts                          a block starts no sooner than the previous block's *n* plus
                                       3,700 ``core_clk`` cycles after the previous start
 configuration against blocks          it applies from the next header on, blocks already
 in flight                             dispatched keep their stream ID
-order queue full (8 entries)          no header or configuration is accepted until an entry leaves
+order queue full (8 entries)          no header, header-only or configuration beat is accepted
+                                      until an entry leaves. Each packet takes an entry when its
+                                      first beat is accepted, and the entry leaves when the packet's
+                                      status word is written into the output FIFO. With
+                                      ``m_axis_tready`` held low, the FIFO's 16 words and the 8
+                                      entries hold 24 packets of one status word, and
+                                      ``s_axis_tready`` stays 0 from the acceptance of the 24th
+                                      until a word leaves at ``m_axis``
 same symbol counted back to back      every update is counted, the count path forwards updates in
                                       flight
 symbol-buffer banks                   each engine's phases use the banks exclusively, except the
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -372,6 +372,23 @@
 cycles, less than one block time, so the sustained rate is unchanged. A block
 that waits for an earlier block's packet is not counted in the engine time.
 
+A configuration or header-only beat that was offered and refused in one cycle
+is accepted in the next if the order queue then has a free entry for it and
+for any beat already in the input slice or its skid register. The conditions
+are registered (``start_possible_q``, ``config_offered`` and
+``header_only_offered``), because the engines' state is far from the port.
+``expect_header`` is 1 where the next beat is the first of a packet. It takes
+the accepted beat's ``tlast``, except that a configuration taken where a first
+beat was expected keeps it at 1, so ``s_axis_tuser`` on a later beat of a
+packet changes nothing.
+
+An order-queue entry holds 11 bits: header-only, ORG, status-only (set for a
+configuration error and for a header-only packet), the engine (the tag for a
+header-only entry) and the stream ID. A header-only beat pushes its
+entry from the input slice without starting an engine or pacing. The arbiter
+forms the status word of a CFG or header-only entry itself and writes it to
+the FIFO, and the entry leaves when that word has been written.
+
 Clocks and resets
 -----------------
 
