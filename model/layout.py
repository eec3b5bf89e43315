# ============================================================================
# layout.py   Experts in memory and router messages
# ============================================================================

import itertools
from dataclasses import dataclass, field

from . import encoder
from .params import BEATS_PER_PAGE, LANES, TILE_COLUMNS

PERMUTATIONS = list(itertools.permutations(range(LANES)))

SCORE = 0b01
RETIRE = 0b10


@dataclass
class Expert:
    number: int
    score: int
    tiles: list                     # source tiles, rows of 32 BF16 values
    encoded: list                   # EncodedTile per tile
    base_page: int = 0
    extra_pages: int = 0
    beats: list = field(default_factory=list)

    @property
    def tile_beats(self):
        return sum(len(tile.beats) for tile in self.encoded)

    @property
    def pages(self):
        return -(-self.tile_beats // BEATS_PER_PAGE) + self.extra_pages

    @property
    def pad_beats(self):
        return self.pages * BEATS_PER_PAGE - self.tile_beats


def slot_sequence(rng, count, previous=None):
    """A column slot permutation per tile, never the same twice in a row."""
    slots = []
    for _ in range(count):
        choice = rng.choice(PERMUTATIONS)
        while choice == previous:
            choice = rng.choice(PERMUTATIONS)
        slots.append(list(choice))
        previous = choice
    return slots


def build_expert(number, score, tiles, shape, slots):
    encoded = []
    for index, (tile, tile_slots) in enumerate(zip(tiles, slots)):
        last = index == len(tiles) - 1
        encoded.append(encoder.encode_tile(tile, shape, tile_slots, last))
    return Expert(number, score, tiles, encoded)


def expert_beats(expert):
    beats = [beat for tile in expert.encoded for beat in tile.beats]
    return beats + [0] * (expert.pages * BEATS_PER_PAGE - len(beats))


def place(experts, first_page=0):
    """Lay experts out back to back from first_page, in the order given."""
    memory = {}
    page = first_page
    for expert in experts:
        expert.base_page = page
        expert.beats = expert_beats(expert)
        start = page * BEATS_PER_PAGE
        for offset, beat in enumerate(expert.beats):
            memory[start + offset] = beat
        page += len(expert.beats) // BEATS_PER_PAGE
    return memory


# ----------------------------------------------------------------------------
# Router messages and tables
# ----------------------------------------------------------------------------

def score_message(expert, score, base_page, pages):
    return (SCORE << 62) | (expert << 56) | (score << 40) | (base_page << 12) | pages


def retire_message(expert):
    return (RETIRE << 62) | (expert << 56)


def router_line(wait_cycles, message):
    return (wait_cycles << 64) | message


def expert_line(expert):
    return ((expert.number << 80) | (expert.score << 64) | (expert.base_page << 32)
            | (expert.pages << 16) | len(expert.tiles))


def tag_line(expert, tile):
    return (expert << 12) | tile


def tile_rows(tile):
    """Matrix-engine beats of a source tile, column c at bits 16c+15:16c."""
    beats = []
    for row in tile:
        value = 0
        for column in range(TILE_COLUMNS):
            value |= row[column] << (16 * column)
        beats.append(value)
    return beats
