#!/usr/bin/env python3
import argparse
import bz2
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'model'))

from bse_model import split_word, trace_block, word  # noqa: E402
from front_end import block_crc, bwt, front_end, inverse_bwt, stream, undo_rle1  # noqa: E402
from packets import PacketModel, block_beats, config_beat, header_only_beat, header_word  # noqa: E402
from sources import limit_source, random_bytes, text_bytes  # noqa: E402

SENTINEL = 1 << 67
TLAST = 1 << 64
TUSER = 1 << 65

# a Fibonacci-like histogram over runa and ranks 1 to 6, the same in every group, so that every group
# picks table 5 and its lightest leaves reach length 15 without the length limit. The single rank 7
# is one of those leaves, which puts a code of length 15 into the data
DEEP_CHAIN = (2943, 1807, 1109, 680, 417, 256, 157, 1)


class Case:
    def __init__(self, name, engines=4):
        self.name = name
        self.engines = engines
        self.beats = []
        self.decodable = []
        self.tag = 0

    def next_tag(self, tag):
        if tag is None:
            tag = self.tag
            self.tag = (self.tag + 1) & 3
        return tag

    def source(self, data, tag=None, blocks=1):
        coded = front_end(data)
        if blocks is not None and len(coded) != blocks:
            raise ValueError('%s: source gave %d blocks' % (self.name, len(coded)))
        for block in coded:
            self.beats += block_beats(block.data, block.origin, block.crc, self.next_tag(tag))
            self.decodable.append((block.data, block.origin, block.crc, block.source))
        return coded

    def raw(self, data, origin=0, tag=None):
        # a block given after the front end, decodable when it is a true transform
        plain = inverse_bwt(data, origin)
        if bwt(plain) != (bytes(data), origin):
            raise ValueError('%s: raw block is not a transform' % self.name)
        source = undo_rle1(plain)
        crc = block_crc(source)
        self.beats += block_beats(data, origin, crc, self.next_tag(tag))
        self.decodable.append((bytes(data), origin, crc, source))

    def config(self, enables, stream_id, extra=0, tlast=1):
        self.beats.append(config_beat(enables, stream_id, tlast) | extra)

    def header_only(self, length, origin, crc, tag=None):
        self.beats.append(header_only_beat(length, origin, crc, self.next_tag(tag)))

    def write(self, directory):
        model = PacketModel(self.engines)
        for beat in self.beats:
            model.push(beat)
        self.words = model.words
        self.blocks = model.blocks
        for data, origin, crc, source in self.decodable:
            bits = trace_block(data, origin, crc)['bits']
            try:
                decoded = bz2.decompress(stream([bits], [crc]))
            except OSError as error:
                decoded = error
            if decoded != source:
                raise AssertionError('%s: a block does not decode (%s)' % (self.name, decoded if isinstance(decoded, OSError) else 'wrong data'))
        for suffix, lines in (('in', self.beats), ('out', self.words)):
            with open(os.path.join(directory, '%s.%s.hex' % (self.name, suffix)), 'w') as handle:
                for value in list(lines) + [SENTINEL]:
                    handle.write('%017x\n' % value)


