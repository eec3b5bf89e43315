# ============================================================================
# test_boundary.py   Tile boundary and last-row bound cases
# ============================================================================

import os
import random

import pytest

from model import cases, decoder, encoder, hexfile
from model.encoder import PLANE
from model.params import HEADER_WORDS, LANES, WORD_BITS, Shape

TESTS = os.path.join(os.path.dirname(__file__), "..", "..", "tests")
FOLDERS = {6: "cases", 8: "cases8"}
STREAMS = sorted(FOLDERS)
FIFO_WORDS = 128


def folder(streams, name):
    return os.path.join(TESTS, FOLDERS[streams], name)


def settings(streams, name):
    values = {}
    with open(os.path.join(folder(streams, name), "case.txt")) as handle:
        for line in handle:
            if line.startswith("#") or "=" not in line:
                continue
            key, value = line.split("=", 1)
            values[key.strip()] = value.strip()
    return values


def numbers(text):
    return [int(value) for value in text.split()]


def committed_tiles(streams, name):
    """Lane 0's committed words, split into tiles and decoded."""
    shape = Shape(streams)
    words = hexfile.read(os.path.join(folder(streams, name), "lane0_in.hex"))
    tiles = []
    start = 0
    while start < len(words):
        result = decoder.decode_lane_tile(words[start:], shape)
        tiles.append((words[start:start + result.word_count], result))
        start += result.word_count
    return shape, tiles


def held_at_last_step(costs, chunk_words, steps):
    """Words of the tile that a stream holds or awaits at its last step.

    The requests of section 4.1 are raised step by step up to the last step,
    and the words whose bits the earlier steps have all taken are gone.
    """
    requested = 0
    taken = 0
    for step in range(steps):
        taken = sum(costs[:step])
        if requested < chunk_words and WORD_BITS * requested - taken < WORD_BITS:
            requested += 1
    return requested - taken // WORD_BITS


def encoded_lanes(shape, tiles, seed):
    """Lane 0 of each tile as lane_case lays the tiles out."""
    count = len(tiles)
    return [cases.exact_lane(tile, number, count, seed, shape) for number, tile in enumerate(tiles)]


