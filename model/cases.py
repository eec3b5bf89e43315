# ============================================================================
# cases.py   Generator of the committed test cases
# ============================================================================

import argparse
import os
import random
import sys

from . import codebook, decoder, encoder, hexfile, layout, weights
from .layout import (expert_line, retire_message, router_line, score_message,
                     tag_line, tile_rows)
from .params import (BEATS_PER_PAGE, BUILT_STREAMS, ESCAPE_BITS, LANE_COLUMNS, LANES,
                     WORD_BITS, Shape)

WORKLOAD_LATENCY = 100

# Core cycles before a retire of an expert just scored. Two fetches and their
# decode take under 2,000 cycles at NoC latency 100, so the expert is resident
# by then and the retire never aborts it.
RETIRE_WAIT = 6000


class Case:
    """Files of one case folder."""

    def __init__(self, root, name, shape, note):
        self.directory = os.path.join(root, name)
        self.name = name
        self.shape = shape
        self.note = note
        self.keys = [("case", name), ("streams", shape.streams), ("rows", shape.rows)]
        hexfile.ensure(self.directory)
        for stale in os.listdir(self.directory):
            os.remove(os.path.join(self.directory, stale))

    def path(self, file_name):
        return os.path.join(self.directory, file_name)

    def hex(self, file_name, values, digits):
        hexfile.write(self.path(file_name), values, digits, self.note)

    def key(self, name, value):
        self.keys.append((name, value))

    def finish(self):
        hexfile.write_text(self.path("case.txt"), self.keys, self.note)

    def size(self):
        return sum(os.path.getsize(self.path(name)) for name in os.listdir(self.directory))


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

def trained(shape, seed):
    rng = random.Random(seed)
    sigma = 0.005 * 2.0 ** rng.uniform(0.0, 3.0)
    return weights.make_tile(seed, shape, "trained", sigma=sigma)


def tile_length(tile, shape):
    return len(encoder.encode_tile(tile, shape, list(range(LANES)), False).beats)


def sized_tile(shape, target, seed):
    """A tile of exactly target beats, found by varying the escape share.

    A tile without the spread part is about 180 beats long, and each unit of
    spread share adds about 115 beats, which gives the starting share.
    """
    estimate = (target - 180) / 115
    for attempt in range(600):
        share = max(0.0, estimate + (attempt % 21 - 10) * 0.004)
        tile = weights.make_tile(seed + attempt, shape, "escape", spread_share=share)
        if tile_length(tile, shape) == target:
            return tile
    raise RuntimeError(f"no tile of {target} beats near seed {seed}")


def lane_rows(tile, slot, shape):
    lane = encoder.lane_weights(tile, slot)
    rows = []
    for row in range(shape.rows):
        value = 0
        for column in range(8):
            value |= lane[row * 8 + column] << (16 * column)
        rows.append(value)
    return rows


def lane_output(tile, slot, shape):
    """laneK_out.hex lines of one tile: slot, last row marker and data."""
    lines = []
    for row, data in enumerate(lane_rows(tile, slot, shape)):
        last = int(row == shape.rows - 1)
        lines.append((slot << 133) | (last << 128) | data)
    return lines


# ----------------------------------------------------------------------------
# Checks against the independent decoder
# ----------------------------------------------------------------------------

def check_lane(words, tiles, encoded, lane, shape, overstated=False):
    results = decoder.decode_lane_sequence(words, shape, overstated)
    if len(results) != len(tiles):
        raise AssertionError(f"lane {lane}: {len(results)} tiles decoded, {len(tiles)} written")
    for number, (result, tile, coded) in enumerate(zip(results, tiles, encoded)):
        slot = coded.lanes[lane].slot
        if result.slot != slot or result.rows != lane_rows(tile, slot, shape):
            raise AssertionError(f"lane {lane} tile {number} decodes wrong")


def check_memory(memory, fetches, shape, overstated=False):
    """Decode each (expert, base page, pages) from memory; return tiles and errors."""
    tiles = []
    errors = []
    for expert, base_page, pages in fetches:
        fetch = decoder.fetch_expert(memory, expert, base_page, pages, shape, overstated)
        tiles += fetch.tiles
        errors.append(fetch.error)
    return tiles, errors


def write_top(case, memory, experts, sent, router, lane_files=False):
    """Write the top bench's files; sent lists (expert, tile number) in send order."""
    by_number = {expert.number: expert for expert in experts}
    lines = max(memory) + 1
    case.hex("mem.hex", [memory.get(address, 0) for address in range(lines)], 128)
    case.hex("router.hex", router, 20)
    case.hex("experts.hex", [expert_line(expert) for expert in experts], 22)
    case.hex("tiles.hex", [tag_line(number, tile) for number, tile in sent], 5)
    expect = []
    for number, tile in sent:
        expect += tile_rows(by_number[number].tiles[tile])
    case.hex("expect.hex", expect, 128)

    if lane_files:
        for lane in range(LANES):
            words = []
            outputs = []
            tiles = []
            encoded = []
            for number, tile in sent:
                coded = by_number[number].encoded[tile]
                words += coded.lanes[lane].words
                outputs += lane_output(by_number[number].tiles[tile], coded.lanes[lane].slot, case.shape)
                tiles.append(by_number[number].tiles[tile])
                encoded.append(coded)
            check_lane(words, tiles, encoded, lane, case.shape)
            case.hex(f"lane{lane}_in.hex", words, 32)
            case.hex(f"lane{lane}_out.hex", outputs, 34)

    case.key("tiles", len(sent))
    case.key("experts", len(experts))
    case.key("beats", len(expect))
    case.key("mem_beats", lines)
    return expect


def expect_from_decoder(case, memory, experts, order, sent):
    """Run the decoder over the fetch order and compare with the source tiles."""
    by_number = {expert.number: expert for expert in experts}
    fetches = [(number, by_number[number].base_page, pages if pages else by_number[number].pages)
               for number, pages in order]
    tiles, errors = check_memory(memory, fetches, case.shape)
    got = [(tile.expert, tile.number) for tile in tiles]
    if got != sent:
        raise AssertionError(f"{case.name}: decoder sends {got}, expected {sent}")
    for tile in tiles:
        if tile.beats != tile_rows(by_number[tile.expert].tiles[tile.number]):
            raise AssertionError(f"{case.name}: expert {tile.expert} tile {tile.number} decodes wrong")
    return errors


