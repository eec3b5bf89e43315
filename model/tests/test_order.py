# ============================================================================
# test_order.py   Refill order of the lane words
# ============================================================================

import random

import pytest

from model import decoder, encoder, layout, weights
from model.encoder import PLANE
from model.params import Shape


def encoded_expert(shape, seeds, profile="trained", number=1):
    tiles = [weights.make_tile(seed, shape, profile) for seed in seeds]
    slots = layout.slot_sequence(random.Random(seeds[0]), len(tiles))
    return layout.build_expert(number, 0x10, tiles, shape, slots)


@pytest.mark.parametrize("streams", [6, 7, 8])
def test_order_independent_of_previous_expert(streams):
    shape = Shape(streams)
    first = encoded_expert(shape, [1], "escape", number=1)
    second = encoded_expert(shape, [2], "skewed", number=2)
    common = encoded_expert(shape, [3, 4], number=3)

    # The same extent of C after A and after B
    layout.place([first, common])
    after_first = list(common.beats)
    layout.place([second, common])
    after_second = list(common.beats)
    assert after_first == after_second

    # Both lane sequences decode C correctly
    for lane in range(4):
        tail = [word for coded in common.encoded for word in coded.lanes[lane].words]
        for previous in (first, second):
            words = previous.encoded[-1].lanes[lane].words + tail
            results = decoder.decode_lane_sequence(words, shape)[1:]
            for result, tile, coded in zip(results, common.tiles, common.encoded):
                slot = coded.lanes[lane].slot
                lane_weights = encoder.lane_weights(tile, slot)
                assert result.rows[5] == sum(lane_weights[40 + column] << (16 * column)
                                             for column in range(8))
                assert len(result.rows) == shape.rows


def test_order_starts_with_every_consumer():
    shape = Shape(8)
    lane = encoded_expert(shape, [8]).encoded[0].lanes[0]
    assert lane.order[:9] == [(PLANE, 0)] + [(stream, 0) for stream in range(8)]


@pytest.mark.parametrize("profile", ["trained", "escape", "skewed"])
def test_swapped_words_are_caught(profile):
    shape = Shape(8)
    lane = encoded_expert(shape, [12], profile).encoded[0].lanes[0]
    tile_words = lane.words

    # Swap two neighbouring words of different streams
    for position in range(40, len(lane.order) - 1):
        first, second = lane.order[position], lane.order[position + 1]
        if PLANE not in (first[0], second[0]) and first[0] != second[0]:
            break
    words = list(tile_words)
    words[4 + position], words[5 + position] = words[5 + position], words[4 + position]
    good = decoder.decode_lane_tile(tile_words, shape).rows
    try:
        swapped = decoder.decode_lane_tile(words, shape).rows
    except decoder.DecodeError:
        return
    assert swapped != good


def replay(lane, shape):
    """Raise the requests again step by step; return them and the most words held.

    A word is held from its request until its last bit or byte is consumed.
    """
    consumed = []
    for costs in lane.symbol_bits:
        running = [0]
        for cost in costs:
            running.append(running[-1] + cost)
        consumed.append(running)
    chunk_words = [-(-bits // 128) for bits in lane.chunk_bits]

    order = []
    plane = 0
    requested = [0] * shape.streams
    most_plane = 0
    most_stream = 0
    step = 0
    while plane < shape.plane_words or requested != chunk_words:
        plane_bytes = min(step * shape.streams, shape.lane_weights)
        if plane < shape.plane_words and 16 * plane - plane_bytes < 48:
            order.append((PLANE, plane))
            plane += 1
        most_plane = max(most_plane, plane - plane_bytes // 16)
        for stream in range(shape.streams):
            bits = consumed[stream][min(step, len(consumed[stream]) - 1)]
            if requested[stream] < chunk_words[stream] and 128 * requested[stream] - bits < 128:
                order.append((stream, requested[stream]))
                requested[stream] += 1
            most_stream = max(most_stream, requested[stream] - bits // 128)
        step += 1
    return order, most_plane, most_stream


@pytest.mark.parametrize("streams", [6, 7, 8])
@pytest.mark.parametrize("profile", ["trained", "escape", "skewed"])
def test_requests_fit_the_buffers(streams, profile):
    """Served at once, no request exceeds 4 stream words or 6 plane words."""
    shape = Shape(streams)
    for coded in encoded_expert(shape, [60, 61], profile).encoded:
        for lane in coded.lanes:
            order, most_plane, most_stream = replay(lane, shape)
            assert order == lane.order
            assert most_stream <= 4
            assert most_plane <= 6
