# ============================================================================
# test_roundtrip.py   Encode and decode at 6, 7 and 8 streams
# ============================================================================

import random

import pytest

from model import decoder, encoder, layout, weights
from model.params import BEATS_PER_PAGE, Shape

PROFILES = ["trained", "escape", "skewed"]


def expert_of(shape, profiles, seed, number=9):
    tiles = [weights.make_tile(seed + index, shape, profile)
             for index, profile in enumerate(profiles)]
    slots = layout.slot_sequence(random.Random(seed), len(tiles))
    return layout.build_expert(number, 0x100, tiles, shape, slots)


@pytest.mark.parametrize("streams", [6, 7, 8])
@pytest.mark.parametrize("profile", PROFILES)
def test_tile_round_trip(streams, profile):
    shape = Shape(streams)
    expert = expert_of(shape, [profile], seed=11 * streams)
    memory = layout.place([expert])
    fetch = decoder.fetch_expert(memory, expert.number, expert.base_page, expert.pages, shape)
    assert fetch.error == ""
    assert len(fetch.tiles) == 1
    assert fetch.tiles[0].beats == layout.tile_rows(expert.tiles[0])


@pytest.mark.parametrize("streams", [6, 7, 8])
def test_expert_round_trip(streams):
    shape = Shape(streams)
    expert = expert_of(shape, PROFILES, seed=40 + streams)
    memory = layout.place([expert], first_page=3)
    fetch = decoder.fetch_expert(memory, expert.number, 3, expert.pages, shape)
    assert fetch.error == ""
    assert [tile.beats for tile in fetch.tiles] == [layout.tile_rows(tile) for tile in expert.tiles]
    assert [tile.slots for tile in fetch.tiles] == [[lane.slot for lane in coded.lanes]
                                                    for coded in expert.encoded]


@pytest.mark.parametrize("streams", [6, 7, 8])
def test_lane_sequence_spans_tiles(streams):
    shape = Shape(streams)
    expert = expert_of(shape, PROFILES, seed=70 + streams)
    for lane in range(4):
        words = [word for coded in expert.encoded for word in coded.lanes[lane].words]
        results = decoder.decode_lane_sequence(words, shape)
        assert len(results) == len(expert.tiles)
        for result, tile, coded in zip(results, expert.tiles, expert.encoded):
            slot = coded.lanes[lane].slot
            lane_weights = encoder.lane_weights(tile, slot)
            rows = [sum(lane_weights[8 * row + column] << (16 * column) for column in range(8))
                    for row in range(shape.rows)]
            assert result.rows == rows
            assert result.last == coded.lanes[lane].last


def test_header_fields():
    shape = Shape(8)
    expert = expert_of(shape, ["trained", "trained"], seed=5)
    for number, coded in enumerate(expert.encoded):
        for lane in coded.lanes:
            header = decoder.parse_header(lane.words, shape)
            assert header.word_count == len(lane.words)
            assert header.slot == lane.slot
            assert header.last == (number == 1)
            assert header.chunk_bits == lane.chunk_bits
            assert header.esc_index == lane.code.esc_index
            assert header.table[header.esc_index] == 0
            assert lane.words[0] >> 107 == 0
            assert (lane.words[0] >> 78) & 0x3 == 0


def test_invalid_code_is_reported():
    shape = Shape(8)
    tile = weights.make_tile(21, shape, "trained")
    lane = encoder.encode_lane(encoder.lane_weights(tile, 2), shape, 2, True, invalid=(5, 77))
    with pytest.raises(decoder.CodeError) as error:
        decoder.decode_lane_tile(lane.words, shape)
    assert (error.value.step, error.value.stream) == (77, 5)


def test_extent_padded_to_pages():
    shape = Shape(8)
    expert = expert_of(shape, ["trained", "escape"], seed=31)
    layout.place([expert])
    assert len(expert.beats) % BEATS_PER_PAGE == 0
    assert 0 <= expert.pad_beats < BEATS_PER_PAGE
    assert all(beat == 0 for beat in expert.beats[expert.tile_beats:])


@pytest.mark.parametrize("streams", [6, 7, 8])
@pytest.mark.parametrize("change", ["count", "length", "short_chunk"])
def test_word_count_against_chunk_lengths(streams, change):
    shape = Shape(streams)
    expert = expert_of(shape, ["trained", "trained"], seed=90 + streams)
    memory = layout.place([expert])
    first = expert.base_page * BEATS_PER_PAGE + len(expert.encoded[0].beats)
    lane = 2
    count = (memory[first] >> (128 * lane + 88)) & 0xFFFF
    if change == "count":
        memory[first] += 1 << (128 * lane + 88)
    elif change == "length":
        memory[first + 1] += 128 << (128 * lane)
    else:
        memory[first + 1] &= ~(0xFFFF << (128 * lane + 16))
        memory[first + 1] |= 1 << (128 * lane + 16)
        memory[first] -= (count - shape.min_lane_words - 1) << (128 * lane + 88)
    fetch = decoder.fetch_expert(memory, expert.number, expert.base_page, expert.pages, shape)
    assert "disagree with the chunk lengths" in fetch.error
    assert [tile.beats for tile in fetch.tiles] == [layout.tile_rows(expert.tiles[0])]
