# ============================================================================
# weights.py   Seeded BF16 weight tiles
# ============================================================================

import math
import random
import struct

from .params import TILE_COLUMNS, TABLE_SYMBOLS


def bf16_bits(value):
    """Round a float to BF16 (nearest, ties to even) and return its 16 bits."""
    single = struct.unpack(">I", struct.pack(">f", value))[0]
    rounded = single + 0x7FFF + ((single >> 16) & 1)
    return (rounded >> 16) & 0xFFFF


def exponent(weight):
    return (weight >> 7) & 0xFF


def raw_byte(weight):
    return ((weight >> 8) & 0x80) | (weight & 0x7F)


def join(exponent_value, byte):
    return ((byte & 0x80) << 8) | (exponent_value << 7) | (byte & 0x7F)


# ----------------------------------------------------------------------------
# Profiles
# ----------------------------------------------------------------------------

def trained_tile(rng, shape, sigma=0.02, outlier_rate=0.012, zero_rate=0.001):
    """Normal weights with a scale per column, exact zeros and rare outliers.

    Outlier magnitudes are spread over 66 binades, which puts more than 32
    exponent values into about half of the lanes, so those lanes code a few
    escapes.
    """
    scales = [sigma * math.exp(rng.gauss(0.0, 0.35)) for _ in range(TILE_COLUMNS)]
    tile = []
    for _ in range(shape.rows):
        row = []
        for column in range(TILE_COLUMNS):
            draw = rng.random()
            if draw < outlier_rate:
                magnitude = 2.0 ** rng.uniform(-64.0, 2.0)
                value = magnitude if rng.random() < 0.5 else -magnitude
            elif draw < outlier_rate + zero_rate:
                value = 0.0
            else:
                value = rng.gauss(0.0, scales[column])
            row.append(bf16_bits(value))
        tile.append(row)
    return tile


def escape_tile(rng, shape, spread_share=0.35):
    """Normal weights mixed with magnitudes spread over 90 binades.

    The spread part gives rare exponent values (long codes) and more than 32
    values in every lane (many escapes).
    """
    tile = []
    for _ in range(shape.rows):
        row = []
        for _ in range(TILE_COLUMNS):
            if rng.random() < spread_share:
                magnitude = 2.0 ** rng.uniform(-70.0, 20.0)
                value = magnitude if rng.random() < 0.5 else -magnitude
            else:
                value = rng.gauss(0.0, 0.02)
            row.append(bf16_bits(value))
        tile.append(row)
    return tile


def skewed_counts(total):
    """Counts of 33 exponent values whose Huffman code is 13 bits deep.

    Twenty-four single weights form the bottom subtree and each later count
    is about the sum of the two before it, so the 12-bit limit is active.
    The last single value falls outside the table and becomes the escape.
    """
    chain = [25, 26, 50, 76, 126, 202, 328, 530]
    singles = [1] * 24
    return [total - sum(chain) - len(singles)] + chain + singles


def skewed_tile(rng, shape):
    """Every lane holds exactly the counts of skewed_counts, shuffled."""
    counts = skewed_counts(shape.lane_weights)
    columns = [[] for _ in range(TILE_COLUMNS)]
    for group in range(TILE_COLUMNS // 8):
        values = rng.sample(range(1, 255), len(counts))
        exponents = []
        for value, count in zip(values, counts):
            exponents += [value] * count
        rng.shuffle(exponents)
        for index, exponent_value in enumerate(exponents):
            column = group * 8 + index % 8
            columns[column].append(join(exponent_value, rng.getrandbits(8)))
    return [[columns[column][row] for column in range(TILE_COLUMNS)]
            for row in range(shape.rows)]


PROFILES = {
    "trained": trained_tile,
    "escape": escape_tile,
    "skewed": skewed_tile,
}


def make_tile(seed, shape, profile="trained", **options):
    rng = random.Random(seed)
    return PROFILES[profile](rng, shape, **options)