def all_tiles(experts):
    return [(expert.number, tile) for expert in experts for tile in range(len(expert.tiles))]


# ----------------------------------------------------------------------------
# Lane cases
# ----------------------------------------------------------------------------

def lane_case(root, name, shape, note, tiles, lasts, seed, invalid=None, overstate=None, keys=()):
    """overstate maps a tile number to lane 0's extra words per stream."""
    case = Case(root, name, shape, note)
    rng = random.Random(seed)
    slots = layout.slot_sequence(rng, len(tiles))
    overstate = overstate or {}
    encoded = []
    words = []
    for number, (tile, tile_slots, last) in enumerate(zip(tiles, slots, lasts)):
        coded = encoder.encode_tile(tile, shape, tile_slots, last,
                                    {0: overstate[number]} if number in overstate else None)
        if invalid is not None and number == len(tiles) - 1:
            coded.lanes[0] = encoder.encode_lane(
                encoder.lane_weights(tile, tile_slots[0]), shape, tile_slots[0], last, invalid)
        encoded.append(coded)
        words += coded.lanes[0].words

    good = len(tiles) - (1 if invalid is not None else 0)
    outputs = []
    for tile, coded in zip(tiles[:good], encoded[:good]):
        outputs += lane_output(tile, coded.lanes[0].slot, shape)
    good_words = sum(len(coded.lanes[0].words) for coded in encoded[:good])
    check_lane(words[:good_words], tiles[:good], encoded[:good], 0, shape, bool(overstate))

    if invalid is not None:
        stream, step = invalid
        try:
            decoder.decode_lane_tile(words[good_words:], shape)
        except decoder.CodeError as error:
            if (error.step, error.stream) != (step, stream):
                raise AssertionError(f"invalid code found at {error.step}, {error.stream}")
        else:
            raise AssertionError("planted invalid code decodes")
        weight = step * shape.streams + stream
        case.key("error_tile", good)
        case.key("error_step", step)
        case.key("error_stream", stream)
        case.key("error_weight", weight)
        case.key("good_rows", weight // 8)

    case.hex("lane0_in.hex", words, 32)
    case.hex("lane0_out.hex", outputs, 34)
    case.key("tiles", len(tiles))
    case.key("in_words", len(words))
    case.key("out_words", len(outputs))
    case.key("slots", " ".join(str(coded.lanes[0].slot) for coded in encoded))
    if overstate:
        case.key("overstated_tiles", " ".join(str(number) for number in sorted(overstate)))
        case.key("unused_words", " ".join(str(coded.lanes[0].unused) for coded in encoded))
    for key, value in keys:
        case.key(key, value)
    case.finish()
    return case


def lane_stream(root, shape, note):
    tiles = [trained(shape, 100 + index) for index in range(6)]
    return lane_case(root, "lane_stream", shape, note, tiles,
                     [False, False, True, False, False, True], seed=1)


def lane_escape(root, shape, note):
    tiles = [
        weights.make_tile(200, shape, "escape", spread_share=0.35),
        weights.make_tile(201, shape, "skewed"),
        weights.make_tile(202, shape, "escape", spread_share=0.08),
        weights.make_tile(203, shape, "escape", spread_share=0.7),
        weights.make_tile(204, shape, "skewed"),
    ]
    return lane_case(root, "lane_escape", shape, note, tiles,
                     [False, True, False, False, True], seed=2)


# Extra words of each stream in lane_overstate, cut to the stream count
LANE_OVERSTATE_WORDS = [3, 1, 0, 2, 0, 5, 1, 4]


def lane_overstate(root, shape, note):
    # A stream one word over reads it as its look-ahead word, and more than
    # one word over leaves words that no stream reads at the end of the tile.
    tiles = [trained(shape, 700 + index) for index in range(2)]
    return lane_case(root, "lane_overstate", shape, note, tiles, [False, True], seed=7,
                     overstate={1: LANE_OVERSTATE_WORDS[:shape.streams]})


def lane_unread(root, shape, note):
    # Every stream 23 words over. At 6 streams that is 138 words past the
    # data, of which the streams read 6 as look-ahead words and leave 132
    # unread in the FIFO, and at 8 streams 176 stay unread.
    tiles = [trained(shape, 750 + index) for index in range(2)]
    return lane_case(root, "lane_unread", shape, note, tiles, [False, True], seed=8,
                     overstate={1: [23] * shape.streams})


def exact_lane(tile, number, count, seed, shape):
    """Lane 0 of tile number as lane_case lays it out, with exact chunk lengths."""
    slot = layout.slot_sequence(random.Random(seed), count)[number][0]
    return encoder.encode_lane(encoder.lane_weights(tile, slot), shape, slot, False)


def straddling_streams(lane):
    """Streams whose last symbol starts in an earlier chunk word than it ends in."""
    found = []
    for stream, costs in enumerate(lane.symbol_bits):
        end = sum(costs)
        if (end - costs[-1]) // WORD_BITS != (end - 1) // WORD_BITS:
            found.append(stream)
    return found


def lane_overstate_words(root, name, shape, note, first, seed, extra):
    # Tile 1 is overstated by extra words in every stream, between two exact
    # tiles. The tiles are searched from seed first on, so that the last
    # symbol of some streams straddles a word boundary. Such a stream takes
    # its first bit of its last data word in the tile's last step, so it never
    # asks for the word after it, while the other streams do.
    for start in range(first, first + 1000):
        tiles = [trained(shape, start + index) for index in range(3)]
        straddling = straddling_streams(exact_lane(tiles[1], 1, len(tiles), seed, shape))
        if 0 < len(straddling) < shape.streams:
            break
    else:
        raise AssertionError(f"{name}: no tile near seed {first} ends in a straddling symbol")
    return lane_case(root, name, shape, note, tiles, [False, False, True], seed,
                     overstate={1: [extra] * shape.streams},
                     keys=[("straddling_streams", " ".join(str(stream) for stream in straddling))])


def lane_overstate_one(root, shape, note):
    return lane_overstate_words(root, "lane_overstate_one", shape, note, 830, 11, 1)


def lane_overstate_two(root, shape, note):
    return lane_overstate_words(root, "lane_overstate_two", shape, note, 1073, 12, 2)


def lane_overstate_max(root, shape, note):
    # Tile 1 states Wmax chunk words in every stream, the most that the
    # header checks admit, so its N is the largest tile's.
    tiles = [trained(shape, 780 + index) for index in range(3)]
    exact = exact_lane(tiles[1], 1, len(tiles), 9, shape)
    extra = [shape.max_stream_words - -(-bits // WORD_BITS) for bits in exact.chunk_bits]
    return lane_case(root, "lane_overstate_max", shape, note, tiles, [False, False, True], seed=9,
                     overstate={1: extra})


def lane_error(root, shape, note):
    tiles = [trained(shape, 300 + index) for index in range(3)]
    return lane_case(root, "lane_error", shape, note, tiles,
                     [False, True, True], seed=3, invalid=(3, 100))


# ----------------------------------------------------------------------------
# Tile boundaries and the last-row bound
# ----------------------------------------------------------------------------

# A tile's last row is at out_valid by cycle c + steps + 271, with the tile's
# last word at in_valid in cycle c (Ladysmith-WDE Specification, section 4.4).
LAST_ROW_MARGIN = 271


def symbol_cost(code, value):
    if value in code.codes:
        return code.lengths[value]
    return code.lengths[codebook.ESCAPE] + ESCAPE_BITS


def set_lane_weights(tile, slot, values):
    first = slot * LANE_COLUMNS
    for index, value in enumerate(values):
        tile[index // LANE_COLUMNS][first + index % LANE_COLUMNS] = value


def straddles(total, last):
    """A stream of total bits whose last symbol of last bits crosses a word boundary."""
    return 1 <= total % WORD_BITS <= last - 1


def nearest_straddle(total, last):
    """The bit count nearest total at which a last symbol of last bits straddles."""
    candidates = [base * WORD_BITS + offset
                  for base in range(total // WORD_BITS - 1, total // WORD_BITS + 2)
                  for offset in range(1, last)]
    return min(candidates, key=lambda value: (abs(value - total), value))


def straddling_lane(values, shape, seed):
    """The lane's weights moved among its positions so that every stream's
    last symbol crosses a word boundary, or None if the lane's bit count
    allows no such layout.

    The longest symbols go last, and swaps of weights between each stream
    and the last stream set every stream's bit count. Moving weights within
    the lane keeps its histogram, so the code and the lane's bit count stay
    the same.
    """
    rng = random.Random(seed)
    values = list(values)
    code = codebook.build([weights.exponent(value) for value in values])
    streams = shape.streams
    count = len(values)
    lasts = list(range(count - streams, count))

    def cost(position):
        return symbol_cost(code, weights.exponent(values[position]))

    # Longest symbols at the streams' last places
    longest = sorted(range(count), key=lambda position: (-cost(position), position))[:streams]
    moving = [position for position in longest if position not in lasts]
    free = [position for position in lasts if position not in longest]
    for position, place in zip(moving, free):
        values[position], values[place] = values[place], values[position]
    ends = [cost(position) for position in lasts]

    totals = [0] * streams
    places = [{} for _ in range(streams)]
    for position in range(count):
        totals[position % streams] += cost(position)
        if position < count - streams:
            places[position % streams].setdefault(cost(position), []).append(position)

    # Targets of the first streams, within the straddling range nearest
    # each, and with a sum that lets the last stream straddle too
    sink = streams - 1
    ranges = []
    for stream in range(sink):
        nearest = nearest_straddle(totals[stream], ends[stream])
        low = nearest - nearest % WORD_BITS + 1
        ranges.append((low, low + ends[stream] - 2))
    whole = sum(totals)
    least = sum(low for low, _ in ranges)
    most = sum(high for _, high in ranges)
    rests = [rest for rest in range(whole - most, whole - least + 1) if straddles(rest, ends[sink])]
    if not rests:
        return None
    rest = min(rests, key=lambda value: (abs(value - totals[sink]), value))
    targets = []
    left = whole - rest - least
    for low, high in ranges:
        step = min(left, high - low)
        targets.append(low + step)
        left -= step

    # Swaps with the last stream
    for stream in range(sink):
        while totals[stream] != targets[stream]:
            need = targets[stream] - totals[stream]
            sign = 1 if need > 0 else -1
            moves = [(mine, theirs) for mine in places[stream] for theirs in places[sink]
                     if 0 < (theirs - mine) * sign <= abs(need)]
            if not moves:
                raise AssertionError(f"stream {stream} cannot move {need} bits")
            mine, theirs = max(moves, key=lambda move: (abs(move[1] - move[0]), move))
            first = rng.choice(places[stream][mine])
            second = rng.choice(places[sink][theirs])
            values[first], values[second] = values[second], values[first]
            places[stream][mine].remove(first)
            places[sink][theirs].remove(second)
            places[stream].setdefault(theirs, []).append(first)
            places[sink].setdefault(mine, []).append(second)
            for table in (places[stream], places[sink]):
                for bits in [bits for bits, found in table.items() if not found]:
                    del table[bits]
            totals[stream] += theirs - mine
            totals[sink] -= theirs - mine

    if not all(straddles(total, end) for total, end in zip(totals, ends)):
        raise AssertionError("a stream's last symbol does not straddle")
    return values


BOUNDARY_TILES = 6
BOUNDARY_SEED = 13


def boundary_tiles(shape):
    """Tiles of lane_boundary, lane 0's group of each made to straddle."""
    count = BOUNDARY_TILES
    slots = layout.slot_sequence(random.Random(BOUNDARY_SEED), count)
    tiles = []
    for number in range(count):
        slot = slots[number][0]
        for start in range(1300 + 100 * number, 1400 + 100 * number):
            tile = trained(shape, start)
            values = straddling_lane(encoder.lane_weights(tile, slot), shape, start)
            if values is not None:
                break
        else:
            raise AssertionError(f"lane_boundary: no tile {number} lets every stream straddle")
        set_lane_weights(tile, slot, values)
        tiles.append(tile)
    return tiles


def lane_boundary(root, shape, note):
    """Tiles in which every stream's last symbol crosses a word boundary.

    Each stream then holds two words of the tile up to its last step, with
    the next tile's first word in its third slot, so no stream can take the
    next tile's second word before that step. The tiles follow each other,
    so every boundary of the case is crossed that way.
    """
    tiles = boundary_tiles(shape)
    count = len(tiles)
    late = [0] + [len(straddling_streams(exact_lane(tile, number, count, BOUNDARY_SEED, shape)))
                  for number, tile in enumerate(tiles[:-1])]
    return lane_case(root, "lane_boundary", shape, note, tiles, [False] * (count - 1) + [True],
                     BOUNDARY_SEED,
                     keys=[("tile_cycles", shape.steps),
                           ("late_second_words", " ".join(str(streams) for streams in late))])


BOUND_TILES = 4
BOUND_SEED = 14


def least_tile(shape, seed):
    """A tile whose lanes state the fewest chunk words that the header checks admit.

    Every lane codes one exponent in 1 bit and three weights of each stream
    in 2 bits, away from the stream's last symbol, so no last symbol crosses
    a word boundary.
    """
    rng = random.Random(seed)
    spare = WORD_BITS * shape.min_stream_words - shape.steps
    longer = min(3, spare)
    tile = [[0] * (LANES * LANE_COLUMNS) for _ in range(shape.rows)]
    for slot in range(LANES):
        common = rng.randrange(112, 128)
        values = [weights.join(common, rng.getrandbits(8)) for _ in range(shape.lane_weights)]
        for stream in range(shape.streams):
            for position in rng.sample(range(shape.stream_weights(stream) - 1), longer):
                index = position * shape.streams + stream
                values[index] = weights.join(common - 1, weights.raw_byte(values[index]))
        set_lane_weights(tile, slot, values)
    return tile


def lane_bound(root, shape, note):
    """Tiles of the fewest words, for the last-row bound of section 4.4.

    A tile's words past its early words fit the FIFO at once, so its last
    word needs the fewest credits once the lane has passed its early words,
    and nearly every step of the tile lies between that word and the tile's
    last row. No stream's last symbol straddles, so the early words of the
    next tile are never held back to the last step.
    """
    count = BOUND_TILES
    tiles = [least_tile(shape, 1400 + number) for number in range(count)]
    return lane_case(root, "lane_bound", shape, note, tiles, [False] * (count - 1) + [True], BOUND_SEED,
                     keys=[("last_row_bound", shape.steps + LAST_ROW_MARGIN),
                           ("bound_tiles", " ".join(str(number) for number in range(1, count)))])


# ----------------------------------------------------------------------------
# Read-port load at a tile's end
# ----------------------------------------------------------------------------

PORT_LOAD_SEED = 21
PORT_LOAD_LIGHT = 6          # exponent values of the light symbols
PORT_LOAD_STAGGER_STEP = 40  # first step of the escapes that stagger the streams
PORT_LOAD_LAST_FROM = 20     # first step of the last stream's shifting escapes

# (first heavy step, escapes ahead of the heavy steps per stream number) of
# each loaded tile
PORT_LOAD_TILES = [(170, 2.0), (185, 2.0), (190, 2.0)]


def port_load_values(shape, heavy_from, stagger, shift):
    """Exponents of one loaded tile's lane group, in lane order.

    PORT_LOAD_LIGHT values share every light place, and the heavy places take
    the other values in turn, so that most of them escape and the rest get
    long codes. Every stream
    but the last is heavy from step heavy_from on; stream j also takes
    round(stagger * j) escapes from step PORT_LOAD_STAGGER_STEP, so that the
    streams cross their word boundaries at different steps. The last stream
    stays light, with shift escapes from step PORT_LOAD_LAST_FROM and an
    escape in its last step.
    """
    rng = random.Random(PORT_LOAD_SEED)
    values = list(range(1, 255))
    rng.shuffle(values)
    light = values[:PORT_LOAD_LIGHT]
    heavy = values[PORT_LOAD_LIGHT:]
    last = shape.streams - 1
    exponents = []
    light_index = 0
    heavy_index = 0
    for step in range(shape.steps):
        for stream in range(shape.streams):
            if stream == last:
                escape = (PORT_LOAD_LAST_FROM <= step < PORT_LOAD_LAST_FROM + shift
                          or step == shape.steps - 1)
            else:
                escape = (step >= heavy_from
                          or PORT_LOAD_STAGGER_STEP <= step
                          < PORT_LOAD_STAGGER_STEP + round(stagger * stream))
            if escape:
                exponents.append(heavy[heavy_index % len(heavy)])
                heavy_index += 1
            else:
                exponents.append(light[light_index % len(light)])
                light_index += 1
    return exponents


def port_load_tile(shape, slot, heavy_from, stagger, seed):
    """A trained tile whose lane group in slot is a loaded tile."""
    for shift in range(64):
        exponents = port_load_values(shape, heavy_from, stagger, shift)
        code = codebook.build(exponents)
        costs = [symbol_cost(code, value) for value in exponents[shape.streams - 1::shape.streams]]
        if straddles(sum(costs), costs[-1]):
            break
    else:
        raise AssertionError(f"lane_port_load: no shift lets the last stream's last symbol straddle "
                             f"(heavy from step {heavy_from})")
    rng = random.Random(seed)
    tile = trained(shape, seed)
    set_lane_weights(tile, slot, [weights.join(value, rng.getrandbits(8)) for value in exponents])
    return tile


def lane_port_load(root, shape, note):
    """Tiles whose last steps ask for more words than the read port serves.

    From the tile's heavy step on, every stream but the last takes symbols of
    8 to 10 bits, so that at 8 streams the requests with the plane's come to
    1.06 words a step, more than the port serves (0.79 at 6 streams, where
    the port keeps up). The last stream, lowest in the read priority, asks for
    its last word well before its last step, which alone needs it (its last
    symbol crosses into that word), and the word waits at the read port while
    words after it in the sequence are read. The release point therefore walks
    over those places after the tile's last step, while the next tile's early
    words are read and the prefix moves on. In the lane at 8 streams this
    makes the release point leave a loaded tile several cycles after the
    prefix has moved two tiles on (section 4.2). Each loaded tile follows and
    precedes a trained one. The case states no timing of its own: the lane
    testbench checks its rows and credits as for any case.
    """
    count = 2 * len(PORT_LOAD_TILES) + 1
    slots = layout.slot_sequence(random.Random(PORT_LOAD_SEED), count)
    tiles = []
    for number in range(count):
        if number % 2:
            heavy_from, stagger = PORT_LOAD_TILES[number // 2]
            tiles.append(port_load_tile(shape, slots[number][0], heavy_from, stagger, 900 + number))
        else:
            tiles.append(trained(shape, 900 + number))
    return lane_case(root, "lane_port_load", shape, note, tiles, [False] * (count - 1) + [True],
                     PORT_LOAD_SEED,
                     keys=[("loaded_tiles", " ".join(str(number) for number in range(1, count, 2)))])


# ----------------------------------------------------------------------------
# Top cases
# ----------------------------------------------------------------------------

def make_experts(shape, plan, seed):
    """plan: (expert number, score, list of tiles) per expert."""
    rng = random.Random(seed)
    experts = []
    previous = None
    for number, score, tiles in plan:
        slots = layout.slot_sequence(rng, len(tiles), previous)
        previous = tuple(slots[-1])
        experts.append(layout.build_expert(number, score, tiles, shape, slots))
    return experts


def score_all(experts, wait=0):
    return [router_line(wait, score_message(expert.number, expert.score, expert.base_page,
                                            expert.pages))
            for expert in experts]


def workload(root, shape, note):
    case = Case(root, "workload", shape, note)
    numbers = [5, 17, 42, 8, 33, 60, 21, 11]
    counts = [3, 4, 2, 3, 3, 4, 2, 3]
    plan = []
    for index, (number, count) in enumerate(zip(numbers, counts)):
        tiles = [trained(shape, 1000 + 16 * index + tile) for tile in range(count)]
        plan.append((number, 0xF000 - 0x1300 * index, tiles))
    experts = make_experts(shape, plan, seed=10)

    # Memory order differs from fetch order, so base addresses are not monotonic
    memory = layout.place([experts[index] for index in (3, 0, 6, 1, 7, 4, 2, 5)])
    sent = all_tiles(experts)
    expect_from_decoder(case, memory, experts, [(e.number, 0) for e in experts], sent)
    write_top(case, memory, experts, sent, score_all(experts), lane_files=True)

    tile_beats = sum(expert.tile_beats for expert in experts)
    case.key("latency", WORKLOAD_LATENCY)
    case.key("tile_beats", tile_beats)
    case.key("bits_per_weight", f"{tile_beats * 512 / (len(sent) * shape.tile_weights):.3f}")
    case.finish()
    return case


def padding(root, shape, note):
    case = Case(root, "padding", shape, note)
    first = trained(shape, 2000)
    plan = [
        (3, 0xE000, [first, sized_tile(shape, 384 - tile_length(first, shape), 2100)]),
        (9, 0xD000, [sized_tile(shape, 191, 2200)]),
        (14, 0xC000, [trained(shape, 2300), trained(shape, 2301)]),
        (27, 0xB000, [sized_tile(shape, 192, 2400)]),
        (40, 0xA000, [trained(shape, 2500)]),
    ]
    experts = make_experts(shape, plan, seed=20)
    experts[2].extra_pages = 1
    memory = layout.place(experts)
    sent = all_tiles(experts)
    expect_from_decoder(case, memory, experts, [(e.number, 0) for e in experts], sent)
    write_top(case, memory, experts, sent, score_all(experts))

    case.key("latency", WORKLOAD_LATENCY)
    case.key("pad_beats", " ".join(str(expert.pad_beats) for expert in experts))
    case.finish()
    return case


def errors(root, shape, note):
    case = Case(root, "errors", shape, note)
    counts = [1, 2, 1, 2, 1, 1]
    plan = []
    for index, count in enumerate(counts):
        tiles = [trained(shape, 3000 + 16 * index + tile) for tile in range(count)]
        plan.append((20 + index, 0x9000 - 0x0800 * index, tiles))
    experts = make_experts(shape, plan, seed=30)
    memory = layout.place(experts)
    sent = all_tiles(experts)
    expect_from_decoder(case, memory, experts, [(e.number, 0) for e in experts], sent)
    write_top(case, memory, experts, sent, score_all(experts))
    case.key("latency", WORKLOAD_LATENCY)
    case.finish()
    return case


def queue(root, shape, note):
    case = Case(root, "queue", shape, note)
    plan = []
    for index in range(12):
        tile = trained(shape, 4000 + index)
        plan.append((48 + index, 0x8000 - 0x0400 * index, [tile]))
    experts = make_experts(shape, plan, seed=40)
    memory = layout.place(experts)
    sent = all_tiles(experts)
    expect_from_decoder(case, memory, experts, [(e.number, 0) for e in experts], sent)

    # Only the first eight are scored, so the default run never overflows
    write_top(case, memory, experts, sent, score_all(experts[:8]))
    case.key("latency", WORKLOAD_LATENCY)
    case.key("scored_experts", 8)
    case.finish()
    return case


def order(root, shape, note):
    case = Case(root, "order", shape, note)
    plan = [
        (1, 0x7000, [trained(shape, 5000)]),
        (2, 0x6000, [weights.make_tile(5001, shape, "escape", spread_share=0.3)]),
        (3, 0x5000, [trained(shape, 5002), trained(shape, 5003)]),
    ]
    experts = make_experts(shape, plan, seed=50)
    first, second, common = experts
    memory = layout.place(experts)

    # Expert 3 after expert 1, after expert 2, then after itself
    router = [
        router_line(0, score_message(first.number, 0x7000, first.base_page, first.pages)),
        router_line(0, score_message(common.number, 0x5000, common.base_page, common.pages)),
        router_line(RETIRE_WAIT, retire_message(common.number)),
        router_line(0, retire_message(first.number)),
        router_line(0, score_message(second.number, 0x6000, second.base_page, second.pages)),
        router_line(0, score_message(common.number, 0x5000, common.base_page, common.pages)),
        router_line(RETIRE_WAIT, retire_message(common.number)),
        router_line(0, score_message(common.number, 0x5000, common.base_page, common.pages)),
    ]
    fetch_order = [first.number, common.number, second.number, common.number, common.number]
    tile_counts = {expert.number: len(expert.tiles) for expert in experts}
    sent = [(number, tile) for number in fetch_order for tile in range(tile_counts[number])]
    expect_from_decoder(case, memory, experts, [(number, 0) for number in fetch_order], sent)

    # The lane words of expert 3 must decode after either predecessor
    for lane in range(LANES):
        after_first = first.encoded[-1].lanes[lane].words + common.encoded[0].lanes[lane].words
        after_second = second.encoded[-1].lanes[lane].words + common.encoded[0].lanes[lane].words
        for words, previous in ((after_first, first), (after_second, second)):
            results = decoder.decode_lane_sequence(words, shape)
            slot = common.encoded[0].lanes[lane].slot
            if results[-1].rows != lane_rows(common.tiles[0], slot, shape):
                raise AssertionError(f"expert 3 after {previous.number} decodes wrong in lane {lane}")

    write_top(case, memory, experts, sent, router)
    case.key("latency", WORKLOAD_LATENCY)
    case.key("fetch_order", " ".join(str(number) for number in fetch_order))
    case.finish()
    return case


def bad_header(root, shape, note):
    case = Case(root, "bad_header", shape, note)
    exact = trained(shape, 6040)
    plan = [
        (4, 0xF000, [trained(shape, 6000)]),
        (6, 0xE000, [trained(shape, 6010), trained(shape, 6011), trained(shape, 6012)]),
        (7, 0xD000, [trained(shape, 6020)]),
        (10, 0xC000, [exact, sized_tile(shape, 384 - tile_length(exact, shape), 6041)]),
        (12, 0xB000, [trained(shape, 6050), trained(shape, 6051), trained(shape, 6052)]),
        (13, 0xA000, [trained(shape, 6060)]),
    ]
    experts = make_experts(shape, plan, seed=60)
    repeated, unflagged, truncated = experts[1], experts[3], experts[4]

    # Expert 6, tile 1: lane 1 repeats lane 0's column slot
    tile = repeated.encoded[1]
    slot_mask = 0x3 << 104
    tile.lanes[1].words[0] = (tile.lanes[1].words[0] & ~slot_mask) | (tile.lanes[0].slot << 104)
    tile.beats = encoder.tile_beats([lane.words for lane in tile.lanes])

    # Expert 10: no last-tile flag, and its tiles fill its pages exactly
    for coded in unflagged.encoded:
        for lane in coded.lanes:
            lane.words[0] &= ~(1 << 106)
        coded.beats = encoder.tile_beats([lane.words for lane in coded.lanes])

    memory = layout.place(experts)

    # Expert 12: the router's length ends inside tile 1
    short_pages = len(truncated.encoded[0].beats) // BEATS_PER_PAGE + 1
    if short_pages * BEATS_PER_PAGE >= sum(len(t.beats) for t in truncated.encoded[:2]):
        raise AssertionError("truncated extent does not end inside tile 1")

    sent = [(4, 0), (6, 0), (7, 0), (10, 0), (10, 1), (12, 0), (13, 0)]
    fetch_order = [(4, 0), (6, 0), (7, 0), (10, 0), (12, short_pages), (13, 0)]
    found = expect_from_decoder(case, memory, experts, fetch_order, sent)
    if [bool(error) for error in found] != [False, True, False, True, True, False]:
        raise AssertionError(f"bad_header errors: {found}")

    router = []
    for expert in experts:
        pages = short_pages if expert is truncated else expert.pages
        router.append(router_line(0, score_message(expert.number, expert.score,
                                                   expert.base_page, pages)))
    write_top(case, memory, experts, sent, router)
    case.key("latency", WORKLOAD_LATENCY)
    case.key("truncated_expert", truncated.number)
    case.key("truncated_pages", short_pages)
    case.key("aborts", "6 10 12")
    case.key("abort_causes", "slots no_last_tile short_extent")
    case.finish()
    return case


def overstate(root, shape, note):
    """Experts whose first tile has chunk lengths that overstate its data.

    In each overstated tile one lane has the most words, and the tile's last
    beats carry only words of that lane that no stream reads, so an abort
    can cut the tile after the last word that its lanes decode.
    """
    case = Case(root, "overstate", shape, note)
    plan = [
        (30, 0x4000, [trained(shape, 7000), trained(shape, 7001)], 2, [4, 0, 3, 0, 5, 2, 1, 3]),
        (31, 0x3800, [trained(shape, 7010), trained(shape, 7011)], 1, [2, 6, 0, 2, 0, 3, 4, 0]),
    ]
    rng = random.Random(70)
    experts = []
    previous = None
    cut_beats = []
    for number, score, tiles, lane, extra in plan:
        slots = layout.slot_sequence(rng, len(tiles), previous)
        previous = tuple(slots[-1])
        expert = layout.build_expert(number, score, tiles, shape, slots)
        coded = encoder.encode_tile(tiles[0], shape, slots[0], False, {lane: extra[:shape.streams]})
        expert.encoded[0] = coded

        # Final beats that hold only unread words of the overstated lane
        counts = coded.lane_words
        others = max(count for index, count in enumerate(counts) if index != lane)
        beats = min(coded.lanes[lane].unused, counts[lane] - others)
        if counts[lane] != max(counts) or beats < 6:
            raise AssertionError(f"expert {number}: {beats} final beats of unread words, {counts}")
        cut_beats.append(beats)
        experts.append(expert)

    memory = layout.place(experts)
    sent = all_tiles(experts)
    fetches = [(expert.number, expert.base_page, expert.pages) for expert in experts]
    tiles, errors = check_memory(memory, fetches, shape, overstated=True)
    if [(tile.expert, tile.number) for tile in tiles] != sent or any(errors):
        raise AssertionError(f"overstate: decoder sends {[(t.expert, t.number) for t in tiles]}, {errors}")
    by_number = {expert.number: expert for expert in experts}
    for tile in tiles:
        if tile.beats != tile_rows(by_number[tile.expert].tiles[tile.number]):
            raise AssertionError(f"overstate: expert {tile.expert} tile {tile.number} decodes wrong")
    write_top(case, memory, experts, sent, score_all(experts))

    case.key("latency", WORKLOAD_LATENCY)
    case.key("overstated_lanes", " ".join(str(item[3]) for item in plan))
    case.key("unused_words", " ".join(str(expert.encoded[0].lanes[item[3]].unused)
                                       for expert, item in zip(experts, plan)))
    case.key("cut_beats", " ".join(str(beats) for beats in cut_beats))
    case.finish()
    return case


# Overstatement of each physical lane in the overstated tiles of the traffic
# case: a word over in every stream, two words over, a mix, or every stream
# at Wmax words with len_j at 20 bits a symbol ("most") or at 128 x Wmax bits,
# the largest length that the header checks admit ("limit").
TRAFFIC_TILES = [
    ("one", "two", "mix", None),
    ("two", "mix", None, "one"),
    ("mix", None, "one", "two"),
    (None, "one", "two", "mix"),
    ("most", "one", "two", "mix"),
    ("mix", "most", "one", "two"),
    ("two", "mix", "most", "one"),
    ("one", "two", "mix", "most"),
    ("limit", "limit", "limit", "limit"),
]

# Experts as lists of TRAFFIC_TILES rows, None for a tile with exact lengths
TRAFFIC_EXPERTS = [
    (40, 0x7800, [0, None, 1, None]),
    (41, 0x7000, [2, 3, None]),
    (42, 0x6800, [None, 4]),
    (43, 0x6000, [5, None, 6, None]),
    (44, 0x5800, [7, None, 8]),
]

MIX_WORDS = [0, 1, 2, 3, 5, 8, 2, 1]


def overstated_lane(tile, shape, slot, kind):
    """Extra words for each stream and the chunk length of a full stream, or None."""
    if kind is None:
        return None, None
    if kind == "one":
        return [1] * shape.streams, None
    if kind == "two":
        return [2] * shape.streams, None
    if kind == "mix":
        return MIX_WORDS[:shape.streams], None
    exact = encoder.encode_lane(encoder.lane_weights(tile, slot), shape, slot, False)
    extra = [shape.max_stream_words - -(-bits // WORD_BITS) for bits in exact.chunk_bits]
    bits = 20 * shape.steps if kind == "most" else WORD_BITS * shape.max_stream_words
    return extra, bits


def set_chunk_lengths(lane, bits):
    """Chunk lengths of every stream set to bits, within the same word counts."""
    lengths = 0
    for stream in range(len(lane.chunk_bits)):
        if -(-bits // WORD_BITS) != -(-lane.chunk_bits[stream] // WORD_BITS):
            raise AssertionError(f"{bits} bits change stream {stream}'s word count")
        lane.chunk_bits[stream] = bits
        lengths |= bits << (16 * stream)
    lane.words[1] = lengths


def overstate_traffic(root, shape, note):
    """Experts that mix tiles with overstated chunk lengths among exact ones.

    Every lane gets each kind of TRAFFIC_TILES, and every overstated tile but
    the last is followed by another tile with no flush between.
    """
    case = Case(root, "overstate_traffic", shape, note)
    rng = random.Random(80)
    experts = []
    previous = None
    seed = 8000
    for number, score, rows in TRAFFIC_EXPERTS:
        tiles = [trained(shape, seed + index) for index in range(len(rows))]
        seed += 16
        slots = layout.slot_sequence(rng, len(tiles), previous)
        previous = tuple(slots[-1])
        expert = layout.build_expert(number, score, tiles, shape, slots)
        for index, row in enumerate(rows):
            if row is None:
                continue
            plan = [overstated_lane(tiles[index], shape, slots[index][lane], kind)
                    for lane, kind in enumerate(TRAFFIC_TILES[row])]
            extra = {lane: words for lane, (words, _) in enumerate(plan) if words is not None}
            coded = encoder.encode_tile(tiles[index], shape, slots[index], index == len(rows) - 1, extra)
            for lane, (_, bits) in enumerate(plan):
                if bits is not None:
                    set_chunk_lengths(coded.lanes[lane], bits)
            coded.beats = encoder.tile_beats([lane.words for lane in coded.lanes])
            expert.encoded[index] = coded
        experts.append(expert)

    memory = layout.place(experts)
    sent = all_tiles(experts)
    fetches = [(expert.number, expert.base_page, expert.pages) for expert in experts]
    tiles, errors = check_memory(memory, fetches, shape, overstated=True)
    if [(tile.expert, tile.number) for tile in tiles] != sent or any(errors):
        raise AssertionError(f"overstate_traffic: decoder sends {[(t.expert, t.number) for t in tiles]}, {errors}")
    by_number = {expert.number: expert for expert in experts}
    for tile in tiles:
        if tile.beats != tile_rows(by_number[tile.expert].tiles[tile.number]):
            raise AssertionError(f"overstate_traffic: expert {tile.expert} tile {tile.number} decodes wrong")

    # Each lane's words of all tiles in a row, as the lane takes them
    coded = [by_number[number].encoded[tile] for number, tile in sent]
    sources = [by_number[number].tiles[tile] for number, tile in sent]
    for lane in range(LANES):
        words = [word for tile in coded for word in tile.lanes[lane].words]
        check_lane(words, sources, coded, lane, shape, overstated=True)
    write_top(case, memory, experts, sent, score_all(experts))

    # Final beats of a tile that carry no word that any lane requests
    unread_beats = []
    for tile in coded:
        needed = max(len(lane.words) - lane.unused for lane in tile.lanes)
        unread_beats.append(len(tile.beats) - needed)
    rows = [row for _, _, expert_rows in TRAFFIC_EXPERTS for row in expert_rows]
    overstated = [line for line, row in enumerate(rows) if row is not None]
    case.key("latency", WORKLOAD_LATENCY)
    case.key("overstated_tiles", " ".join(str(line) for line in overstated))
    case.key("unused_words", " ".join(str(lane.unused) for tile in coded for lane in tile.lanes))
    case.key("unread_beats", " ".join(str(beats) for beats in unread_beats))
    case.finish()
    return case


# Credits once the lanes stall in the second tile of the expert after the
# cut: 128, the first tile's beats and the second tile's early words. They
# leave 15 over whole bursts, so a single extra credit adds a burst. At 6
# streams the first tile has 201 beats and the second 22 early words.
FLUSH_CREDITS = 351


def flush_first_beats(shape):
    return FLUSH_CREDITS - 128 - shape.early_words


def flush_unread(root, shape, note):
    """Two experts that end in a tile with unread words, and the expert that
    follows their aborts.

    In expert 50's last tile lane 3 alone states Wmax words in every stream,
    and lanes 0 to 2 are exact, so they write every row of the tile long
    before lane 3's last row. In expert 52's last tile every lane does so.
    """
    case = Case(root, "flush_unread", shape, note)
    plan = [
        (50, 0x7000, [trained(shape, 9000), trained(shape, 9001)]),
        (51, 0x6000, [sized_tile(shape, flush_first_beats(shape), 9100), trained(shape, 9002)]),
        (52, 0x5000, [trained(shape, 9003), trained(shape, 9004)]),
    ]
    experts = make_experts(shape, plan, seed=90)
    unread_beats = []
    for cut, lanes in ((experts[0], [3]), (experts[2], list(range(LANES)))):
        slots = [lane.slot for lane in cut.encoded[1].lanes]
        overstated = {lane: overstated_lane(cut.tiles[1], shape, slots[lane], "most") for lane in lanes}
        coded = encoder.encode_tile(cut.tiles[1], shape, slots, True,
                                    {lane: extra for lane, (extra, _) in overstated.items()})
        for lane, (_, bits) in overstated.items():
            set_chunk_lengths(coded.lanes[lane], bits)
        coded.beats = encoder.tile_beats([lane.words for lane in coded.lanes])
        cut.encoded[1] = coded
        unread_beats.append(len(coded.beats) - max(len(lane.words) - lane.unused for lane in coded.lanes))

    memory = layout.place(experts)
    sent = all_tiles(experts)
    fetches = [(expert.number, expert.base_page, expert.pages) for expert in experts]
    tiles, errors = check_memory(memory, fetches, shape, overstated=True)
    if [(tile.expert, tile.number) for tile in tiles] != sent or any(errors):
        raise AssertionError(f"flush_unread: decoder sends {[(t.expert, t.number) for t in tiles]}, {errors}")
    by_number = {expert.number: expert for expert in experts}
    for tile in tiles:
        if tile.beats != tile_rows(by_number[tile.expert].tiles[tile.number]):
            raise AssertionError(f"flush_unread: expert {tile.expert} tile {tile.number} decodes wrong")
    if len(experts[1].encoded[0].beats) != flush_first_beats(shape):
        raise AssertionError("flush_unread: first tile after the cut has the wrong length")
    write_top(case, memory, experts, sent, score_all(experts))

    case.key("latency", WORKLOAD_LATENCY)
    for expert in (experts[0], experts[2]):
        lanes = expert.encoded[1].lanes
        case.key(f"lane_words_{expert.number}", " ".join(str(len(lane.words)) for lane in lanes))
        case.key(f"needed_words_{expert.number}", " ".join(str(len(lane.words) - lane.unused) for lane in lanes))
    case.key("unread_beats", " ".join(str(beats) for beats in unread_beats))
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

GENERATORS = {
    "lane_stream": lane_stream,
    "workload": workload,
    "padding": padding,
    "errors": errors,
    "queue": queue,
    "order": order,
    "bad_header": bad_header,
    "lane_escape": lane_escape,
    "lane_error": lane_error,
    "lane_overstate": lane_overstate,
    "lane_unread": lane_unread,
    "lane_overstate_one": lane_overstate_one,
    "lane_overstate_two": lane_overstate_two,
    "lane_overstate_max": lane_overstate_max,
    "overstate": overstate,
    "overstate_traffic": overstate_traffic,
    "flush_unread": flush_unread,
    "lane_boundary": lane_boundary,
    "lane_bound": lane_bound,
    "lane_port_load": lane_port_load,
}


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases",
                                     description="Write the generated test cases.")
    parser.add_argument("outdir", help="folder that receives one folder per case")
    parser.add_argument("--streams", type=int, default=BUILT_STREAMS, choices=(6, 7, 8))
    parser.add_argument("--only", nargs="*", choices=sorted(GENERATORS),
                        help="cases to write (default: all)")
    options = parser.parse_args(arguments)

    shape = Shape(options.streams)
    command = "python3 -m model.cases tests/cases"
    if options.streams != BUILT_STREAMS:
        command += f"{options.streams} --streams {options.streams}"
    note = f"Generated by '{command}' (model/cases.py). Do not edit."

    for name in options.only or GENERATORS:
        case = GENERATORS[name](options.outdir, shape, note)
        print(f"{name:<12} {case.size():>9} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
