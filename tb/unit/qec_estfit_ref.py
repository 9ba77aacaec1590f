#!/usr/bin/env python3
"""Estimator and fit reference and stimulus for the qec_estfit unit testbench."""

import argparse
import math
import random
from pathlib import Path

RECEIVERS = 4
PROFILES = 8
VALUE_MIN = -65536
VALUE_MAX = 65535

# stimulus commands
CONFIG = 0
STATE = 1
CHIRP = 2
FETCH = 3
IDLE = 4
PRELOAD = 5
COUNTERS = 6
RESET = 7
FALL = 8
CONFIG_AFTER_ROUND = 9

# reset points
AFTER_SUM_WRITES = 1
AFTER_TABLE_WRITES = 2

# expected events
SUM_WRITE = 1
ROUND_DONE = 2
TABLE_WRITE = 3
COMMIT = 4
FETCH_DATA = 5
SUM_WRITE_IF_BEFORE_FALL = 6

# A fall of measure_enable up to this many cycles after a chirp's binning starts comes while the chirp
# is binned; one from FALL_AFTER on comes after its last sum write, which must also hold for the chirp
# before it.
FALL_DURING = 1000
FALL_AFTER = 1100

# register widths in the fit, checked against every value computed here
WIDTHS = {"A": 45, "B": 43, "C": 41, "G": 21, "P": 56, "work": 56, "d1_scaled": 60, "d1_fit": 56, "update": 44}


def round_half_away(numerator, denominator):
    if denominator < 0:
        numerator = -numerator
        denominator = -denominator
    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    return quotient if numerator >= 0 else -quotient


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return min(max(value, -limit), limit)


def unsigned32(value):
    return value & 0xFFFFFFFF


def signed32(word):
    return word - (1 << 32) if word & 0x80000000 else word


def fits(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} does not fit {bits} bits")
    return value


# cases reached, reported at the end of a build, each of which must be reached
REACHED = {"zero tone": 0, "estimate clamped": 0, "error clamped": 0, "word clamped": 0, "gain mean clamped": 0,
           "fits at 25 MSPS": 0, "at delay 0": 0, "at delay 4095": 0}

# Signs and large magnitudes of B and C at each rate, counted only where the d1 and d2 words are not
# clamped, so that any error in the scaling of C, C c0 or B reaches a table word. The largest sums
# count even so, because a sum wrapped in a register one bit too narrow changes sign.
for rate_name in ("20 MSPS", "25 MSPS"):
    for case in ("B > 0", "B < 0", "C > 0", "C < 0", "|k B| >= 2^42", "|2k C c0 + k^2 C| >= 2^55",
                 "d1 update at a carry", "|k B| >= 2^43", "|2k C c0 + k^2 C| >= 2^57"):
        REACHED[f"{rate_name} {case}"] = 0

# Wrong scalings of d1 and d2 for the fault runs; the bench must fail on each.
FAULTS = {
    "c_squared_24": "k^2 C taken as 24 C at 25 MSPS, in d1 and d2",
    "origin_term_k4": "2 k C c0 taken with k = 4 at 25 MSPS",
    "b_term_k4": "k B taken with k = 4 at 25 MSPS",
    "b_shift_7": "(k B) >>> 7 in place of >>> 8",
    "d1_shift_15": "(C (k^2 + 2 k c0)) >>> 15 in place of >>> 16",
    "d1_scaled_58_bits": "2 k C c0 + k^2 C wrapped to 58 bits",
    "d1_truncated_early": "C c0 and k^2 C each shifted right by 8 before they are added",
    "b_truncated_early": "k (B >>> 8) in place of (k B) >>> 8",
    "d1_one_low": "d1_fit one unit low, a lost carry into the last addition",
}
fault = None


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def faulty_fits(coefficient_b, coefficient_c, step, origin, d1_fit, d2_fit):
    """d1_fit and d2_fit with the selected fault applied."""
    if fault is None:
        return d1_fit, d2_fit
    fast = step == 5
    squared = 24 if fast and fault == "c_squared_24" else step * step
    origin_step = 4 if fast and fault == "origin_term_k4" else step
    b_step = 4 if fast and fault == "b_term_k4" else step
    b_shift = 7 if fault == "b_shift_7" else 8
    c_shift = 15 if fault == "d1_shift_15" else 16
    scaled = coefficient_c * (squared + 2 * origin_step * origin)
    if fault == "d1_scaled_58_bits":
        scaled = wrap(scaled, 58)
    c_term = scaled >> c_shift
    if fault == "d1_truncated_early":
        c_term = ((2 * step * ((coefficient_c * origin) >> 8)) + ((squared * coefficient_c) >> 8)) >> 8
    b_term = (b_step * coefficient_b) >> b_shift
    if fault == "b_truncated_early":
        b_term = b_step * (coefficient_b >> 8)
    return b_term + c_term - (fault == "d1_one_low"), (2 * squared * coefficient_c) >> 16


