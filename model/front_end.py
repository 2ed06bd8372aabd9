from collections import namedtuple

BLOCK_LIMIT = 32768
END_MAGIC = 0x177245385090

Block = namedtuple('Block', 'data origin crc source')


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
        table.append(crc & 0xFFFFFFFF)
    return table


CRC_TABLE = _crc_table()


def block_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    return crc ^ 0xFFFFFFFF


def combine_crc(combined, crc):
    return (((combined << 1) | (combined >> 31)) & 0xFFFFFFFF) ^ crc


def runs(source):
    result = []
    k = 0
    while k < len(source):
        byte = source[k]
        length = 1
        while k + length < len(source) and source[k + length] == byte and length < 255:
            length += 1
        result.append((byte, length))
        k += length
    return result


def run_bytes(byte, length):
    if length < 4:
        return bytes([byte]) * length
    return bytes([byte]) * 4 + bytes([length - 4])


def split_blocks(source, limit=BLOCK_LIMIT):
    """Return (rle1 bytes, source bytes) per block.

    A run's RLE1 bytes are never split across blocks, and a run longer than
    255 is cut into pieces of 255 first, as bzip2's compressor does."""
    blocks = []
    coded = bytearray()
    plain = bytearray()
    for byte, length in runs(source):
        piece = run_bytes(byte, length)
        if len(coded) + len(piece) > limit:
            blocks.append((bytes(coded), bytes(plain)))
            coded = bytearray()
            plain = bytearray()
        coded += piece
        plain += bytes([byte]) * length
    if coded:
        blocks.append((bytes(coded), bytes(plain)))
    return blocks


def rotation_order(block):
    n = len(block)
    rank = list(block)
    order = sorted(range(n), key=rank.__getitem__)
    rank = _rerank(order, rank)
    width = n.bit_length()
    span = 1
    while span < n and rank[order[-1]] < n - 1:
        shift = span % n
        shifted = rank[shift:] + rank[:shift]
        keys = [(a << width) | b for a, b in zip(rank, shifted)]
        order = sorted(range(n), key=keys.__getitem__)
        rank = _rerank(order, keys)
        span <<= 1
    return order


def _rerank(order, keys):
    rank = [0] * len(order)
    current = 0
    previous = keys[order[0]]
    for i in order:
        if keys[i] != previous:
            current += 1
            previous = keys[i]
        rank[i] = current
    return rank


def bwt(block):
    order = rotation_order(block)
    last = bytes(block[i - 1] for i in order)
    return last, order.index(0)


def front_end(source, limit=BLOCK_LIMIT):
    result = []
    for coded, plain in split_blocks(source, limit):
        last, origin = bwt(coded)
        result.append(Block(last, origin, block_crc(plain), plain))
    return result


def stream(block_bit_strings, crcs, level=1):
    bits = [format(b, '08b') for b in b'BZh' + bytes([0x30 + level])]
    combined = 0
    for text, crc in zip(block_bit_strings, crcs):
        bits.append(text)
        combined = combine_crc(combined, crc)
    bits.append(format(END_MAGIC, '048b'))
    bits.append(format(combined, '032b'))
    text = ''.join(bits)
    text += '0' * (-len(text) % 8)
    return int(text, 2).to_bytes(len(text) // 8, 'big') if text else b''


def inverse_bwt(last, origin):
    counts = [0] * 256
    for byte in last:
        counts[byte] += 1
    start = [0] * 256
    for c in range(1, 256):
        start[c] = start[c - 1] + counts[c - 1]
    following = [0] * len(last)
    for i, byte in enumerate(last):
        following[start[byte]] = i
        start[byte] += 1

    # the walk bzip2's decoder does, one cycle from the origin row
    out = bytearray()
    row = following[origin]
    for _ in range(len(last)):
        out.append(last[row])
        row = following[row]
    return bytes(out)


def undo_rle1(block):
    out = bytearray()
    k = 0
    while k < len(block):
        byte = block[k]
        same = 1
        while same < 4 and k + same < len(block) and block[k + same] == byte:
            same += 1
        out += bytes([byte]) * same
        k += same
        if same == 4:
            if k == len(block):
                raise ValueError('run of four without a count byte')
            out += bytes([byte]) * block[k]
            k += 1
    return bytes(out)
