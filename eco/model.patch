diff --git a/model/packets.py b/model/packets.py
index 9e81e28..50e9d90 100644
--- a/model/packets.py
+++ b/model/packets.py
@@ -27,6 +27,10 @@ def block_beats(data, origin, crc, tag):
     return beats
 
 
+def header_only_beat(length, origin, crc, tag):
+    return word(header_word(length, origin, crc, tag), tlast=1)
+
+
 def config_error_word(stream_id):
     return status_word(stream_id=stream_id, flag_config=True)
 
@@ -61,7 +65,7 @@ class PacketModel:
                 return
             self._start(data)
             if tlast:
-                self._finish(flag_len=True)
+                self._header_only()
             return
 
         # data beat of an open block packet, tuser is not looked at here
@@ -95,6 +99,13 @@ class PacketModel:
         self.needed = (self.header['length'] + 7) // 8
         self.state = 'block'
 
+    def _header_only(self):
+        h = self.header
+        self.words.append(status_word(stream_id=h['stream_id'], tag=h['tag'], flag_len=True,
+                                      flag_origin=h['origin'] >= h['length']))
+        self.blocks.append(dict(h, data=None, flag_len=True, header_only=True, words=1))
+        self.state = 'idle'
+
     def _finish(self, flag_len):
         h = self.header
         n = h['length']
@@ -102,7 +113,7 @@ class PacketModel:
         out = code_block(block, h['origin'], h['crc'], h['tag'], h['stream_id'],
                          flag_len=flag_len, flag_origin=h['origin'] >= n)
         self.words += out
-        self.blocks.append(dict(h, data=block, flag_len=flag_len, words=len(out)))
+        self.blocks.append(dict(h, data=block, flag_len=flag_len, header_only=False, words=len(out)))
         self.state = 'idle'
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 3bca83c..06d686a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,9 +4,9 @@ import random
 import unittest
 
 from bse_model import (ALPHABET, EOB, MAX_LENGTH, build_lengths, canonical_codes, code_block,
-                       split_word, trace_block, weight_key)
+                       split_word, status_word, trace_block, weight_key)
 from front_end import bwt, front_end, inverse_bwt, split_blocks, stream, undo_rle1
-from packets import PacketModel, block_beats, config_beat, expected_words
+from packets import PacketModel, block_beats, config_beat, expected_words, header_only_beat
 from round_trip import compress, decodes_to
 from sources import distinct_bytes, limit_source, random_bytes, text_bytes
 
@@ -242,10 +242,45 @@ class Packets(unittest.TestCase):
         expected = code_block(data[:16] + bytes(24), 0, 0x1234, 0, 0, flag_len=True)
         self.assertEqual(expected_words(beats), expected)
 
-    def test_header_with_tlast(self):
-        beats = self.block(b'abcdefghij')[:1]
-        beats[0] |= 1 << 64
-        self.assertEqual(expected_words(beats), code_block(bytes(10), 0, 0x1234, 0, 0, flag_len=True))
+    def test_header_only(self):
+        beats = [header_only_beat(10, 0, 0x1234, 2)]
+        self.assertEqual(expected_words(beats), [status_word(tag=2, flag_len=True)])
+
+    def test_header_only_fields(self):
+        beats = [config_beat(0b0001, 19), header_only_beat(1, 1, 0xFFFFFFFF, 3)]
+        beats += [config_beat(0, 5), header_only_beat(300, 299, 0x5A5A, 1)]
+        statuses = [split_word(w)[2] for w in expected_words(beats)]
+        self.assertEqual(statuses, [(1 << 61) | (1 << 60) | (3 << 58) | (19 << 52), (1 << 62) | (19 << 52),
+                                    (1 << 60) | (1 << 58) | (19 << 52)])
+
+    def test_header_only_between_blocks(self):
+        beats = self.block(b'first', tag=1) + [header_only_beat(8, 0, 0x99, 0)] * 2 + self.block(b'second', tag=2)
+        expected = code_block(b'first', 0, 0x1234, 1, 0) + [status_word(flag_len=True)] * 2
+        expected += code_block(b'second', 0, 0x1234, 2, 0)
+        self.assertEqual(expected_words(beats), expected)
+
+    def test_header_only_in_discard(self):
+        data = b'01234567'
+        beats = self.block(data)
+        beats[-1] &= ~(1 << 64)
+        beats += [header_only_beat(16, 0, 0x77, 1), header_only_beat(16, 0, 0x77, 2)]
+        expected = code_block(data, 0, 0x1234, 0, 0, flag_len=True) + [status_word(tag=2, flag_len=True)]
+        self.assertEqual(expected_words(beats), expected)
+
+    def test_tuser_inside_block(self):
+        data = bytes(range(1, 25))
+        beats = self.block(data)
+        beats[2] |= 1 << 65
+        self.assertEqual(expected_words(beats), code_block(data, 0, 0x1234, 0, 0))
+
+    def test_configuration_in_discard(self):
+        data = b'abcdefgh'
+        beats = self.block(data)
+        beats[-1] &= ~(1 << 64)
+        beats += [config_beat(0, 9, tlast=0), config_beat(0b0001, 3, tlast=0), (1 << 64) | 0x4444]
+        beats += self.block(b'next', tag=1)
+        expected = code_block(data, 0, 0x1234, 0, 0, flag_len=True) + code_block(b'next', 0, 0x1234, 1, 0)
+        self.assertEqual(expected_words(beats), expected)
 
     def test_missing_tlast(self):
         data = b'0123456789abcdef'