# ----------------------------------------------------------------------------
# Second words as late as the format admits
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("streams", [6, 7, 8])
def test_a_stream_holds_at_most_two_words_at_its_last_step(streams):
    # Random symbol lengths, from one bit to an escape's twenty
    shape = Shape(streams)
    rng = random.Random(streams)
    counts = {1: 0, 2: 0}
    for _ in range(400):
        costs = [rng.choice([1, 2, 3, 5, 8, 12, 20]) if rng.random() < 0.3 else rng.randint(1, 4)
                 for _ in range(shape.steps)]
        held = held_at_last_step(costs, -(-sum(costs) // WORD_BITS), shape.steps)
        end = sum(costs)
        straddling = (end - costs[-1]) // WORD_BITS != (end - 1) // WORD_BITS
        assert held == (2 if straddling else 1)
        counts[held] += 1
    assert counts[1] and counts[2]


@pytest.mark.parametrize("streams", STREAMS)
def test_every_stream_straddles_in_every_tile(streams):
    shape, tiles = committed_tiles(streams, "lane_boundary")
    assert len(tiles) == cases.BOUNDARY_TILES >= 3
    for _, result in tiles:
        for start, end in result.last_symbols:
            assert start // WORD_BITS != (end - 1) // WORD_BITS


@pytest.mark.parametrize("streams", STREAMS)
def test_every_stream_holds_two_words_at_every_boundary(streams):
    # A stream's buffer has three words, so with two of the tile and the
    # next tile's first word it has no room for the next tile's second word
    # until the last step. That is as late as any tile can make it.
    shape = Shape(streams)
    lanes = encoded_lanes(shape, cases.boundary_tiles(shape), cases.BOUNDARY_SEED)
    for lane in lanes:
        for costs, bits in zip(lane.symbol_bits, lane.chunk_bits):
            assert held_at_last_step(costs, -(-bits // WORD_BITS), shape.steps) == 2

    # In ordinary tiles only a few streams do
    ordinary = encoded_lanes(shape, [cases.trained(shape, 100 + index) for index in range(6)], 1)
    held = [held_at_last_step(costs, -(-bits // WORD_BITS), shape.steps)
            for lane in ordinary for costs, bits in zip(lane.symbol_bits, lane.chunk_bits)]
    assert held.count(2) < len(held) // 4


@pytest.mark.parametrize("streams", STREAMS)
def test_second_words_follow_the_first_words(streams):
    # Step 1 asks for every stream's second word, behind step 0's words
    shape = Shape(streams)
    for lane in encoded_lanes(shape, cases.boundary_tiles(shape), cases.BOUNDARY_SEED):
        early = lane.order[:shape.early_words - HEADER_WORDS]
        assert early[:streams + 1] == [(PLANE, 0)] + [(stream, 0) for stream in range(streams)]
        assert early[streams + 1:2 * streams + 2] == [(PLANE, 1)] + [(stream, 1) for stream in range(streams)]
        assert early[2 * streams + 2:] == [(PLANE, word) for word in range(2, shape.early_plane_words)]


@pytest.mark.parametrize("streams", STREAMS)
def test_boundary_case_keys(streams):
    shape = Shape(streams)
    values = settings(streams, "lane_boundary")
    tiles = int(values["tiles"])
    assert int(values["tile_cycles"]) == shape.steps
    assert numbers(values["late_second_words"]) == [0] + [streams] * (tiles - 1)
    assert int(values["out_words"]) == tiles * shape.rows


@pytest.mark.parametrize("streams", [6, 7, 8])
def test_straddling_lane_moves_weights_only(streams):
    # The lane keeps its weights, so its code is the trained tile's
    shape = Shape(streams)
    tile = cases.trained(shape, 1300)
    values = encoder.lane_weights(tile, 2)
    moved = cases.straddling_lane(values, shape, 1300)
    assert moved is not None and moved != values
    assert sorted(moved) == sorted(values)
    lane = encoder.encode_lane(moved, shape, 2, False)
    assert cases.straddling_streams(lane) == list(range(streams))


@pytest.mark.parametrize("streams", STREAMS)
def test_boundary_tiles_start_with_short_symbols(streams):
    # The streams take no bit of their second words in the first eight
    # steps, so a lost cycle at the boundary is the read order's alone
    shape = Shape(streams)
    for lane in encoded_lanes(shape, cases.boundary_tiles(shape), cases.BOUNDARY_SEED):
        assert max(sum(costs[:8]) for costs in lane.symbol_bits) <= WORD_BITS


# ----------------------------------------------------------------------------
# Last-row bound of section 4.4
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("streams", STREAMS)
def test_bound_tiles_have_the_fewest_words(streams):
    shape, tiles = committed_tiles(streams, "lane_bound")
    least = HEADER_WORDS + shape.plane_words + streams * shape.min_stream_words
    assert [len(words) for words, _ in tiles] == [least] * cases.BOUND_TILES

    # A stream one word shorter fails the header checks
    words = tiles[0][0]
    assert decoder.lengths_agree(least, words[1], shape)
    assert not decoder.lengths_agree(least - 1, words[1] - WORD_BITS, shape)


@pytest.mark.parametrize("streams", [6, 7, 8])
def test_fewest_words_fit_the_fifo_past_the_early_words(streams):
    # No tile fits the FIFO whole, so its last word always waits for the
    # lane to pass its early words. The fewest words then need the fewest
    # credits after that, which brings the last word nearest the tile's start.
    shape = Shape(streams)
    least = HEADER_WORDS + shape.plane_words + streams * shape.min_stream_words
    assert least > FIFO_WORDS
    assert least - shape.early_words <= FIFO_WORDS


@pytest.mark.parametrize("streams", STREAMS)
def test_bound_tiles_leave_no_word_for_the_last_step(streams):
    shape, tiles = committed_tiles(streams, "lane_bound")
    for _, result in tiles:
        for start, end in result.last_symbols:
            assert start // WORD_BITS == (end - 1) // WORD_BITS
    for tile in [cases.least_tile(shape, 1400 + number) for number in range(cases.BOUND_TILES)]:
        for slot in range(LANES):
            lane = encoder.encode_lane(encoder.lane_weights(tile, slot), shape, slot, False)
            assert len(lane.words) == HEADER_WORDS + shape.plane_words + streams * shape.min_stream_words
            for costs, bits in zip(lane.symbol_bits, lane.chunk_bits):
                assert held_at_last_step(costs, -(-bits // WORD_BITS), shape.steps) == 1


@pytest.mark.parametrize("streams, bound", [(6, 607), (8, 523)])
def test_bound_case_keys(streams, bound):
    values = settings(streams, "lane_bound")
    assert int(values["last_row_bound"]) == Shape(streams).steps + cases.LAST_ROW_MARGIN == bound
    assert numbers(values["bound_tiles"]) == list(range(1, int(values["tiles"])))
