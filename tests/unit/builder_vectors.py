#!/usr/bin/env python3
"""Count vectors and expected lengths and codes for the code-builder testbench.

usage: builder_vectors.py OUT_DIR [SEED] [CASES]

Writes counts.hex, one 16-bit count per line in the order case, table, symbol
(6 x 258 lines a case), and expect.hex, one line per count with
{length[4:0], code[16:0]}. Both end with a sentinel line with bit 24 set.
cases.txt names the kind of each case and the limiting steps of its tables.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import bse_model  # noqa: E402

TABLES = 6
ALPHABET = 258
MAX_COUNT = 32769
SENTINEL = 1 << 24

# chain above a block of 248 weight-1 leaves: every chain weight just exceeds the
# subtree below it, so the block sits at depth 18 before limiting
CHAIN = [125, 249, 374, 623, 997, 1620, 2617, 4237, 6854, 11091]


def scale(counts):
    total = sum(counts)
    if total > MAX_COUNT:
        counts = [c * MAX_COUNT // total for c in counts]
    return counts


def limit_steps(counts):
    return bse_model.build_lengths(counts)[1]['limit_steps']


def deep_counts(rng, rounds):
    """Local search from the chain for counts that need many limiting steps."""
    counts = [0] * (ALPHABET - len(CHAIN)) + list(CHAIN)
    best = limit_steps(counts)
    for _ in range(rounds):
        trial = list(counts)
        for _ in range(rng.randrange(1, 4)):
            v = rng.randrange(ALPHABET)
            pick = rng.random()
            if pick < 0.5 and trial[v] > 0:
                trial[v] = max(0, trial[v] + rng.randrange(-trial[v] // 8 - 2, trial[v] // 8 + 3))
            elif pick < 0.6:
                trial[v] = 0
            elif pick < 0.7:
                trial[v] = rng.randrange(0, 40)
            else:
                u = rng.randrange(ALPHABET)
                trial[v], trial[u] = trial[u], trial[v]
        if sum(trial) > MAX_COUNT:
            continue
        steps = limit_steps(trial)
        if steps >= best:
            counts, best = trial, steps
    return counts


def fibonacci_counts(rng):
    counts = [0] * ALPHABET
    a, b = 1, 1
    total = 0
    for v in rng.sample(range(ALPHABET), ALPHABET):
        if total + a > MAX_COUNT:
            break
        counts[v] = a
        total += a
        a, b = b, a + b
    return counts


def table_counts(rng, kind):
    if kind == 'random':
        top = rng.choice([2, 30, 300, 3000])
        return scale([rng.randrange(0, top) for _ in range(ALPHABET)])
    if kind == 'zero':
        return [0] * ALPHABET
    if kind == 'dominant':
        counts = [0] * ALPHABET
        counts[rng.randrange(ALPHABET)] = MAX_COUNT - rng.randrange(0, 300)
        for _ in range(rng.randrange(0, 5)):
            counts[rng.randrange(ALPHABET)] += 1
        return scale(counts)
    if kind == 'fibonacci':
        return fibonacci_counts(rng)
    if kind == 'equal':
        return [rng.choice([1, 7, 100, 127])] * ALPHABET
    if kind == 'deep':
        return deep_counts(rng, rng.randrange(0, 3000))
    if kind == 'skewed':
        counts = [0] * ALPHABET
        for _ in range(rng.randrange(1, MAX_COUNT)):
            counts[min(ALPHABET - 1, int(rng.paretovariate(1.1)) - 1)] += 1
        return counts
    if kind == 'full':
        counts = scale([rng.randrange(0, 400) for _ in range(ALPHABET)])
        counts[rng.randrange(ALPHABET)] += MAX_COUNT - sum(counts)
        return counts
    raise ValueError(kind)


KINDS = ['random', 'zero', 'dominant', 'fibonacci', 'equal', 'deep', 'skewed', 'full']


def main():
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    cases = int(sys.argv[3]) if len(sys.argv) > 3 else 24
    rng = random.Random(seed)
    out.mkdir(parents=True, exist_ok=True)
    count_lines = []
    expect_lines = []
    notes = []
    for case in range(cases):
        if case < len(KINDS):
            kinds = [KINDS[case]] * TABLES
        else:
            kinds = [rng.choice(KINDS) for _ in range(TABLES)]
        steps = []
        for kind in kinds:
            counts = table_counts(rng, kind)
            lengths, detail = bse_model.build_lengths(counts)
            codes = bse_model.canonical_codes(lengths)
            steps.append(detail['limit_steps'])
            for v in range(ALPHABET):
                count_lines.append('%04x' % counts[v])
                expect_lines.append('%06x' % ((lengths[v] << 17) | codes[v]))
        notes.append('%d %s steps %s' % (case, ','.join(kinds), ','.join(map(str, steps))))
    count_lines.append('%07x' % SENTINEL)
    expect_lines.append('%07x' % SENTINEL)
    (out / 'counts.hex').write_text('\n'.join(count_lines) + '\n')
    (out / 'expect.hex').write_text('\n'.join(expect_lines) + '\n')
    (out / 'cases.txt').write_text('\n'.join(notes) + '\n')


if __name__ == '__main__':
    main()
