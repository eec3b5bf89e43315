# ============================================================================
# test_shape.py   Tile shape at 6, 7 and 8 streams
# ============================================================================

import pytest

from model.params import Shape


@pytest.mark.parametrize("streams", [6, 7])
def test_252_rows_divide_evenly(streams):
    shape = Shape(streams)
    assert shape.rows == 252
    assert shape.lane_weights % streams == 0
    assert {shape.stream_weights(stream) for stream in range(streams)} == {shape.lane_weights // streams}


@pytest.mark.parametrize("streams", [6, 7, 8])
def test_rate_is_exactly_four_times_streams(streams):
    shape = Shape(streams)
    assert shape.steps * streams == shape.lane_weights
    assert shape.tile_weights == 4 * streams * shape.steps


def test_eight_streams_keep_256_rows():
    shape = Shape(8)
    assert (shape.rows, shape.plane_words, shape.steps) == (256, 128, 256)
    assert (shape.min_lane_words, shape.max_lane_words) == (140, 452)


def test_other_stream_counts_rejected():
    with pytest.raises(ValueError):
        Shape(5)