def spread(count, parts):
    return [(count * (g + 1)) // parts - (count * g) // parts for g in range(parts)]


def chain_block(chain, seed):
    """Bytes whose ranks hold chain[0] lone zeros (runa) and chain[r] ranks r, shuffled within each group.

    The bytes are given after the front end and are no transform of a source, so they have no round trip."""
    rng = random.Random(seed)
    groups = -(-(sum(chain) + 1) // 50)
    ranks = []
    zeros = spread(chain[0], groups)
    for g in range(groups):
        group = []
        for rank, count in enumerate(chain[1:], 1):
            group += [rank] * spread(count, groups)[g]
        rng.shuffle(group)
        after = set(rng.sample(range(len(group)), zeros[g]))
        for j, rank in enumerate(group):
            ranks.append(rank)
            if j in after:
                ranks.append(0)
    order = list(range(256))
    data = bytearray()
    for rank in ranks:
        byte = order.pop(rank)
        order.insert(0, byte)
        data.append(byte)
    return bytes(data)


def symbol_block(symbols):
    """Bytes whose ranks give exactly these symbols, where runa and runb stand for one and two zeros.

    Neither run symbol may follow another. The bytes are no transform of a source, as in chain_block."""
    ranks = []
    for symbol in symbols:
        ranks += [0] * (symbol + 1) if symbol < 2 else [symbol - 1]
    order = list(range(256))
    data = bytearray()
    for rank in ranks:
        byte = order.pop(rank)
        order.insert(0, byte)
        data.append(byte)
    if trace_block(data)['symbols'] != list(symbols):
        raise AssertionError('symbol_block: the ranks do not give the symbols back')
    return bytes(data)


def heavy_leaf_block():
    """Every group holds 20, 15 and 15 of ranks 1 to 3, so one table takes all 210 groups and the weight
    of its heaviest leaf, 4200, has bit 12 set."""
    rng = random.Random(1)
    symbols = []
    for _ in range(210):
        group = [2] * 20 + [3] * 15 + [4] * 15
        rng.shuffle(group)
        symbols += group
    data = symbol_block(symbols)
    heavy = [b['weights'][b['order'][-1]] for p in trace_block(data)['passes'] for b in p['builds']]
    if not any(weight & 4096 for weight in heavy):
        raise AssertionError('heavy_leaf_block: no heaviest leaf with bit 12 set')
    return data


def runb_table_block():
    """Runa fills the first initial partition and runb the second, so table 4 takes the 24 groups that are
    half runb, and counts 600 runb in every pass."""
    rng = random.Random(1)
    kinds = ['runb'] * 24 + ['runa'] * 60 + ['low'] * 30 + ['high'] * 30
    random.Random(3).shuffle(kinds)
    symbols = []
    for kind in kinds:
        for j in range(50):
            if kind == 'runb':
                symbols.append(1 if j % 2 == 0 else rng.choice((2, 3)))
            elif kind == 'runa':
                symbols.append(0 if j % 2 == 0 else rng.choice((4, 5)))
            elif kind == 'low':
                symbols.append(rng.choice(range(6, 30)))
            else:
                symbols.append(rng.choice(range(30, 60)))
    data = symbol_block(symbols)
    if not all(p['counts'][4][1] & 512 for p in trace_block(data)['passes']):
        raise AssertionError('runb_table_block: table 4 counts fewer than 512 runb')
    return data


def runb_beside_step(block):
    """In table 0 or 4 of the last pass, runb and the symbol at its sorted position xor 1 differ in length."""
    last = trace_block(block.data, block.origin)['passes'][-1]
    for table in (0, 4):
        order = last['builds'][table]['order']
        lengths = last['lengths'][table]
        if lengths[order[order.index(1) ^ 1]] != lengths[1]:
            return True
    return False


def edges():
    case = Case('edges')
    for data in (b'A', b'\x00', b'\xff', b'ab', b'\x00\x00', b'zz', b'kkk'):
        case.source(data)
    case.raw(b'\x77' * 8)
    case.raw(b'\x00' * 255)
    case.raw(b'\x41' * 300)
    for count in (49, 50, 51, 99, 100, 101):
        block = case.source(bytes(range(1, count + 1)))[0]
        stored = trace_block(block.data, block.origin)['S']
        if stored != count:
            raise AssertionError('edges: %d stored symbols, wanted %d' % (stored, count))

    # each engine in turn: codes of length 15 from table 5, then runb next to a length step
    deep = chain_block(DEEP_CHAIN, 1)
    trace = trace_block(deep)
    sent = [trace['lengths'][5][symbol] for g, table in enumerate(trace['selectors']) if table == 5
            for symbol in trace['symbols'][50 * g:50 * g + 50]]
    if 15 not in sent:
        raise AssertionError('edges: the deep block sends no code of length 15 from table 5')
    for enables in (0b0001, 0b0010):
        case.config(enables, 0)
        case.beats += block_beats(deep, 0, block_crc(deep), case.next_tag(None))
    for data in (text_bytes(100, 825), text_bytes(180, 806)):
        for enables in (0b0001, 0b0010):
            case.config(enables, 0)
            block = case.source(data)[0]
        if not runb_beside_step(block):
            raise AssertionError('edges: runb of block %s is not next to a length step' % data[:12])
    case.config(0b1111, 0)
    return case


def order():
    case = Case('order')
    limit = limit_source()
    case.source(limit, tag=0)

    # the same block on engine 1 alone, so that the limit acts in both engines at once
    case.config(0b0010, 0)
    case.source(limit, tag=1)
    case.config(0b1111, 0)
    for data, tag in zip((b'a', b'b', b'c', b'\x00', b'\xff', b'z'), (1, 2, 3, 0, 1, 2)):
        case.source(data, tag=tag)
    return case


def configuration():
    case = Case('config')
    case.source(text_bytes(40, 301))
    case.config(0b0011, 5)
    case.source(text_bytes(90, 302))
    case.config(0b0000, 9)
    case.source(text_bytes(17, 303))
    case.config(0b0000, 12, extra=0xF0)
    case.config(0b0001, 63)
    case.source(text_bytes(120, 304))
    case.source(random_bytes(64, 305))
    case.config(0b1111, 33, extra=0xFFFF_0000_0000_C030)
    case.source(text_bytes(33, 306))
    case.config(0b0110, 17, tlast=0)
    case.source(random_bytes(9, 307))
    case.config(0b0010, 20)
    case.config(0b0101, 21)
    case.source(text_bytes(200, 308))
    return case


def configuration_two():
    case = Case('config_two', engines=2)
    case.source(text_bytes(30, 311))
    case.config(0b1100, 3)
    case.source(text_bytes(60, 312))
    case.config(0b0110, 4)
    case.source(text_bytes(25, 313))
    case.config(0b1000, 5)
    case.source(random_bytes(12, 314))
    return case


def configuration_four():
    case = Case('config_four', engines=4)
    for k in range(4):
        case.source(text_bytes(24 + 16 * k, 321 + k))

    # engines 2 and 3, then each alone
    case.config(0b1100, 6)
    for k in range(3):
        case.source(random_bytes(10 + 7 * k, 325 + k))
    case.config(0b0100, 7)
    case.source(text_bytes(70, 328))
    case.source(random_bytes(5, 329))

    # engine 2 alone: a leaf weight of 4096 and more at the top of the merge, then runb counts of 512
    # and more in table 4
    for data in (heavy_leaf_block(), runb_table_block()):
        case.beats += block_beats(data, 0, block_crc(data), case.next_tag(None))
    case.config(0b1000, 8)
    case.source(text_bytes(45, 330))
    case.source(text_bytes(12, 331))

    # no built engine, with and without the bits above engine 3
    case.config(0b0000, 9)
    case.config(0b0000, 10, extra=0xF0)
    case.source(random_bytes(20, 332))

    case.config(0b1001, 11, tlast=0)
    case.source(text_bytes(33, 333))
    case.source(random_bytes(17, 334))
    case.config(0b0110, 12)
    case.source(text_bytes(52, 335))
    case.source(random_bytes(3, 336))
    case.config(0b1111, 0)
    case.source(b'\x00')
    return case


def burst():
    case = Case('burst')
    for k, length in enumerate((1, 9, 16, 2, 31, 8, 17, 64, 3, 40, 7, 65)):
        source = random_bytes if k % 2 else text_bytes
        case.source(source(length, 701 + k))
    return case


def errors():
    case = Case('errors')

    # tlast early: 100 bytes announced, 40 sent
    data = text_bytes(100, 401)
    beats = block_beats(data, 7, 0x0BAD0001, 1)[:6]
    case.beats += beats[:-1] + [beats[-1] | TLAST]

    # tlast early on the first data beat of a 13-byte block
    beats = block_beats(random_bytes(13, 402), 3, 0x0BAD0002, 2)[:2]
    case.beats += [beats[0], beats[1] | TLAST]

    # tlast on the header beat
    case.beats.append(word(header_word(20, 0, 0x0BAD0003, 3), tlast=1))

    # no tlast on the last beat, two more beats up to the next tlast
    beats = block_beats(text_bytes(20, 404), 2, 0x0BAD0004, 0)
    case.beats += beats[:-1] + [beats[-1] & ~TLAST, word(0x1111), word(0x2222, tlast=1)]
    case.source(text_bytes(50, 405), tag=1)

    # no tlast on the last beat of a 16-byte block, one more beat
    beats = block_beats(random_bytes(16, 406), 15, 0x0BAD0006, 2)
    case.beats += beats[:-1] + [beats[-1] & ~TLAST, word(0x3333, tlast=1)]

    # origin out of range
    case.beats += block_beats(text_bytes(50, 407), 50, 0x0BAD0007, 3)
    case.beats += block_beats(random_bytes(10, 408), 0x7FFF, 0x0BAD0008, 0)

    # origin out of range and tlast early
    beats = block_beats(text_bytes(30, 409), 31, 0x0BAD0009, 1)[:3]
    case.beats += beats[:-1] + [beats[-1] | TLAST]

    case.source(text_bytes(64, 410), tag=2)
    return case


def workload():
    case = Case('workload')
    text = front_end(text_bytes(4 * 32768 + 1000, 501))[:4]
    noise = front_end(random_bytes(4 * 32768, 502))
    for pair in zip(noise, text):
        for block in pair:
            if len(block.data) != 32768:
                raise AssertionError('workload: block of %d bytes' % len(block.data))
            case.beats += block_beats(block.data, block.origin, block.crc, case.next_tag(None))
            case.decodable.append((block.data, block.origin, block.crc, block.source))
    return case


def small():
    case = Case('small')
    case.source(text_bytes(300, 601))
    case.source(random_bytes(57, 602))
    case.source(b'a' * 40 + b'b' * 3)
    case.config(0b0101, 44)
    case.source(text_bytes(8, 603))
    case.source(random_bytes(200, 604))
    case.source(text_bytes(129, 605))
    case.source(bytes(range(256)) * 2)
    case.config(0b1111, 0)
    case.source(text_bytes(1, 606))
    case.source(b'\x00\x01' * 60)
    return case


def header_alone():
    case = Case('header_alone')
    case.header_only(1, 1, 0x0BAD0801, tag=2)
    return case


def headers():
    case = Case('headers')

    # back to back, with the extremes of length and origin
    for length, origin in ((1, 0), (1, 1), (8, 7), (8, 8), (32768, 32767), (100, 0x7FFF), (2, 5), (9, 3)):
        case.header_only(length, origin, 0x5EED0000 + length)

    # between blocks
    case.source(text_bytes(40, 811))
    case.header_only(40, 2, 0x0BAD0811)
    case.source(random_bytes(9, 812))
    case.header_only(3, 0, 0)
    case.header_only(3, 3, 0xFFFFFFFF)
    case.source(text_bytes(70, 813))

    # beside configurations: a taken one sets the stream ID, a rejected one does not, and one
    # without tlast is still a whole packet
    case.config(0b0011, 5)
    case.header_only(12, 1, 0x0BAD0814)
    case.config(0b0000, 9)
    case.header_only(12, 12, 0x0BAD0815)
    case.config(0b0100, 63, tlast=0)
    case.header_only(5, 0, 0x0BAD0816)
    case.source(text_bytes(25, 814))
    case.header_only(5, 4, 0x0BAD0817)
    case.config(0b1111, 0)
    case.header_only(6, 0, 0x0BAD0818)

    # in the discard after a missing tlast the first header-only beat ends the discard
    beats = block_beats(text_bytes(16, 815), 0, 0x0BAD0819, 1)
    case.beats += beats[:-1] + [beats[-1] & ~TLAST]
    case.header_only(30, 0, 0x0BAD081A)
    case.header_only(30, 31, 0x0BAD081B)

    # a header beat without tlast is discarded as well, then a configuration beat ends the discard
    beats = block_beats(random_bytes(8, 816), 0, 0x0BAD081C, 2)
    case.beats += [beats[0], beats[1] & ~TLAST, word(header_word(20, 0, 0x0BAD081D, 3))]
    case.config(0b0000, 11)
    case.header_only(20, 0, 0x0BAD081E)
    case.source(text_bytes(20, 817))
    return case


def headers_busy():
    case = Case('headers_busy')

    # four blocks keep every engine busy, five header-only packets fill the order queue behind them
    for k in range(4):
        case.source(text_bytes(700, 821 + k))
    for k in range(5):
        case.header_only(700, k, 0x0BAD0820 + k)

    # a block that waits for an engine, with header-only packets on both sides
    case.source(random_bytes(300, 825))
    case.header_only(300, 300, 0x0BAD0825)
    case.source(text_bytes(200, 826))
    case.header_only(1, 0, 0x0BAD0826)
    return case


def headers_reset():
    case = Case('headers_reset')
    case.header_only(20, 0, 0x0BAD0831)
    case.header_only(1, 1, 0x0BAD0832)
    case.source(text_bytes(120, 831))
    case.header_only(57, 3, 0x0BAD0833)
    case.source(random_bytes(57, 832))
    case.config(0b0101, 44)
    case.header_only(90, 90, 0x0BAD0834)
    case.source(text_bytes(90, 833))
    case.config(0b1111, 0)
    case.header_only(30, 0, 0x0BAD0835)
    case.source(text_bytes(30, 834))
    return case


def tuser_discard():
    case = Case('tuser_discard')

    # block A of 8 bytes without tlast, so the configuration beats after it are discarded
    beats = block_beats(text_bytes(40, 841)[:8], 0, 0x0BAD0841, 0)
    case.beats += [beats[0], beats[1] & ~TLAST]
    case.config(0b0001, 12, tlast=0)
    case.beats.append(word(0x1111))
    case.config(0b0000, 13)
    case.source(text_bytes(30, 842), tag=1)
    case.config(0b0011, 7)
    case.source(random_bytes(20, 843), tag=2)
    case.header_only(4, 0, 0x0BAD0842, tag=3)
    return case


def tuser_data():
    case = Case('tuser_data')

    # tuser on the second data beat, on the first, and on the last with tlast
    for k, position in enumerate((2, 1, -1)):
        start = len(case.beats)
        case.source(text_bytes(40, 851 + k))
        case.beats[position if position < 0 else start + position] |= TUSER
    case.header_only(16, 0, 0x0BAD0851)
    return case


def queue_full():
    case = Case('queue_full')

    # with the output held, 23 rejected configurations and a header-only packet fill the output FIFO
    # and the order queue
    for k in range(23):
        case.config(0b0000, k, extra=0xF0 if k % 2 else 0)
    case.header_only(4, 0, 0x0BAD0861)

    # offered while the queue is full
    case.config(0b0110, 21)
    case.config(0b0000, 22)
    case.header_only(9, 9, 0x0BAD0862)
    case.source(text_bytes(30, 861))
    case.header_only(9, 0, 0x0BAD0863)
    case.config(0b1111, 0)
    case.header_only(1, 0, 0x0BAD0864)
    return case


def queue_edge():
    case = Case('queue_edge')

    # 23 one-word packets and a configuration, then a block header as the 24th packet
    for k in range(23):
        if k % 4 == 3:
            case.config(0b0000, 0)
        else:
            case.header_only(k + 1, k % 3, 0x0BAD0870 + k)
    case.config(0b1011, 17)
    case.source(text_bytes(20, 871))

    # offered while the queue is full
    case.header_only(2, 2, 0x0BAD0871)
    case.config(0b1111, 0)
    case.header_only(2, 1, 0x0BAD0872)
    case.source(random_bytes(15, 872))
    return case


CASES = {
    'edges': edges,
    'order': order,
    'config': configuration,
    'config_two': configuration_two,
    'config_four': configuration_four,
    'burst': burst,
    'errors': errors,
    'workload': workload,
    'small': small,
}

# release 2.1: header-only packets, tuser inside packets and the full order queue
ECO_CASES = {
    'header_alone': header_alone,
    'headers': headers,
    'headers_busy': headers_busy,
    'headers_reset': headers_reset,
    'tuser_discard': tuser_discard,
    'tuser_data': tuser_data,
    'queue_full': queue_full,
    'queue_edge': queue_edge,
}


def main():
    parser = argparse.ArgumentParser(description='write the vector files')
    parser.add_argument('names', nargs='*')
    parser.add_argument('--eco', action='store_true', help='the cases of release 2.1 in place of the released ones')
    parser.add_argument('--out', default=os.path.join(HERE, 'cases'))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    known = dict(CASES, **ECO_CASES)
    names = args.names or list(ECO_CASES if args.eco else CASES)

    print('%-14s %7s %7s %7s %7s %7s %9s' % ('case', 'beats', 'words', 'blocks', 'headers', 'cfgerr', 'bytes'))
    for name in names:
        case = known[name]()
        case.write(args.out)
        blocks = [b for b in case.blocks if b is not None and not b['header_only']]
        headers = sum(1 for b in case.blocks if b is not None and b['header_only'])
        errors = len(case.blocks) - len(blocks) - headers
        total = sum(b['length'] for b in blocks)
        statuses = sum(1 for w in case.words if split_word(w)[0])
        assert statuses == len(case.blocks)
        print('%-14s %7d %7d %7d %7d %7d %9d' % (name, len(case.beats), len(case.words), len(blocks), headers, errors, total))


if __name__ == '__main__':
    main()
