import bz2
import heapq
import random
import unittest

from bse_model import (ALPHABET, EOB, MAX_LENGTH, build_lengths, canonical_codes, code_block,
                       split_word, status_word, trace_block, weight_key)
from front_end import bwt, front_end, inverse_bwt, split_blocks, stream, undo_rle1
from packets import PacketModel, block_beats, config_beat, expected_words, header_only_beat
from round_trip import compress, decodes_to
from sources import distinct_bytes, limit_source, random_bytes, text_bytes


def single_block(source):
    blocks = front_end(source)
    if len(blocks) != 1:
        raise AssertionError('expected one block, got %d' % len(blocks))
    block = blocks[0]
    return block, trace_block(block.data, block.origin, block.crc)


class RoundTrip(unittest.TestCase):

    def check(self, source):
        self.assertTrue(decodes_to(compress(source), source))

    def test_random(self):
        self.check(random_bytes(70000, 11))

    def test_text(self):
        self.check(text_bytes(120000, 12))

    def test_all_equal(self):
        for value in (0x00, 0x41, 0xFF):
            self.check(bytes([value]) * 100000)
        self.check(b'q' * 3)
        self.check(b'q' * 4)
        self.check(b'q' * 5)

    def test_runs_across_blocks(self):
        rng = random.Random(13)
        source = bytearray()
        while len(source) < 1200000:
            if rng.random() < 0.9:
                length = rng.randrange(1, 6)
            else:
                length = rng.choice((254, 255, 256, 259, 600))
            source += bytes([rng.randrange(4)]) * length
        source = bytes(source)
        for limit in (37, 32768):
            pieces = split_blocks(source, limit)
            self.assertGreater(len(pieces), 2)
            for coded, plain in pieces:
                self.assertLessEqual(len(coded), limit)
                self.assertEqual(undo_rle1(coded), plain)
        self.check(source)
        self.assertTrue(decodes_to(compress(source[:20000], limit=37), source[:20000]))

    def test_one_and_two_bytes(self):
        for source in (b'\x00', b'A', b'\xff', b'\x00\x00', b'ab', b'ba', b'zz', b'\xff\x00'):
            self.check(source)

    def test_empty(self):
        self.check(b'')

    def test_stored_symbol_counts(self):
        for count in (49, 50, 51, 99, 100, 101):
            for source in (bytes(range(1, count + 1)), distinct_bytes(count, count)):
                block, trace = single_block(source)
                self.assertEqual(trace['S'], count)
                self.assertEqual(trace['groups'], -(-(count + 1) // 50))
                self.check(source)

    def test_eob_alone_in_last_group(self):
        trace = trace_block(bytes(range(1, 101)), 0)
        self.assertEqual(trace['S'], 100)
        self.assertEqual(trace['groups'], 3)
        self.assertTrue(all(0 <= s < 6 for s in trace['selectors']))
        last = trace['passes'][-1]['counts']
        self.assertEqual(sum(last[t][EOB] for t in range(6)), 1)

    def test_full_block(self):
        source = random_bytes(32768, 14)
        block, trace = single_block(source)
        self.assertEqual(len(block.data), 32768)
        self.assertEqual(trace['length'], 32768)
        self.check(source)

    def test_length_limit(self):
        source = limit_source()
        block, trace = single_block(source)
        self.assertEqual(block.data, bwt(source)[0])
        self.assertGreater(trace['limit_steps'], 0)
        limited = [b for p in trace['passes'] for b in p['builds'] if b['limit_steps']]
        self.assertTrue(limited)
        for build in limited:
            excess = sum(build['depth_counts'][d] << (MAX_LENGTH - d) for d in range(1, MAX_LENGTH + 1))
            self.assertGreater(excess, 1 << MAX_LENGTH)
        for lengths in trace['lengths']:
            self.assertLessEqual(max(lengths), MAX_LENGTH)
            self.assertLessEqual(sum(1 << (MAX_LENGTH - n) for n in lengths), 1 << MAX_LENGTH)
        self.assertIn(MAX_LENGTH, trace['lengths'][trace['selectors'][0]])
        self.check(source)

    def test_corrupted_bit_is_caught(self):
        source = text_bytes(5000, 15)
        block, trace = single_block(source)
        good = stream([trace['bits']], [block.crc])
        self.assertTrue(decodes_to(good, source))
        bits = trace['bits']
        position = len(bits) - 40
        flipped = bits[:position] + ('1' if bits[position] == '0' else '0') + bits[position + 1:]
        self.assertFalse(decodes_to(stream([flipped], [block.crc]), source))


class Builder(unittest.TestCase):

    def test_key_monotonic(self):
        keys = [weight_key(w) for w in range(1, 40000)]
        self.assertEqual(keys, sorted(keys))
        self.assertEqual((weight_key(1), weight_key(4), weight_key(7), weight_key(8), weight_key(33026), weight_key(65535)), (1, 4, 7, 8, 56, 59))

    def test_matches_huffman_when_keys_order_weights(self):
        rng = random.Random(21)
        for _ in range(200):
            counts = [rng.choice((0, 1, 2, 3, 4, 8, 16, 32, 64, 128)) for _ in range(ALPHABET)]
            lengths, detail = build_lengths(counts)
            weights = detail['weights']
            heap = list(weights)
            heapq.heapify(heap)
            best = 0
            while len(heap) > 1:
                merged = heapq.heappop(heap) + heapq.heappop(heap)
                best += merged
                heapq.heappush(heap, merged)
            self.assertEqual(detail['limit_steps'], 0)
            self.assertEqual(sum(w * n for w, n in zip(weights, lengths)), best)

    def test_lengths_valid(self):
        rng = random.Random(22)
        for _ in range(200):
            counts = [int(rng.expovariate(1 / rng.choice((1, 30, 3000)))) for _ in range(ALPHABET)]
            lengths, detail = build_lengths(counts)
            self.assertTrue(all(1 <= n <= MAX_LENGTH for n in lengths))
            self.assertLessEqual(sum(1 << (MAX_LENGTH - n) for n in lengths), 1 << MAX_LENGTH)
            order = detail['order']
            self.assertEqual([lengths[v] for v in order], sorted((lengths[v] for v in order), reverse=True))

    def test_depth_counts_match_tree(self):
        rng = random.Random(24)
        for _ in range(100):
            counts = [int(rng.expovariate(1 / rng.choice((1, 30, 3000)))) for _ in range(ALPHABET)]
            _, detail = build_lengths(counts)
            order = detail['order']
            weights = detail['weights']

            # explicit tree with parent links
            leaves = [(weights[v], 'leaf', v) for v in order]
            inner = []
            parent = {}
            for k in range(ALPHABET - 1):
                picked = []
                for _ in range(2):
                    if leaves and (not inner or leaves[0][0] <= inner[0][0]):
                        picked.append(leaves.pop(0))
                    else:
                        picked.append(inner.pop(0))
                for node in picked:
                    parent[node[1:]] = ('node', k)
                inner.append((picked[0][0] + picked[1][0], 'node', k))
            histogram = [0] * (MAX_LENGTH + 1)
            for v in range(ALPHABET):
                node = ('leaf', v)
                depth = 0
                while node in parent:
                    node = parent[node]
                    depth += 1
                histogram[min(depth, MAX_LENGTH)] += 1
            self.assertEqual(histogram, detail['depth_counts'])

    def test_codes_prefix_free(self):
        lengths, _ = build_lengths([random.Random(23).randrange(500) for _ in range(ALPHABET)])
        codes = canonical_codes(lengths)
        words = sorted(format(c, '0%db' % n) for c, n in zip(codes, lengths))
        for a, b in zip(words, words[1:]):
            self.assertFalse(b.startswith(a))


class Trace(unittest.TestCase):

    def test_consistency(self):
        block, trace = single_block(text_bytes(20000, 31))
        self.assertEqual(sum(trace['histogram']), trace['S'] + 1)
        for record in trace['passes']:
            self.assertEqual(len(record['selectors']), trace['groups'])
            self.assertEqual(sum(map(sum, record['counts'])), trace['S'] + 1)
        words = trace['words']
        self.assertEqual(len(words), -(-trace['bit_length'] // 64) + 1)
        packed = b''.join(split_word(w)[2].to_bytes(8, 'little') for w in words[:-1])
        self.assertEqual(format(int.from_bytes(packed, 'big'), '0%db' % (8 * len(packed)))[:trace['bit_length']], trace['bits'])

    def test_status_word(self):
        words = code_block(b'hello', origin=9, crc=0x89ABCDEF, tag=2, stream_id=45, flag_len=True)
        tuser, tlast, data = split_word(words[-1])
        self.assertEqual((tuser, tlast), (1, 1))
        self.assertEqual(data & 0xFFFFFFFF, 0x89ABCDEF)
        self.assertEqual((data >> 52) & 0x3F, 45)
        self.assertEqual((data >> 58) & 3, 2)
        self.assertEqual((data >> 60) & 0xF, 0b0011)
        for w in words[:-1]:
            self.assertEqual(split_word(w)[:2], (0, 0))


class Packets(unittest.TestCase):

    def block(self, data, origin=0, tag=0, crc=0x1234):
        return block_beats(data, origin, crc, tag)

    def test_plain_blocks_in_order(self):
        beats = self.block(b'first block', tag=1) + self.block(b'x', tag=2)
        expected = code_block(b'first block', 0, 0x1234, 1, 0) + code_block(b'x', 0, 0x1234, 2, 0)
        self.assertEqual(expected_words(beats), expected)

    def test_configuration(self):
        beats = [config_beat(0b0010, 7)] + self.block(b'abc')
        beats += [config_beat(0, 9)] + self.block(b'abc')
        beats += [config_beat(0b1100, 11)] + self.block(b'abc')
        words = expected_words(beats, engines=4)
        statuses = [split_word(w)[2] for w in words if split_word(w)[0]]
        self.assertEqual([(s >> 52) & 0x3F for s in statuses], [7, 7, 7, 11])
        self.assertEqual([(s >> 62) & 1 for s in statuses], [0, 1, 0, 0])
        self.assertEqual(statuses[1], (1 << 62) | (7 << 52))
        words = expected_words(beats, engines=2)
        statuses = [split_word(w)[2] for w in words if split_word(w)[0]]
        self.assertEqual([(s >> 62) & 1 for s in statuses], [0, 1, 0, 1, 0])
        self.assertEqual([(s >> 52) & 0x3F for s in statuses], [7, 7, 7, 7, 7])

    def test_early_tlast(self):
        data = bytes(range(1, 41))
        beats = self.block(data)[:3]
        beats[-1] |= 1 << 64
        expected = code_block(data[:16] + bytes(24), 0, 0x1234, 0, 0, flag_len=True)
        self.assertEqual(expected_words(beats), expected)

    def test_header_only(self):
        beats = [header_only_beat(10, 0, 0x1234, 2)]
        self.assertEqual(expected_words(beats), [status_word(tag=2, flag_len=True)])

    def test_header_only_fields(self):
        beats = [config_beat(0b0001, 19), header_only_beat(1, 1, 0xFFFFFFFF, 3)]
        beats += [config_beat(0, 5), header_only_beat(300, 299, 0x5A5A, 1)]
        statuses = [split_word(w)[2] for w in expected_words(beats)]
        self.assertEqual(statuses, [(1 << 61) | (1 << 60) | (3 << 58) | (19 << 52), (1 << 62) | (19 << 52),
                                    (1 << 60) | (1 << 58) | (19 << 52)])

    def test_header_only_between_blocks(self):
        beats = self.block(b'first', tag=1) + [header_only_beat(8, 0, 0x99, 0)] * 2 + self.block(b'second', tag=2)
        expected = code_block(b'first', 0, 0x1234, 1, 0) + [status_word(flag_len=True)] * 2
        expected += code_block(b'second', 0, 0x1234, 2, 0)
        self.assertEqual(expected_words(beats), expected)

    def test_header_only_in_discard(self):
        data = b'01234567'
        beats = self.block(data)
        beats[-1] &= ~(1 << 64)
        beats += [header_only_beat(16, 0, 0x77, 1), header_only_beat(16, 0, 0x77, 2)]
        expected = code_block(data, 0, 0x1234, 0, 0, flag_len=True) + [status_word(tag=2, flag_len=True)]
        self.assertEqual(expected_words(beats), expected)

    def test_tuser_inside_block(self):
        data = bytes(range(1, 25))
        beats = self.block(data)
        beats[2] |= 1 << 65
        self.assertEqual(expected_words(beats), code_block(data, 0, 0x1234, 0, 0))

    def test_configuration_in_discard(self):
        data = b'abcdefgh'
        beats = self.block(data)
        beats[-1] &= ~(1 << 64)
        beats += [config_beat(0, 9, tlast=0), config_beat(0b0001, 3, tlast=0), (1 << 64) | 0x4444]
        beats += self.block(b'next', tag=1)
        expected = code_block(data, 0, 0x1234, 0, 0, flag_len=True) + code_block(b'next', 0, 0x1234, 1, 0)
        self.assertEqual(expected_words(beats), expected)

    def test_missing_tlast(self):
        data = b'0123456789abcdef'
        beats = self.block(data)
        beats[-1] &= ~(1 << 64)
        beats += [0x5555, (1 << 64) | 0x6666]
        beats += self.block(b'next')
        expected = code_block(data, 0, 0x1234, 0, 0, flag_len=True) + code_block(b'next', 0, 0x1234, 0, 0)
        self.assertEqual(expected_words(beats), expected)

    def test_origin_error(self):
        words = expected_words(self.block(b'abcd', origin=4))
        status = split_word(words[-1])[2]
        self.assertEqual((status >> 60) & 0xF, 0b0010)
        self.assertEqual(words, code_block(b'abcd', 4, 0x1234, 0, 0))

    def test_engine_count(self):
        with self.assertRaises(ValueError):
            PacketModel(engines=5)


if __name__ == '__main__':
    unittest.main()
