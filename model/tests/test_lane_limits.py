# ============================================================================
# test_lane_limits.py   Lane cases with overstated chunk lengths
# ============================================================================

import filecmp
import os

import pytest

from model import cases, decoder, hexfile
from model.params import WORD_BITS, Shape

TESTS = os.path.join(os.path.dirname(__file__), "..", "..", "tests")
FOLDERS = {6: "cases", 8: "cases8"}
LIMIT_CASES = ["lane_overstate_one", "lane_overstate_two", "lane_overstate_max"]
STREAMS = sorted(FOLDERS)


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


def lane_tiles(streams, name):
    """Committed words of lane 0 split into tiles, with the case's shape."""
    shape = Shape(int(settings(streams, name)["streams"]))
    words = hexfile.read(os.path.join(folder(streams, name), "lane0_in.hex"))
    tiles = []
    start = 0
    while start < len(words):
        count = decoder.parse_header(words[start:], shape).word_count
        tiles.append(words[start:start + count])
        start += count
    return shape, tiles


def chunk_words(tile, shape):
    header = decoder.parse_header(tile, shape)
    return [-(-bits // WORD_BITS) for bits in header.chunk_bits]


# ----------------------------------------------------------------------------
# Decoding
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("streams", STREAMS)
@pytest.mark.parametrize("name", LIMIT_CASES)
def test_limit_case_decodes(streams, name):
    shape, tiles = lane_tiles(streams, name)
    expected = hexfile.read(os.path.join(folder(streams, name), "lane0_out.hex"))
    lines = []
    for tile in tiles:
        result = decoder.decode_lane_tile(tile, shape, overstated=True)
        for row, data in enumerate(result.rows):
            lines.append((result.slot << 133) | (int(row == shape.rows - 1) << 128) | data)
    assert lines == expected


@pytest.mark.parametrize("streams", STREAMS)
@pytest.mark.parametrize("name", LIMIT_CASES)
def test_only_the_middle_tile_is_overstated(streams, name):
    values = settings(streams, name)
    shape, tiles = lane_tiles(streams, name)
    assert numbers(values["overstated_tiles"]) == [1]
    for number in (0, 2):
        decoder.decode_lane_tile(tiles[number], shape)
    with pytest.raises(decoder.DecodeError):
        decoder.decode_lane_tile(tiles[1], shape)


@pytest.mark.parametrize("streams", STREAMS)
@pytest.mark.parametrize("name", LIMIT_CASES)
def test_overstated_tile_ends_in_an_unread_word(streams, name):
    # The lane bench holds this word back until the tile stands at its last row
    unused = numbers(settings(streams, name)["unused_words"])
    shape, tiles = lane_tiles(streams, name)
    assert unused[0] == unused[2] == 0 and unused[1] > 0
    assert decoder.decode_lane_tile(tiles[1], shape, overstated=True).unused == unused[1]


# ----------------------------------------------------------------------------
# Chunk layouts
# ----------------------------------------------------------------------------

GENERATORS = {"lane_overstate_one": (830, 11), "lane_overstate_two": (1073, 12), "lane_overstate_max": (780, 9)}


def exact_tile(streams, name):
    """Lane 0 of the overstated tile with exact chunk lengths, found as the generator finds it."""
    shape = Shape(int(settings(streams, name)["streams"]))
    first, seed = GENERATORS[name]
    for start in range(first, first + 1000):
        lane = cases.exact_lane(cases.trained(shape, start + 1), 1, 3, seed, shape)
        if name == "lane_overstate_max" or 0 < len(cases.straddling_streams(lane)) < shape.streams:
            return shape, lane
    raise AssertionError(f"{name}: no tile found")


def unread_words(lane, counts):
    """A stream asks for the word after its data only if it takes a bit of
    its last data word before the tile's last step."""
    unread = 0
    for costs, count in zip(lane.symbol_bits, counts):
        data = -(-sum(costs) // WORD_BITS)
        requested = data + int(sum(costs[:-1]) > WORD_BITS * (data - 1))
        unread += count - min(requested, count)
    return unread


@pytest.mark.parametrize("streams", STREAMS)
@pytest.mark.parametrize("name, extra", [("lane_overstate_one", 1), ("lane_overstate_two", 2)])
def test_small_overstatement(streams, name, extra):
    shape, lane = exact_tile(streams, name)
    _, tiles = lane_tiles(streams, name)
    counts = chunk_words(tiles[1], shape)
    assert counts == [-(-bits // WORD_BITS) + extra for bits in lane.chunk_bits]

    straddling = cases.straddling_streams(lane)
    assert numbers(settings(streams, name)["straddling_streams"]) == straddling
    assert 0 < len(straddling) < shape.streams
    assert numbers(settings(streams, name)["unused_words"])[1] == unread_words(lane, counts)
    assert unread_words(lane, counts) >= (extra - 1) * shape.streams + len(straddling)


@pytest.mark.parametrize("streams", STREAMS)
def test_largest_overstatement(streams):
    shape, lane = exact_tile(streams, "lane_overstate_max")
    _, tiles = lane_tiles(streams, "lane_overstate_max")
    counts = chunk_words(tiles[1], shape)
    assert counts == [shape.max_stream_words] * shape.streams
    assert len(tiles[1]) == shape.max_lane_words

    # The dispatcher's checks of H0 and H1 pass
    assert decoder.lengths_agree(len(tiles[1]), tiles[1][1], shape)

    # More unread words than the lane's FIFO has places
    unused = numbers(settings(streams, "lane_overstate_max")["unused_words"])[1]
    assert unused == unread_words(lane, counts) > 128


@pytest.mark.parametrize("streams", STREAMS)
def test_limit_cases_are_current(streams, tmp_path):
    cases.main([str(tmp_path), "--streams", str(streams), "--only", *LIMIT_CASES])
    for name in LIMIT_CASES:
        committed = sorted(os.listdir(folder(streams, name)))
        assert sorted(os.listdir(tmp_path / name)) == committed
        match, mismatch, errors = filecmp.cmpfiles(folder(streams, name), tmp_path / name, committed,
                                                   shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch} {errors}"
