# ============================================================================
# test_cases.py   Committed test cases against the decoder
# ============================================================================

import filecmp
import os

import pytest

from model import cases, decoder, hexfile
from model.params import BEATS_PER_PAGE, LANES, Shape

TESTS = os.path.join(os.path.dirname(__file__), "..", "..", "tests")
FOLDERS = {6: "cases", 8: "cases8"}
TOP_CASES = ["workload", "padding", "errors", "queue", "order", "bad_header", "overstate",
             "overstate_traffic", "flush_unread"]
LANE_CASES = ["lane_stream", "lane_escape", "lane_error", "lane_overstate", "lane_unread",
              "lane_overstate_one", "lane_overstate_two", "lane_overstate_max", "lane_boundary",
              "lane_bound", "lane_port_load"]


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


def read(streams, name, file_name):
    return hexfile.read(os.path.join(folder(streams, name), file_name))


def check_lane_files(streams, name, lane, tiles=None, overstated=False):
    shape = Shape(streams)
    words = read(streams, name, f"lane{lane}_in.hex")
    expected = read(streams, name, f"lane{lane}_out.hex")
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


@pytest.mark.parametrize("streams", sorted(FOLDERS))
@pytest.mark.parametrize("name", TOP_CASES + LANE_CASES)
def test_case_shape(streams, name):
    values = settings(streams, name)
    assert (int(values["streams"]), int(values["rows"])) == (streams, 252)
    assert values["case"] == name


@pytest.mark.parametrize("streams", sorted(FOLDERS))
@pytest.mark.parametrize("name", TOP_CASES)
def test_top_case_decodes(streams, name):
    shape = Shape(streams)
    values = settings(streams, name)
    overstated = "unused_words" in values or "unread_beats" in values
    memory = hexfile.read_memory(os.path.join(folder(streams, name), "mem.hex"))
    experts = {}
    for line in read(streams, name, "experts.hex"):
        experts[line >> 80] = ((line >> 32) & 0xFFFFFFFF, (line >> 16) & 0xFFFF, line & 0xFFFF)
    expect = read(streams, name, "expect.hex")
    tags = read(streams, name, "tiles.hex")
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


@pytest.mark.parametrize("streams", sorted(FOLDERS))
@pytest.mark.parametrize("name", TOP_CASES)
def test_router_messages_match_experts(streams, name):
    experts = {line >> 80: line for line in read(streams, name, "experts.hex")}
    for line in read(streams, name, "router.hex"):
        message = line & ((1 << 64) - 1)
        op, expert = message >> 62, (message >> 56) & 0x3F
        assert op in (1, 2)
        assert expert in experts
        if op == 1:
            assert (message >> 12) & ((1 << 28) - 1) == (experts[expert] >> 32) & 0xFFFFFFFF
            assert 0 < message & 0xFFF <= (experts[expert] >> 16) & 0xFFFF


@pytest.mark.parametrize("streams", sorted(FOLDERS))
def test_padding_case_has_zero_one_and_many_pad_beats(streams):
    pads = [int(value) for value in settings(streams, "padding")["pad_beats"].split()]
    assert 0 in pads and 1 in pads and max(pads) > BEATS_PER_PAGE


@pytest.mark.parametrize("streams", sorted(FOLDERS))
def test_workload_files(streams):
    values = settings(streams, "workload")
    assert int(values["latency"]) == 100
    assert int(values["experts"]) == 8
    scores = [(line >> 40) & 0xFFFF for line in read(streams, "workload", "router.hex")]
    assert scores == sorted(scores, reverse=True) and len(set(scores)) == len(scores)
    for lane in range(LANES):
        check_lane_files(streams, "workload", lane)


@pytest.mark.parametrize("streams", sorted(FOLDERS))
@pytest.mark.parametrize("name", [name for name in LANE_CASES if name != "lane_error"])
def test_lane_case_decodes(streams, name):
    values = settings(streams, name)
    check_lane_files(streams, name, 0, overstated="unused_words" in values)
    words = read(streams, name, "lane0_in.hex")
    assert len(words) == int(values["in_words"])
    assert len(read(streams, name, "lane0_out.hex")) == int(values["out_words"]) == int(values["tiles"]) * 252


