# Guapore-QEC reference model

import math
from fractions import Fraction

SAMPLES_PER_CHIRP = 256
RECEIVERS = 4
PROFILES = 8
CHANNELS = 2 * RECEIVERS
NEUTRAL_CODE = 512
FFT_SIZES = (8, 16, 32)
RESET_CONTROL = 0x0001018A
RESET_TRIM_GAIN = 1146
RESET_PROFILE = 0x03200064
RAMP_CLOCK_HZ = 50_000_000
SAMPLE_RATES_HZ = (20_000_000, 25_000_000)

# ID of each release; 1.3 is the first whose STATUS has the configuration bits
RELEASE_IDS = {"1.0": 0x51EC0100, "1.1": 0x51EC0100, "1.2": 0x51EC0100, "1.3": 0x51EC0103}
LATEST_RELEASE = "1.3"
STATUS_PENDING_SHIFT = 16


# Integer arithmetic

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def saturate_symmetric(value, bits):
    limit = (1 << (bits - 1)) - 1
    return min(max(value, -limit), limit)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} does not fit {bits} bits")
    return value


def to_signed(word, bits=32):
    return wrap(word, bits)


def to_unsigned(value, bits=32):
    return value & ((1 << bits) - 1)


def round_half_away(numerator, denominator):
    if denominator < 0:
        numerator = -numerator
        denominator = -denominator
    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    return quotient if numerator >= 0 else -quotient


def round_real_half_away(value):
    quotient = math.floor(abs(value) + 0.5)
    return quotient if value >= 0 else -quotient


def round_half_away_fraction(value):
    return round_half_away(value.numerator, value.denominator)


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def check64(value, name):
    return check_width(value, 64, name)


# Configuration

class Control:
    def __init__(self, word):
        self.word = word
        self.measure_enable = word & 1
        self.gate_enable = (word >> 1) & 1
        self.ramp_enable = (word >> 2) & 1
        self.dc_enable = (word >> 3) & 1
        self.dc_shift = (word >> 4) & 0xF
        self.tone_bin = (word >> 8) & 0x1F
        self.average_chirps = (word >> 13) & 0x1F
        self.loop_shift = (word >> 18) & 0x3
        self.sample_rate = (word >> 20) & 1

    @staticmethod
    def pack(measure_enable=1, gate_enable=1, ramp_enable=0, dc_enable=1, dc_shift=8,
             tone_bin=1, average_chirps=8, loop_shift=0, sample_rate=0):
        return (measure_enable
                | gate_enable << 1
                | ramp_enable << 2
                | dc_enable << 3
                | dc_shift << 4
                | tone_bin << 8
                | average_chirps << 13
                | loop_shift << 18
                | sample_rate << 20)

    def valid(self, points):
        return 1 <= self.tone_bin <= points // 2 - 1 and 8 <= self.average_chirps <= 16


class Profile:
    def __init__(self, word):
        self.word = word
        self.adc_delay = word & 0xFFF
        self.ramp_length = (word >> 16) & 0xFFF

    @staticmethod
    def pack(adc_delay, ramp_length):
        return (ramp_length & 0xFFF) << 16 | (adc_delay & 0xFFF)


def id_value(release=LATEST_RELEASE):
    return RELEASE_IDS[release]


def has_pending_bits(release):
    return tuple(int(part) for part in release.split(".")) >= (1, 3)


# configuration word of each clock domain: clk_dsp, clk_adc, clk_ramp
def domain_words(control_word, trim_gain, profiles):
    control = Control(control_word)
    dsp = (control.measure_enable, control.gate_enable, control.tone_bin, control.average_chirps,
           control.loop_shift, control.sample_rate, trim_gain & 0xFFFF,
           tuple(profile.adc_delay for profile in profiles))
    adc = (control.dc_enable, control.dc_shift)
    ramp = (control.ramp_enable, tuple(profile.ramp_length for profile in profiles))
    return dsp, adc, ramp


# Configuration crossing, clk_ring to one domain, counted in whole handshakes
#
# The source loads the held word and opens a transfer only while no transfer is open. The synchronizers
# are left out: a capture closes the transfer for the next clk_ring edge. After rst_n, and after a
# reset of the domain, the word is sent again until the domain reports a capture since its reset.

