# ============================================================================
# encoder.py   Tile encoder and lane refill order
# ============================================================================

import random
from dataclasses import dataclass, field

from . import codebook
from .codebook import ESCAPE
from .params import (ESCAPE_BITS, HEADER_WORDS, LANE_COLUMNS, LANES,
                     MAX_CODE_LENGTH, PLANE_THRESHOLD_BYTES,
                     STREAM_THRESHOLD_BITS, WORD_BITS)
from .weights import exponent, raw_byte

PLANE = "P"


@dataclass
class LaneTile:
    """One lane's share of a tile, encoded."""

    slot: int
    last: bool
    code: codebook.Codebook
    chunk_bits: list        # chunk length in bits for every stream
    symbol_bits: list       # bits of every symbol, per stream
    order: list             # (consumer, word index) after the header
    words: list = field(default_factory=list)
    unused: int = 0         # words at the end that the lane never requests


@dataclass
class EncodedTile:
    lanes: list             # LaneTile by physical lane
    beats: list             # 512-bit beats of the tile

    @property
    def lane_words(self):
        return [len(lane.words) for lane in self.lanes]


def lane_weights(tile, slot):
    """Weights of one column group in lane index order (row * 8 + column)."""
    first = slot * LANE_COLUMNS
    return [weight for row in tile for weight in row[first:first + LANE_COLUMNS]]


# ----------------------------------------------------------------------------
# Streams and byte plane
# ----------------------------------------------------------------------------

