#!/usr/bin/env python3
"""Write the engine unit test vectors from the reference model.

Writes engine_blocks.hex and engine_expect.hex (32-bit words, one per line)
into the given folder. Use --long to add two 32,768-byte blocks.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

import bse_model  # noqa: E402


def bytes_from_ranks(ranks):
    order = list(range(256))
    data = []
    for rank in ranks:
        value = order[rank]
        del order[rank]
        order.insert(0, value)
        data.append(value)
    return bytes(data)


def geometric_ranks(rng, count, zero_share, mean):
    ranks = []
    for _ in range(count):
        if rng.random() < zero_share:
            ranks.append(0)
        else:
            ranks.append(min(255, 1 + int(rng.expovariate(1.0 / mean))))
    return ranks


def random_cases(count, seed):
    rng = random.Random(seed)
    for k in range(count):
        n = rng.choice([1, 2, 3, 4, 5, 49, 50, 51, 99, 100, 101]) if k % 4 == 0 else rng.randrange(1, 4000)
        style = rng.randrange(4)
        if style == 0:
            data = bytes(rng.randrange(256) for _ in range(n))
        elif style == 1:
            data = bytes_from_ranks(geometric_ranks(rng, n, rng.random(), rng.choice([1.0, 3.0, 20.0])))
        elif style == 2:
            data = bytes(rng.choice(b'ab') for _ in range(n))
        else:
            data = bytes_from_ranks([rng.choice([0, 0, 0, 1, 2, 3, 4]) for _ in range(n)])
        yield 'random%d' % k, data


def cases(long_blocks, random_count=0, seed=1):
    if random_count:
        rng = random.Random(seed + 1)
        for name, data in random_cases(random_count, seed):
            yield name, data, rng.randrange(len(data)), rng.getrandbits(32), rng.randrange(4), rng.randrange(64)
        return
    rng = random.Random(20261222)
    text = (b'the quick brown fox jumps over the lazy dog while the engine '
            b'counts every symbol of the block twice over and over again ') * 3
    blocks = [
        ('one_zero', bytes([0])),
        ('one_byte', bytes([0x41])),
        ('text', text),
        ('same_symbol', bytes_from_ranks([1] * 1000)),
        ('same_word', bytes_from_ranks([1, 2, 3, 4] * 250)),
        ('pair_words', bytes_from_ranks([1, 5, 1, 5, 9, 1] * 150)),
        ('high_ranks', bytes_from_ranks([255, 254, 200, 128] * 100)),
        ('runs', bytes_from_ranks([r for z in range(1, 60) for r in [0] * z + [1 + z % 7]])),
        ('all_zero', bytes(3000)),
        ('random', bytes(rng.randrange(256) for _ in range(2000))),
        ('s49', bytes_from_ranks([1 + rng.randrange(255) for _ in range(49)])),
        ('s50', bytes_from_ranks([1 + rng.randrange(255) for _ in range(50)])),
        ('s100', bytes_from_ranks([1 + rng.randrange(255) for _ in range(100)])),
        ('s151', bytes_from_ranks([1 + rng.randrange(255) for _ in range(151)])),
        ('skewed', bytes_from_ranks(geometric_ranks(rng, 6000, 0.45, 4.0))),
        ('wide', bytes_from_ranks(geometric_ranks(rng, 4000, 0.1, 60.0))),
    ]
    if long_blocks:
        blocks.append(('long_skewed', bytes_from_ranks(geometric_ranks(rng, 32768, 0.45, 4.0))))
        blocks.append(('long_random', bytes(rng.randrange(256) for _ in range(32768))))
    for name, data in blocks:
        origin = rng.randrange(len(data))
        crc = rng.getrandbits(32)
        tag = rng.randrange(4)
        stream = rng.randrange(64)
        yield name, data, origin, crc, tag, stream


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--long', action='store_true')
    parser.add_argument('--random', type=int, default=0, help='random blocks instead of the fixed cases')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    blocks = []
    expect = []
    names = []
    for name, data, origin, crc, tag, stream in cases(args.long, args.random, args.seed):
        trace = bse_model.trace_block(data, origin, crc, tag, stream)
        names.append('%s n=%d S=%d' % (name, len(data), trace['S']))

        blocks += [len(data), origin, crc, tag | (stream << 2)]
        blocks += list(data)

        first = trace['passes'][0]
        expect.append(trace['S'])
        expect += trace['symbols']
        expect += trace['histogram']
        for v in range(258):
            expect.append(sum(trace['initial_lengths'][t][v] << (5 * t) for t in range(6)))
        expect.append(len(first['selectors']))
        expect += first['selectors']
        for t in range(6):
            expect += first['counts'][t]
        expect.append(len(trace['words']))
        for value in trace['words']:
            expect += [value >> 64, (value >> 32) & 0xFFFFFFFF, value & 0xFFFFFFFF]

    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, 'engine_blocks.hex'), 'w') as out:
        out.write('%08x\n' % len(names))
        out.writelines('%08x\n' % value for value in blocks)
    with open(os.path.join(args.folder, 'engine_expect.hex'), 'w') as out:
        out.writelines('%08x\n' % value for value in expect)
    with open(os.path.join(args.folder, 'engine_cases.txt'), 'w') as out:
        out.writelines(line + '\n' for line in names)


if __name__ == '__main__':
    main()
