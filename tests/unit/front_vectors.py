#!/usr/bin/env python3
"""Reference move-to-front and zero-run coding, and vectors for the front-end testbenches.

usage: front_vectors.py OUT_DIR [SEED]

Writes mtf.in.hex, mtf.out.hex, zero_run.in.hex and zero_run.out.hex.
Input lines are {dense, start, last, value[7:0]}: start makes the testbench pulse
clear first, dense keeps it from inserting idle cycles before and inside that block.
mtf.out.hex lines are {last, rank[7:0]}. zero_run.out.hex lines are a symbol
(0x0SSSS) or the end of a block with its symbol count (0x1CCCC).
Every file ends with a sentinel line with its top bit set.
"""

import random
import sys
from pathlib import Path

RUNA = 0
RUNB = 1


def move_to_front(block):
    order = list(range(256))
    ranks = []
    for value in block:
        rank = order.index(value)
        ranks.append(rank)
        order.pop(rank)
        order.insert(0, value)
    return ranks


def zero_run(ranks):
    symbols = []
    zeros = 0
    for position, rank in enumerate(ranks + [None]):
        if rank == 0:
            zeros += 1
            continue
        if zeros:
            k = zeros - 1
            while True:
                symbols.append(RUNB if k & 1 else RUNA)
                if k < 2:
                    break
                k = (k - 2) >> 1
            zeros = 0
        if rank is not None:
            symbols.append(rank + 1)
    return symbols


def mtf_blocks(rng):
    blocks = []
    blocks.append([rng.randrange(256) for _ in range(3000)])
    blocks.append([0x41] * 700)
    blocks.append([0x00] * 300 + [0xff] * 300)
    blocks.append([0x12, 0x34] * 400)
    blocks.append([0x00, 0xff] * 300)
    blocks.append([value for value in range(256)] * 3)
    blocks.append([value for value in range(255, -1, -1)] * 3)
    blocks.append([0xff] + [0x00] + [0xff] * 20)
    for length in (1, 2, 3, 5):
        blocks.append([rng.randrange(256) for _ in range(length)])
    for _ in range(12):
        alphabet = rng.sample(range(256), rng.choice((2, 3, 4, 8, 32)))
        length = rng.randrange(1, 1500)
        block = []
        while len(block) < length:
            block.extend([rng.choice(alphabet)] * rng.choice((1, 1, 1, 2, 3, 7)))
        blocks.append(block[:length])
    return blocks


def zero_run_blocks(rng):
    def nonzero():
        return rng.randrange(1, 256)

    blocks = []
    block = []
    for length in range(1, 71):
        block.extend([0] * length + [nonzero()])
    blocks.append(block)
    for length in range(1, 71):
        blocks.append([nonzero(), nonzero()] + [0] * length)
    for length in range(1, 71):
        blocks.append([0] * length)
    blocks.append([255, 1, 255, 1])
    blocks.append([0] * 32767 + [nonzero()])
    blocks.append([nonzero() for _ in range(400)])
    blocks.append([0] * 32768)
    blocks.append([0] * 20000 + [nonzero()] + [0] * 12000)
    for length in (127, 128, 255, 256, 1023, 1024, 4095, 16383, 16384):
        blocks.append([0] * length + [nonzero()] * 40 + [0] * min(length - 1, 32768 - 40 - length))
    for _ in range(40):
        length = rng.randrange(1, 3000)
        block = []
        while len(block) < length:
            if rng.random() < 0.5:
                block.extend([0] * rng.choice((1, 2, 3, rng.randrange(1, 200))))
            else:
                block.append(nonzero())
        blocks.append(block[:length])
    return blocks


def write_stimulus(path, blocks, dense):
    assert all(1 <= len(block) <= 32768 for block in blocks)
    with open(path, "w") as stream:
        for number, block in enumerate(blocks):
            for index, value in enumerate(block):
                word = (number in dense) << 10 | (index == 0) << 9 | (index == len(block) - 1) << 8 | value
                stream.write(f"{word:03x}\n")
        stream.write("800\n")


def main(argv):
    out_dir = Path(argv[1])
    seed = int(argv[2]) if len(argv) > 2 else 1
    rng = random.Random(seed)
    out_dir.mkdir(parents=True, exist_ok=True)

    blocks = mtf_blocks(rng)
    write_stimulus(out_dir / "mtf.in.hex", blocks, dense={1, 2, 3, 4, 5, 6, 7, 8, 9})
    with open(out_dir / "mtf.out.hex", "w") as stream:
        for block in blocks:
            ranks = move_to_front(block)
            for index, rank in enumerate(ranks):
                stream.write(f"{(index == len(ranks) - 1) << 8 | rank:03x}\n")
        stream.write("800\n")

    blocks = zero_run_blocks(rng)
    longest = next(number for number, block in enumerate(blocks) if len(block) == 32768 and block[-1])
    write_stimulus(out_dir / "zero_run.in.hex", blocks, dense={longest + 1, longest + 2, longest + 3})
    with open(out_dir / "zero_run.out.hex", "w") as stream:
        for block in blocks:
            symbols = zero_run(block)
            for symbol in symbols:
                stream.write(f"{symbol:05x}\n")
            stream.write(f"{1 << 16 | len(symbols):05x}\n")
        stream.write("80000\n")

    mtf_bytes = sum(1 for _ in open(out_dir / "mtf.in.hex")) - 1
    ranks = sum(len(block) for block in blocks)
    print(f"mtf: {mtf_bytes} bytes; zero run: {len(blocks)} blocks, {ranks} ranks")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