def estimate(tone, image):
    tone_re, tone_im = tone
    image_re, image_im = image
    product_re = image_re * tone_re - image_im * tone_im
    product_im = image_re * tone_im + image_im * tone_re
    power = tone_re * tone_re + tone_im * tone_im
    if power == 0:
        REACHED["zero tone"] += 1
        return 0, 0
    phase = saturate(divide_toward_zero((1 << 17) * product_im, power), 16)
    gain = saturate(divide_toward_zero(-(1 << 17) * product_re, power), 16)
    REACHED["estimate clamped"] += abs(phase) == 32767 or abs(gain) == 32767
    return phase, gain


class Weights:
    def __init__(self, points):
        self.segments = 256 // points
        centres = [2 * s - (self.segments - 1) for s in range(self.segments)]
        span = 5 * points
        sum2 = sum(u * u for u in centres)
        sum4 = sum(u ** 4 for u in centres)
        delta = self.segments * sum4 - sum2 * sum2
        self.a = [round_half_away((1 << 24) * (sum4 - sum2 * u * u), delta) for u in centres]
        self.b = [round_half_away((1 << 32) * u, sum2 * span) for u in centres]
        self.c = [round_half_away((1 << 40) * (self.segments * u * u - sum2), delta * span * span)
                  for u in centres]


def fit_receiver(weights, phase_sums, gain_sums, chirps, trim_gain, adc_delay, loop_shift, old, sequence,
                 sample_rate):
    reciprocal = round_half_away(65536, chirps)
    segments = weights.segments
    errors = []
    gain_total = 0
    for s in range(segments):
        mean = (phase_sums[s] * reciprocal) >> 16
        errors.append(saturate((mean * trim_gain) >> 8, 20))
        REACHED["error clamped"] += abs(errors[-1]) == (1 << 19) - 1
        gain_total += (gain_sums[s] * reciprocal) >> 16
    fits(gain_total, WIDTHS["G"], "G")
    coefficient_a = fits(sum(w * e for w, e in zip(weights.a, errors)), WIDTHS["A"], "A")
    coefficient_b = fits(sum(w * e for w, e in zip(weights.b, errors)), WIDTHS["B"], "B")
    coefficient_c = fits(sum(w * e for w, e in zip(weights.c, errors)), WIDTHS["C"], "C")

    # a trim code moves w = u * K by the step 4 at 20 MSPS and 5 at 25 MSPS
    step = 5 if sample_rate else 4
    origin = step * (3 - adc_delay) - 1275
    c_product = fits(coefficient_c * origin, WIDTHS["P"], "P")
    v0_fit = coefficient_a + ((coefficient_b * origin) >> 8) + (((c_product >> 8) * origin) >> 8)
    d1_fit = ((step * coefficient_b) >> 8) + ((coefficient_c * (step * step + 2 * step * origin)) >> 16)
    d2_fit = (2 * step * step * coefficient_c) >> 16
    fits(2 * step * c_product + step * step * coefficient_c, WIDTHS["d1_scaled"], "2k C c0 + k^2 C")
    fits(v0_fit, WIDTHS["work"], "v0_fit")
    fits(d1_fit, WIDTHS["d1_fit"], "d1_fit")

    d1_fit, d2_fit = faulty_fits(coefficient_b, coefficient_c, step, origin, d1_fit, d2_fit)

    # the register holds A plus the partial terms in this order
    b_low = (coefficient_b & 0xFFFFFF) * origin
    b_high = (coefficient_b >> 24) * origin
    c_low = ((c_product >> 8) & 0xFFFFFF) * origin
    c_high = (c_product >> 32) * origin
    partial = coefficient_a
    for term in ((c_low >> 8), c_high << 16, (b_low >> 8), b_high << 16):
        partial = fits(partial + term, WIDTHS["work"], "v0 partial")
    assert partial == v0_fit

    updates = [(v0_fit >> loop_shift) >> 12, (d1_fit >> loop_shift) >> 8, d2_fit >> loop_shift]
    words = []
    for old_word, update in zip(old, updates):
        if fault is None:
            fits(old_word + update, WIDTHS["update"], "update")
        words.append(unsigned32(saturate(old_word + update, 32)))
        REACHED["word clamped"] += saturate(old_word + update, 32) != old_word + update

    # count the scaling cases that reach unclamped d1 and d2 words
    rate_name = "25 MSPS" if sample_rate else "20 MSPS"
    scaled = 2 * step * c_product + step * step * coefficient_c
    REACHED[f"{rate_name} |k B| >= 2^43"] += abs(step * coefficient_b) >= 1 << 43
    REACHED[f"{rate_name} |2k C c0 + k^2 C| >= 2^57"] += abs(scaled) >= 1 << 57
    if all(saturate(old_word + update, 32) == old_word + update for old_word, update in zip(old[1:], updates[1:])):
        REACHED[f"{rate_name} B > 0"] += coefficient_b > 0
        REACHED[f"{rate_name} B < 0"] += coefficient_b < 0
        REACHED[f"{rate_name} C > 0"] += coefficient_c > 0
        REACHED[f"{rate_name} C < 0"] += coefficient_c < 0
        REACHED[f"{rate_name} |k B| >= 2^42"] += abs(step * coefficient_b) >= 1 << 42
        REACHED[f"{rate_name} |2k C c0 + k^2 C| >= 2^55"] += abs(scaled) >= 1 << 55
        REACHED[f"{rate_name} d1 update at a carry"] += loop_shift == 0 and d1_fit % 256 in (0, 255)
    gain_mean = saturate(gain_total >> (segments.bit_length() - 1), 16)
    REACHED["gain mean clamped"] += gain_mean != gain_total >> (segments.bit_length() - 1)
    words.append((sequence & 0xFF) << 24 | (chirps & 0x1F) << 16 | (gain_mean & 0xFFFF))
    return words


