#!/usr/bin/env python3
"""Sector format test vectors from the reference model.

Writes two files for the bank testbench, all numbers hexadecimal and one
vector per line after a count line:

fpc_vectors.hex  sector, length minus one, stored segments, string length
                 in bits (header and fields, also for raw sectors), first merge
fpc_merges.hex   old sector, new data, byte mask, merged sector, length
                 minus one, stored segments, next merge

The stored segments are the 256-bit frame image of the sector at start 0
(segments past the length are zero). Merge indices count from 1, and 0
means none. The next merge of a merge vector starts from its merged sector,
so merges form chains.
"""

import argparse
import os
import random
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "model"))

import fpc_ref  # noqa: E402

# Prefix codes of each field width
CODES_OF_WIDTH = {0: (0,), 4: (1,), 8: (2, 6), 16: (3, 4, 5), 32: (7,)}
WIDTHS = (0, 4, 8, 16, 32)


def widths_for_sum(rng, total, words=8):
    """Return a random list of field widths with the given sum, or None."""
    if words == 0:
        return [] if total == 0 else None
    choices = list(WIDTHS)
    rng.shuffle(choices)
    for width in choices:
        rest = total - width
        if 0 <= rest <= 32 * (words - 1):
            tail = widths_for_sum(rng, rest, words - 1)
            if tail is not None:
                return [width] + tail
    return None


def reachable_totals():
    """Return every string length that eight fields can give."""
    sums = {0}
    for _ in range(8):
        sums = {total + width for total in sums for width in WIDTHS}
    return sorted(fpc_ref.HEADER_BITS + total for total in sums)


def sector_with_bits(rng, total_bits):
    """Return a sector whose compressed string has exactly total_bits bits."""
    widths = widths_for_sum(rng, total_bits - fpc_ref.HEADER_BITS)
    words = [fpc_ref.example_word(rng, rng.choice(CODES_OF_WIDTH[width])) for width in widths]
    sector = fpc_ref.sector_of(words)
    assert fpc_ref.compressed_bits(sector)[0] == total_bits
    return sector


def directed_sectors(rng):
    sectors = [0]

    # place every pattern in every word position, edge values first
    examples = {}
    for word, prefix in fpc_ref.CLASS_EXAMPLES:
        examples.setdefault(prefix, []).append(word)
    for prefix in range(8):
        for position in range(8):
            words = [0] * 8
            pool = examples[prefix]
            words[position] = pool[position % len(pool)]
            sectors.append(fpc_ref.sector_of(words))

    # fill all eight words with one pattern
    for prefix in range(8):
        pool = examples[prefix]
        sectors.append(fpc_ref.sector_of([pool[index % len(pool)] for index in range(8)]))

    # cover each segment boundary and the raw threshold
    for segments in range(1, 8):
        for total_bits in (32 * segments - 4, 32 * segments, 32 * segments + 4):
            if total_bits >= fpc_ref.HEADER_BITS:
                for _ in range(2):
                    sectors.append(sector_with_bits(rng, total_bits))
    for total_bits in (224, 228):
        for _ in range(6):
            sectors.append(sector_with_bits(rng, total_bits))
    return sectors


def random_sectors(rng, count):
    sectors = []
    for _ in range(count):
        if rng.random() < 0.1:
            sectors.append(rng.getrandbits(256))
        else:
            total_bits = rng.choice(reachable_totals())
            sectors.append(sector_with_bits(rng, total_bits))
    return sectors


def merge_step(rng, old):
    """Return (kind, new data, mask) for one merge of the old sector."""
    kind = rng.choice(("none", "full", "zero", "same", "raw", "bytes"))
    data = rng.getrandbits(256)
    mask = 0
    if kind == "full":
        mask = (1 << 32) - 1
        data = sector_with_bits(rng, rng.choice(reachable_totals()))
    elif kind == "zero":
        data = 0
        for word in rng.sample(range(8), rng.randrange(1, 9)):
            mask |= 0xF << (4 * word)
    elif kind == "same":
        words = fpc_ref.words_of(old)
        position = rng.randrange(8)
        prefix = fpc_ref.classify(words[position])
        words[position] = fpc_ref.example_word(rng, prefix)
        data = fpc_ref.sector_of(words)
        mask = 0xF << (4 * position)
    elif kind == "raw":
        for word in rng.sample(range(8), rng.randrange(1, 4)):
            mask |= 0xF << (4 * word)
    elif kind == "bytes":
        mask = rng.getrandbits(32)
    return kind, data, mask


