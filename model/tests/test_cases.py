# ============================================================================
# test_cases.py   Committed test cases against the decoder
# ============================================================================

import filecmp
import os

import pytest

from model import cases, decoder, hexfile
from model.params import BEATS_PER_PAGE, LANES, Shape

ROOT = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
TOP_CASES = ["workload", "padding", "errors", "queue", "order", "bad_header", "overstate", "overstate_traffic"]
LANE_CASES = ["lane_stream", "lane_escape", "lane_error", "lane_overstate", "lane_unread"]


def settings(name):
    values = {}
    with open(os.path.join(ROOT, name, "case.txt")) as handle:
        for line in handle:
            if line.startswith("#") or "=" not in line:
                continue
            key, value = line.split("=", 1)
            values[key.strip()] = value.strip()
    return values


def read(name, file_name):
    return hexfile.read(os.path.join(ROOT, name, file_name))


def check_lane_files(name, lane, shape, tiles=None, overstated=False):
    words = read(name, f"lane{lane}_in.hex")
    expected = read(name, f"lane{lane}_out.hex")
    if tiles is None:
        results = decoder.decode_lane_sequence(words, shape, overstated)
    else:
        results = []
        start = 0
        for _ in range(tiles):
            results.append(decoder.decode_lane_tile(words[start:], shape))
            start += results[-1].word_count
    lines = []
    for result in results:
        for row, data in enumerate(result.rows):
            lines.append((result.slot << 133) | (int(row == shape.rows - 1) << 128) | data)
    assert lines == expected


@pytest.mark.parametrize("name", TOP_CASES)
def test_top_case_decodes(name):
    values = settings(name)
    shape = Shape(int(values["streams"]))
    overstated = "unused_words" in values
    memory = hexfile.read_memory(os.path.join(ROOT, name, "mem.hex"))
    experts = {}
    for line in read(name, "experts.hex"):
        experts[line >> 80] = ((line >> 32) & 0xFFFFFFFF, (line >> 16) & 0xFFFF, line & 0xFFFF)
    expect = read(name, "expect.hex")
    tags = read(name, "tiles.hex")
    assert len(tags) == int(values["tiles"])
    assert len(expect) == len(tags) * shape.rows == int(values["beats"])

    fetched = {}
    for index, tag in enumerate(tags):
        expert, tile = tag >> 12, tag & 0xFFF
        base_page, pages, _ = experts[expert]
        if expert not in fetched:
            fetched[expert] = decoder.fetch_expert(memory, expert, base_page, pages, shape, overstated)
        beats = fetched[expert].tiles[tile].beats
        assert beats == expect[index * shape.rows:(index + 1) * shape.rows]


@pytest.mark.parametrize("name", TOP_CASES)
def test_router_messages_match_experts(name):
    experts = {line >> 80: line for line in read(name, "experts.hex")}
    for line in read(name, "router.hex"):
        message = line & ((1 << 64) - 1)
        op, expert = message >> 62, (message >> 56) & 0x3F
        assert op in (1, 2)
        assert expert in experts
        if op == 1:
            assert (message >> 12) & ((1 << 28) - 1) == (experts[expert] >> 32) & 0xFFFFFFFF
            assert 0 < message & 0xFFF <= (experts[expert] >> 16) & 0xFFFF


def test_padding_case_has_zero_one_and_many_pad_beats():
    pads = [int(value) for value in settings("padding")["pad_beats"].split()]
    assert 0 in pads and 1 in pads and max(pads) > BEATS_PER_PAGE


def test_workload_files():
    values = settings("workload")
    shape = Shape(int(values["streams"]))
    assert int(values["latency"]) == 100
    assert int(values["experts"]) == 8
    scores = [(line >> 40) & 0xFFFF for line in read("workload", "router.hex")]
    assert scores == sorted(scores, reverse=True) and len(set(scores)) == len(scores)
    for lane in range(LANES):
        check_lane_files("workload", lane, shape)


@pytest.mark.parametrize("name", ["lane_stream", "lane_escape", "lane_overstate", "lane_unread"])
def test_lane_case_decodes(name):
    values = settings(name)
    check_lane_files(name, 0, Shape(int(values["streams"])), overstated="unused_words" in values)


def test_overstate_cases_end_in_unread_words():
    lane_values = settings("lane_overstate")
    assert [int(value) for value in lane_values["unused_words"].split()][-1] > 0
    values = settings("overstate")
    unused = [int(value) for value in values["unused_words"].split()]
    cut = [int(value) for value in values["cut_beats"].split()]
    assert all(beats >= 6 for beats in cut) and cut == unused

    # The strict decoder refuses the overstated tiles
    shape = Shape(int(values["streams"]))
    memory = hexfile.read_memory(os.path.join(ROOT, "overstate", "mem.hex"))
    for line in read("overstate", "experts.hex"):
        expert, base_page, pages = line >> 80, (line >> 32) & 0xFFFFFFFF, (line >> 16) & 0xFFFF
        with pytest.raises(decoder.DecodeError):
            decoder.fetch_expert(memory, expert, base_page, pages, shape)


def test_unread_case_leaves_over_110_words():
    # Review row C12: more unread words than the lane's FIFO can spare
    values = settings("lane_unread")
    assert [int(value) for value in values["unused_words"].split()] == [0, 132]


def test_lane_error_case():
    values = settings("lane_error")
    shape = Shape(int(values["streams"]))
    words = read("lane_error", "lane0_in.hex")
    good = int(values["error_tile"])
    check_lane_files("lane_error", 0, shape, tiles=good)

    start = 0
    for _ in range(good):
        start += decoder.decode_lane_tile(words[start:], shape).word_count
    with pytest.raises(decoder.CodeError) as error:
        decoder.decode_lane_tile(words[start:], shape)
    assert error.value.step == int(values["error_step"])
    assert error.value.stream == int(values["error_stream"])


def test_cases_are_current(tmp_path):
    streams = settings("workload")["streams"]
    arguments = [str(tmp_path)] + ([] if streams == "8" else ["--streams", streams])
    cases.main(arguments)
    for name in TOP_CASES + LANE_CASES:
        committed = sorted(os.listdir(os.path.join(ROOT, name)))
        assert sorted(os.listdir(tmp_path / name)) == committed
        match, mismatch, errors = filecmp.cmpfiles(os.path.join(ROOT, name), tmp_path / name,
                                                   committed, shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch} {errors}"
