# Guapore-QEC model checks

import filecmp
import math
import os
import random
import sys
from fractions import Fraction

import numpy
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import qec_model as qm

# Worst rounding error per output component against the exact DFT: every rounded twiddle stage adds
# 0.5 LSB plus its coefficient error, and the exact stages after it add those errors up.
FFT_ERROR_BOUND = {8: 2.0, 16: 4.0, 32: 17.0}


def random_segment(rng, points, limit=2047):
    return [(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for _ in range(points)]


def fft_error(points, trials=200, seed=1):
    rng = random.Random(seed)
    worst = 0.0
    for _ in range(trials):
        x = random_segment(rng, points)
        exact = numpy.fft.fft(numpy.array([complex(r, i) for r, i in x]))
        bins = qm.segment_fft(x, points)
        for k in range(points):
            worst = max(worst, abs(bins[k][0] - exact[k].real), abs(bins[k][1] - exact[k].imag))
    return worst


# FFT

@pytest.mark.parametrize("points", qm.FFT_SIZES)
def test_fft_matches_numpy(points):
    worst = fft_error(points)
    print(f"{points}-point FFT: worst error {worst:.2f} LSB")
    assert worst <= FFT_ERROR_BOUND[points]


def test_fft_check_catches_bad_twiddle(monkeypatch):
    original = qm.twiddle_words

    def skewed(m, points):
        cos_word, sin_word = original(m, points)
        return cos_word + 64, sin_word
    monkeypatch.setattr(qm, "twiddle_words", skewed)
    assert fft_error(16, trials=20) > FFT_ERROR_BOUND[16]


def test_fft_rejects_wide_input():
    x = [(2048, 0)] + [(0, 0)] * 15
    with pytest.raises(OverflowError):
        qm.segment_fft(x, 16)


def test_fft_full_scale_fits():
    for points in qm.FFT_SIZES:
        x = [(-2048, -2048)] * points
        bins = qm.segment_fft(x, points)
        expected = max(-points * 2048, -(1 << 16))
        assert bins[0] == (expected, expected)


def test_fft_32_saturates():
    x = []
    for n in range(32):
        angle = 2 * math.pi * n / 32
        x.append((2047 if math.cos(angle) >= 0 else -2048, 2047 if math.sin(angle) >= 0 else -2048))
    bins = qm.segment_fft(x, 32)
    assert bins[1][0] == (1 << 16) - 1


# Estimator

def imbalance_ratio(phase, gain_error):
    k1 = (1 + (1 + gain_error) * numpy.exp(1j * phase)) / 2
    k2 = (1 - (1 + gain_error) * numpy.exp(-1j * phase)) / 2
    return k2 / numpy.conj(k1)


def mean_estimate(phase, gain_error, theta, points=16, tone_bin=1, amplitude=1000.0):
    segments = 256 // points
    phases = []
    gains = []
    for segment in range(segments):
        x = []
        for n in range(points):
            t = segment * points + n
            angle = 2 * math.pi * tone_bin * t / points + theta
            x.append((qm.round_real_half_away(amplitude * math.cos(angle)),
                      qm.round_real_half_away(amplitude * (1 + gain_error) * math.sin(angle + phase))))
        tone, image = qm.tone_and_image(qm.segment_fft(x, points), tone_bin)
        estimate = qm.estimate(tone, image)
        phases.append(estimate[0])
        gains.append(estimate[1])
    return sum(phases) / segments, sum(gains) / segments


@pytest.mark.parametrize("theta_deg", [0, 45, 90, 135, 200])
def test_estimator_known_imbalance(theta_deg):
    phase = math.radians(2.0)
    gain_error = 0.015
    ratio = imbalance_ratio(phase, gain_error)
    phase_word, gain_word = mean_estimate(phase, gain_error, math.radians(theta_deg))
    print(f"theta {theta_deg}: phase {phase_word:.1f} against {2 ** 17 * ratio.imag:.1f}, "
          f"gain {gain_word:.1f} against {-2 ** 17 * ratio.real:.1f}")

    # 40 units of 2^-16 rad is 0.035 degree, the rounding of 12-bit samples
    assert abs(phase_word - 2 ** 17 * ratio.imag) < 40
    assert abs(gain_word + 2 ** 17 * ratio.real) < 40
    assert abs(phase_word / 65536 - phase) < 0.02 * phase
    assert abs(gain_word / 65536 - gain_error) < 0.05 * gain_error


def test_estimator_zero_tone():
    assert qm.estimate((0, 0), (100, -3)) == (0, 0)


def test_estimator_saturates():
    assert qm.estimate((1, 0), (0, 1)) == (32767, 0)
    assert qm.estimate((1, 0), (0, -1)) == (-32767, 0)


# Fit

def test_weights_reproduce_polynomial():
    weight_a, weight_b, weight_c = qm.fit_weights(16)
    positions = [2 * s - 15 for s in range(16)]
    assert abs(sum(weight_a) - (1 << 24)) <= 16
    assert abs(sum(w * u for w, u in zip(weight_b, positions)) - (1 << 32) / 80) <= 16 * 15
    assert abs(sum(w * u * u for w, u in zip(weight_c, positions)) - (1 << 40) / 6400) <= 16 * 225


@pytest.mark.parametrize("sample_rate,adc_delay",
                         [(0, 60), (0, 100), (0, 400), (1, 0), (1, 100), (1, 400), (1, 4095)])
def test_fit_known_quadratic(sample_rate, adc_delay):
    points = 16
    chirps = 16
    a, b, c = 3000, -40, 3

    # TRIM_GAIN 256 and 16 chirps make e[s] equal the polynomial exactly
    errors = [a + b * (2 * s - 15) + c * (2 * s - 15) ** 2 for s in range(16)]
    phase_sums = [chirps * e for e in errors]
    words, detail = qm.fit_receiver(phase_sums, [0] * 16, chirps, 256, adc_delay, 0, [0, 0, 0],
                                    points, 1, sample_rate)
    assert detail["errors"] == errors

    # sample t = rho * (j + 3 - adc_delay) sits at u = (2t - 255) / FFT_POINTS
    def polynomial(j):
        t = qm.samples_per_ramp_cycle(sample_rate) * (j + 3 - adc_delay)
        u = (2 * t - 255) / points
        return (a + b * u + c * u * u) / 256

    v0 = qm.to_signed(words[0]) / 2 ** 20
    d1 = qm.to_signed(words[1]) / 2 ** 24
    d2 = qm.to_signed(words[2]) / 2 ** 32
    expected_d1 = polynomial(1) - polynomial(0)
    expected_d2 = polynomial(2) - 2 * polynomial(1) + polynomial(0)
    print(f"delay {adc_delay}: v0 {v0:.6f} against {float(polynomial(0)):.6f}")
    assert abs(v0 - polynomial(0)) < 1e-3
    assert abs(d1 - expected_d1) < 1e-6
    assert abs(d2 - expected_d2) < 1e-3 * abs(expected_d2)


# 1.0's fit at 20 MSPS, as the release specified it
def release_1_0_fit(coef_a, coef_b, coef_c, adc_delay):
    c0 = -4 * adc_delay - 1263
    v0_fit = coef_a + ((coef_b * c0) >> 8) + ((((coef_c * c0) >> 8) * c0) >> 8)
    d1_fit = (coef_b >> 6) + ((coef_c * (16 + 8 * c0)) >> 16)
    d2_fit = coef_c >> 11
    return v0_fit, d1_fit, d2_fit


def test_fit_at_20_msps_is_release_1_0():
    rng = random.Random(11)
    for trial in range(300):
        adc_delay = rng.choice((0, 4095, rng.randrange(4096)))
        chirps = rng.randint(8, 16)
        limit = rng.choice((100, 32767)) * chirps
        phase_sums = [rng.randint(-limit, limit) for _ in range(16)]
        trim_gain = rng.choice((1, 1146, 65535, rng.randrange(65536)))
        loop_shift = rng.randrange(4)
        old = [rng.randint(-(1 << 31) + 1, (1 << 31) - 1) for _ in range(3)]
        words, detail = qm.fit_receiver(phase_sums, [0] * 16, chirps, trim_gain, adc_delay, loop_shift,
                                        old, 16, 1)
        assert detail["c0"] == -4 * adc_delay - 1263
        expected = release_1_0_fit(detail["A"], detail["B"], detail["C"], adc_delay)
        assert (detail["v0_fit"], detail["d1_fit"], detail["d2_fit"]) == expected, trial


@pytest.mark.parametrize("sample_rate", [0, 1])
def test_time_origin_is_sample_position(sample_rate):
    step = qm.ramp_step(sample_rate)
    rho = qm.samples_per_ramp_cycle(sample_rate)
    assert step == 10 * rho
    for adc_delay in (0, 1, 100, 2047, 4095):
        c0 = qm.time_origin(adc_delay, sample_rate)
        for j in (0, 1, 7, 800, 4095):
            t = rho * (j + 3 - adc_delay)
            assert (2 * t - 255) * 5 == step * j + c0
    low = qm.time_origin(4095, sample_rate)
    high = qm.time_origin(0, sample_rate)
    print(f"sample_rate {sample_rate}: k = {step}, c0 from {low} to {high}")
    assert (low, high) == ((-17643, -1263), (-21735, -1260))[sample_rate]


def test_loopback_tone_on_bin_centre():
    for tone_bin in range(1, 8):
        assert qm.loopback_tone(tone_bin, 16, 0) == 1_250_000 * tone_bin
        assert qm.loopback_tone(tone_bin, 16, 1) == Fraction(3_125_000, 2) * tone_bin
        for sample_rate in (0, 1):
            for points in (16, 32):
                tone = qm.loopback_tone(tone_bin, points, sample_rate)
                assert tone / qm.adc_rate(sample_rate) == Fraction(tone_bin, points)


def test_control_sample_rate():
    assert qm.Control(qm.RESET_CONTROL).sample_rate == 0
    assert qm.Control.pack(sample_rate=0) == 0x0001018B
    assert qm.Control.pack(sample_rate=1) == 0x0011018B
    assert qm.Control(0x0011018B).sample_rate == 1
    assert qm.Control(0x0011018B).loop_shift == 0


def test_fit_update_and_loop_shift():
    phase_sums = [8 * 1000] * 16
    first, _ = qm.fit_receiver(phase_sums, [0] * 16, 8, 1146, 100, 0, [0, 0, 0], 16, 1)
    halved, _ = qm.fit_receiver(phase_sums, [0] * 16, 8, 1146, 100, 1, [0, 0, 0], 16, 1)
    assert abs(qm.to_signed(halved[0]) * 2 - qm.to_signed(first[0])) <= 2
    old = [qm.to_signed(word) for word in first[:3]]
    second, _ = qm.fit_receiver(phase_sums, [0] * 16, 8, 1146, 100, 0, old, 16, 2)
    assert qm.to_signed(second[0]) == 2 * qm.to_signed(first[0])
    assert second[3] >> 24 == 2
    assert (second[3] >> 16) & 0x1F == 8


def test_gain_mean():
    gain_sums = [8 * 983] * 16
    words, detail = qm.fit_receiver([0] * 16, gain_sums, 8, 1146, 100, 0, [0, 0, 0], 16, 7)
    assert detail["gain_mean"] == 983
    assert words[3] == (7 << 24) | (8 << 16) | 983


# Ramp

def test_ramp_matches_polynomial():
    rng = random.Random(3)
    for _ in range(20):
        v0 = rng.randint(-200 << 20, 200 << 20)
        d1 = rng.randint(-1 << 22, 1 << 22)
        d2 = rng.randint(-5000, 5000)
        words = [qm.to_unsigned(v0), qm.to_unsigned(d1), qm.to_unsigned(d2)]
        codes = qm.ramp_codes(words, 800, 800)
        for j in (0, 1, 2, 17, 399, 799):
            value = Fraction(v0, 1 << 20) + j * Fraction(d1, 1 << 24) + Fraction(j * (j - 1), 2) * Fraction(d2, 1 << 32)
            expected = min(max(512 + math.floor(value + Fraction(1, 2)), 0), 1023)
            assert codes[j] == expected


def test_ramp_holds_after_length():
    words = [0, qm.to_unsigned(1 << 24), 0]
    codes = qm.ramp_codes(words, 10, 20)
    assert codes[:11] == list(range(512, 523))
    assert codes[11:] == [522] * 9


def test_ramp_saturates():
    assert qm.ramp_codes([qm.to_unsigned(600 << 20), 0, 0], 4, 4) == [1023] * 4
    assert qm.ramp_codes([qm.to_unsigned(-600 << 20), 0, 0], 4, 4) == [0] * 4


def test_strobe_on_chirp_start_edge():
    idle = (0, 0, 0)
    edges = ([idle] * 3 + [(1, 2, 0)] + [idle] * 5 + [(1, 5, 1)] + [idle] * 4 + [(0, 0, 1)]
             + [(0, 0, 1), (1, 3, 1), idle, (1, 6, 0), (1, 4, 0), (0, 0, 1), (1, 7, 1)])
    assert qm.chirp_announcements(edges) == [2, 5, None, None, 4, None]


# DC removal

def test_dc_removal_converges():
    dc = qm.DcRemoval()
    outputs = [dc.step(300, 1, 6) for _ in range(2000)]
    assert outputs[0] == 300
    assert abs(outputs[-1]) <= 1
    assert dc.estimate(6) in (299, 300)


def test_dc_removal_off():
    dc = qm.DcRemoval()
    assert [dc.step(-7, 0, 8) for _ in range(3)] == [-7, -7, -7]
    assert dc.acc == 0


# Closed loop

def test_closed_loop_residual():
    case = make_cases.workload()
    block, _, fits, _ = make_cases.run_case(case, sigma=0.0)
    block.configure(control=case.control | 4)
    rng = make_cases.Lcg(99)
    profile = 2
    for _ in range(8):
        bank, applied = block.chirp_start(profile)
        assert applied == 1
        codes = block.chirp_codes(profile, applied)
        rows = make_cases.chirp_rows(rng, make_cases.RECEIVER_ERRORS, block.control,
                                     block.profiles[profile], 2 * math.pi * rng.uniform(),
                                     codes, block.trim_gain, sigma=0.0)
        result = block.sample_chirp(rows, profile, bank, applied)
    assert result is not None and not result["skipped"]

    # without noise only the integer trim code is left in the residual
    for receiver, detail in enumerate(result["details"]):
        residual = [e / 256 for e in detail["errors"]]
        print(f"receiver {receiver}: residual {min(residual):+.2f} to {max(residual):+.2f} code")
        assert max(abs(e) for e in residual) < 0.75
        assert abs(sum(residual) / len(residual)) < 0.3


# measure_enable falling abandons rounds

def test_measure_enable_fall_abandons_rounds():
    control = qm.Control.pack(dc_enable=0, average_chirps=8)
    profile_word = qm.Profile.pack(100, 800)
    rng = make_cases.Lcg(7)
    chirps = [make_cases.chirp_rows(rng, make_cases.RECEIVER_ERRORS, qm.Control(control),
                                    qm.Profile(profile_word), 2 * math.pi * rng.uniform(),
                                    [(qm.NEUTRAL_CODE,) * 4], qm.RESET_TRIM_GAIN)
              for _ in range(13)]

    def new_block():
        block = qm.Block()
        block.configure(control=control, profile=2, profile_word=profile_word)
        return block

    # three chirps, one binned at the fall, one that begins with measure_enable low
    block = new_block()
    for rows in chirps[:3]:
        assert block.sample_chirp(rows, 2, 0, 0) is None
    assert block.sample_chirp(chirps[3], 2, 0, 0, binned_at_fall=True) is None
    block.configure(control=control & ~1)
    assert block.sample_chirp(chirps[4], 2, 0, 0) is None

    # a chirp that began before the fall is binned after it and opens the new round
    results = [block.sample_chirp(chirps[5], 2, 0, 0, taken=1)]
    block.configure(control=control)
    results += [block.sample_chirp(rows, 2, 0, 0) for rows in chirps[6:13]]
    assert results[:7] == [None] * 7
    assert results[7]["chirps"] == 8 and not results[7]["skipped"]

    reference = new_block()
    expected = [reference.sample_chirp(rows, 2, 0, 0) for rows in chirps[5:13]][7]
    assert results[7]["words"] == expected["words"]

    # a round already complete at the fall stays committed
    block.configure(control=control & ~1)
    assert block.valid[2] == 1 and block.bank[2] == 1 and block.fits_committed == 1


# Vector files

def test_cases_are_current(tmp_path):
    make_cases.main_for(str(tmp_path))
    committed = make_cases.CASE_FOLDER
    names = sorted(name for name in os.listdir(tmp_path) if name.endswith(".hex"))
    assert names
    for name in names:
        assert filecmp.cmp(os.path.join(tmp_path, name), os.path.join(committed, name), shallow=False), name


# 25 MSPS against a phase error in ramp time

# The receiver's phase error as a function of clk_ramp cycles tau after the chirp-start edge, centred
# on the sample window, so a code j in force at tau = j + 3 cancels it with TRIM_GAIN * phi(j + 3).
class RampTimeError:
    def __init__(self, phase_deg, slope_deg, curve_deg, adc_delay, sample_rate, gain_error=0.01):
        self.coefficients = [math.radians(phase_deg), math.radians(slope_deg), math.radians(curve_deg)]
        self.adc_delay = adc_delay
        self.rho = qm.samples_per_ramp_cycle(sample_rate)
        self.centre = adc_delay + 127.5 / self.rho
        self.span = 128 / self.rho
        self.gain_error = gain_error
        self.dc_i = 0
        self.dc_q = 0

    def at_ramp_time(self, tau):
        x = (tau - self.centre) / self.span
        p0, p1, p2 = self.coefficients
        return p0 + p1 * x + p2 * x * x

    # phase at sample t, which arrives adc_delay + t / rho cycles after the chirp-start edge
    def phase(self, t):
        return self.at_ramp_time(self.adc_delay + float(t / self.rho))


LOOP_PROFILE = 2
LOOP_LENGTH = 1200
# The integer code leaves 0.5 code, and a first fit also meets the estimate's bend at 7 degrees.
FIRST_FIT_TOLERANCE = 1.25
TRIM_TOLERANCE = 1.0


def loop_block(adc_delay, sample_rate, loop_shift=0):
    block = qm.Block()
    control = qm.Control.pack(ramp_enable=1, sample_rate=sample_rate, loop_shift=loop_shift)
    block.configure(control=control, trim_gain=qm.RESET_TRIM_GAIN, profile=LOOP_PROFILE,
                    profile_word=qm.Profile.pack(adc_delay, LOOP_LENGTH))
    return block


# one round of loopback chirps without noise, trimmed with the codes the block holds
def run_round(block, errors, rng):
    profile = block.profiles[LOOP_PROFILE]
    result = None
    for _ in range(block.control.average_chirps):
        bank, applied = block.chirp_start(LOOP_PROFILE)
        codes = block.chirp_codes(LOOP_PROFILE, applied)
        rows = make_cases.chirp_rows(rng, errors, block.control, profile, 2 * math.pi * rng.uniform(),
                                     codes, block.trim_gain, sigma=0.0)
        result = block.sample_chirp(rows, LOOP_PROFILE, bank, applied)
    assert result is not None and not result["skipped"]
    return result


# worst distance of the trim codes from the codes that cancel the error, over the sample window
def trim_error(block, errors):
    codes = block.chirp_codes(LOOP_PROFILE, 1)
    adc_delay = block.profiles[LOOP_PROFILE].adc_delay
    last = adc_delay - 3 + math.ceil(255 / qm.samples_per_ramp_cycle(block.control.sample_rate))
    worst = 0.0
    for j in range(max(adc_delay - 3, 0), last + 1):
        for receiver, error in enumerate(errors):
            target = qm.NEUTRAL_CODE + block.trim_gain * error.at_ramp_time(j + 3)
            worst = max(worst, abs(codes[j][receiver] - target))
    return worst


# a drift moves the phase and the slope of every receiver by drift_deg per round
def receiver_errors(adc_delay, sample_rate, drift_deg=0.0):
    return [RampTimeError(2.0 + drift_deg, 3.0 + drift_deg, 2.0, adc_delay, sample_rate),
            RampTimeError(-1.5 + drift_deg, -2.5 + drift_deg, 1.0, adc_delay, sample_rate),
            RampTimeError(0.5 + drift_deg, 1.0 + drift_deg, -2.5, adc_delay, sample_rate),
            RampTimeError(3.0 + drift_deg, drift_deg, 0.0, adc_delay, sample_rate)]


def first_fit_error(adc_delay, sample_rate):
    block = loop_block(adc_delay, sample_rate)
    errors = receiver_errors(adc_delay, sample_rate)
    run_round(block, errors, make_cases.Lcg(21))
    return block, trim_error(block, errors)


@pytest.mark.parametrize("sample_rate,adc_delay", [(1, 0), (1, 100), (1, 600), (0, 100)])
def test_trim_cancels_phase_error(sample_rate, adc_delay):
    _, worst = first_fit_error(adc_delay, sample_rate)
    print(f"sample_rate {sample_rate}, adc_delay {adc_delay}: trim within {worst:.2f} code after one round")
    assert worst < FIRST_FIT_TOLERANCE


# trim error after each round's fit against the error that the round measured
def loop_errors(rounds, drift_deg=0.0, adc_delay=100, sample_rate=1):
    block = loop_block(adc_delay, sample_rate)
    rng = make_cases.Lcg(33)
    history = []
    for index in range(rounds):
        errors = receiver_errors(adc_delay, sample_rate, drift_deg * index)
        run_round(block, errors, rng)
        history.append(trim_error(block, errors))
    return history


CONVERGED_BY = 2


def converged(history, tolerance):
    return all(error < tolerance for error in history[CONVERGED_BY - 1:])


def test_loop_converges_at_25_msps():
    history = loop_errors(4)
    print("trim error per round: " + " ".join(f"{error:.2f}" for error in history))
    assert converged(history, TRIM_TOLERANCE)


# 0.1 degree per round is 2.0 codes
def test_loop_tracks_drift_at_25_msps():
    history = loop_errors(4, drift_deg=0.1)
    print("trim error per round under drift: " + " ".join(f"{error:.2f}" for error in history))
    assert converged(history, TRIM_TOLERANCE)


# The 20 MSPS step and origin used at 25 MSPS scale the slope by 0.8 and the curvature by 0.64 and put the
# centre about 64 clk_ramp cycles late.
def old_mapping(monkeypatch):
    monkeypatch.setattr(qm, "ramp_step", lambda sample_rate: 4)
    assert qm.time_origin(100, 1) == -4 * 100 - 1263


def test_old_mapping_misplaces_trim(monkeypatch):
    adc_delay = 100
    rho = qm.samples_per_ramp_cycle(1)
    good, _ = first_fit_error(adc_delay, 1)
    old_mapping(monkeypatch)
    bad, worst = first_fit_error(adc_delay, 1)
    print(f"old mapping at 25 MSPS: trim off by {worst:.2f} code after one round")
    assert worst > 5 * FIRST_FIT_TOLERANCE

    # compare receiver 0's words
    good_words = [qm.to_signed(word) for word in good.table[1][LOOP_PROFILE][0][:3]]
    bad_words = [qm.to_signed(word) for word in bad.table[1][LOOP_PROFILE][0][:3]]
    curvature = bad_words[2] / good_words[2]
    print(f"curvature ratio {curvature:.3f}")
    assert abs(curvature - 0.64) < 0.01

    # the slope at the true window centre, and where the old fit puts that slope
    centre = adc_delay - 3 + 127.5 / rho

    def slope(words, j):
        return words[1] / 2 ** 24 + (j - 0.5) * words[2] / 2 ** 32

    ratio = slope(bad_words, centre + 63.75) / slope(good_words, centre)
    print(f"slope ratio {ratio:.3f} at the centre moved by 63.75 cycles")
    assert abs(ratio - 0.8) < 0.01


def test_old_mapping_converges_slowly(monkeypatch):
    old_mapping(monkeypatch)
    history = loop_errors(4)
    print("trim error per round, old mapping: " + " ".join(f"{error:.2f}" for error in history))
    assert not converged(history, TRIM_TOLERANCE)
    drifting = loop_errors(4, drift_deg=0.1)
    print("under drift, old mapping: " + " ".join(f"{error:.2f}" for error in drifting))
    assert not converged(drifting, TRIM_TOLERANCE)


# Release ID and configuration bits

def test_id_by_release():
    assert qm.id_value("1.0") == qm.id_value("1.1") == qm.id_value("1.2") == 0x51EC0100
    assert qm.id_value("1.3") == 0x51EC0103
    assert qm.Block().id_value == 0x51EC0103
    assert qm.Block(release="1.2").id_value == 0x51EC0100


def settle(crossings, clocks=(0, 1, 2), steps=4):
    for _ in range(steps):
        crossings.ring_edge()
        crossings.domain_edge(clocks)


def pending_bits(crossings):
    return crossings.status_bits() >> qm.STATUS_PENDING_SHIFT


def test_domain_words_follow_their_fields():
    base = qm.ConfigCrossings()
    before = base.words()

    # name the domains each write changes
    def changed(**write):
        crossings = qm.ConfigCrossings()
        assert crossings.configure(**write)
        return [a != b for a, b in zip(before, crossings.words())]

    assert changed(control=qm.RESET_CONTROL ^ 0x10) == [False, True, False]
    assert changed(control=qm.RESET_CONTROL ^ 0x4) == [False, False, True]
    assert changed(control=qm.RESET_CONTROL ^ 0x1) == [True, False, False]
    assert changed(trim_gain=2000) == [True, False, False]
    assert changed(profile=5, profile_word=qm.Profile.pack(40, 300)) == [True, False, True]
    assert changed(profile=5, profile_word=qm.RESET_PROFILE) == [False, False, False]


def test_pending_after_reset_until_first_capture():
    crossings = qm.ConfigCrossings()
    assert pending_bits(crossings) == 0b111
    crossings.ring_edge()
    assert pending_bits(crossings) == 0b111
    crossings.domain_edge()
    crossings.ring_edge()
    assert pending_bits(crossings) == 0
    assert [c.copy for c in crossings.domains] == list(crossings.words())


def test_first_write_to_stopped_domain_is_sent_at_once():
    crossings = qm.ConfigCrossings()
    settle(crossings)

    # clk_ramp stopped: the first write loads the held word, the second waits behind it
    crossings.configure(profile=2, profile_word=qm.Profile.pack(100, 400))
    settle(crossings, clocks=(0, 1))
    assert pending_bits(crossings) == 0
    assert crossings.domains[2].busy
    crossings.configure(profile=2, profile_word=qm.Profile.pack(100, 500))
    settle(crossings, clocks=(0, 1))
    assert pending_bits(crossings) == 0b100

    # clk_ramp runs: the first word arrives, then the newest is sent
    crossings.domain_edge((2,))
    assert crossings.domains[2].copy[1][2] == 400
    crossings.ring_edge()
    assert pending_bits(crossings) == 0
    crossings.domain_edge((2,))
    assert crossings.domains[2].copy == crossings.words()[2]


def test_eight_profiles_in_standby():
    crossings = qm.ConfigCrossings()
    settle(crossings)
    for profile in range(qm.PROFILES):
        crossings.configure(profile=profile, profile_word=qm.Profile.pack(20 + 9 * profile, 600 + 17 * profile))
        settle(crossings, clocks=(0, 1), steps=1)
        assert pending_bits(crossings) == (0 if profile == 0 else 0b100)

    # run clk_ramp until the bit falls, then stop clk_ring and let clk_ramp alone run
    polls = 0
    while pending_bits(crossings):
        crossings.domain_edge((2,))
        crossings.ring_edge()
        polls += 1
        assert polls < 4
    for _ in range(3):
        crossings.domain_edge((2,))
    assert crossings.domains[2].copy[1] == tuple(600 + 17 * p for p in range(qm.PROFILES))


def test_unchanged_refused_and_restored_writes():
    crossings = qm.ConfigCrossings()
    settle(crossings)
    first = qm.Profile.pack(30, 300)
    second = qm.Profile.pack(31, 301)
    crossings.configure(profile=4, profile_word=first)
    crossings.ring_edge()
    crossings.configure(profile=4, profile_word=second)
    crossings.ring_edge()
    assert pending_bits(crossings) == 0b101

    # nothing new: a refused write and the same value
    assert not crossings.configure(control=qm.Control.pack(tone_bin=0))
    crossings.configure(profile=4, profile_word=second)
    crossings.ring_edge()
    assert pending_bits(crossings) == 0b101

    # the held word written back leaves nothing to send
    crossings.configure(profile=4, profile_word=first)
    crossings.ring_edge()
    assert pending_bits(crossings) == 0


def test_soft_reset_owes_a_resend():
    crossings = qm.ConfigCrossings()
    settle(crossings)
    adc = crossings.domains[1]
    adc.domain_reset(True)
    crossings.ring_edge()
    assert pending_bits(crossings) == 0b010

    # the domain captures nothing in reset, whatever is written
    crossings.configure(control=qm.RESET_CONTROL ^ 0x10)
    settle(crossings)
    assert pending_bits(crossings) == 0b010
    assert adc.copy is None

    # released, it takes the newest word and the bit falls
    adc.domain_reset(False)
    settle(crossings, steps=2)
    assert pending_bits(crossings) == 0
    assert adc.copy == crossings.words()[1]


def test_pending_is_not_busy_under_a_stop_request():
    crossings = qm.ConfigCrossings()
    settle(crossings)

    # the root gate stays closed: the clk_dsp copy never runs, one write still clears its bit
    crossings.configure(trim_gain=1200)
    settle(crossings, clocks=(1, 2), steps=8)
    assert pending_bits(crossings) == 0
    assert crossings.domains[0].busy
    crossings.configure(trim_gain=1300)
    settle(crossings, clocks=(1, 2), steps=8)
    assert pending_bits(crossings) == 0b001
    settle(crossings)
    assert pending_bits(crossings) == 0
    assert crossings.domains[0].copy == crossings.words()[0]


def test_releases_before_1_3_read_no_bits():
    crossings = qm.ConfigCrossings()
    assert crossings.status_bits("1.3") == 0b111 << qm.STATUS_PENDING_SHIFT
    assert crossings.status_bits("1.2") == 0
    assert crossings.status_bits("1.0") == 0