class ConfigCrossing:
    def __init__(self, value):
        self.value = value
        self.held = None
        self.open = False
        self.resend = True
        self.ready = False
        self.in_reset = False
        self.copy = None

    def write(self, value):
        self.value = value

    @property
    def dirty(self):
        return self.value != self.held

    # newest value not yet loaded into the held word: STATUS[18:16] from release 1.3
    @property
    def pending(self):
        return self.dirty or self.resend

    @property
    def busy(self):
        return self.open or self.pending

    def ring_edge(self):
        if not self.open and self.pending:
            self.held = self.value
            self.open = True
            self.resend = not self.ready
        elif not self.ready:
            self.resend = True

    # an edge of the domain's clock, gated or not
    def domain_edge(self):
        if self.open and not self.in_reset:
            self.copy = self.held
            self.open = False
            self.ready = True

    def domain_reset(self, active):
        self.in_reset = active
        if active:
            self.ready = False
            self.copy = None


class ConfigCrossings:
    def __init__(self, control=RESET_CONTROL, trim_gain=RESET_TRIM_GAIN, profiles=None):
        self.control = control
        self.trim_gain = trim_gain
        self.profiles = list(profiles) if profiles else [Profile(RESET_PROFILE) for _ in range(PROFILES)]
        self.domains = [ConfigCrossing(word) for word in self.words()]

    def words(self):
        return domain_words(self.control, self.trim_gain, self.profiles)

    def configure(self, control=None, trim_gain=None, profile=None, profile_word=None):
        if control is not None:
            if not Control(control).valid(16):
                return False
            self.control = control & 0x1FFFFF
        if trim_gain is not None:
            self.trim_gain = trim_gain & 0xFFFF
        if profile is not None:
            self.profiles[profile] = Profile(profile_word & 0x0FFF0FFF)
        for crossing, word in zip(self.domains, self.words()):
            crossing.write(word)
        return True

    def ring_edge(self):
        for crossing in self.domains:
            crossing.ring_edge()

    # clocks: the domains whose clock runs in this step
    def domain_edge(self, clocks=(0, 1, 2)):
        for domain in clocks:
            self.domains[domain].domain_edge()

    def status_bits(self, release=LATEST_RELEASE):
        if not has_pending_bits(release):
            return 0
        return sum(int(crossing.pending) << (STATUS_PENDING_SHIFT + domain)
                   for domain, crossing in enumerate(self.domains))


# Sample rate

def adc_rate(sample_rate):
    return SAMPLE_RATES_HZ[sample_rate]


# samples per clk_ramp cycle, 2/5 or 1/2
def samples_per_ramp_cycle(sample_rate):
    return Fraction(adc_rate(sample_rate), RAMP_CLOCK_HZ)


def loopback_tone(tone_bin, points, sample_rate):
    return Fraction(tone_bin * adc_rate(sample_rate), points)


# w = u * K moves by this integer step per trim code
def ramp_step(sample_rate):
    return 4 if sample_rate == 0 else 5


# DC removal, one channel

class DcRemoval:
    ACC_BITS = 20
    FRACTION_BITS = 8
    SAMPLE_BITS = 12

    def __init__(self):
        self.acc = 0

    def estimate(self, shift):
        return self.acc >> self.FRACTION_BITS

    def step(self, sample, enable, shift):
        check_width(sample, self.SAMPLE_BITS, "ADC sample")
        if not enable:
            return sample
        cleaned = saturate(sample - self.estimate(shift), self.SAMPLE_BITS)
        self.acc += ((sample << self.FRACTION_BITS) - self.acc) >> shift
        check_width(self.acc, self.ACC_BITS, "DC accumulator")
        return cleaned


def remove_dc(rows, filters, control):
    cleaned = []
    for row in rows:
        cleaned.append([filters[channel].step(row[channel], control.dc_enable, control.dc_shift)
                        for channel in range(CHANNELS)])
    return cleaned


# Segment FFT

def twiddle_words(m, points):
    angle = 2.0 * math.pi * m / points
    return (round_real_half_away(16384.0 * math.cos(angle)),
            round_real_half_away(16384.0 * math.sin(angle)))


def rotate(value, m, points):
    cos_word, sin_word = twiddle_words(m, points)
    real, imag = value
    return ((real * cos_word + imag * sin_word + 8192) >> 14,
            (imag * cos_word - real * sin_word + 8192) >> 14)


def times_minus_j(value, power):
    real, imag = value
    for _ in range(power % 4):
        real, imag = imag, -real
    return real, imag


def add(a, b):
    return a[0] + b[0], a[1] + b[1]


def subtract(a, b):
    return a[0] - b[0], a[1] - b[1]


