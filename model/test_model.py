import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hcpd_model as model  # noqa: E402

CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -step) for step in range(14))


def test_cordic_against_atan2_and_hypot():
    rng = np.random.default_rng(7)
    radius = rng.uniform(1 << 10, (1 << 22) - 1, 20000)
    phase = rng.uniform(-math.pi, math.pi, 20000)
    in_i = np.round(radius * np.cos(phase)).astype(np.int64)
    in_q = np.round(radius * np.sin(phase)).astype(np.int64)

    x, _, z = model.cordic(in_i, in_q)

    reference = np.arctan2(in_q, in_i) / (2 * math.pi) * 65536
    angle_error = (z - reference + 32768) % 65536 - 32768
    assert np.max(np.abs(angle_error)) <= 5
    gain = x / (4 * np.hypot(in_i, in_q))
    assert np.max(np.abs(gain - CORDIC_GAIN)) <= 2e-3


def test_cordic_axes():
    _, _, z = model.cordic(np.array([1 << 20, 0, -(1 << 20), 0]), np.array([0, 1 << 20, 0, -(1 << 20)]))
    angles = [model.round_shift(int(value), 4) % 4096 for value in z]
    assert angles == [0, 1024, 2048, 3072]


def test_magnitude_bound():
    for hyp, expected in ((0, 5366), (1, 2683), (2, 4770)):
        largest = 32768 * model.WINDOWS[hyp]
        result = model.magnitude(np.array([largest]), np.array([-largest]), model.MAGNITUDE_SHIFTS[hyp])
        assert int(result[0]) == expected


def test_rounding_half_up_on_negative_values():
    assert model.round_shift(-256, 9) == 0
    assert model.round_shift(-257, 9) == -1
    assert model.round_shift(-768, 9) == -1
    assert model.round_shift(-3, 1) == -1

    # Products of -256 and -768 round to 0 and -1
    parts = np.zeros((4, 600), dtype=np.int64)
    parts[0, 0] = 16
    parts[0, 512] = -16
    parts[2, 1] = 48
    parts[2, 513] = -16
    c_i, c_q = model.correlate(parts, 512, 600)
    assert c_i[512] == 0
    assert c_i[513] == -1
    assert not c_q.any()

    assert model.normalize(-(1 << 23) - 2, 0) == (-(1 << 21), 0, 2)


def test_no_products_before_lag():
    parts = np.full((4, 1000), 1500, dtype=np.int64)
    for lag in (256, 512):
        c_i, c_q = model.correlate(parts, lag, 2000)
        assert not c_i[:lag].any() and not c_q[:lag].any()
        assert np.all(c_i[lag:] == 17578)


def test_running_sum_matches_window_sum():
    rng = np.random.default_rng(3)
    for lag, window in zip(model.LAGS, model.WINDOWS):
        products = rng.integers(-32768, 32769, 3000)
        products[:lag] = 0
        direct = [sum(products[max(n - window + 1, 0):n + 1]) for n in range(len(products))]
        assert list(model.moving_sum(products, window)) == direct

        running = 0
        for n, value in enumerate(products):
            leaving = products[n - window] if n >= window else 0
            running += value - leaving
            assert running == direct[n]


def test_impulse_peaks():
    fill = model.fill_length(3)
    parts = np.zeros((4, fill + model.PERIOD), dtype=np.int64)
    for position in (1000, 1512, 2600, 2856):
        parts[:, position] = (2000, -1500, -1800, 1700)

    result = model.run_search(parts, 1, 7, trace=True)

    assert [result["trace"][hyp]["peak_bin"] for hyp in range(3)] == [872, 2216, 872]
    assert result["angle"] == [0, 0, 0]
    assert all(peak >> 31 for peak in result["peak"])
    assert [int(np.count_nonzero(result["trace"][hyp]["bins"])) for hyp in range(3)] == list(model.WINDOWS)


def test_disabled_hypotheses_read_zero():
    fill = model.fill_length(2)
    parts = np.zeros((4, fill + model.PERIOD), dtype=np.int64)
    parts[:, 100] = parts[:, 612] = 1000
    result = model.run_search(parts, 1, 7, n_hyp=2)
    assert result["peak"][2] == 0 and result["angle"][2] == 0
    result = model.run_search(parts, 1, 2, n_hyp=2)
    assert result["peak"][0] == 0 and result["angle"][0] == 0


def test_bin_saturation():
    periods = 40
    magnitudes = np.full(periods * model.PERIOD, 8191, dtype=np.int64)
    assert np.all(model.accumulate_bins(magnitudes, periods) == 40 * 8191)

    magnitudes.reshape(periods, model.PERIOD)[:, :1920] = 20000
    bins = model.accumulate_bins(magnitudes, periods)
    assert np.all(bins[:1920] == model.BIN_MAX)
    assert np.all(bins[1920:] == 40 * 8191)


def test_offset_saturation():
    fill = 640
    periods = 40
    length = fill + periods * model.PERIOD
    large = np.full(length, 1 << 25, dtype=np.int64)
    assert model.offset_sum(large, -large, 5, periods, fill) == (model.OFFSET_MAX, model.OFFSET_MIN)
    assert model.normalize(model.OFFSET_MAX, model.OFFSET_MIN) == (1 << 22, -(1 << 22), 7)
