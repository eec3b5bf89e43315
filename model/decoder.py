# ============================================================================
# decoder.py   Independent decoder of lane words and memory
# ============================================================================

from dataclasses import dataclass

from .params import (BEATS_PER_PAGE, ESCAPE_BITS, HEADER_WORDS, LANE_COLUMNS,
                     LANES, MAX_CODE_LENGTH, PLANE_THRESHOLD_BYTES,
                     STREAM_THRESHOLD_BITS, TABLE_SYMBOLS, WORD_BITS)


class DecodeError(Exception):
    pass


class HeaderError(DecodeError):
    pass


class CodeError(DecodeError):
    """Invalid code word, or a stream running past its chunk."""

    def __init__(self, message, step, stream):
        super().__init__(f"{message} at step {step}, stream {stream}")
        self.step = step
        self.stream = stream


class OrderError(DecodeError):
    pass


def extract(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

@dataclass
class LaneHeader:
    counts: list
    esc_index: int
    table: list
    word_count: int
    slot: int
    last: bool
    chunk_bits: list


def parse_header(words, shape):
    first, lengths, low_table, high_table = words[:HEADER_WORDS]
    counts = [0] + [extract(first, 6 * (length - 1), 6) for length in range(1, 13)]
    table = [extract(low_table, 8 * index, 8) for index in range(16)]
    table += [extract(high_table, 8 * index, 8) for index in range(16)]
    table.append(extract(first, 80, 8))
    chunk_bits = [extract(lengths, 16 * stream, 16) for stream in range(shape.streams)]
    return LaneHeader(counts=counts,
                      esc_index=extract(first, 72, 6),
                      table=table,
                      word_count=extract(first, 88, 16),
                      slot=extract(first, 104, 2),
                      last=bool(extract(first, 106, 1)),
                      chunk_bits=chunk_bits)


class CanonicalDecoder:
    """Limits and bases of a canonical code, as the lane computes them."""

    def __init__(self, counts):
        if sum(counts) > TABLE_SYMBOLS + 1:
            raise HeaderError(f"{sum(counts)} codes for 33 symbols")
        self.first_code = [0] * (MAX_CODE_LENGTH + 1)
        self.base = [0] * (MAX_CODE_LENGTH + 1)
        self.limit = [0] * (MAX_CODE_LENGTH + 1)
        for length in range(1, MAX_CODE_LENGTH + 1):
            if length > 1:
                self.first_code[length] = (self.first_code[length - 1] + counts[length - 1]) << 1
                self.base[length] = self.base[length - 1] + counts[length - 1]
            self.limit[length] = (self.first_code[length] + counts[length]) << (MAX_CODE_LENGTH - length)
        if self.limit[MAX_CODE_LENGTH] > 1 << MAX_CODE_LENGTH:
            raise HeaderError("code lengths are over-subscribed")

    def match(self, window):
        """Return (length, index) for a 12-bit window, or None if invalid."""
        for length in range(1, MAX_CODE_LENGTH + 1):
            if window < self.limit[length]:
                offset = (window >> (MAX_CODE_LENGTH - length)) - self.first_code[length]
                return length, self.base[length] + offset
        return None


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

@dataclass
class LaneResult:
    slot: int
    last: bool
    word_count: int
    rows: list              # 128-bit output words, one a row
    unused: int = 0         # words past the last step's requests
    last_symbols: list = None   # first and end bit of each stream's last symbol


def decode_lane_tile(words, shape, overstated=False):
    """Decode one tile from a lane's word sequence starting at words[0].

    The refill order is found again from the decoded code lengths: before
    step n each consumer takes the next word if its own fill level asks for
    one, so a word stored out of order goes to the wrong consumer.

    With overstated set, chunk lengths may overstate the data, as the lane
    allows: requests end with the tile's last step, the words left up to N
    are skipped, and a chunk need not be consumed to its end.
    """
    if len(words) < HEADER_WORDS:
        raise HeaderError("sequence ends inside a header")
    header = parse_header(words, shape)
    chunk_words = [-(-bits // WORD_BITS) for bits in header.chunk_bits]
    expected = HEADER_WORDS + shape.plane_words + sum(chunk_words)
    if header.word_count != expected:
        raise HeaderError(f"word count {header.word_count}, chunks need {expected}")
    if min(header.chunk_bits) == 0:
        raise HeaderError("empty chunk")
    if len(words) < header.word_count:
        raise OrderError("sequence ends inside a tile")
    code = CanonicalDecoder(header.counts)

    streams = shape.streams
    stream_bits = [""] * streams
    position = [0] * streams
    plane = []
    exponents = [0] * shape.lane_weights
    last_symbols = [None] * streams
    next_word = HEADER_WORDS

    def take():
        nonlocal next_word
        if next_word >= header.word_count:
            raise OrderError("requests run past the word count")
        word = words[next_word]
        next_word += 1
        return word

    last_request = shape.steps if overstated else shape.steps + 2 * max(chunk_words) + shape.plane_words
    for step in range(last_request):
        # Requests from the fill levels before this step
        plane_bytes = min(step * streams, shape.lane_weights)
        if (len(plane) < shape.plane_words * 16
                and len(plane) - plane_bytes < PLANE_THRESHOLD_BYTES):
            word = take()
            plane += [extract(word, 8 * index, 8) for index in range(16)]
        for stream in range(streams):
            delivered = len(stream_bits[stream])
            if (delivered < chunk_words[stream] * WORD_BITS
                    and delivered - position[stream] < STREAM_THRESHOLD_BITS):
                stream_bits[stream] += format(take(), f"0{WORD_BITS}b")[::-1]

        # Decode step
        for stream in range(streams):
            weight = stream + step * streams
            if weight >= shape.lane_weights:
                continue
            bits = stream_bits[stream]
            start = position[stream]
            window = int(bits[start:start + MAX_CODE_LENGTH].ljust(MAX_CODE_LENGTH, "0"), 2)
            matched = code.match(window)
            if matched is None:
                raise CodeError("invalid code", step, stream)
            length, index = matched
            end = start + length
            if index == header.esc_index:
                value = int(bits[end:end + ESCAPE_BITS].ljust(ESCAPE_BITS, "0"), 2)
                end += ESCAPE_BITS
            else:
                value = header.table[index]
            if end > header.chunk_bits[stream]:
                raise CodeError("chunk overrun", step, stream)
            if end > len(bits):
                raise OrderError(f"stream {stream} lacks bits at step {step}")
            exponents[weight] = value
            position[stream] = end
            if weight + streams >= shape.lane_weights:
                last_symbols[stream] = (start, end)

        if next_word == header.word_count and step + 1 >= shape.steps:
            break

    if next_word != header.word_count and not overstated:
        raise OrderError(f"{header.word_count - next_word} words left over")
    for stream in range(streams):
        if position[stream] != header.chunk_bits[stream] and not overstated:
            raise CodeError("chunk not fully consumed", shape.steps - 1, stream)
    if len(plane) < shape.lane_weights:
        raise OrderError("byte plane short")

    rows = []
    for row in range(shape.rows):
        word = 0
        for column in range(LANE_COLUMNS):
            index = row * LANE_COLUMNS + column
            byte = plane[index]
            weight = ((byte & 0x80) << 8) | (exponents[index] << 7) | (byte & 0x7F)
            word |= weight << (16 * column)
        rows.append(word)
    return LaneResult(header.slot, header.last, header.word_count, rows, header.word_count - next_word,
                      last_symbols)


def decode_lane_sequence(words, shape, overstated=False):
    """Decode consecutive tiles of one lane until the words run out."""
    results = []
    start = 0
    while start < len(words):
        result = decode_lane_tile(words[start:], shape, overstated)
        results.append(result)
        start += result.word_count
    return results


# ----------------------------------------------------------------------------
# Memory
# ----------------------------------------------------------------------------

@dataclass
class DecodedTile:
    expert: int
    number: int
    slots: list             # column slot of each physical lane
    lanes: list             # LaneResult by physical lane
    beats: list             # matrix-engine beats, one a row
    words: list             # lane word sequences, pad words removed


@dataclass
class Fetch:
    expert: int
    tiles: list
    error: str = ""         # empty when the expert ended with its last tile


def lane_word(beat, lane):
    return extract(beat, WORD_BITS * lane, WORD_BITS)


def lengths_agree(count, lengths, shape):
    """The dispatcher's check of H1: chunk words in range and summing to N."""
    chunks = [-(-extract(lengths, 16 * stream, 16) // WORD_BITS) for stream in range(shape.streams)]
    in_range = all(shape.min_stream_words <= chunk <= shape.max_stream_words for chunk in chunks)
    return in_range and count == HEADER_WORDS + shape.plane_words + sum(chunks)


def fetch_expert(memory, expert, base_page, pages, shape, overstated=False):
    """Walk one expert's extent as the dispatcher does and decode its tiles."""
    start = base_page * BEATS_PER_PAGE
    end = start + pages * BEATS_PER_PAGE
    read = lambda beat: memory.get(beat, 0)
    fetch = Fetch(expert, [])
    beat = start
    while True:
        if beat >= end:
            fetch.error = "extent ends without a last tile"
            return fetch

        firsts = [lane_word(read(beat), lane) for lane in range(LANES)]
        counts = [extract(word, 88, 16) for word in firsts]
        slots = [extract(word, 104, 2) for word in firsts]
        lasts = [extract(word, 106, 1) for word in firsts]
        if sorted(slots) != list(range(LANES)):
            fetch.error = f"slots {slots} are not a permutation"
            return fetch
        if len(set(lasts)) != 1:
            fetch.error = "last-tile flags differ"
            return fetch
        if not all(shape.min_lane_words <= count <= shape.max_lane_words for count in counts):
            fetch.error = f"word counts {counts} out of range"
            return fetch
        if beat + 1 < end:
            seconds = [lane_word(read(beat + 1), lane) for lane in range(LANES)]
            if not all(lengths_agree(count, second, shape) for count, second in zip(counts, seconds)):
                fetch.error = f"word counts {counts} disagree with the chunk lengths"
                return fetch
        length = max(counts)
        if beat + length > end:
            fetch.error = "extent ends inside a tile"
            return fetch

        sequences = [[lane_word(read(beat + offset), lane) for offset in range(counts[lane])]
                     for lane in range(LANES)]
        lanes = [decode_lane_tile(words, shape, overstated) for words in sequences]
        beats = []
        for row in range(shape.rows):
            value = 0
            for lane in lanes:
                value |= lane.rows[row] << (WORD_BITS * lane.slot)
            beats.append(value)
        fetch.tiles.append(DecodedTile(expert, len(fetch.tiles), slots, lanes, beats, sequences))
        beat += length
        if lasts[0]:
            return fetch