def first_stage_pair(x, points):
    half = points // 2
    quarter = points // 4
    columns = [[None] * 4 for _ in range(quarter)]
    for n3 in range(quarter):
        for k1 in (0, 1):
            for k2 in (0, 1):
                kk = k1 + 2 * k2
                total = (0, 0)
                for n2 in (0, 1):
                    inner = (0, 0)
                    for n1 in (0, 1):
                        sample = x[half * n1 + quarter * n2 + n3]
                        inner = subtract(inner, sample) if n1 * k1 else add(inner, sample)
                    total = add(total, times_minus_j(inner, n2 * kk))
                rotated = rotate(total, n3 * kk, points)
                check_width(rotated[0], 17, "twiddle output")
                check_width(rotated[1], 17, "twiddle output")
                columns[n3][kk] = rotated
    return columns


def inner_transform(g, points):
    if points == 2:
        return [add(g[0], g[1]), subtract(g[0], g[1])]
    if points == 4:
        out = []
        for k3 in range(4):
            total = (0, 0)
            for n3 in range(4):
                total = add(total, times_minus_j(g[n3], n3 * k3))
            out.append(total)
        return out
    return transform(g, points)


def transform(x, points):
    quarter = points // 4
    columns = first_stage_pair(x, points)
    bins = [None] * points
    for kk in range(4):
        column = [columns[n][kk] for n in range(quarter)]
        spectrum = inner_transform(column, quarter)
        for k in range(quarter):
            bins[kk + 4 * k] = spectrum[k]
    return bins


def segment_fft(x, points):
    if points not in FFT_SIZES:
        raise ValueError(f"FFT_POINTS {points} not supported")
    if len(x) != points:
        raise ValueError("segment length differs from FFT_POINTS")
    for real, imag in x:
        check_width(real, 12, "FFT input")
        check_width(imag, 12, "FFT input")
    bins = transform(list(x), points)

    # saturate only at 32 points, where the last butterfly can reach 18 bits
    if points == 32:
        bins = [(saturate(real, 17), saturate(imag, 17)) for real, imag in bins]
    for real, imag in bins:
        check_width(real, 17, "FFT output")
        check_width(imag, 17, "FFT output")
    return bins


def tone_and_image(bins, tone_bin):
    points = len(bins)
    return bins[tone_bin], bins[points - tone_bin]


# Estimator

def estimate(tone, image):
    tone_real, tone_imag = tone
    image_real, image_imag = image
    product_real = image_real * tone_real - image_imag * tone_imag
    product_imag = image_real * tone_imag + image_imag * tone_real
    magnitude = tone_real * tone_real + tone_imag * tone_imag
    if magnitude == 0:
        return 0, 0
    phase = saturate_symmetric(divide_toward_zero(product_imag << 17, magnitude), 16)
    gain = saturate_symmetric(divide_toward_zero(-(product_real << 17), magnitude), 16)
    return phase, gain


def chirp_estimates(rows, control, points):
    segments = SAMPLES_PER_CHIRP // points
    phases = []
    gains = []
    for receiver in range(RECEIVERS):
        receiver_phases = []
        receiver_gains = []
        for segment in range(segments):
            x = [(rows[t][2 * receiver], rows[t][2 * receiver + 1])
                 for t in range(segment * points, (segment + 1) * points)]
            tone, image = tone_and_image(segment_fft(x, points), control.tone_bin)
            phase, gain = estimate(tone, image)
            receiver_phases.append(phase)
            receiver_gains.append(gain)
        phases.append(receiver_phases)
        gains.append(receiver_gains)
    return phases, gains


# Rounds and sums

class Round:
    def __init__(self, bank, applied):
        self.bank = bank
        self.applied = applied
        self.count = 0


class Averager:
    def __init__(self, points):
        self.points = points
        self.segments = SAMPLES_PER_CHIRP // points
        self.rounds = [None] * PROFILES
        self.phase_sums = [[[0] * self.segments for _ in range(RECEIVERS)] for _ in range(PROFILES)]
        self.gain_sums = [[[0] * self.segments for _ in range(RECEIVERS)] for _ in range(PROFILES)]

    def add_chirp(self, profile, bank, applied, phases, gains, average_chirps):
        current = self.rounds[profile]
        first = current is None or current.bank != bank or current.applied != applied
        if first:
            current = Round(bank, applied)
            self.rounds[profile] = current
        for receiver in range(RECEIVERS):
            for segment in range(self.segments):
                if first:
                    phase_sum = phases[receiver][segment]
                    gain_sum = gains[receiver][segment]
                else:
                    phase_sum = self.phase_sums[profile][receiver][segment] + phases[receiver][segment]
                    gain_sum = self.gain_sums[profile][receiver][segment] + gains[receiver][segment]
                self.phase_sums[profile][receiver][segment] = check_width(phase_sum, 32, "phase sum")
                self.gain_sums[profile][receiver][segment] = check_width(gain_sum, 32, "gain sum")
        current.count += 1
        if current.count < average_chirps:
            return None

        # close the round, the next chirp starts a new one
        self.rounds[profile] = None
        return current

    # measure_enable fell: the next chirp of every profile starts a new round
    def abandon(self):
        self.rounds = [None] * PROFILES


