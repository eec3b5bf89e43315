# ============================================================================
# params.py   Tile shape and format constants
# ============================================================================

from dataclasses import dataclass

LANES = 4
LANE_COLUMNS = 8
TILE_COLUMNS = LANES * LANE_COLUMNS
WORD_BITS = 128
BEAT_BITS = LANES * WORD_BITS
BEATS_PER_PAGE = 4096 * 8 // BEAT_BITS
BURST_BEATS = 16

MAX_CODE_LENGTH = 12
ESCAPE_BITS = 8
TABLE_SYMBOLS = 32
HEADER_WORDS = 4

# The lane's STREAMS default, set from the first cell count
BUILT_STREAMS = 6

# Refill thresholds of the lane
STREAM_THRESHOLD_BITS = 128
PLANE_THRESHOLD_BYTES = 48


@dataclass(frozen=True)
class Shape:
    """Tile shape for one value of the lane parameter STREAMS."""

    streams: int = BUILT_STREAMS

    def __post_init__(self):
        if self.streams not in (6, 7, 8):
            raise ValueError(f"STREAMS must be 6, 7 or 8, not {self.streams}")

    @property
    def rows(self):
        # 252 rows at every stream count, since 252 divides among 6, 7 and 8
        return 252

    @property
    def lane_weights(self):
        return self.rows * LANE_COLUMNS

    @property
    def tile_weights(self):
        return self.rows * TILE_COLUMNS

    @property
    def plane_words(self):
        return self.lane_weights * 8 // WORD_BITS

    @property
    def steps(self):
        return -(-self.lane_weights // self.streams)

    def stream_weights(self, stream):
        return len(range(stream, self.lane_weights, self.streams))

    @property
    def min_stream_words(self):
        # At least one bit a symbol
        return -(-self.steps // WORD_BITS)

    @property
    def max_stream_words(self):
        return -(-self.steps * (MAX_CODE_LENGTH + ESCAPE_BITS) // WORD_BITS)

    @property
    def min_lane_words(self):
        return HEADER_WORDS + self.plane_words + self.streams

    @property
    def max_lane_words(self):
        return HEADER_WORDS + self.plane_words + self.streams * self.max_stream_words

    @property
    def early_plane_words(self):
        # Plane requests of steps 0 to 6, which depend on the step count alone
        requested = 0
        for step in range(7):
            if 16 * requested - step * self.streams < PLANE_THRESHOLD_BYTES:
                requested += 1
        return requested

    @property
    def early_words(self):
        # Header, the plane's early words and two words of every stream
        return HEADER_WORDS + self.early_plane_words + 2 * self.streams