class Bench:
    def __init__(self, points, generator):
        self.points = points
        self.segments = 256 // points
        self.weights = Weights(points)
        self.random = generator
        self.commands = []
        self.expected = []
        self.rounds = [None] * PROFILES
        self.phase_sums = {}
        self.gain_sums = {}
        self.table = [generator.randrange(1 << 32) for _ in range(256)]
        self.valid = [0] * PROFILES
        self.bank = [0] * PROFILES
        self.state_valid = [0] * PROFILES
        self.state_bank = [0] * PROFILES
        self.committed = 0
        self.skipped = 0
        self.sequence = 0
        self.average = 8
        self.loop_shift = 0
        self.trim_gain = 1146
        self.adc_delay = [0] * PROFILES
        self.sample_rate = 0
        self.pending = None
        self.counters = (0, 0, 0)
        self.chirps = 0
        self.fits = 0
        self.fit_reset_after = None
        self.last_gap = 0
        self.cuts = 0
        for address, word in enumerate(self.table):
            self.commands.append([PRELOAD, address, word])

    def address(self, profile, receiver, segment):
        return (profile * RECEIVERS + receiver) * self.segments + segment

    def configure(self, average=None, loop_shift=None, trim_gain=None, adc_delay=None, sample_rate=None):
        self.idle()
        self.set_config(average, loop_shift, trim_gain, adc_delay, sample_rate)
        self.commands.append([CONFIG] + self.config_fields())

    def set_config(self, average=None, loop_shift=None, trim_gain=None, adc_delay=None, sample_rate=None):
        if average is not None:
            self.average = average
        if loop_shift is not None:
            self.loop_shift = loop_shift
        if trim_gain is not None:
            self.trim_gain = trim_gain
        if adc_delay is not None:
            self.adc_delay = list(adc_delay)
        if sample_rate is not None:
            self.sample_rate = sample_rate

    def config_fields(self):
        return [self.average, self.loop_shift, self.trim_gain, self.sample_rate] + self.adc_delay

    # A new configuration that arrives a few cycles after the next round_done, while that round's fit
    # runs: the fit keeps the configuration of its round's end.
    def configure_after_round(self, delay, loop_shift, trim_gain, adc_delay, sample_rate):
        self.pending = (loop_shift, trim_gain, list(adc_delay), sample_rate)
        fields = [self.average, loop_shift, trim_gain, sample_rate] + list(adc_delay)
        self.commands.append([CONFIG_AFTER_ROUND, delay] + fields)

    def ramp_state(self, valid=None, bank=None):
        self.idle()
        self.state_valid = list(self.valid if valid is None else valid)
        self.state_bank = list(self.bank if bank is None else bank)
        valid_mask = sum(v << p for p, v in enumerate(self.state_valid))
        bank_mask = sum(b << p for p, b in enumerate(self.state_bank))
        self.commands.append([STATE, valid_mask, bank_mask])

    def idle(self):
        if self.commands and self.commands[-1] == [IDLE]:
            return
        self.commands.append([IDLE])

    def fetch(self, address):
        self.idle()
        if address < 0x100:
            value = self.table[address]
        elif address == 0x100:
            value = self.counters[0]
        elif address == 0x101:
            value = self.counters[1]
        elif address == 0x102:
            value = min(self.committed, 0xFFFF)
        elif address == 0x103:
            value = sum(b << (8 + p) for p, b in enumerate(self.bank)) | sum(v << p for p, v in enumerate(self.valid))
        elif address == 0x104:
            value = min(self.skipped, 0xFFFF)
        elif address == 0x105:
            value = self.counters[2]
        elif address == 0x106:
            value = (self.sample_rate << 20) | (self.loop_shift << 18) | (self.average << 13) | 1
        elif address == 0x107:
            value = self.trim_gain
        elif 0x110 <= address < 0x110 + PROFILES:
            value = self.adc_delay[address - 0x110]
        else:
            value = 0xDEAD0000 | address
        self.commands.append([FETCH, address])
        self.expected.append([FETCH_DATA, address, value])

    def set_counters(self, binned, dropped, cycles):
        self.counters = (binned, dropped, cycles)
        self.commands.append([COUNTERS, binned, dropped, cycles])

    def reset(self):
        if any(self.valid) or any(self.bank):
            self.expected.append([COMMIT, 0, 0])
        self.rounds = [None] * PROFILES
        self.valid = [0] * PROFILES
        self.bank = [0] * PROFILES
        self.committed = 0
        self.skipped = 0
        self.sequence = 0

    def chirp(self, profile, pairs, bank=None, applied=None, gap=0, reset_after=None, fall=None, cut=False):
        if reset_after is not None:
            self.idle()
            self.commands.append([RESET, AFTER_SUM_WRITES, reset_after])
        abandoned = False
        if fall is not None:
            offset, length = fall
            if FALL_DURING < offset < FALL_AFTER or offset >= 1024 + gap or 1024 + self.last_gap + offset < FALL_AFTER:
                raise ValueError(f"fall {offset} cycles after the start is not placed clearly")
            abandoned = offset <= FALL_DURING
            self.commands.append([FALL, offset, length])
        if bank is None:
            bank = self.bank[profile]
        if applied is None:
            applied = self.valid[profile]
        self.chirps += 1
        self.last_gap = gap
        self.commands.append([CHIRP, profile, bank, applied, gap, int(cut)])

        # A chirp binned cut writes no sums and leaves every round as it was.
        if cut:
            assert reset_after is None and fall is None
            self.cuts += 1
            for tone, image in pairs:
                self.commands.append([tone[0], tone[1], image[0], image[1]])
            return
        current = self.rounds[profile]
        first = current is None or current["bank"] != bank or current["applied"] != applied
        if first:
            current = {"bank": bank, "applied": applied, "count": 0}
            self.rounds[profile] = current
        index = 0
        for receiver in range(RECEIVERS):
            for segment in range(self.segments):
                tone, image = pairs[index]
                index += 1
                self.commands.append([tone[0], tone[1], image[0], image[1]])
                phase, gain = estimate(tone, image)
                address = self.address(profile, receiver, segment)
                if not first:
                    phase += self.phase_sums[address]
                    gain += self.gain_sums[address]
                if abandoned:
                    self.expected.append([SUM_WRITE_IF_BEFORE_FALL, address, unsigned32(phase), unsigned32(gain)])
                    continue
                if reset_after is not None and index > reset_after:
                    continue
                self.phase_sums[address] = phase
                self.gain_sums[address] = gain
                self.expected.append([SUM_WRITE, address, unsigned32(phase), unsigned32(gain)])
        if reset_after is not None:
            self.reset()
            return
        if abandoned:
            self.rounds = [None] * PROFILES
            return
        current["count"] += 1
        if current["count"] >= min(max(self.average, 8), 16):
            self.rounds[profile] = None
            self.expected.append([ROUND_DONE, profile, bank, applied << 5 | current["count"]])
            self.fit(profile, bank, applied, current["count"])
            if self.pending is not None:
                loop_shift, trim_gain, adc_delay, sample_rate = self.pending
                self.set_config(loop_shift=loop_shift, trim_gain=trim_gain, adc_delay=adc_delay,
                                sample_rate=sample_rate)
                self.pending = None
        if fall is not None:
            self.rounds = [None] * PROFILES

    def interrupted_round(self, profile, pairs, reset_after):
        self.idle()
        self.commands.append([RESET, AFTER_TABLE_WRITES, reset_after])
        self.fit_reset_after = reset_after
        for chirp_pairs in pairs:
            self.chirp(profile, chirp_pairs)
        self.idle()
        self.fit_reset_after = None

    def fit(self, profile, bank, applied, chirps):
        self.fits += 1
        target = 1 - bank
        if self.state_valid[profile] and self.state_bank[profile] == target:
            self.skipped += 1
            print(f"  fit {self.fits} of profile {profile} skipped")
            return
        self.committed += 1
        self.sequence += 1
        writes = 0
        if self.sample_rate:
            REACHED["fits at 25 MSPS"] += 1
            REACHED["at delay 0"] += self.adc_delay[profile] == 0
            REACHED["at delay 4095"] += self.adc_delay[profile] == 4095
        for receiver in range(RECEIVERS):
            base = (profile * RECEIVERS + receiver) * self.segments
            phase_sums = [self.phase_sums[base + s] for s in range(self.segments)]
            gain_sums = [self.gain_sums[base + s] for s in range(self.segments)]
            old_base = ((bank * PROFILES + profile) * RECEIVERS + receiver) * 4
            old = [signed32(self.table[old_base + w]) for w in range(3)] if applied else [0, 0, 0]
            words = fit_receiver(self.weights, phase_sums, gain_sums, chirps, self.trim_gain,
                                 self.adc_delay[profile], self.loop_shift, old, self.sequence, self.sample_rate)
            new_base = ((target * PROFILES + profile) * RECEIVERS + receiver) * 4
            for word_index, word in enumerate(words):
                if self.fit_reset_after is not None and writes == self.fit_reset_after:
                    self.reset()
                    return
                self.table[new_base + word_index] = word
                self.expected.append([TABLE_WRITE, new_base + word_index, word])
                writes += 1
        self.valid[profile] = 1
        self.bank[profile] = target
        valid_mask = sum(v << p for p, v in enumerate(self.valid))
        bank_mask = sum(b << p for p, b in enumerate(self.bank))
        self.expected.append([COMMIT, valid_mask, bank_mask])

    # pairs of one chirp
    def pairs(self, kind):
        generator = self.random
        result = []
        phase = generator.uniform(-0.05, 0.05)
        drift = generator.uniform(-0.05, 0.05)
        gain = generator.uniform(-0.05, 0.05)
        for index in range(RECEIVERS * self.segments):
            if kind == "loopback":
                amplitude = generator.uniform(2000, 65000)
                angle = generator.uniform(-math.pi, math.pi)
                tone = (int(amplitude * math.cos(angle)), int(amplitude * math.sin(angle)))
                position = (index % self.segments) / self.segments - 0.5
                error = complex(-gain, phase + drift * position * position) / 2
                image_value = error * complex(tone[0], -tone[1])
                image = (int(image_value.real), int(image_value.imag))
            elif kind == "saturating":
                tone = (generator.choice((1, -1, 0)), generator.choice((1, 2, -3)))
                image = (generator.choice((VALUE_MIN, VALUE_MAX)), generator.choice((VALUE_MIN, VALUE_MAX)))
            elif kind in ("gain high", "gain low"):
                tone = (1, 0)
                image = (VALUE_MIN if kind == "gain high" else VALUE_MAX, generator.randint(-3, 3))
            elif kind == "extreme":
                tone = (generator.choice((VALUE_MIN, VALUE_MAX, 0)), generator.choice((VALUE_MIN, VALUE_MAX, 0)))
                image = (generator.choice((VALUE_MIN, VALUE_MAX, 0)), generator.choice((VALUE_MIN, VALUE_MAX, 0)))
            else:
                tone = (generator.randint(VALUE_MIN, VALUE_MAX), generator.randint(VALUE_MIN, VALUE_MAX))
                image = (generator.randint(VALUE_MIN, VALUE_MAX), generator.randint(VALUE_MIN, VALUE_MAX))
                if generator.random() < 0.1:
                    tone = (0, 0)
            result.append((tone, image))
        return result

    # Pairs whose phase errors follow a line and a parabola over the segments, with the slope's and the
    # curvature's signs set per receiver (receiver r: slope sign bit 0, curvature sign bit 1) so that
    # one round fits B and C of every sign pairing. Amplitudes past 32767 clamp the estimates.
    def shaped_pairs(self, slope, curvature):
        generator = self.random
        result = []
        for receiver in range(RECEIVERS):
            slope_sign = -1 if receiver & 1 else 1
            curvature_sign = -1 if receiver & 2 else 1
            for segment in range(self.segments):
                position = (2 * segment - (self.segments - 1)) / (self.segments - 1)
                phase = slope_sign * slope * position + curvature_sign * curvature * (3 * position * position - 1) / 2
                phase = max(-40000.0, min(40000.0, phase))
                tone = (VALUE_MAX, 0)
                image = (generator.randint(-64, 64), int(phase * VALUE_MAX / (1 << 17)))
                result.append((tone, image))
        return result

    # Pairs whose phase errors clamp with the signs of the C weights (receivers 0 and 1) or the B
    # weights (receivers 2 and 3), negated on receivers 1 and 3, for the largest C and B.
    def weight_pairs(self):
        result = []
        for receiver in range(RECEIVERS):
            weights = self.weights.c if receiver < 2 else self.weights.b
            sign = -1 if receiver & 1 else 1
            for segment in range(self.segments):
                image = sign * (1 if weights[segment] > 0 else -1) * 20000
                result.append(((VALUE_MAX, 0), (self.random.randint(-64, 64), image)))
        return result

    # Eight equal chirps whose d1_fit ends in eight 0 bits (or 1 bits) on every receiver, with the
    # scaled C term's dropped 16 bits just above (or below) a carry, found by trying random shapes. An
    # error of one unit in d1_fit, which the >>> 8 hides elsewhere, then changes the d1 word, as does
    # a C term whose parts are shifted before they are added. Needs loop_shift 0 and a round of eight.
    def carry_round(self, low_byte):
        assert self.loop_shift == 0 and min(max(self.average, 8), 16) == 8
        profile = [p for p in range(PROFILES - 1) if self.rounds[p] is None][0]
        generator = self.random
        step = 5 if self.sample_rate else 4
        origin = step * (3 - self.adc_delay[profile]) - 1275
        applied = self.valid[profile]
        saved = dict(REACHED)
        pairs = []
        for receiver in range(RECEIVERS):
            old_address = ((self.bank[profile] * PROFILES + profile) * RECEIVERS + receiver) * 4 + 1
            old = signed32(self.table[old_address]) if applied else 0
            while True:
                slope = generator.uniform(-40000, 40000)
                curvature = generator.uniform(-40000, 40000)
                candidate = []
                for segment in range(self.segments):
                    position = (2 * segment - (self.segments - 1)) / (self.segments - 1)
                    phase = slope * position + curvature * (3 * position * position - 1) / 2
                    phase += generator.uniform(-2000, 2000)
                    image = int(max(-40000.0, min(40000.0, phase)) * VALUE_MAX / (1 << 17))
                    candidate.append(((VALUE_MAX, 0), (generator.randint(-64, 64), image)))
                errors = [saturate((estimate(tone, image)[0] * self.trim_gain) >> 8, 20) for tone, image in candidate]
                coefficient_b = sum(w * e for w, e in zip(self.weights.b, errors))
                coefficient_c = sum(w * e for w, e in zip(self.weights.c, errors))
                scaled = coefficient_c * (step * step + 2 * step * origin)
                d1_fit = ((step * coefficient_b) >> 8) + (scaled >> 16)
                dropped = scaled % 65536 if low_byte == 0 else 65535 - scaled % 65536
                if d1_fit % 256 == low_byte and dropped < 8192 and abs(old + (d1_fit >> 8)) < (1 << 31) - 1:
                    break
            pairs.extend(candidate)
        REACHED.clear()
        REACHED.update(saved)
        for _ in range(8):
            self.chirp(profile, pairs)