@pytest.mark.parametrize("streams", sorted(FOLDERS))
def test_overstate_cases_end_in_unread_words(streams):
    lane_values = settings(streams, "lane_overstate")
    assert [int(value) for value in lane_values["unused_words"].split()][-1] > 0
    values = settings(streams, "overstate")
    unused = [int(value) for value in values["unused_words"].split()]
    cut = [int(value) for value in values["cut_beats"].split()]
    assert all(beats >= 6 for beats in cut) and cut == unused

    # The strict decoder refuses the overstated tiles
    shape = Shape(streams)
    memory = hexfile.read_memory(os.path.join(folder(streams, "overstate"), "mem.hex"))
    for line in read(streams, "overstate", "experts.hex"):
        expert, base_page, pages = line >> 80, (line >> 32) & 0xFFFFFFFF, (line >> 16) & 0xFFFF
        with pytest.raises(decoder.DecodeError):
            decoder.fetch_expert(memory, expert, base_page, pages, shape)


@pytest.mark.parametrize("streams", sorted(FOLDERS))
def test_unread_case_leaves_over_110_words(streams):
    # Review row C12: more unread words than the lane's FIFO can spare. Each
    # stream is 23 words over and reads one of them ahead.
    values = settings(streams, "lane_unread")
    unused = [int(value) for value in values["unused_words"].split()]
    assert unused == [0, 22 * streams] and unused[1] > 110


@pytest.mark.parametrize("streams", sorted(FOLDERS))
def test_lane_error_case(streams):
    shape = Shape(streams)
    values = settings(streams, "lane_error")
    words = read(streams, "lane_error", "lane0_in.hex")
    good = int(values["error_tile"])
    check_lane_files(streams, "lane_error", 0, tiles=good)

    start = 0
    for _ in range(good):
        start += decoder.decode_lane_tile(words[start:], shape).word_count
    with pytest.raises(decoder.CodeError) as error:
        decoder.decode_lane_tile(words[start:], shape)
    assert error.value.step == int(values["error_step"])
    assert error.value.stream == int(values["error_stream"])


@pytest.mark.parametrize("streams", sorted(FOLDERS))
def test_port_load_tiles(streams):
    """Each loaded tile has more words than the trained tiles beside it, and
    its last stream's last symbol crosses into a word of its own."""
    shape = Shape(streams)
    words = read(streams, "lane_port_load", "lane0_in.hex")
    loaded = [int(number) for number in settings(streams, "lane_port_load")["loaded_tiles"].split()]
    assert loaded
    results = []
    start = 0
    for _ in range(int(settings(streams, "lane_port_load")["tiles"])):
        results.append(decoder.decode_lane_tile(words[start:], shape))
        start += results[-1].word_count
    assert start == len(words)
    for number in loaded:
        assert results[number].word_count > max(results[number - 1].word_count, results[number + 1].word_count)
        first, end = results[number].last_symbols[-1]
        assert first // 128 != (end - 1) // 128


@pytest.mark.parametrize("streams", sorted(FOLDERS))
def test_folder_holds_every_case(streams):
    assert sorted(os.listdir(os.path.join(TESTS, FOLDERS[streams]))) == sorted(TOP_CASES + LANE_CASES)
    assert sorted(cases.GENERATORS) == sorted(TOP_CASES + LANE_CASES)


@pytest.mark.parametrize("streams", sorted(FOLDERS))
def test_cases_are_current(streams, tmp_path):
    cases.main([str(tmp_path), "--streams", str(streams)])
    for name in TOP_CASES + LANE_CASES:
        committed = sorted(os.listdir(folder(streams, name)))
        assert sorted(os.listdir(tmp_path / name)) == committed
        match, mismatch, errors = filecmp.cmpfiles(folder(streams, name), tmp_path / name,
                                                   committed, shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch} {errors}"
