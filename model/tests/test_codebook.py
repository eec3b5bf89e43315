# ============================================================================
# test_codebook.py   Code lengths and canonical assignment
# ============================================================================

import heapq
import random

import pytest

from model import codebook, weights
from model.codebook import ESCAPE
from model.params import MAX_CODE_LENGTH, Shape


def huffman_cost(frequencies):
    heap = list(frequencies)
    heapq.heapify(heap)
    cost = 0
    while len(heap) > 1:
        merged = heapq.heappop(heap) + heapq.heappop(heap)
        cost += merged
        heapq.heappush(heap, merged)
    return cost


def huffman_depth(frequencies):
    heap = [(value, index, 0) for index, value in enumerate(frequencies)]
    heapq.heapify(heap)
    serial = len(heap)
    while len(heap) > 1:
        first = heapq.heappop(heap)
        second = heapq.heappop(heap)
        serial += 1
        heapq.heappush(heap, (first[0] + second[0], serial, max(first[2], second[2]) + 1))
    return heap[0][2]


@pytest.mark.parametrize("seed", range(40))
def test_lengths_limited_and_complete(seed):
    rng = random.Random(seed)
    count = rng.randint(2, 33)
    frequencies = [int(2 ** rng.uniform(0, 11)) for _ in range(count)]
    lengths = codebook.limited_lengths(frequencies)
    assert max(lengths) <= MAX_CODE_LENGTH
    assert codebook.kraft_sum(lengths) == 1 << MAX_CODE_LENGTH

    # Without an active limit package-merge is plain Huffman
    if huffman_depth(frequencies) <= MAX_CODE_LENGTH:
        cost = sum(length * frequency for length, frequency in zip(lengths, frequencies))
        assert cost == huffman_cost(frequencies)


def test_fibonacci_counts_hit_the_limit():
    frequencies = [1, 1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 144, 233, 377, 610]
    assert huffman_depth(frequencies) == 14
    lengths = codebook.limited_lengths(frequencies)
    assert max(lengths) == MAX_CODE_LENGTH
    assert codebook.kraft_sum(lengths) == 1 << MAX_CODE_LENGTH


@pytest.mark.parametrize("streams", [6, 7, 8])
def test_skewed_tile_uses_12_bit_codes(streams):
    shape = Shape(streams)
    assert huffman_depth(weights.skewed_counts(shape.lane_weights)) > MAX_CODE_LENGTH

    tile = weights.make_tile(7, shape, "skewed")
    for slot in range(4):
        exponents = [weights.exponent(tile[row][8 * slot + column])
                     for row in range(shape.rows) for column in range(8)]
        code = codebook.build(exponents)
        assert max(code.lengths.values()) == MAX_CODE_LENGTH
        assert code.lengths[ESCAPE] == MAX_CODE_LENGTH


def test_single_exponent_gives_two_codes():
    code = codebook.build([120] * 2048)
    assert code.counts[1] == 2
    assert sorted(code.lengths.values()) == [1, 1]


def test_canonical_codes_follow_counts():
    rng = random.Random(3)
    exponents = [int(rng.expovariate(0.3)) + 100 for _ in range(2048)]
    code = codebook.build(exponents)

    first_code = [0] * (MAX_CODE_LENGTH + 1)
    base = [0] * (MAX_CODE_LENGTH + 1)
    for length in range(2, MAX_CODE_LENGTH + 1):
        first_code[length] = (first_code[length - 1] + code.counts[length - 1]) << 1
        base[length] = base[length - 1] + code.counts[length - 1]

    used = sum(code.counts)
    index_of = {code.table[index]: index for index in range(used) if index != code.esc_index}
    index_of[ESCAPE] = code.esc_index
    for symbol, length in code.lengths.items():
        index = index_of[symbol]
        assert base[length] <= index < base[length] + code.counts[length]
        assert code.codes[symbol] == first_code[length] + index - base[length]

    words = [format(code.codes[symbol], f"0{length}b") for symbol, length in code.lengths.items()]
    for word in words:
        assert not any(other != word and other.startswith(word) for other in words)


def test_incomplete_code_leaves_top_windows_unused():
    code = codebook.build([100 + (index % 20) for index in range(2048)])
    broken = codebook.incomplete(code)
    assert codebook.kraft_sum(broken.lengths.values()) < 1 << MAX_CODE_LENGTH
