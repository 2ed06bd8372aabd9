BLOCK_MAGIC = 0x314159265359
TABLES = 6
ALPHABET = 258
RUNA = 0
RUNB = 1
EOB = 257
GROUP = 50
MAX_LENGTH = 17
WORD_MASK = (1 << 64) - 1


def word(data, tuser=0, tlast=0):
    return (tuser << 65) | (tlast << 64) | (data & WORD_MASK)


def split_word(value):
    return (value >> 65) & 1, (value >> 64) & 1, value & WORD_MASK


def move_to_front(data):
    order = list(range(256))
    ranks = []
    for byte in data:
        rank = order.index(byte)
        if rank:
            del order[rank]
            order.insert(0, byte)
        ranks.append(rank)
    return ranks


def run_symbols(zeros):
    symbols = []
    k = zeros - 1
    while True:
        symbols.append(RUNB if k & 1 else RUNA)
        if k < 2:
            break
        k = (k - 2) >> 1
    return symbols


def zero_run(ranks):
    symbols = []
    zeros = 0
    for rank in ranks:
        if rank == 0:
            zeros += 1
            continue
        if zeros:
            symbols.extend(run_symbols(zeros))
            zeros = 0
        symbols.append(rank + 1)
    if zeros:
        symbols.extend(run_symbols(zeros))
    return symbols


def histogram(symbols):
    counts = [0] * ALPHABET
    for symbol in symbols:
        counts[symbol] += 1
    counts[EOB] = 1
    return counts


def initial_lengths(counts):
    lengths = [[0] * ALPHABET for _ in range(TABLES)]
    parts = TABLES
    remaining = sum(counts)
    start = 0
    while parts > 0:
        target = remaining // parts
        end = start - 1
        taken = 0
        while taken < target and end < ALPHABET - 1:
            end += 1
            taken += counts[end]
        if end > start and parts != TABLES and parts != 1 and (TABLES - parts) % 2 == 1:
            taken -= counts[end]
            end -= 1
        for v in range(ALPHABET):
            lengths[parts - 1][v] = 0 if start <= v <= end else 15
        parts -= 1
        start = end + 1
        remaining -= taken
    return lengths


def groups(symbols):
    sequence = list(symbols) + [EOB]
    return [sequence[g:g + GROUP] for g in range(0, len(sequence), GROUP)]


def weight_key(weight):
    if weight < 4:
        return weight
    exponent = weight.bit_length() - 1
    mantissa = (weight >> (exponent - 2)) & 3
    return ((exponent - 1) << 2) | mantissa


def build_lengths(counts):
    weights = [max(c, 1) for c in counts]
    order = sorted(range(ALPHABET), key=lambda v: (weight_key(weights[v]), v))

    # two-queue merge
    nodes = []
    children = []
    leaf = 0
    inner = 0
    for k in range(ALPHABET - 1):
        total = 0
        internal_children = 0
        for _ in range(2):
            leaf_ready = leaf < ALPHABET
            inner_ready = inner < k
            if leaf_ready and (not inner_ready or weights[order[leaf]] <= nodes[inner]):
                total += weights[order[leaf]]
                leaf += 1
            else:
                total += nodes[inner]
                inner += 1
                internal_children += 1
        nodes.append(total)
        children.append(internal_children)

    # leaf depths from the root down
    depth_counts = [0] * (MAX_LENGTH + 1)
    level = 0
    remaining = 1
    following = 0
    for k in range(ALPHABET - 2, -1, -1):
        depth_counts[min(level + 1, MAX_LENGTH)] += 2 - children[k]
        following += children[k]
        remaining -= 1
        if remaining == 0:
            level += 1
            remaining = following
            following = 0
    unlimited = list(depth_counts)

    # length limit
    kraft = sum(depth_counts[d] << (MAX_LENGTH - d) for d in range(1, MAX_LENGTH + 1))
    limit_steps = 0
    while kraft > 1 << MAX_LENGTH:
        d = max(d for d in range(1, MAX_LENGTH) if depth_counts[d] > 0)
        depth_counts[d] -= 1
        depth_counts[d + 1] += 1
        kraft -= 1 << (MAX_LENGTH - 1 - d)
        limit_steps += 1

    lengths = [0] * ALPHABET
    position = 0
    for d in range(MAX_LENGTH, 0, -1):
        for _ in range(depth_counts[d]):
            lengths[order[position]] = d
            position += 1

    detail = {
        'weights': weights,
        'order': order,
        'node_weights': nodes,
        'node_children': children,
        'depth_counts': unlimited,
        'limited_depth_counts': depth_counts,
        'limit_steps': limit_steps,
        'kraft': kraft,
    }
    return lengths, detail


def canonical_codes(lengths):
    codes = [0] * ALPHABET
    value = 0
    for n in range(1, MAX_LENGTH + 1):
        for v in range(ALPHABET):
            if lengths[v] == n:
                codes[v] = value
                value += 1
        value <<= 1
    return codes