# Fit

def reciprocal(chirps):
    return round_half_away(65536, chirps)


def fit_weights(points):
    segments = SAMPLES_PER_CHIRP // points
    scale = 5 * points
    positions = [2 * s - (segments - 1) for s in range(segments)]
    sum2 = sum(u * u for u in positions)
    sum4 = sum(u ** 4 for u in positions)
    delta = segments * sum4 - sum2 * sum2
    weight_a = [round_half_away((1 << 24) * (sum4 - sum2 * u * u), delta) for u in positions]
    weight_b = [round_half_away((1 << 32) * u, sum2 * scale) for u in positions]
    weight_c = [round_half_away((1 << 40) * (segments * u * u - sum2), delta * scale * scale)
                for u in positions]
    return weight_a, weight_b, weight_c


def time_origin(adc_delay, sample_rate=0):
    step = ramp_step(sample_rate)
    return check_width(step * (3 - adc_delay) - 1275, 16, "c0")


def fit_receiver(phase_sums, gain_sums, chirps, trim_gain, adc_delay, loop_shift, old_words,
                 points, sequence, sample_rate=0):
    segments = SAMPLES_PER_CHIRP // points
    weight_a, weight_b, weight_c = fit_weights(points)
    recip = reciprocal(chirps)

    # mean phase in trim units
    errors = []
    for s in range(segments):
        mean = check64(phase_sums[s] * recip, "phase mean product") >> 16
        errors.append(saturate_symmetric(check64(mean * trim_gain, "trim product") >> 8, 20))

    # least-squares coefficients
    coef_a = check64(sum(weight_a[s] * errors[s] for s in range(segments)), "A")
    coef_b = check64(sum(weight_b[s] * errors[s] for s in range(segments)), "B")
    coef_c = check64(sum(weight_c[s] * errors[s] for s in range(segments)), "C")

    # move to ramp time
    step = ramp_step(sample_rate)
    c0 = time_origin(adc_delay, sample_rate)
    b_term = check64(coef_b * c0, "B*c0") >> 8
    c_term = check64(check64(coef_c * c0, "C*c0") >> 8, "C*c0 shifted")
    c_term = check64(c_term * c0, "C*c0*c0") >> 8
    v0_fit = check64(coef_a + b_term + c_term, "v0_fit")
    d1_fit = check64((check64(step * coef_b, "k*B") >> 8)
                     + (check64(coef_c * (step * step + 2 * step * c0), "C*(k^2+2k c0)") >> 16), "d1_fit")
    d2_fit = check64(2 * step * step * coef_c, "2k^2 C") >> 16

    # update the words the round ran with
    v0_old, d1_old, d2_old = old_words
    v0_new = saturate_symmetric(v0_old + ((v0_fit >> loop_shift) >> 12), 32)
    d1_new = saturate_symmetric(d1_old + ((d1_fit >> loop_shift) >> 8), 32)
    d2_new = saturate_symmetric(d2_old + (d2_fit >> loop_shift), 32)

    # status word
    gain_total = 0
    for s in range(segments):
        gain_total += check64(gain_sums[s] * recip, "gain mean product") >> 16
    gain_mean = saturate_symmetric(gain_total >> (segments.bit_length() - 1), 16)
    status = (sequence & 0xFF) << 24 | (chirps & 0x1F) << 16 | to_unsigned(gain_mean, 16)

    detail = {"errors": errors, "A": coef_a, "B": coef_b, "C": coef_c, "c0": c0,
              "v0_fit": v0_fit, "d1_fit": d1_fit, "d2_fit": d2_fit, "gain_mean": gain_mean}
    words = [to_unsigned(v0_new), to_unsigned(d1_new), to_unsigned(d2_new), status]
    return words, detail


# Ramp

def ramp_codes(words, ramp_length, cycles):
    v0, d1, d2 = (to_signed(word) for word in words[:3])
    acc0 = v0 << 12
    acc1 = d1 << 8
    codes = []
    for j in range(cycles):
        codes.append(min(max(NEUTRAL_CODE + ((acc0 + (1 << 31)) >> 32), 0), 1023))
        if j < ramp_length:
            acc0, acc1 = acc0 + acc1, acc1 + d2
            check_width(acc0, 48, "acc0")
            check_width(acc1, 48, "acc1")
    return codes