def build(points, seed, rounds):
    generator = random.Random(seed)
    bench = Bench(points, generator)
    bench.set_counters(1234, 56, 1024)
    for address in (0x100, 0x101, 0x102, 0x103, 0x104, 0x105, 0x106, 0x107, 0x113, 0x118, 0xFFF, 0x12, 0xF3):
        bench.fetch(address)

    # steady loop on two profiles, back-to-back chirps, natural banks
    bench.configure(average=8, loop_shift=0, trim_gain=1146, adc_delay=[100, 0, 4095, 37, 250, 1, 2, 3])
    bench.ramp_state()
    for _ in range(3):
        for profile in (0, 1):
            for _ in range(8):
                bench.chirp(profile, bench.pairs("loopback"))
        bench.ramp_state()
    print(f"steady rounds: {bench.fits} fits")

    # interleaved profiles, gaps, changing lengths and loop gains
    for round_index in range(rounds):
        bench.configure(average=generator.randint(8, 16), loop_shift=generator.randint(0, 3),
                        trim_gain=generator.choice((1146, 65535, 1, generator.randrange(65536))),
                        adc_delay=[generator.choice((0, 4095, generator.randrange(4096))) for _ in range(PROFILES)])
        profiles = generator.sample(range(PROFILES - 1), 2)
        kinds = ("loopback", "random", "saturating", "extreme")
        for _ in range(2 * bench.average):
            profile = generator.choice(profiles)
            bench.chirp(profile, bench.pairs(generator.choice(kinds)), gap=generator.choice((0, 0, 5, 200)))
            if generator.random() < 0.05:
                bench.chirp(profile, bench.pairs("random"), bank=generator.randint(0, 1),
                            applied=generator.randint(0, 1))
        bench.ramp_state()
        bench.fetch(0x103)
        bench.fetch(generator.randrange(0x100))
    print(f"mixed rounds: {bench.fits} fits")

    # resets in the middle of a chirp and of a fit
    bench.configure(average=8)
    bench.ramp_state()
    # A reset must come before the next chirp's pairs are queued, so it stays in the first 5/8 of a chirp.
    pairs = RECEIVERS * bench.segments
    for reset_after in (1, pairs // 4 + 1, pairs * 5 // 8):
        bench.chirp(0, bench.pairs("loopback"), reset_after=reset_after)
        bench.fetch(0x102)
        bench.fetch(0x103)
        for _ in range(9):
            bench.chirp(1, bench.pairs("loopback"))
        bench.ramp_state()
    for reset_after in (1, 6, 15):
        bench.interrupted_round(2, [bench.pairs("loopback") for _ in range(8)], reset_after)
        bench.fetch(0x103)
        bench.ramp_state()
        for _ in range(8):
            bench.chirp(2, bench.pairs("loopback"))
        bench.fetch(0x102)
    print(f"resets: {bench.fits} fits")

    # skip: the ramp already shows the target bank
    profile = 3
    bench.configure(average=8)
    target = 1 - bench.bank[profile]
    valid = list(bench.valid)
    banks = list(bench.bank)
    valid[profile] = 1
    banks[profile] = target
    bench.ramp_state(valid=valid, bank=banks)
    for _ in range(8):
        bench.chirp(profile, bench.pairs("loopback"))
    bench.fetch(0x104)
    bench.ramp_state()

    # saturating sums with extreme old words and the largest delay
    bench.configure(average=16, loop_shift=0, trim_gain=65535, adc_delay=[4095] * PROFILES)
    for address in range(256):
        word = generator.choice((0x7FFFFFFF, 0x80000000, 0x80000001, 0, 0xFFFFFFFF))
        bench.table[address] = word
        bench.commands.append([PRELOAD, address, word])
    for profile in (5, 6):
        for _ in range(16):
            bench.chirp(profile, bench.pairs("saturating"), bank=0, applied=1)
    bench.ramp_state()

    # gain means beyond the 16-bit limit need a round length of 10 or more
    bench.configure(average=10)
    for kind in ("gain high", "gain low"):
        for _ in range(10):
            bench.chirp(4, bench.pairs(kind))
        bench.ramp_state()

    # measure_enable falls: every round under way is abandoned, and a chirp being binned counts in none
    bench.configure(average=8)
    bench.ramp_state()
    for offset in (5, 30, 70, generator.randint(100, FALL_DURING)):
        for index in range(3):
            bench.chirp(0, bench.pairs("loopback"), gap=100 if index == 2 else 0)
        bench.chirp(0, bench.pairs("loopback"), fall=(offset, 20))
        for _ in range(8):
            bench.chirp(0, bench.pairs("loopback"))
        bench.ramp_state()

    # a fall between chirps abandons two rounds, and the next chirp is binned while measure_enable is low
    for _ in range(5):
        bench.chirp(1, bench.pairs("loopback"))
    bench.chirp(2, bench.pairs("loopback"), gap=200, fall=(FALL_AFTER, 400))
    for _ in range(8):
        bench.chirp(1, bench.pairs("loopback"))
        bench.chirp(2, bench.pairs("loopback"))
    bench.ramp_state()

    # a round complete at the fall is fitted, and a round whose last chirp is binned at the fall is not
    for _ in range(7):
        bench.chirp(3, bench.pairs("loopback"))
    bench.chirp(3, bench.pairs("loopback"), gap=200, fall=(FALL_AFTER, 20))
    bench.ramp_state()
    for _ in range(7):
        bench.chirp(3, bench.pairs("loopback"))
    bench.chirp(3, bench.pairs("loopback"), fall=(600, 20))
    for _ in range(8):
        bench.chirp(3, bench.pairs("loopback"))
    bench.ramp_state()
    print(f"falls of measure_enable: {bench.fits} fits")

    # 25 MSPS on profiles with both extreme delays
    bench.configure(average=8, loop_shift=0, trim_gain=1146, adc_delay=[0, 4095, 100, 1, 2047, 3025, 4094, 3],
                    sample_rate=1)
    bench.ramp_state()
    bench.fetch(0x106)
    for _ in range(2):
        for profile in (0, 1, 4):
            for _ in range(8):
                bench.chirp(profile, bench.pairs("loopback"))
        bench.ramp_state()

    # 25 MSPS with mixed traffic, gains and delays
    for round_index in range(rounds // 2):
        bench.configure(average=generator.randint(8, 16), loop_shift=generator.randint(0, 3),
                        trim_gain=generator.choice((1146, 65535, 1, generator.randrange(65536))),
                        adc_delay=[generator.choice((0, 4095, generator.randrange(4096))) for _ in range(PROFILES)])
        profiles = generator.sample(range(PROFILES - 1), 2)
        kinds = ("loopback", "random", "saturating", "extreme")
        for _ in range(2 * bench.average):
            profile = generator.choice(profiles)
            bench.chirp(profile, bench.pairs(generator.choice(kinds)), gap=generator.choice((0, 0, 5, 200)))
        bench.ramp_state()
        bench.fetch(generator.randrange(0x100))
    print(f"25 MSPS rounds: {bench.fits} fits")

    # the largest coefficients at 25 MSPS: saturating sums, extreme old words, both extreme delays
    bench.configure(average=16, loop_shift=0, trim_gain=65535, adc_delay=[4095, 0] * 4)
    for address in range(256):
        word = generator.choice((0x7FFFFFFF, 0x80000000, 0x80000001, 0, 0xFFFFFFFF))
        bench.table[address] = word
        bench.commands.append([PRELOAD, address, word])
    for profile in (5, 6):
        for _ in range(16):
            bench.chirp(profile, bench.pairs("saturating"), applied=1)
    bench.ramp_state()
    bench.configure(average=8, trim_gain=65535)
    for profile in (3, 2):
        for _ in range(8):
            bench.chirp(profile, bench.pairs("extreme"), applied=1)
    bench.ramp_state()

    # the rate and the other job settings change while a fit runs, and the fit keeps those of its round
    bench.configure(average=8, loop_shift=1, trim_gain=1146, adc_delay=[4095, 0, 9, 100, 50, 7, 3000, 5],
                    sample_rate=1)
    bench.ramp_state()
    for sample_rate, delay in ((0, 3), (1, 40), (0, 200)):
        for index in range(8):
            if index == 2:
                bench.configure_after_round(delay, loop_shift=generator.randint(0, 3),
                                            trim_gain=generator.randrange(65536),
                                            adc_delay=[generator.randrange(4096) for _ in range(PROFILES)],
                                            sample_rate=sample_rate)
            bench.chirp(0, bench.pairs("loopback"))
        bench.ramp_state()
        bench.fetch(0x106)
        for _ in range(8):
            bench.chirp(1, bench.pairs("loopback"))
        bench.ramp_state()
    print(f"settings changed during fits: {bench.fits} fits")

    # The scaling of C, C c0 and B at both rates: the largest C and B at the longest delay, full-scale
    # slopes and curvatures at the extreme delays, where d1's scaled C term needs more than 56 bits,
    # with loop_shift 3 so that the d1 word is not clamped, then random amplitudes, gains and shifts.
    for sample_rate in (0, 1):
        bench.configure(average=8, loop_shift=3, trim_gain=65535, adc_delay=[4095] * PROFILES,
                        sample_rate=sample_rate)
        bench.ramp_state()
        for _ in range(8):
            bench.chirp(3, bench.weight_pairs())
        for delay in (4095, 0, generator.randrange(4096)):
            bench.configure(average=8, loop_shift=3, trim_gain=65535, adc_delay=[delay] * PROFILES,
                            sample_rate=sample_rate)
            bench.ramp_state()
            for _ in range(8):
                bench.chirp(0, bench.shaped_pairs(40000, 40000))
        for _ in range(4):
            bench.configure(average=8, loop_shift=generator.randint(0, 3),
                            trim_gain=generator.choice((1146, 65535, generator.randrange(65536))),
                            adc_delay=[generator.choice((0, 4095, generator.randrange(4096))) for _ in range(PROFILES)],
                            sample_rate=sample_rate)
            bench.ramp_state()
            slope = 2 ** generator.uniform(2, 15.3)
            curvature = 2 ** generator.uniform(2, 15.3)
            for _ in range(8):
                bench.chirp(1, bench.shaped_pairs(slope * generator.uniform(0.9, 1.1),
                                                  curvature * generator.uniform(0.9, 1.1)))
        bench.ramp_state()

        # d1 updates at a carry out of the bits that the >>> 8 drops
        for low_byte in (0, 255, 0, 255):
            bench.configure(average=8, loop_shift=0, trim_gain=generator.choice((1146, 65535)),
                            adc_delay=[generator.choice((0, 4095, generator.randrange(4096)))] * PROFILES,
                            sample_rate=sample_rate)
            bench.ramp_state()
            bench.carry_round(low_byte)
        bench.ramp_state()
    print(f"scaling of B and C: {bench.fits} fits")

    # Cut chirps, their codes sent to 512 by a clk_ramp reset, count in no round: not as the first chirp
    # of a profile, not with another bank or applied bit, not as the last chirp of a round, and not
    # between the chirps of two interleaved rounds.
    bench.configure(average=8, loop_shift=0, trim_gain=1146, adc_delay=[100, 0, 4095, 37, 250, 1, 2, 3],
                    sample_rate=0)
    bench.ramp_state()
    bench.chirp(4, bench.pairs("loopback"), cut=True)
    for _ in range(8):
        bench.chirp(4, bench.pairs("loopback"))
    bench.ramp_state()
    for _ in range(3):
        bench.chirp(2, bench.pairs("loopback"))
    bench.chirp(2, bench.pairs("random"), cut=True)
    bench.chirp(2, bench.pairs("random"), bank=1 - bench.bank[2], applied=1 - bench.valid[2], cut=True, gap=200)
    for _ in range(5):
        bench.chirp(2, bench.pairs("loopback"))
    bench.ramp_state()
    for _ in range(7):
        bench.chirp(1, bench.pairs("loopback"))
    bench.chirp(1, bench.pairs("saturating"), cut=True, gap=5)
    bench.chirp(1, bench.pairs("loopback"))
    bench.ramp_state()
    for index in range(16):
        profile = (3, 5)[index % 2]
        bench.chirp(profile, bench.pairs("loopback"))
        if index % 5 == 2:
            bench.chirp(profile, bench.pairs("random"), cut=True)
    bench.ramp_state()
    print(f"cut chirps: {bench.fits} fits, {bench.cuts} chirps cut")

    for address in (0x102, 0x103, 0x104):
        bench.fetch(address)
    bench.idle()
    print(f"all: {bench.chirps} chirps, {bench.fits} fits, {bench.committed} committed, {bench.skipped} skipped")
    return bench


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", type=int, default=16, choices=(16, 32))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=6, help="rounds of mixed traffic")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--fault", choices=sorted(FAULTS), help="expect a wrong scaling of d1 and d2")
    arguments = parser.parse_args()

    global fault
    fault = arguments.fault
    if fault is not None:
        print(f"fault {fault}: {FAULTS[fault]}")
    bench = build(arguments.points, arguments.seed, arguments.rounds)
    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "stimulus.txt", "w") as stimulus:
        for command in bench.commands:
            stimulus.write(" ".join(str(value) for value in command) + "\n")
    with open(arguments.out / "expected.txt", "w") as expected:
        for event in bench.expected:
            fields = event + [0] * (4 - len(event))
            expected.write(" ".join(str(value) for value in fields) + "\n")
    print("reached: " + ", ".join(f"{name} {count}" for name, count in REACHED.items()))
    print(f"wrote {len(bench.commands)} commands and {len(bench.expected)} expected events to {arguments.out}")
    missed = [name for name, count in REACHED.items() if count == 0]
    if missed and fault is None:
        raise SystemExit("not reached: " + ", ".join(missed))


if __name__ == "__main__":
    main()
