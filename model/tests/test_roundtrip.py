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


# ----------------------------------------------------------------------------
# Chunk lengths that overstate the data
# ----------------------------------------------------------------------------

def lane_rows(tile, slot, shape):
    weights_of_lane = encoder.lane_weights(tile, slot)
    return [sum(weights_of_lane[8 * row + column] << (16 * column) for column in range(8))
            for row in range(shape.rows)]


@pytest.mark.parametrize("streams", [6, 7, 8])
@pytest.mark.parametrize("extra", [1, 2, 5])
def test_overstated_lane_decodes(streams, extra):
    shape = Shape(streams)
    tile = weights.make_tile(130 + streams, shape, "trained")
    overstate = [extra * (stream % 2) for stream in range(streams)]
    plain = encoder.encode_lane(encoder.lane_weights(tile, 1), shape, 1, False)
    lane = encoder.encode_lane(encoder.lane_weights(tile, 1), shape, 1, False, overstate=overstate)

    header = decoder.parse_header(lane.words, shape)
    assert header.word_count == len(lane.words) == len(plain.words) + sum(overstate)
    assert header.chunk_bits == [bits + 128 * count for bits, count in zip(plain.chunk_bits, overstate)]
    assert decoder.lengths_agree(header.word_count, lane.words[1], shape)

    # A stream one word over reads it ahead, more leave words unread
    assert lane.unused == sum(max(count - 1, 0) for count in overstate)
    result = decoder.decode_lane_tile(lane.words, shape, overstated=True)
    assert result.rows == lane_rows(tile, 1, shape)
    assert result.unused == lane.unused
    with pytest.raises(decoder.DecodeError):
        decoder.decode_lane_tile(lane.words, shape)


def test_overstated_requests_end_with_the_last_step():
    shape = Shape(6)
    tile = weights.make_tile(140, shape, "trained")
    plain = encoder.encode_lane(encoder.lane_weights(tile, 0), shape, 0, False)
    lane = encoder.encode_lane(encoder.lane_weights(tile, 0), shape, 0, False, overstate=[3] * 6)

    # The data's requests keep their order, each stream adds one word read ahead
    ahead = [entry for entry in lane.order if entry not in plain.order]
    assert [entry for entry in lane.order if entry in plain.order] == plain.order
    assert sorted(ahead) == [(stream, -(-plain.chunk_bits[stream] // 128)) for stream in range(6)]
    assert lane.unused == 12
    assert lane.words[-lane.unused:] == [word for stream in range(6)
                                         for word in encoder.filler_words(stream, 3, 0)[1:]]


def test_overstated_sequence_decodes_the_next_tile():
    shape = Shape(6)
    tiles = [weights.make_tile(150 + index, shape, "trained") for index in range(2)]
    first = encoder.encode_lane(encoder.lane_weights(tiles[0], 2), shape, 2, False, overstate=[0, 4, 0, 0, 2, 0])
    second = encoder.encode_lane(encoder.lane_weights(tiles[1], 3), shape, 3, True)
    results = decoder.decode_lane_sequence(first.words + second.words, shape, overstated=True)
    assert [result.rows for result in results] == [lane_rows(tiles[0], 2, shape), lane_rows(tiles[1], 3, shape)]
    assert [result.unused for result in results] == [4, 0]


def test_overstate_needs_a_count_for_each_stream():
    shape = Shape(6)
    tile = weights.make_tile(160, shape, "trained")
    with pytest.raises(ValueError):
        encoder.encode_lane(encoder.lane_weights(tile, 0), shape, 0, False, overstate=[1, 1])
