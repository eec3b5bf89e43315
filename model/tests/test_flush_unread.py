# ============================================================================
# test_flush_unread.py   Tiles of the aborts during a credit train
# ============================================================================

import os

import pytest

from model import cases, decoder, hexfile
from model.params import Shape

TESTS = os.path.join(os.path.dirname(__file__), "..", "..", "tests")
FOLDERS = {6: "cases", 8: "cases8"}

FIFO_WORDS = 128
BURST_BEATS = 16


def folder(streams):
    return os.path.join(TESTS, FOLDERS[streams], "flush_unread")


def settings(streams):
    values = {}
    with open(os.path.join(folder(streams), "case.txt")) as handle:
        for line in handle:
            if line.startswith("#") or "=" not in line:
                continue
            key, value = line.split("=", 1)
            values[key.strip()] = [int(word) for word in value.split() if word.isdigit()]
    return values


def fetched(streams):
    shape = Shape(settings(streams)["streams"][0])
    memory = hexfile.read_memory(os.path.join(folder(streams), "mem.hex"))
    fetches = {}
    for line in hexfile.read(os.path.join(folder(streams), "experts.hex")):
        expert, base_page, pages = line >> 80, (line >> 32) & 0xFFFFFFFF, (line >> 16) & 0xFFFF
        fetches[expert] = decoder.fetch_expert(memory, expert, base_page, pages, shape, overstated=True)
    return shape, memory, fetches


@pytest.mark.parametrize("streams", sorted(FOLDERS))
def test_every_expert_decodes_without_error(streams):
    shape, _, fetches = fetched(streams)
    assert shape.streams == streams
    assert sorted(fetches) == [50, 51, 52]
    assert all(not fetch.error and len(fetch.tiles) == 2 for fetch in fetches.values())


@pytest.mark.parametrize("streams", [6, 7, 8])
def test_one_extra_credit_adds_a_burst(streams):
    # The lanes stall in the second tile of expert 51 with its early words read
    shape = Shape(streams)
    credits = FIFO_WORDS + cases.flush_first_beats(shape) + shape.early_words
    assert credits % BURST_BEATS == BURST_BEATS - 1
    assert cases.flush_first_beats(Shape(6)) == 201


@pytest.mark.parametrize("streams", sorted(FOLDERS))
def test_first_tile_after_the_cut(streams):
    shape, _, fetches = fetched(streams)
    words = fetches[51].tiles[0].words
    assert max(len(lane) for lane in words) == cases.flush_first_beats(shape)


@pytest.mark.parametrize("streams", sorted(FOLDERS))
def test_cut_tiles_leave_words_unread(streams):
    shape = Shape(streams)
    values = settings(streams)
    wmax = 4 + shape.plane_words + shape.streams * shape.max_stream_words
    assert values["lane_words_50"][:3] == values["needed_words_50"][:3]
    assert values["lane_words_50"][3] == wmax
    assert values["lane_words_52"] == [wmax] * 4
    for expert in (50, 52):
        assert max(values[f"needed_words_{expert}"]) + 72 < wmax - 16
