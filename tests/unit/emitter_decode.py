#!/usr/bin/env python3
"""Decode one emitter packet with bz2 and compare it with the case's source bytes.

usage: emitter_decode.py CASE_DIR WORDS_FILE

WORDS_FILE holds the packet as the testbench saw it, one word a line in the vector
form {2'b0, tuser, tlast, tdata}. The block is wrapped as a one-block stream
("BZh1", the block, the end marker and the combined CRC) before decoding.
"""

import bz2
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import front_end  # noqa: E402


def main():
    case = Path(sys.argv[1])
    lines = [int(line, 16) for line in Path(sys.argv[2]).read_text().split()]
    lines = [value for value in lines if not value >> 67]
    status = lines[-1]
    if (status >> 64) & 3 != 3:
        sys.exit('emitter_decode: last word is not a status word')
    data = status & ((1 << 64) - 1)
    crc = data & 0xFFFFFFFF
    bit_length = (data >> 32) & 0xFFFFF
    words = lines[:-1]
    if len(words) != (bit_length + 63) // 64:
        sys.exit('emitter_decode: %d data words for %d bits' % (len(words), bit_length))
    bits = ''.join(format(int.from_bytes((w & ((1 << 64) - 1)).to_bytes(8, 'little'), 'big'), '064b') for w in words)
    if bits[bit_length:].strip('0'):
        sys.exit('emitter_decode: padding is not zero')
    stream = front_end.stream([bits[:bit_length]], [crc])
    source = (case / 'source.bin').read_bytes()
    try:
        decoded = bz2.decompress(stream)
    except (OSError, ValueError) as error:
        sys.exit('emitter_decode: %s: bz2 rejects the stream: %s' % (case.name, error))
    if decoded != source:
        sys.exit('emitter_decode: %s: decoded %d bytes differ from the %d source bytes' % (case.name, len(decoded), len(source)))
    print('emitter_decode: %s: %d bits, %d bytes decoded and equal' % (case.name, bit_length, len(decoded)))


if __name__ == '__main__':
    main()
