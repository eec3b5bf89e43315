# ============================================================================
# test_flush_unread.py   Tiles of the aborts during a credit train
# ============================================================================

import os

from model import cases, decoder, hexfile
from model.params import Shape

ROOT = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "flush_unread")

EARLY_WORDS = 22
FIFO_WORDS = 128
BURST_BEATS = 16


def settings():
    values = {}
    with open(os.path.join(ROOT, "case.txt")) as handle:
        for line in handle:
            if line.startswith("#") or "=" not in line:
                continue
            key, value = line.split("=", 1)
            values[key.strip()] = [int(word) for word in value.split() if word.isdigit()]
    return values


def fetched():
    shape = Shape(settings()["streams"][0])
    memory = hexfile.read_memory(os.path.join(ROOT, "mem.hex"))
    fetches = {}
    for line in hexfile.read(os.path.join(ROOT, "experts.hex")):
        expert, base_page, pages = line >> 80, (line >> 32) & 0xFFFFFFFF, (line >> 16) & 0xFFFF
        fetches[expert] = decoder.fetch_expert(memory, expert, base_page, pages, shape, overstated=True)
    return shape, memory, fetches


def test_every_expert_decodes_without_error():
    _, _, fetches = fetched()
    assert sorted(fetches) == [50, 51, 52]
    assert all(not fetch.error and len(fetch.tiles) == 2 for fetch in fetches.values())


def test_one_extra_credit_adds_a_burst():
    # The lanes stall in the second tile of expert 51 with its early words read
    credits = FIFO_WORDS + cases.FLUSH_FIRST_BEATS + EARLY_WORDS
    assert credits % BURST_BEATS == BURST_BEATS - 1


def test_cut_tiles_leave_words_unread():
    shape = Shape()
    values = settings()
    wmax = 4 + shape.plane_words + shape.streams * shape.max_stream_words
    assert values["lane_words_50"][:3] == values["needed_words_50"][:3]
    assert values["lane_words_50"][3] == wmax
    assert values["lane_words_52"] == [wmax] * 4
    for expert in (50, 52):
        assert max(values[f"needed_words_{expert}"]) + 72 < wmax - 16