# profile that announced each chirp, one (strobe, profile, chirp_start) per clk_ramp edge
# A strobe on a chirp-start edge announces the next chirp. None is a chirp with no strobe since the
# previous chirp start, which runs neutral.
def chirp_announcements(edges):
    announced = None
    profiles = []
    for strobe, profile, chirp_start in edges:
        if chirp_start:
            profiles.append(announced)
            announced = None
        if strobe:
            announced = profile
    return profiles


# Whole block

class Block:
    def __init__(self, points=16, release=LATEST_RELEASE):
        self.points = points
        self.release = release
        self.id_value = id_value(release)
        self.segments = SAMPLES_PER_CHIRP // points
        self.filters = [DcRemoval() for _ in range(CHANNELS)]
        self.averager = Averager(points)
        self.table = [[[[0] * 4 for _ in range(RECEIVERS)] for _ in range(PROFILES)] for _ in range(2)]
        self.bank = [0] * PROFILES
        self.valid = [0] * PROFILES
        self.fits_committed = 0
        self.fits_skipped = 0
        self.control = Control(RESET_CONTROL)
        self.trim_gain = RESET_TRIM_GAIN
        self.profiles = [Profile(RESET_PROFILE) for _ in range(PROFILES)]

    def configure(self, control=None, trim_gain=None, profile=None, profile_word=None):
        if control is not None:
            candidate = Control(control)
            if not candidate.valid(self.points):
                raise ValueError(f"CONTROL 0x{control:08x} would be refused")
            if self.control.measure_enable and not candidate.measure_enable:
                self.averager.abandon()
            self.control = candidate
        if trim_gain is not None:
            self.trim_gain = trim_gain & 0xFFFF
        if profile is not None:
            self.profiles[profile] = Profile(profile_word)

    # strobe and chirp start, with the commits already taken by the ramp
    def chirp_start(self, profile):
        bank = self.bank[profile]
        applied = int(bool(self.control.ramp_enable and self.valid[profile]))
        return bank, applied

    def chirp_codes(self, profile, applied):
        length = self.profiles[profile].ramp_length
        if not applied:
            return [(NEUTRAL_CODE,) * RECEIVERS] * (length + 1)
        per_receiver = [ramp_codes(self.table[self.bank[profile]][profile][r], length, length + 1)
                        for r in range(RECEIVERS)]
        return list(zip(*per_receiver))

    # taken: measure_enable at the chirp's first sample, the current one unless given
    # binned_at_fall: measure_enable fell while the chirp was binned, so it counts in no round
    def sample_chirp(self, rows, profile, bank, applied, taken=None, binned_at_fall=False):
        cleaned = remove_dc(rows, self.filters, self.control)
        if taken is None:
            taken = self.control.measure_enable
        if not taken or binned_at_fall:
            return None
        phases, gains = chirp_estimates(cleaned, self.control, self.points)
        done = self.averager.add_chirp(profile, bank, applied, phases, gains,
                                       self.control.average_chirps)
        if done is None:
            return None
        return self.fit(profile, done)

    def fit(self, profile, done):
        target = 1 - done.bank
        phase_sums = [list(s) for s in self.averager.phase_sums[profile]]
        gain_sums = [list(s) for s in self.averager.gain_sums[profile]]
        result = {"profile": profile, "bank": target, "chirps": done.count,
                  "phase_sums": phase_sums, "gain_sums": gain_sums, "skipped": False}

        # the ramp could be loading the other bank
        if self.valid[profile] and self.bank[profile] == target:
            self.fits_skipped += 1
            result["skipped"] = True
            return result

        self.fits_committed += 1
        words = []
        details = []
        for receiver in range(RECEIVERS):
            if done.applied:
                old = [to_signed(w) for w in self.table[done.bank][profile][receiver][:3]]
            else:
                old = [0, 0, 0]
            receiver_words, detail = fit_receiver(
                phase_sums[receiver], gain_sums[receiver], done.count, self.trim_gain,
                self.profiles[profile].adc_delay, self.control.loop_shift, old, self.points,
                self.fits_committed, self.control.sample_rate)
            self.table[target][profile][receiver] = receiver_words
            words.append(receiver_words)
            details.append(detail)
        self.bank[profile] = target
        self.valid[profile] = 1
        result["words"] = words
        result["details"] = details
        return result


# code j is in force at sample t = rho * (j + 3 - adc_delay)
def code_in_force(codes, t, adc_delay, sample_rate=0):
    j = round_half_away_fraction(t / samples_per_ramp_cycle(sample_rate) + adc_delay - 3)
    if j < 0:
        return (NEUTRAL_CODE,) * RECEIVERS
    return codes[min(j, len(codes) - 1)]