def build(seed, random_count, chains, chain_length):
    rng = random.Random(seed)
    sectors = directed_sectors(rng) + random_sectors(rng, random_count)
    vectors = []
    for sector in sectors:
        length, stored = fpc_ref.encode(sector)
        vectors.append([sector, length - 1, stored, 0])

    # chain merges from a spread of starting vectors
    merges = []
    for chain in range(chains):
        start = (chain * len(vectors)) // chains
        old = vectors[start][0]
        vectors[start][3] = len(merges) + 1
        for step in range(chain_length):
            kind, data, mask = merge_step(rng, old)
            merged = fpc_ref.merge(old, data, mask)
            length, stored = fpc_ref.encode(merged)
            following = len(merges) + 2 if step < chain_length - 1 else 0
            merges.append([old, data, mask, merged, length - 1, stored, following, kind])
            old = merged
    return vectors, merges


def render(vectors, merges, seed):
    origin = f"// Generated by scripts/gen_fpc_vectors.py --seed {seed}. Do not edit."
    vector_lines = [
        origin,
        "// count, then: sector, length minus one, stored segments, bits, first merge",
        f"{len(vectors):x}",
    ]
    for sector, length_minus_one, stored, first in vectors:
        total_bits, _ = fpc_ref.compressed_bits(sector)
        vector_lines.append(f"{sector:064x} {length_minus_one:x} {stored:064x} {total_bits:x} {first:x}")

    merge_lines = [
        origin,
        "// count, then: old sector, new data, byte mask, merged sector, length minus one,",
        "// stored segments, next merge",
        f"{len(merges):x}",
    ]
    for old, data, mask, merged, length_minus_one, stored, following, _ in merges:
        merge_lines.append(f"{old:064x} {data:064x} {mask:08x} {merged:064x} "
                           f"{length_minus_one:x} {stored:064x} {following:x}")
    return "\n".join(vector_lines) + "\n", "\n".join(merge_lines) + "\n"


def summary(vectors, merges):
    lengths = [0] * 9
    for vector in vectors:
        lengths[vector[1] + 1] += 1
    print("vectors by length 1..8: " + " ".join(str(count) for count in lengths[1:]))
    for total_bits in (224, 228):
        count = sum(1 for vector in vectors if fpc_ref.compressed_bits(vector[0])[0] == total_bits)
        print(f"vectors of exactly {total_bits} bits: {count}")
    outcome = {"shrink": 0, "keep": 0, "grow": 0}
    for merge in merges:
        old_length, _ = fpc_ref.encode(merge[0])
        new_length = merge[4] + 1
        if new_length < old_length:
            outcome["shrink"] += 1
        elif new_length == old_length:
            outcome["keep"] += 1
        else:
            outcome["grow"] += 1
    print("merges: " + ", ".join(f"{name} {count}" for name, count in outcome.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=400, help="random sectors")
    parser.add_argument("--chains", type=int, default=200, help="merge chains")
    parser.add_argument("--chain-length", type=int, default=3)
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare the files in --out with fresh output, write nothing")
    args = parser.parse_args()

    print(f"building vectors, seed {args.seed}")
    vectors, merges = build(args.seed, args.random, args.chains, args.chain_length)
    texts = dict(zip(("fpc_vectors.hex", "fpc_merges.hex"), render(vectors, merges, args.seed)))
    summary(vectors, merges)

    # check each vector against the decoder before use
    for sector, length_minus_one, stored, _ in vectors:
        assert fpc_ref.decode(stored, length_minus_one + 1) == sector
    for merge in merges:
        assert fpc_ref.decode(merge[5], merge[4] + 1) == merge[3]

    failed = False
    for name, text in texts.items():
        path = os.path.join(args.out, name)
        if args.check:
            try:
                with open(path) as handle:
                    same = handle.read() == text
            except OSError as error:
                print(f"FAIL {path}: {error}")
                failed = True
                continue
            print(f"{'ok  ' if same else 'FAIL'} {path}{'' if same else ' differs from the model'}")
            failed |= not same
        else:
            os.makedirs(args.out, exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)
            print(f"wrote {path}: {text.count(chr(10))} lines")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
