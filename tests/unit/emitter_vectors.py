#!/usr/bin/env python3
"""Memory images and expected packets for the emitter testbench.

usage: emitter_vectors.py OUT_DIR [SEED]

Each case gets its own folder under OUT_DIR with config.hex, sb.hex, len.hex,
code.hex and expect.hex, and its name is added to OUT_DIR/cases.txt. Random cases
draw a complete prefix code per table (lengths 1 to 17), random symbols and
selectors, and fill every bit that the emitter must ignore with noise. Real cases
run a byte string through the reference model, and source.bin keeps the input
so that the packet can be decoded afterwards.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import bse_model  # noqa: E402
import front_end  # noqa: E402

TABLES = 6
ALPHABET = 258
EOB = 257
GROUP = 50
SENTINEL = 1 << 67


def random_lengths(rng, deep):
    """Split random leaves of a one-leaf tree until there are 258 leaves."""
    depths = [0]
    while len(depths) < ALPHABET:
        candidates = [k for k, d in enumerate(depths) if d < 17]
        if deep and rng.random() < 0.5:
            top = max(depths[k] for k in candidates)
            candidates = [k for k in candidates if depths[k] == top]
        k = rng.choice(candidates)
        d = depths.pop(k)
        depths += [d + 1, d + 1]
    rng.shuffle(depths)
    return depths


def extreme_lengths(rng):
    """A code with lengths 1 and 17 in zigzag order, so that deltas reach 16 steps (33 bits)."""
    while True:
        depths = sorted(random_lengths(rng, True))
        if depths[0] == 1 and depths[-1] == 17:
            break
    zigzag = []
    while depths:
        zigzag.append(depths.pop(0))
        if depths:
            zigzag.append(depths.pop())
    return zigzag


def canonical(lengths):
    return bse_model.canonical_codes(lengths)


def block_bits(crc, origin, selectors, lengths, codes, symbols):
    bits = []
    put = lambda value, width: bits.append(format(value, '0%db' % width)) if width else None
    put(0x314159265359, 48)
    put(crc, 32)
    put(0, 1)
    put(origin, 24)
    put((1 << 272) - 1, 272)
    put(6, 3)
    put(len(selectors), 15)
    order = list(range(TABLES))
    for s in selectors:
        j = order.index(s)
        bits.append('1' * j + '0')
        order.insert(0, order.pop(j))
    for t in range(TABLES):
        current = lengths[t][0]
        put(current, 5)
        for v in range(ALPHABET):
            step = lengths[t][v] - current
            bits.append(('10' if step > 0 else '11') * abs(step) + '0')
            current = lengths[t][v]
    sequence = list(symbols) + [EOB]
    for i, s in enumerate(sequence):
        t = selectors[i // GROUP]
        put(codes[t][s], lengths[t][s])
    return ''.join(bits)


def images(rng, symbols, selectors, lengths, codes):
    count = len(symbols)
    groups = len(selectors)
    sb = [rng.getrandbits(39) for _ in range(8192)]
    for w in range((count + 3) // 4):
        word = rng.getrandbits(3) << 36
        for lane in range(4):
            i = 4 * w + lane
            value = symbols[i] if i < count else rng.getrandbits(9)
            word |= value << (9 * lane)
        sb[w] = word
    for g in range(groups - 1):
        w = GROUP * g // 4
        sb[w] = (sb[w] & ((1 << 36) - 1)) | (selectors[g] << 36)
    length_words = []
    code_words = []
    for v in range(2, ALPHABET):
        word = rng.getrandbits(2) << 30
        code = rng.getrandbits(26) << 102
        for t in range(TABLES):
            word |= lengths[t][v] << (5 * t)
            code |= codes[t][v] << (17 * t)
        length_words.append(word)
        code_words.append(code)
    return sb, length_words, code_words


def packet(bits, crc, stream, tag, flag_len, flag_origin):
    words = bse_model.pack_words(bits)
    words.append(bse_model.status_word(crc, len(bits), stream, tag, flag_len, flag_origin))
    return words


def write_case(folder, config, sb, length_words, code_words, words):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / 'config.hex').write_text(''.join('%064x\n' % v for v in config))
    (folder / 'sb.hex').write_text(''.join('%010x\n' % v for v in sb))
    (folder / 'len.hex').write_text(''.join('%08x\n' % v for v in length_words))
    (folder / 'code.hex').write_text(''.join('%032x\n' % v for v in code_words))
    (folder / 'expect.hex').write_text(''.join('%017x\n' % v for v in words + [SENTINEL]))


def config_words(count, selectors, lengths, codes, crc, origin, tag, stream, flag_len, flag_origin, n):
    ab_len = 0
    ab_code = 0
    for t in range(TABLES):
        for s in range(2):
            ab_len |= lengths[t][s] << (5 * (2 * t + s))
            ab_code |= codes[t][s] << (17 * (2 * t + s))
    return [count, selectors[-1], crc, origin, tag, stream, int(flag_len), int(flag_origin), ab_len, ab_code, n]


def random_case(rng, count, deep=False, extreme=False, runs=True):
    low = 0 if runs else 2
    mode = rng.randrange(3)
    if mode == 0:
        symbols = [rng.randrange(low, 257) for _ in range(count)]
    elif mode == 1:
        symbols = [rng.choice([0, 1, 2, 3, 256]) if rng.random() < 0.7 else rng.randrange(low, 257) for _ in range(count)]
        symbols = [s if s >= low else rng.randrange(2, 257) for s in symbols]
    else:
        symbols = [min(256, max(low, int(rng.expovariate(0.05)))) for _ in range(count)]
    groups = count // GROUP + 1
    selectors = [rng.randrange(TABLES) for _ in range(groups)]
    lengths = []
    for t in range(TABLES):
        if extreme and t % 2 == 0:
            lengths.append(extreme_lengths(rng))
        else:
            lengths.append(random_lengths(rng, deep or rng.random() < 0.3))
    codes = [canonical(lengths[t]) for t in range(TABLES)]
    crc = rng.getrandbits(32)
    origin = rng.getrandbits(15)
    tag = rng.getrandbits(2)
    stream = rng.getrandbits(6)
    flag_len = rng.random() < 0.3
    flag_origin = rng.random() < 0.3
    bits = block_bits(crc, origin, selectors, lengths, codes, symbols)
    groups_list = bse_model.groups(symbols)
    assert bits == bse_model.block_bits(crc, origin, selectors, lengths, codes, groups_list)
    sb, length_words, code_words = images(rng, symbols, selectors, lengths, codes)
    config = config_words(count, selectors, lengths, codes, crc, origin, tag, stream, flag_len, flag_origin,
                          count if not runs else 0)
    return config, sb, length_words, code_words, packet(bits, crc, stream, tag, flag_len, flag_origin)


def real_case(rng, source):
    blocks = front_end.front_end(source)
    assert len(blocks) == 1
    block = blocks[0]
    tag = rng.getrandbits(2)
    stream = rng.getrandbits(6)
    trace = bse_model.trace_block(block.data, block.origin, block.crc, tag, stream)
    symbols = trace['symbols']
    selectors = trace['selectors']
    lengths = trace['lengths']
    codes = trace['codes']
    bits = block_bits(block.crc, block.origin, selectors, lengths, codes, symbols)
    assert bits == trace['bits']
    sb, length_words, code_words = images(rng, symbols, selectors, lengths, codes)
    config = config_words(len(symbols), selectors, lengths, codes, block.crc, block.origin, tag, stream,
                          False, False, len(block.data))
    words = packet(bits, block.crc, stream, tag, False, False)
    assert words == trace['words']
    return config, sb, length_words, code_words, words


def text_source(rng, size):
    vocabulary = ('the emitter packs codes into words while the arbiter waits for the status word '
                  'and every table is sent as deltas of lengths').split()
    out = []
    total = 0
    while total < size:
        word = rng.choice(vocabulary)
        out.append(word)
        total += len(word) + 1
    return ' '.join(out).encode()[:size]


def main():
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    cases = {}

    for count in [1, 2, 3, 4, 5, 49, 50, 51, 99, 100, 101, 199, 200, 203]:
        cases['random_%d' % count] = random_case(rng, count)
    for k in range(6):
        cases['random_wide_%d' % k] = random_case(rng, rng.randrange(300, 3000), deep=(k % 2 == 0))
    cases['extreme_777'] = random_case(rng, 777, extreme=True)
    cases['budget_32768'] = random_case(rng, 32768, runs=False)

    sources = {
        'real_hello': b'hello, world\n',
        'real_byte': b'A',
        'real_text': text_source(rng, 3000),
        'real_runs': bytes([0x41] * 40 + [0x42] * 3 + [0x00] * 300) + bytes(range(256)) + b'xyz' * 50,
        'real_random': bytes(rng.getrandbits(8) for _ in range(5000)),
    }
    for name, source in sources.items():
        cases[name] = real_case(rng, source)
        (out / name).mkdir(parents=True, exist_ok=True)
        (out / name / 'source.bin').write_bytes(source)

    for name, case in cases.items():
        write_case(out / name, *case)
    (out / 'cases.txt').write_text(''.join(name + '\n' for name in cases))


if __name__ == '__main__':
    main()