def selection_pass(group_list, lengths):
    counts = [[0] * ALPHABET for _ in range(TABLES)]
    selectors = []
    for group in group_list:
        costs = [sum(lengths[t][s] for s in group) for t in range(TABLES)]
        best = costs.index(min(costs))
        selectors.append(best)
        for s in group:
            counts[best][s] += 1
    return selectors, counts


class BitWriter:
    def __init__(self):
        self.parts = []

    def put(self, value, width):
        if width:
            self.parts.append(format(value, '0%db' % width))

    def text(self):
        return ''.join(self.parts)


def block_bits(crc, origin, selectors, lengths, codes, group_list):
    out = BitWriter()
    out.put(BLOCK_MAGIC, 48)
    out.put(crc, 32)
    out.put(0, 1)
    out.put(origin, 24)

    # bitmap with every byte value in use
    out.put(0xFFFF, 16)
    for _ in range(16):
        out.put(0xFFFF, 16)

    out.put(TABLES, 3)
    out.put(len(selectors), 15)

    # selectors, move-to-front over 0..5
    order = list(range(TABLES))
    for selector in selectors:
        j = order.index(selector)
        out.parts.append('1' * j + '0')
        del order[j]
        order.insert(0, selector)

    # code lengths, delta coded
    for t in range(TABLES):
        current = lengths[t][0]
        out.put(current, 5)
        for v in range(ALPHABET):
            target = lengths[t][v]
            while current < target:
                out.parts.append('10')
                current += 1
            while current > target:
                out.parts.append('11')
                current -= 1
            out.parts.append('0')

    # data
    for g, group in enumerate(group_list):
        table = selectors[g]
        for s in group:
            out.put(codes[table][s], lengths[table][s])
    return out.text()


def status_word(crc=0, bit_length=0, stream_id=0, tag=0, flag_len=False,
                flag_origin=False, flag_config=False, flag_abort=False):
    data = (crc & 0xFFFFFFFF)
    data |= (bit_length & 0xFFFFF) << 32
    data |= (stream_id & 0x3F) << 52
    data |= (tag & 3) << 58
    data |= int(bool(flag_len)) << 60
    data |= int(bool(flag_origin)) << 61
    data |= int(bool(flag_config)) << 62
    data |= int(bool(flag_abort)) << 63
    return word(data, tuser=1, tlast=1)


def pack_words(bits):
    padded = bits + '0' * (-len(bits) % 64)
    words = []
    for k in range(0, len(padded), 64):
        chunk = int(padded[k:k + 64], 2).to_bytes(8, 'big')
        words.append(word(int.from_bytes(chunk, 'little')))
    return words


def trace_block(data, origin=0, crc=0, tag=0, stream_id=0, flag_len=False, flag_origin=None):
    data = bytes(data)
    n = len(data)
    if not 1 <= n <= 32768:
        raise ValueError('block length %d outside 1..32768' % n)
    if not 0 <= origin < 1 << 15:
        raise ValueError('origin does not fit 15 bits')
    if flag_origin is None:
        flag_origin = origin >= n

    ranks = move_to_front(data)
    symbols = zero_run(ranks)
    stored = len(symbols)
    counts = histogram(symbols)
    group_list = groups(symbols)
    lengths = initial_lengths(counts)
    start_lengths = [list(row) for row in lengths]

    passes = []
    for _ in range(4):
        selectors, pass_counts = selection_pass(group_list, lengths)
        built = [build_lengths(pass_counts[t]) for t in range(TABLES)]
        lengths = [b[0] for b in built]
        passes.append({
            'selectors': selectors,
            'counts': pass_counts,
            'lengths': lengths,
            'builds': [b[1] for b in built],
        })

    selectors = passes[-1]['selectors']
    codes = [canonical_codes(lengths[t]) for t in range(TABLES)]
    bits = block_bits(crc, origin, selectors, lengths, codes, group_list)
    if len(bits) >= 1 << 20:
        raise ValueError('bit length does not fit the status word')
    words = pack_words(bits)
    words.append(status_word(crc, len(bits), stream_id, tag, flag_len, flag_origin))

    return {
        'length': n,
        'ranks': ranks,
        'symbols': symbols,
        'S': stored,
        'groups': len(group_list),
        'histogram': counts,
        'initial_lengths': start_lengths,
        'passes': passes,
        'selectors': selectors,
        'lengths': lengths,
        'codes': codes,
        'limit_steps': sum(b['limit_steps'] for p in passes for b in p['builds']),
        'bits': bits,
        'bit_length': len(bits),
        'words': words,
    }


def code_block(data, origin, crc, tag, stream_id, flag_len=False, flag_origin=None):
    return trace_block(data, origin, crc, tag, stream_id, flag_len, flag_origin)['words']