def reverse_bits(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def pack_stream(exponents, code, invalid=None):
    """Chunk bits of one stream: code MSB first, then a raw exponent on escape.

    Stream bit p lands at bit p of the returned integer, which makes chunk
    word m simply bits 128m to 128m+127. Symbol number invalid, if given, is
    replaced by twelve ones, which an incomplete code leaves unused.
    """
    chunk = 0
    position = 0
    costs = []
    for number, value in enumerate(exponents):
        start = position
        if number == invalid:
            chunk |= ((1 << MAX_CODE_LENGTH) - 1) << position
            position += MAX_CODE_LENGTH
            costs.append(MAX_CODE_LENGTH)
            continue
        symbol = value if value in code.codes else ESCAPE
        code_value, length = code.code(symbol)
        chunk |= reverse_bits(code_value, length) << position
        position += length
        if symbol == ESCAPE:
            chunk |= reverse_bits(value, ESCAPE_BITS) << position
            position += ESCAPE_BITS
        costs.append(position - start)
    return chunk, position, costs


def split_words(value, count):
    mask = (1 << WORD_BITS) - 1
    return [(value >> (WORD_BITS * index)) & mask for index in range(count)]


def plane_words(weights):
    words = []
    for first in range(0, len(weights), 16):
        word = 0
        for offset, weight in enumerate(weights[first:first + 16]):
            word |= raw_byte(weight) << (8 * offset)
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# Refill order
# ----------------------------------------------------------------------------

def refill_order(symbol_bits, chunk_words, shape, overstated=False):
    """Word requests of one lane tile, in the order the lane raises them.

    Counters start at zero for every tile. At step n every consumer looks at
    what the first n steps consumed and raises at most one request, the byte
    plane first and then streams 0 upwards. With chunk lengths that overstate
    the data, requests end with the tile's last step and the words past them
    are never requested.
    """
    consumed = []
    for costs in symbol_bits:
        totals = [0]
        for cost in costs:
            totals.append(totals[-1] + cost)
        consumed.append(totals)

    plane_total = shape.plane_words
    plane_requested = 0
    requested = [0] * shape.streams
    order = []
    step = 0
    while plane_requested < plane_total or requested != chunk_words:
        if overstated and step == shape.steps:
            break
        plane_bytes = min(step * shape.streams, shape.lane_weights)
        if (plane_requested < plane_total
                and 16 * plane_requested - plane_bytes < PLANE_THRESHOLD_BYTES):
            order.append((PLANE, plane_requested))
            plane_requested += 1

        for stream in range(shape.streams):
            totals = consumed[stream]
            bits = totals[min(step, len(totals) - 1)]
            if (requested[stream] < chunk_words[stream]
                    and WORD_BITS * requested[stream] - bits < STREAM_THRESHOLD_BITS):
                order.append((stream, requested[stream]))
                requested[stream] += 1
        step += 1
    return order


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

def header_words(code, chunk_bits, word_count, slot, last):
    first = 0
    for length in range(1, 13):
        first |= code.counts[length] << (6 * (length - 1))
    first |= code.esc_index << 72
    first |= code.table[32] << 80
    first |= word_count << 88
    first |= slot << 104
    first |= int(last) << 106

    lengths = 0
    for stream, bits in enumerate(chunk_bits):
        lengths |= bits << (16 * stream)

    low_table = 0
    high_table = 0
    for index in range(16):
        low_table |= code.table[index] << (8 * index)
        high_table |= code.table[16 + index] << (8 * index)
    return [first, lengths, low_table, high_table]


# ----------------------------------------------------------------------------
# Lane and tile
# ----------------------------------------------------------------------------

def filler_words(stream, count, slot):
    """Words past a stream's data, random so that a lane that reads them errs."""
    rng = random.Random(0x5EED + 64 * slot + stream)
    return [rng.getrandbits(WORD_BITS) for _ in range(count)]


def encode_lane(weights, shape, slot, last, invalid=None, overstate=None):
    """Encode one lane; invalid = (stream, step) plants an invalid code.

    overstate gives words to add to each stream's chunk length. The words
    that the lane still requests past the data and those it never requests
    are filled at random, the latter at the end of the tile, and N counts
    them all, so the header checks pass.
    """
    exponents = [exponent(weight) for weight in weights]
    code = codebook.build(exponents)
    if invalid is not None:
        code = codebook.incomplete(code)

    chunks = []
    chunk_bits = []
    symbol_bits = []
    for stream in range(shape.streams):
        step = invalid[1] if invalid is not None and invalid[0] == stream else None
        chunk, bits, costs = pack_stream(exponents[stream::shape.streams], code, step)
        chunks.append(chunk)
        chunk_bits.append(bits)
        symbol_bits.append(costs)

    chunk_words = [-(-bits // WORD_BITS) for bits in chunk_bits]
    stream_words = [split_words(chunk, count) for chunk, count in zip(chunks, chunk_words)]
    plane = plane_words(weights)

    # Overstated chunk lengths
    extra = list(overstate) if overstate is not None else [0] * shape.streams
    if len(extra) != shape.streams or min(extra) < 0:
        raise ValueError(f"overstate {overstate} does not give a count for each stream")
    for stream, count in enumerate(extra):
        stream_words[stream] += filler_words(stream, count, slot)
        chunk_bits[stream] += WORD_BITS * count
        chunk_words[stream] += count
    order = refill_order(symbol_bits, chunk_words, shape, overstated=any(extra))

    requested = [0] * shape.streams
    for consumer, index in order:
        if consumer != PLANE:
            requested[consumer] += 1
    unused = [word for stream in range(shape.streams)
              for word in stream_words[stream][requested[stream]:]]

    word_count = HEADER_WORDS + len(order) + len(unused)
    lane = LaneTile(slot, last, code, chunk_bits, symbol_bits, order)
    lane.words = header_words(code, chunk_bits, word_count, slot, last)
    for consumer, index in order:
        lane.words.append(plane[index] if consumer == PLANE else stream_words[consumer][index])
    lane.words += unused
    lane.unused = len(unused)
    return lane


def tile_beats(lane_sequences):
    length = max(len(words) for words in lane_sequences)
    beats = []
    for beat in range(length):
        value = 0
        for lane, words in enumerate(lane_sequences):
            if beat < len(words):
                value |= words[beat] << (WORD_BITS * lane)
        beats.append(value)
    return beats


def encode_tile(tile, shape, slots, last, overstate=None):
    """Encode a tile; slots[k] is the column slot of physical lane k.

    overstate maps a physical lane to its extra words per stream.
    """
    if sorted(slots) != list(range(LANES)):
        raise ValueError(f"slots {slots} are not a permutation")
    overstate = overstate or {}
    lanes = [encode_lane(lane_weights(tile, slot), shape, slot, last, overstate=overstate.get(lane))
             for lane, slot in enumerate(slots)]
    return EncodedTile(lanes, tile_beats([lane.words for lane in lanes]))
