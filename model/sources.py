import random

from bse_model import trace_block
from front_end import bwt, runs

WORDS = '''
the of and to in is that for it as with was on be by this are from or at an
which not have has but all can its were one when will more other there also
block stream engine table code length symbol order queue buffer memory clock
reset signal output input data value count weight group selector pass limit
tree node leaf depth rank list front move zero run header status word packet
beat byte origin pointer shift rotation sort suffix array cycle phase budget
macro wrapper flop gate path slack route place power grid timing corner mode
scan chain test bench model vector case error flag abort config enable idle
river stone field garden window winter summer morning evening market village
quiet bright simple careful early late small large green yellow narrow wide
read write build check compare measure carry return hold wait start finish
'''.split()

PUNCTUATION = ['.', '.', '.', ',', ',', ';', '?']


def random_bytes(length, seed):
    rng = random.Random(seed)
    return bytes(rng.randrange(256) for _ in range(length))


def text_bytes(length, seed):
    rng = random.Random(seed)
    weights = [1.0 / (k + 1) for k in range(len(WORDS))]
    out = []
    size = 0
    line = 0
    capital = True
    while size < length:
        piece = rng.choices(WORDS, weights)[0]
        if capital:
            piece = piece.capitalize()
            capital = False
        if rng.random() < 0.12:
            mark = rng.choice(PUNCTUATION)
            piece += mark
            capital = mark in '.?'
        if line + len(piece) > 72:
            out.append('\n')
            line = 0
        elif line:
            out.append(' ')
            line += 1
        out.append(piece)
        line += len(piece)
        size += len(piece) + 1
    return ''.join(out).encode()[:length]


def distinct_bytes(count, seed):
    rng = random.Random(seed)
    values = list(range(256))
    rng.shuffle(values)
    return bytes(values[:count])


# a table reaches depth 18 only when nearly the whole block lands in it with
# a Fibonacci-like histogram over ten symbols and about 250 weight-one leaves.
LIMIT_CHAIN = (12722, 7810, 4794, 2943, 1807, 1109, 680, 417, 256, 157)
LIMIT_HIGH = tuple(range(100, 140))
LIMIT_LOW = tuple(range(0, 40))


def _spread(count, parts):
    return [(count * (g + 1)) // parts - (count * g) // parts for g in range(parts)]


def _limit_symbols(rng):
    fetches = len(LIMIT_HIGH) + len(LIMIT_LOW)
    scale = (32768 - fetches - 1) / sum(LIMIT_CHAIN)
    chain = [int(c * scale) for c in LIMIT_CHAIN]
    groups = -(-(sum(chain) + fetches + 1) // 50)

    others = [[] for _ in range(groups)]
    for symbol, count in zip(range(2, 11), chain[1:]):
        for g, k in enumerate(_spread(count, groups)):
            others[g] += [symbol] * k
    zeros = _spread(chain[0], groups)

    # new bytes enter early from the high set and late from the low set
    late_high = LIMIT_HIGH[10:]
    fetch_at = {}
    half = groups // 2
    for j, byte in enumerate(late_high):
        fetch_at.setdefault(1 + j * half // len(late_high), []).append(byte)
    for j, byte in enumerate(LIMIT_LOW):
        fetch_at.setdefault(half + j * (groups - half - 1) // len(LIMIT_LOW), []).append(byte)

    sequence = [('fetch', byte) for byte in LIMIT_HIGH[:10]]
    for g in range(groups):
        rng.shuffle(others[g])
        after = set(rng.sample(range(len(others[g])), zeros[g]))
        group = []
        for j, symbol in enumerate(others[g]):
            group.append(symbol)
            if j in after:
                group.append(0)
        for byte in fetch_at.get(g, []):
            group.insert(len(group) - 5, ('fetch', byte))
        sequence += group
    return sequence


def _last_column(sequence):
    order = list(range(256))
    last = bytearray()
    for item in sequence:
        if isinstance(item, tuple):
            rank = order.index(item[1])
        else:
            rank = item - 1 if item else 0
        byte = order.pop(rank)
        order.insert(0, byte)
        last.append(byte)
    return last


def _lf_map(last):
    counts = [0] * 256
    for byte in last:
        counts[byte] += 1
    start = [0] * 256
    for c in range(1, 256):
        start[c] = start[c - 1] + counts[c - 1]
    mapping = [0] * len(last)
    for i, byte in enumerate(last):
        mapping[i] = start[byte]
        start[byte] += 1
    return mapping


def _cycle_ids(mapping):
    ids = [-1] * len(mapping)
    total = 0
    for i in range(len(mapping)):
        j = i
        while ids[j] < 0:
            ids[j] = total
            j = mapping[j]
        if ids[i] == total:
            total += 1
    return ids, total


def _bucket_of_rows(last):
    counts = [0] * 256
    for byte in last:
        counts[byte] += 1
    rows = []
    for byte in range(256):
        rows += [byte] * counts[byte]
    return rows


def _join_cycles(last):
    # swapping two unequal neighbours in the last column joins their cycles
    bucket = _bucket_of_rows(last)
    mapping = _lf_map(last)
    ids, total = _cycle_ids(mapping)
    while total > 1:
        for i in range(len(last) - 1):
            a, b = last[i], last[i + 1]
            if a != b and ids[i] != ids[i + 1] and b != bucket[i] and a != bucket[i + 1]:
                last[i], last[i + 1] = b, a
                break
        else:
            return None
        mapping = _lf_map(last)
        ids, total = _cycle_ids(mapping)
    return mapping


def limit_source(seed=1, attempts=20):
    """Source of one block whose builds need the 17-bit length limit.

    The last column is built first from a chosen rank sequence. Its bytes are
    chosen so that no row of the column holds the byte that starts the row,
    which keeps the inverse transform free of repeated bytes, so RLE1 leaves
    the source unchanged and the source's own transform is that column."""
    for attempt in range(attempts):
        rng = random.Random(seed + attempt)
        last = _last_column(_limit_symbols(rng))
        mapping = _join_cycles(last)
        if mapping is None:
            continue
        n = len(last)
        source = bytearray(n)
        row = 0
        for k in range(n - 1, -1, -1):
            source[k] = last[row]
            row = mapping[row]
        source = bytes(source)
        if max(length for _, length in runs(source)) > 3:
            continue
        if bwt(source) != (bytes(last), 0):
            continue
        if trace_block(bytes(last), 0)['limit_steps'] == 0:
            continue
        return source
    raise RuntimeError('no limit source found')
