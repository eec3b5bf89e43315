# ============================================================================
# test_overstate_traffic.py   Overstated tiles among exact ones
# ============================================================================

import os

import pytest

from model import cases, decoder, hexfile
from model.params import LANES, WORD_BITS, Shape

TESTS = os.path.join(os.path.dirname(__file__), "..", "..", "tests")
FOLDERS = {6: "cases", 8: "cases8"}


def folder(streams):
    return os.path.join(TESTS, FOLDERS[streams], "overstate_traffic")


def settings(streams):
    values = {}
    with open(os.path.join(folder(streams), "case.txt")) as handle:
        for line in handle:
            if line.startswith("#") or "=" not in line:
                continue
            key, value = line.split("=", 1)
            values[key.strip()] = value.strip()
    return values


def numbers(values, key):
    return [int(value) for value in values[key].split()]


@pytest.fixture(scope="module", params=sorted(FOLDERS))
def fetched(request):
    """Decoded tiles of every expert, in send order."""
    values = settings(request.param)
    shape = Shape(int(values["streams"]))
    memory = hexfile.read_memory(os.path.join(folder(request.param), "mem.hex"))
    tiles = []
    for line in hexfile.read(os.path.join(folder(request.param), "experts.hex")):
        expert, base_page, pages = line >> 80, (line >> 32) & 0xFFFFFFFF, (line >> 16) & 0xFFFF
        fetch = decoder.fetch_expert(memory, expert, base_page, pages, shape, overstated=True)
        assert not fetch.error
        tiles += fetch.tiles
    return shape, values, tiles


def chunk_bits(words, shape):
    return [(words[1] >> (16 * stream)) & 0xFFFF for stream in range(shape.streams)]


def test_plan_gives_every_lane_every_kind():
    used = [row for _, _, rows in cases.TRAFFIC_EXPERTS for row in rows if row is not None]
    for lane in range(LANES):
        kinds = {cases.TRAFFIC_TILES[row][lane] for row in used}
        assert {"one", "two", "mix", "most", "limit"} <= kinds


@pytest.mark.parametrize("streams", sorted(FOLDERS))
def test_overstated_tiles_are_followed_by_tiles(streams):
    rows = [row for _, _, tiles in cases.TRAFFIC_EXPERTS for row in tiles]
    overstated = [index for index, row in enumerate(rows) if row is not None]
    assert overstated == numbers(settings(streams), "overstated_tiles")
    assert all(index + 1 < len(rows) for index in overstated[:-1])


def test_tiles_pass_the_header_checks(fetched):
    shape, _, tiles = fetched
    for tile in tiles:
        for words in tile.words:
            count = (words[0] >> 88) & 0xFFFF
            assert shape.min_lane_words <= count <= shape.max_lane_words
            assert decoder.lengths_agree(count, words[1], shape)


def test_largest_chunk_lengths(fetched):
    shape, values, tiles = fetched
    most = 20 * shape.steps
    limit = WORD_BITS * shape.max_stream_words
    for lane in range(LANES):
        assert any(chunk_bits(tile.words[lane], shape) == [most] * shape.streams for tile in tiles)
        assert any(tile.lanes[lane].unused > 128 for tile in tiles)
    last = tiles[-1]
    assert all(chunk_bits(words, shape) == [limit] * shape.streams for words in last.words)
    assert all(len(words) == shape.max_lane_words for words in last.words)


def test_unread_counts(fetched):
    shape, values, tiles = fetched
    unused = numbers(values, "unused_words")
    unread = numbers(values, "unread_beats")
    assert unused == [lane.unused for tile in tiles for lane in tile.lanes]
    for tile, beats in zip(tiles, unread):
        length = max(lane.word_count for lane in tile.lanes)
        assert beats == length - max(lane.word_count - lane.unused for lane in tile.lanes)


def test_lanes_decode_without_a_flush(fetched):
    shape, _, tiles = fetched
    expect = hexfile.read(os.path.join(folder(shape.streams), "expect.hex"))
    for lane in range(LANES):
        words = [word for tile in tiles for word in tile.words[lane]]
        results = decoder.decode_lane_sequence(words, shape, overstated=True)
        assert [result.rows for result in results] == [tile.lanes[lane].rows for tile in tiles]
    beats = [beat for tile in tiles for beat in tile.beats]
    assert beats == expect


def test_strict_decoder_refuses_overstated_tiles(fetched):
    shape, values, tiles = fetched
    overstated = set(numbers(values, "overstated_tiles"))
    for index, tile in enumerate(tiles):
        refused = False
        for words in tile.words:
            try:
                decoder.decode_lane_tile(words, shape)
            except decoder.DecodeError:
                refused = True
        assert refused == (index in overstated)
