# ============================================================================
# test_shape.py   Tile shape at 6, 7 and 8 streams
# ============================================================================

import pytest

from model.params import Shape


@pytest.mark.parametrize("streams", [6, 7, 8])
def test_252_rows_at_every_stream_count(streams):
    shape = Shape(streams)
    assert shape.rows == 252
    assert (shape.lane_weights, shape.tile_weights, shape.plane_words) == (2016, 8064, 126)
    assert shape.lane_weights % streams == 0
    assert {shape.stream_weights(stream) for stream in range(streams)} == {shape.lane_weights // streams}


@pytest.mark.parametrize("streams", [6, 7, 8])
def test_rate_is_exactly_four_times_streams(streams):
    shape = Shape(streams)
    assert shape.steps * streams == shape.lane_weights
    assert shape.tile_weights == 4 * streams * shape.steps


def test_eight_stream_quantities():
    # Architecture Plan, section 9
    shape = Shape(8)
    assert (shape.rows, shape.steps, shape.plane_words, shape.max_stream_words) == (252, 252, 126, 40)
    assert (shape.min_lane_words, shape.max_lane_words) == (138, 450)
    assert shape.tile_weights / shape.steps == 32.0


def test_six_stream_quantities():
    # Release 2.0's tile, unchanged
    shape = Shape(6)
    assert (shape.rows, shape.steps, shape.plane_words, shape.max_stream_words) == (252, 336, 126, 53)
    assert shape.max_lane_words == 448


@pytest.mark.parametrize("streams, words", [(6, 22), (7, 24), (8, 26)])
def test_early_words(streams, words):
    # Header, six plane words and two words of every stream
    shape = Shape(streams)
    assert shape.early_plane_words == 6
    assert shape.early_words == words


def test_other_stream_counts_rejected():
    with pytest.raises(ValueError):
        Shape(5)
