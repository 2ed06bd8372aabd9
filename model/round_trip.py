import argparse
import bz2
import sys
import time

from bse_model import trace_block
from front_end import front_end, stream
from sources import random_bytes, text_bytes


def compress(source, limit=32768):
    blocks = front_end(source, limit)
    bits = [trace_block(b.data, b.origin, b.crc)['bits'] for b in blocks]
    return stream(bits, [b.crc for b in blocks])


def decodes_to(compressed, source):
    try:
        return bz2.decompress(compressed) == source
    except (OSError, ValueError, EOFError):
        return False


def main(argv=None):
    parser = argparse.ArgumentParser(description='code data with the model and decode it with bz2')
    parser.add_argument('file', nargs='?')
    parser.add_argument('--text', type=int, metavar='BYTES')
    parser.add_argument('--random', type=int, metavar='BYTES')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args(argv)

    if args.file:
        with open(args.file, 'rb') as handle:
            source = handle.read()
    elif args.text:
        source = text_bytes(args.text, args.seed)
    elif args.random:
        source = random_bytes(args.random, args.seed)
    else:
        parser.error('give a file, --text or --random')

    start = time.time()
    compressed = compress(source)
    elapsed = time.time() - start
    reference = bz2.compress(source, 1)
    ok = decodes_to(compressed, source)
    print('source        %d bytes' % len(source))
    print('model         %d bytes (%.3f of source, %.1f s)' % (len(compressed), len(compressed) / max(len(source), 1), elapsed))
    print('bz2 level 1   %d bytes (%.3f of source)' % (len(reference), len(reference) / max(len(source), 1)))
    print('round trip    %s' % ('pass' if ok else 'FAIL'))
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
