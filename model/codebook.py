# ============================================================================
# codebook.py   Length-limited canonical Huffman code
# ============================================================================

from collections import Counter
from dataclasses import dataclass

from .params import MAX_CODE_LENGTH, TABLE_SYMBOLS

ESCAPE = "escape"


def limited_lengths(weights, max_length=MAX_CODE_LENGTH):
    """Optimal code lengths no longer than max_length, by package-merge.

    Each item carries a vector of how often every symbol occurs in it. After
    max_length - 1 rounds of pairing and merging with the leaves, the
    2n - 2 cheapest items give each symbol's length as its occurrence count.
    """
    count = len(weights)
    if count < 2:
        raise ValueError("a code needs at least two symbols")
    if count > 1 << max_length:
        raise ValueError("too many symbols for the length limit")

    leaves = []
    for symbol in sorted(range(count), key=lambda index: (weights[index], index)):
        vector = [0] * count
        vector[symbol] = 1
        leaves.append((weights[symbol], tuple(vector)))

    items = list(leaves)
    for _ in range(max_length - 1):
        packages = []
        for first, second in zip(items[0::2], items[1::2]):
            vector = tuple(a + b for a, b in zip(first[1], second[1]))
            packages.append((first[0] + second[0], vector))
        items = sorted(leaves + packages, key=lambda item: item[0])

    lengths = [0] * count
    for _, vector in items[:2 * count - 2]:
        for symbol, occurrences in enumerate(vector):
            lengths[symbol] += occurrences
    return lengths


@dataclass
class Codebook:
    """A lane's code for one tile, in the header's terms."""

    counts: list        # counts[L] for L = 1..12, counts[0] unused
    table: list         # exponent value by canonical index, 33 entries
    esc_index: int
    lengths: dict       # symbol (exponent value or ESCAPE) -> length
    codes: dict         # symbol -> code value

    def code(self, symbol):
        return self.codes[symbol], self.lengths[symbol]


def canonical(lengths, frequencies):
    """Assign canonical indices by length, then by falling frequency.

    lengths and frequencies map each symbol (an exponent value or ESCAPE) to
    its length and count. Within one length the escape sorts after every
    exponent value of the same count.
    """
    def order(symbol):
        value = 256 if symbol == ESCAPE else symbol
        return lengths[symbol], -frequencies[symbol], value

    symbols = sorted(lengths, key=order)
    counts = [0] * (MAX_CODE_LENGTH + 1)
    for symbol in symbols:
        counts[lengths[symbol]] += 1

    codes = {}
    code = 0
    previous = 1
    table = [0] * (TABLE_SYMBOLS + 1)
    esc_index = None
    for index, symbol in enumerate(symbols):
        code <<= lengths[symbol] - previous
        previous = lengths[symbol]
        codes[symbol] = code
        code += 1
        if symbol == ESCAPE:
            esc_index = index
        else:
            table[index] = symbol
    return Codebook(counts, table, esc_index, dict(lengths), codes)


def build(exponents):
    """Codebook for one lane of one tile from its exponent values."""
    histogram = Counter(exponents)
    ranked = sorted(histogram, key=lambda value: (-histogram[value], value))
    kept = ranked[:TABLE_SYMBOLS]

    # The escape goes first, so among equal counts package-merge gives it the
    # longest code, and a rare escape exercises the 20-bit symbol.
    frequencies = {ESCAPE: sum(histogram[value] for value in ranked[TABLE_SYMBOLS:])}
    for value in kept:
        frequencies[value] = histogram[value]

    symbols = list(frequencies)
    lengths = limited_lengths([frequencies[symbol] for symbol in symbols])
    return canonical(dict(zip(symbols, lengths)), frequencies)


def incomplete(code):
    """The same code with its longest code below 12 bits made one bit longer.

    The result is still prefix-free, but windows from limit[12] upwards no
    longer decode, which is how a test plants an invalid code.
    """
    symbol = max((symbol for symbol, length in code.lengths.items()
                  if length < MAX_CODE_LENGTH),
                 key=lambda symbol: (code.lengths[symbol], code.codes[symbol]))
    lengths = dict(code.lengths)
    lengths[symbol] += 1
    frequencies = {symbol: -code.codes[symbol] for symbol in lengths}
    return canonical(lengths, frequencies)


def kraft_sum(lengths):
    """Kraft sum scaled by 2**12; a complete code gives exactly 4096."""
    return sum(1 << (MAX_CODE_LENGTH - length) for length in lengths)
