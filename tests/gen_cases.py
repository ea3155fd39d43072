#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import hcpd_model as model  # noqa: E402

CASE_DIR = ROOT / "tests" / "cases"
N_HYP = 3
FILL = model.fill_length(N_HYP)

# The committed cases are for the built N_HYP = 3. Cases for another build go to a folder of
# their own.
if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Write the Hampi-CPD bench cases and their expected registers.")
    parser.add_argument("--n-hyp", type=int, choices=(2, 3), default=N_HYP)
    parser.add_argument("--out", type=Path, default=CASE_DIR)
    ARGS = parser.parse_args()
    N_HYP = ARGS.n_hyp
    FILL = model.fill_length(N_HYP)
    CASE_DIR = ARGS.out

PERIOD = model.PERIOD
FULL_SCALE = 2047
RMS_LEVEL = 700.0

# NUMEROLOGIES
# Cyclic prefix of every symbol in one 0.5 ms slot, which is also one period
NUMEROLOGIES = {
    "15k_normal": {"fft": 512, "cp": (40,) + (36,) * 6, "subcarriers": 300, "hypothesis": 0},
    "30k_normal": {"fft": 256, "cp": (22,) + (18,) * 13, "subcarriers": 150, "hypothesis": 1},
    "15k_extended": {"fft": 512, "cp": (128,) * 6, "subcarriers": 300, "hypothesis": 2},
}

