#!/usr/bin/env python3
"""Frequent-pattern sector format, reference model."""

import random
import sys

WORD_MASK = 0xFFFFFFFF
HEADER_BITS = 24
COMPRESSED_LIMIT = 224

# Field width in bits for each prefix code
FIELD_BITS = (0, 4, 8, 16, 16, 16, 8, 32)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value & WORD_MASK


def fits_signed(word, bits):
    return sign_extend(word, bits) == word


def classify(word):
    """Return the lowest prefix code whose pattern fits the word."""
    word &= WORD_MASK
    low_byte = word & 0xFF
    if word == 0:
        return 0
    if fits_signed(word, 4):
        return 1
    if fits_signed(word, 8):
        return 2
    if fits_signed(word, 16):
        return 3
    if word & 0xFFFF == 0:
        return 4
    high_half = word >> 16
    low_half = word & 0xFFFF
    high_byte = (word >> 16) & 0xFF
    if high_half == sign_extend(high_byte, 8) & 0xFFFF and \
            low_half == sign_extend(low_byte, 8) & 0xFFFF:
        return 5
    if word == low_byte * 0x01010101:
        return 6
    return 7


def field(word, prefix):
    """Return the field bits that the prefix keeps of the word."""
    word &= WORD_MASK
    if prefix == 0:
        return 0
    if prefix in (1, 2, 3):
        return word & ((1 << FIELD_BITS[prefix]) - 1)
    if prefix == 4:
        return word >> 16
    if prefix == 5:
        return (((word >> 16) & 0xFF) << 8) | (word & 0xFF)
    if prefix == 6:
        return word & 0xFF
    return word


def expand(value, prefix):
    """Return the word that a field and its prefix stand for."""
    if prefix == 0:
        return 0
    if prefix in (1, 2, 3):
        return sign_extend(value, FIELD_BITS[prefix])
    if prefix == 4:
        return (value & 0xFFFF) << 16
    if prefix == 5:
        high = sign_extend(value >> 8, 8) & 0xFFFF
        low = sign_extend(value, 8) & 0xFFFF
        return (high << 16) | low
    if prefix == 6:
        return (value & 0xFF) * 0x01010101
    return value & WORD_MASK


def words_of(sector):
    return [(sector >> (32 * index)) & WORD_MASK for index in range(8)]


def sector_of(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & WORD_MASK) << (32 * index)
    return value


def compressed_bits(sector):
    """Return (T, bit string) of the compressed form, raw or not."""
    stream = 0
    position = HEADER_BITS
    for index, word in enumerate(words_of(sector)):
        prefix = classify(word)
        stream |= prefix << (3 * index)
        stream |= field(word, prefix) << position
        position += FIELD_BITS[prefix]
    return position, stream


def encode(sector):
    """Return (length in segments, stored 256-bit value)."""
    total_bits, stream = compressed_bits(sector)
    if total_bits > COMPRESSED_LIMIT:
        return 8, sector
    length = (total_bits + 31) // 32
    return length, stream


def decode(stored, length):
    """Return the sector from its stored segments (bits past the length are ignored)."""
    if length == 8:
        return stored
    stored &= (1 << (32 * length)) - 1
    words = []
    position = HEADER_BITS
    for index in range(8):
        prefix = (stored >> (3 * index)) & 7
        width = FIELD_BITS[prefix]
        value = (stored >> position) & ((1 << width) - 1) if width else 0
        words.append(expand(value, prefix))
        position += width
    return sector_of(words)


def merge(old, new, mask):
    """Return old with byte i replaced by new's where mask bit i is set."""
    result = old
    for index in range(32):
        if (mask >> index) & 1:
            byte_mask = 0xFF << (8 * index)
            result = (result & ~byte_mask) | (new & byte_mask)
    return result


# Known answers
CLASS_EXAMPLES = (
    (0x00000000, 0), (0x00000001, 1), (0x00000007, 1), (0xFFFFFFF8, 1),
    (0xFFFFFFFF, 1), (0x00000008, 2), (0xFFFFFFF7, 2), (0x0000007F, 2),
    (0xFFFFFF80, 2), (0x00000080, 3), (0xFFFFFF7F, 3), (0x00007FFF, 3),
    (0xFFFF8000, 3), (0x00010000, 4), (0xFFFF0000, 4), (0x80000000, 4),
    (0xFF800012, 5), (0x007F0080, 7), (0x007FFF80, 5), (0x00010002, 5),
    (0x5A5A5A5A, 6), (0x80808080, 6), (0x7F7F7F7F, 6), (0x00008000, 7),
    (0x12345678, 7), (0x00FF00FF, 7), (0xFF00FF00, 7), (0x01010101, 6),
)


def self_test(count=20000, seed=7):
    failures = 0
    for word, expected in CLASS_EXAMPLES:
        got = classify(word)
        if got != expected:
            print(f"classify {word:08x}: got {got}, expected {expected}")
            failures += 1

    rng = random.Random(seed)
    for _ in range(count):
        words = [example_word(rng, rng.randrange(8)) for _ in range(8)]
        sector = sector_of(words)
        length, stored = encode(sector)
        if decode(stored, length) != sector:
            print(f"round trip failed for {sector:064x}")
            failures += 1
        total_bits, _ = compressed_bits(sector)
        if (length == 8) != (total_bits > COMPRESSED_LIMIT):
            print(f"length {length} wrong for {total_bits} bits")
            failures += 1
        if length < 8 and stored >> (32 * length):
            print(f"bits past the length are not zero for {sector:064x}")
            failures += 1

    print(f"fpc_ref self-test: {len(CLASS_EXAMPLES) + count} cases, {failures} failures")
    return failures == 0


def example_word(rng, prefix):
    """Return a random word that classifies exactly as the prefix."""
    while True:
        if prefix == 0:
            word = 0
        elif prefix == 1:
            word = sign_extend(rng.randrange(16), 4)
        elif prefix == 2:
            word = sign_extend(rng.randrange(256), 8)
        elif prefix == 3:
            word = sign_extend(rng.randrange(1 << 16), 16)
        elif prefix == 4:
            word = rng.randrange(1 << 16) << 16
        elif prefix == 5:
            high = sign_extend(rng.randrange(256), 8) & 0xFFFF
            low = sign_extend(rng.randrange(256), 8) & 0xFFFF
            word = (high << 16) | low
        elif prefix == 6:
            word = rng.randrange(256) * 0x01010101
        else:
            word = rng.randrange(1 << 32)
        if classify(word) == prefix:
            return word


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
