#!/usr/bin/env python3
"""Correlation parts and their model magnitude for the peak unit's own bench."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rre_model as model  # noqa: E402

VECTORS = 4096
SEED = 1203
PART_BITS = 36
MAGNITUDE_BITS = 24
PORT_LIMIT = (1 << (PART_BITS - 1)) - 1

# Template parts are clamped to -32767 and taps reach -32768, so no lane forms a larger part.
PART_LIMIT = model.TEMPLATE_TAPS * 2 * 32767 * 32768


def draw(rng, limit):
    """A value up to limit whose bit length is itself random, so small parts are not rare."""
    width = rng.randint(0, limit.bit_length())
    return min(rng.getrandbits(width) if width else 0, limit)


def signed(rng, part):
    return -part if rng.getrandbits(1) else part


def carry_vectors(rng):
    """Larger and smaller part around bit 2 of the low sum of the magnitude stage.

    The stage adds the larger part's bits 10:0 to bits 11:1 of the smaller. Bits 3:0 of
    both take every combination, and above them each column has exactly one bit set, so
    the carry out of that sum is the carry out of bit 3.
    """
    vectors = []
    for combination in range(256):
        larger_low = combination & 0xF
        half_low = combination >> 4
        for draw_index in range(4):
            spread = rng.getrandbits(7)
            larger_bits = (spread << 4) | larger_low
            half_bits = ((~spread & 0x7F) << 4) | half_low

            smaller_high = draw(rng, (PART_LIMIT >> 12) - 2)
            smaller = (smaller_high << 12) | (half_bits << 1) | rng.getrandbits(1)
            larger_high = rng.randint((smaller >> 11) + 1, (PART_LIMIT >> 11) - 1)
            larger = (larger_high << 11) | larger_bits

            if (draw_index + combination) % 2 == 0:
                vectors.append((signed(rng, larger), signed(rng, smaller)))
            else:
                vectors.append((signed(rng, smaller), signed(rng, larger)))
    return vectors


def extreme_vectors():
    parts = [0, 1, 2, 3, 4, 7, 0x7FF, 0x800, 0xFFF, 0x1000, PART_LIMIT - 1, PART_LIMIT, PORT_LIMIT]
    values = sorted({sign * part for part in parts for sign in (1, -1)})
    vectors = []
    for ci in values:
        for cq in values:
            if model.magnitude(ci, cq) < (1 << MAGNITUDE_BITS):
                vectors.append((ci, cq))
    return vectors


def random_vectors(rng, count):
    return [(signed(rng, draw(rng, PART_LIMIT)), signed(rng, draw(rng, PART_LIMIT))) for _ in range(count)]


def hex_line(ci, cq):
    mask = (1 << PART_BITS) - 1
    m = model.magnitude(ci, cq)
    assert 0 <= m < (1 << MAGNITUDE_BITS), (ci, cq, m)
    word = ((ci & mask) << (PART_BITS + MAGNITUDE_BITS)) | ((cq & mask) << MAGNITUDE_BITS) | m
    return f"{word:024x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    rng = random.Random(SEED)
    vectors = carry_vectors(rng) + extreme_vectors()
    if len(vectors) > VECTORS:
        sys.exit(f"{len(vectors)} directed vectors, more than the {VECTORS} of the bench")
    vectors += random_vectors(rng, VECTORS - len(vectors))

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(hex_line(ci, cq) + "\n" for ci, cq in vectors))
    print(f"{args.output}: {len(vectors)} vectors")


if __name__ == "__main__":
    main()