# CASES
SIGNAL_CASES = {
    "workload": {
        "periods": 4, "hyp_en": 7, "numerology": "15k_normal", "timing": 1234,
        "offset": 0.18, "snr_db": 10.0, "depth": FILL + 4 * PERIOD, "modulation": 16, "seed": 1101,
    },
    "periods1": {
        "periods": 1, "hyp_en": 2, "numerology": "30k_normal", "timing": 2000,
        "offset": -0.21, "snr_db": 30.0, "depth": FILL + PERIOD, "modulation": 4, "seed": 1102,
    },
    # The timing and the depth are whole numbers of 640-sample symbols, so the 13 symbols
    # of the snapshot replay without a seam and no CP pair straddles the carrier phase jump.
    "periods40": {
        "periods": 40, "hyp_en": 7, "numerology": "15k_extended", "timing": 1920,
        "offset": 0.33, "snr_db": 20.0, "depth": 640 * -(-(FILL + 2 * PERIOD) // 640), "modulation": 4, "seed": 1103,
        "cyclic": True,
    },
    "search_a": {
        "periods": 2, "hyp_en": 7, "numerology": "15k_normal", "timing": 300,
        "offset": -0.07, "snr_db": 25.0, "depth": FILL + 2 * PERIOD, "modulation": 64, "seed": 1104,
    },
    "search_b": {
        "periods": 2, "hyp_en": 5, "numerology": "30k_normal", "timing": 2900,
        "offset": 0.41, "snr_db": 30.0, "depth": FILL + 2 * PERIOD, "modulation": 16, "seed": 1105,
    },
    "short": {
        "periods": 1, "hyp_en": 7, "numerology": "15k_normal", "timing": 777,
        "offset": 0.12, "snr_db": 0.0, "depth": FILL + PERIOD, "modulation": 4, "seed": 1106,
    },
}

# Impulse pairs. A product only forms when the taps are exactly 512 and 256 samples
# long, and its window of equal magnitudes starts at the later impulse. The peak of
# hypotheses 0 and 2 must therefore be bin 1512 - F (872 at F = 640) and the peak of
# hypothesis 1 bin 2856 - F (2216), each with angle 0.
IMPULSE_PAIR_512 = 1000
IMPULSE_PAIR_256 = 2600
IMPULSE_VALUE = ((2000, -1500), (-1800, 1700))
IMPULSE_PEAKS = (1512 - FILL, 2856 - FILL, 1512 - FILL)


# STIMULUS
def constellation(rng, order, count):
    side = int(round(math.sqrt(order)))
    levels = 2 * np.arange(side) - (side - 1)
    points = rng.choice(levels, count) + 1j * rng.choice(levels, count)
    return points / math.sqrt(2 * (side * side - 1) / 3)


def ofdm_slots(rng, numerology, slots, order):
    fft = numerology["fft"]
    half = numerology["subcarriers"] // 2
    carriers = np.concatenate((np.arange(1, half + 1), np.arange(fft - half, fft)))
    symbols = []

    for _ in range(slots):
        for cp in numerology["cp"]:
            grid = np.zeros(fft, dtype=complex)
            grid[carriers] = constellation(rng, order, len(carriers))
            body = np.fft.ifft(grid) * fft / math.sqrt(len(carriers))
            symbols.append(np.concatenate((body[-cp:], body)))
    return np.concatenate(symbols)


def signal_case(case):
    rng = np.random.default_rng(case["seed"])
    numerology = NUMEROLOGIES[case["numerology"]]
    depth = case["depth"]

    # A build with a smaller fill keeps the first words of the snapshot drawn for N_HYP = 3, so
    # that both builds search the same signal
    draw = depth if case.get("cyclic") else depth + model.fill_length(3) - FILL

    # Slot boundary at word `timing`
    if case.get("cyclic"):
        assert depth % (numerology["fft"] + numerology["cp"][0]) == 0
        slots = -(-depth // PERIOD)
        clean = np.roll(ofdm_slots(rng, numerology, slots, case["modulation"])[:depth], case["timing"])
    else:
        start = -case["timing"] % PERIOD
        slots = -(-(start + draw) // PERIOD)
        clean = ofdm_slots(rng, numerology, slots, case["modulation"])[start:start + draw]

    # Carrier offset, channel and noise
    index = np.arange(draw)
    clean = clean * np.exp(2j * np.pi * case["offset"] * index / numerology["fft"])
    gains = (1.0, rng.uniform(0.5, 0.9))
    phases = rng.uniform(-np.pi, np.pi, 2)
    antennas = []
    for gain, phase in zip(gains, phases):
        received = gain * np.exp(1j * phase) * clean
        noise_power = np.mean(np.abs(received) ** 2) / 10 ** (case["snr_db"] / 10)
        noise = rng.standard_normal(draw) + 1j * rng.standard_normal(draw)
        antennas.append(received + noise * math.sqrt(noise_power / 2))

    # Quantize with clipping
    scale = RMS_LEVEL / math.sqrt(np.mean(np.abs(antennas[0]) ** 2))
    parts = []
    for received in antennas:
        parts += [received.real * scale, received.imag * scale]
    parts = np.floor(np.array(parts) + 0.5)[:, :depth]
    clipped = int(np.count_nonzero((parts > FULL_SCALE) | (parts < -FULL_SCALE - 1)))
    parts = np.clip(parts, -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    return parts, clipped


def impulse_case():
    parts = np.zeros((4, FILL + PERIOD), dtype=np.int64)
    for first, lag in ((IMPULSE_PAIR_512, 512), (IMPULSE_PAIR_256, 256)):
        for position in (first, first + lag):
            for antenna, (value_i, value_q) in enumerate(IMPULSE_VALUE):
                parts[2 * antenna, position] = value_i
                parts[2 * antenna + 1, position] = value_q
    return parts


# PLAUSIBILITY
def expected_bins(case):
    numerology = NUMEROLOGIES[case["numerology"]]
    window = model.WINDOWS[numerology["hypothesis"]]
    bins = set()
    end = case["timing"] - 1
    for cp in numerology["cp"]:
        end += numerology["fft"] + cp
        for plateau in range(cp - window + 1):
            bins.add((end - plateau - FILL) % PERIOD)
    return bins


def bin_distance(peak_bin, bins):
    return min(min(abs(peak_bin - b), PERIOD - abs(peak_bin - b)) for b in bins)


def angle_sigma(case, peak_bin):
    """Standard deviation in LSB of the CP correlation phase from the noise."""
    hyp = NUMEROLOGIES[case["numerology"]]["hypothesis"]
    words = {(FILL + PERIOD * p + peak_bin) % case["depth"] for p in range(case["periods"])}
    count = 2 * model.WINDOWS[hyp] * len(words)
    snr = 10 ** (case["snr_db"] / 10)
    return 4096 / (2 * math.pi) * math.sqrt((2 / snr + 1 / snr ** 2) / (2 * count))


def signed(word):
    return word - (1 << 32) if word & 0x80000000 else word


def main():
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    stimuli = {name: signal_case(case) for name, case in SIGNAL_CASES.items()}
    stimuli["impulse"] = (impulse_case(), 0)
    settings = dict(SIGNAL_CASES)
    settings["impulse"] = {"periods": 1, "hyp_en": 7, "depth": FILL + PERIOD}

    failures = []
    print(f"{'case':10} {'P':>2} {'en':>2} {'clip':>4} {'h':>1} {'bin':>5} {'value':>7} {'angle':>6}"
          f" {'expect':>6} {'error':>6} {'tol':>5} {'timing':>7}")
    for name in ("workload", "periods1", "periods40", "search_a", "search_b", "impulse", "short"):
        case = settings[name]
        parts, clipped = stimuli[name]
        words = model.pack_words(parts)
        result = model.run_search(words, case["periods"], case["hyp_en"], N_HYP)
        model.write_samples(CASE_DIR / f"{name}.smp", words)
        model.write_expected(CASE_DIR / f"{name}.exp", case["periods"], case["hyp_en"], len(words), result)

        for hyp in range(N_HYP):
            peak = result["peak"][hyp]
            angle = signed(result["angle"][hyp])
            enabled = (case["hyp_en"] >> hyp) & 1
            if not enabled:
                if peak or angle:
                    failures.append(f"{name} h{hyp} is disabled but reads nonzero")
                print(f"{name:10} {case['periods']:2d} {case['hyp_en']:2d} {clipped:4d} {hyp:1d}    disabled")
                continue

            peak_bin = peak & 0xFFF
            value = (peak >> 12) & model.BIN_MAX
            row = f"{name:10} {case['periods']:2d} {case['hyp_en']:2d} {clipped:4d} {hyp:1d} {peak_bin:5d} {value:7d} {angle:6d}"
            if name == "impulse":
                good_bin = peak_bin == IMPULSE_PEAKS[hyp]
                good_angle = angle == 0
                row += f" {0:6d} {angle:6d} {0:5d} {'exact' if good_bin else 'WRONG':>7}"
            elif NUMEROLOGIES[case["numerology"]]["hypothesis"] == hyp:
                distance = bin_distance(peak_bin, expected_bins(case))
                good_bin = distance <= 2
                target = round(case["offset"] * 4096)
                error = angle - target
                tolerance = max(4, math.ceil(4 * angle_sigma(case, peak_bin)))
                good_angle = abs(error) <= tolerance
                row += f" {target:6d} {error:6d} {tolerance:5d} {('+-' + str(distance)) if good_bin else 'WRONG':>7}"
            else:
                good_bin = good_angle = True
            if not good_bin:
                failures.append(f"{name} h{hyp} peak bin {peak_bin} is not at the symbol timing")
            if not good_angle:
                failures.append(f"{name} h{hyp} angle {angle} is out of tolerance")
            print(row)

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
