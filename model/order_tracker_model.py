from collections import namedtuple

# SIZES AND FORMATS
CANDIDATES = 512
BINS = 1024
WORDS = 512
CHANNELS = 8
BLOCK_SAMPLES = 64
TRACEBACK_FRAMES = 7
SUM_MAX = (1 << 24) - 1
COST_MIN = -(1 << 31)
COST_MAX = (1 << 31) - 1
PHASE_MODULUS = 1 << 40
SAMPLE_MIN = -(1 << 23)
SAMPLE_MAX = (1 << 23) - 1
MAX_SHIFT = 4

# REGISTER MAP
REG_F0_BASE = 0x04
REG_HARMONICS = 0x08
REG_PENALTY = 0x0C
REG_ANGLE_STEP = 0x10
REG_SAMPLE_OFFSET = 0x14

F0_BASE_MIN = 192
F0_BASE_MAX = 64961

Frame = namedtuple("Frame", "first_beat words error")
FrameConfig = namedtuple("FrameConfig", "f0_base harmonics penalty")
Ridge = namedtuple("Ridge", "costs backpointers maximum best base")
Detail = namedtuple("Detail", "frames configs ridges speeds angle_step sample_offset instants results")


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check_width(value, bits, name):
    if not fits_signed(value, bits):
        raise AssertionError("%s = %d does not fit %d bits" % (name, value, bits))


# REGISTERS
class Registers:
    def __init__(self):
        self.f0_base = 1024
        self.harmonics = 8
        self.penalty = 256
        self.angle_step = 0x04000000
        self.sample_offset = 640
        self.refused = 0

    def write(self, address, data):
        """Apply one write and return False when the register refuses it."""
        data &= 0xFFFFFFFF
        if address == REG_F0_BASE:
            value = data & 0x1FFFF
            accepted = F0_BASE_MIN <= value <= F0_BASE_MAX
            if accepted:
                self.f0_base = value
        elif address == REG_HARMONICS:
            value = data & 0xF
            accepted = 1 <= value <= 8
            if accepted:
                self.harmonics = value
        elif address == REG_PENALTY:
            self.penalty = data & 0xFFFF
            accepted = True
        elif address == REG_ANGLE_STEP:
            accepted = data != 0
            if accepted:
                self.angle_step = data
        elif address == REG_SAMPLE_OFFSET:
            self.sample_offset = data & 0x3FFF
            accepted = True
        else:
            accepted = True
        if not accepted:
            self.refused += 1
        return accepted

    def frame_config(self):
        return FrameConfig(self.f0_base, self.harmonics, self.penalty)


# FRAMES
def split_frames(beats):
    """Cut (last, data) beats into frames of 512 words as the writer stores them."""
    frames = []
    words = None
    first_beat = 0
    word = 0
    discarding = False
    for index, (last, data) in enumerate(beats):
        if discarding:
            discarding = not last
            continue
        if word == 0:
            words = [0] * WORDS
            first_beat = index
        words[word] = data & 0xFFFFFFFF
        if last:
            frames.append(Frame(first_beat, words, word != WORDS - 1))
            word = 0
        elif word == WORDS - 1:
            frames.append(Frame(first_beat, words, True))
            word = 0
            discarding = True
        else:
            word += 1
    if word != 0:
        raise ValueError("beats end inside a frame")
    return frames


def frame_bins(words):
    bins = []
    for data in words:
        bins.append(data & 0xFFFF)
        bins.append(data >> 16)
    return bins


# HARMONIC SUM
def harmonic_window(target):
    """Bins of one harmonic window for a target in 1/64 bin, or None above the band."""
    first = -(-target // 64) - 1
    if first > BINS - 1:
        return None
    return first, min(target // 64 + 1, BINS - 1)


def harmonic_sum(bins, f0, harmonics):
    total = 0
    for harmonic in range(1, harmonics + 1):
        window = harmonic_window(harmonic * f0)
        if window is None:
            break
        first, last = window
        total = min(total + max(bins[first:last + 1]), SUM_MAX)
    return total


def harmonic_sums(bins, f0_base, harmonics):
    return [harmonic_sum(bins, f0_base + c, harmonics) for c in range(CANDIDATES)]


def harmonic_passes(lanes):
    """Candidates that each pass unloads with the given lane count. On the last
    pass the lanes past candidate 511 are idle and are left out."""
    passes = -(-CANDIDATES // lanes)
    return [list(range(p * lanes, min((p + 1) * lanes, CANDIDATES))) for p in range(passes)]


# RIDGE
SHIFT_ORDER = [0]
for magnitude in range(1, MAX_SHIFT + 1):
    SHIFT_ORDER += [-magnitude, magnitude]


def ridge_step(sums, penalty, base, previous):
    """One frame of the cost recursion. previous is the Ridge of frame t-1 or None."""
    if previous is None:
        previous_costs = [0] * CANDIDATES
        previous_maximum = 0
        previous_base = base
    else:
        previous_costs = previous.costs
        previous_maximum = previous.maximum
        previous_base = previous.base

    base_shift = base - previous_base
    costs = []
    backpointers = []
    for c in range(CANDIDATES):
        best_term = None
        best_shift = 0
        for shift in SHIFT_ORDER:
            source = c + shift + base_shift
            if not 0 <= source < CANDIDATES:
                continue
            term = previous_costs[source] - previous_maximum - abs(shift) * penalty
            if best_term is None or term > best_term:
                best_term = term
                best_shift = shift
        if best_term is None:
            best_term = -previous_maximum
        exact = sums[c] + best_term
        check_width(exact, 34, "cost before clamp")
        costs.append(min(COST_MAX, max(COST_MIN, exact)))
        backpointers.append(best_shift + MAX_SHIFT)

    maximum = max(costs)
    return Ridge(costs, backpointers, maximum, costs.index(maximum), base)


# TRACEBACK
def traceback(ridges, t):
    """Fundamental of frame t-7 on the path that ends at the best candidate of frame t."""
    f = ridges[t].base + ridges[t].best
    for k in range(t, t - TRACEBACK_FRAMES, -1):
        c = f - ridges[k].base
        if 0 <= c < CANDIDATES:
            f += ridges[k].backpointers[c] - MAX_SHIFT
    return f


def speed_of(f):
    return f << 15


# ANGLE INTEGRATOR
def integrator_instants(speeds, angle_step, sample_offset, sample_count):
    """(sample, mu) of every instant that the samples and speeds allow."""
    instants = []
    phase = 0
    target = 0
    for block, speed in enumerate(speeds):
        start = sample_offset + block * BLOCK_SAMPLES
        for n in range(start, start + BLOCK_SAMPLES):
            if n + 2 > sample_count - 1:
                return instants
            while True:
                distance = (target - phase) % PHASE_MODULUS
                if distance >= speed:
                    break
                instants.append((n, (distance << 16) // speed))
                target = (target + angle_step) % PHASE_MODULUS
            phase = (phase + speed) % PHASE_MODULUS
    return instants


# FARROW INTERPOLATOR
def farrow_unsaturated(taps, mu):
    """Catmull-Rom value between taps[1] and taps[2] before the final saturation."""
    previous, x0, x1, x2 = taps
    c3 = -previous + 3 * x0 - 3 * x1 + x2
    c2 = 2 * previous - 5 * x0 + 4 * x1 - x2
    c1 = x1 - previous
    c0 = 2 * x0
    check_width(c3, 27, "C3")
    check_width(c2, 28, "C2")

    a2 = (c2 << 8) + ((c3 * mu) >> 8)
    check_width(a2, 37, "a2")
    a1 = (c1 << 8) + ((a2 * mu) >> 16)
    check_width(a1, 38, "a1")
    a0 = (c0 << 8) + ((a1 * mu) >> 16)
    check_width(a0, 39, "a0")
    return (a0 + (1 << 8)) >> 9


def farrow(taps, mu):
    return min(max(farrow_unsaturated(taps, mu), SAMPLE_MIN), SAMPLE_MAX)


def sample_taps(samples, n, channel):
    taps = []
    for m in range(n - 1, n + 3):
        taps.append(samples[m][channel] if m >= 0 else 0)
    return taps


def interpolate(samples, instants):
    results = []
    for n, mu in instants:
        for channel in range(CHANNELS):
            results.append((channel, farrow(sample_taps(samples, n, channel), mu)))
    return results


# TOP
def run_detailed(beats, writes, samples):
    """Whole tracker. beats are (last, data), writes are (frame, address, data)
    applied before that frame's first beat, samples are eight channels each."""
    frames = split_frames(beats)
    writes = list(writes)
    if any(a[0] > b[0] for a, b in zip(writes, writes[1:])):
        raise ValueError("config writes are not in frame order")
    if any(w[0] >= len(frames) for w in writes):
        raise ValueError("config write for a frame that never starts")

    # The integrator's registers are modelled up to frame 7 only. A later write
    # may land before or after the first speed block, which only timing decides.
    registers = Registers()
    configs = []
    ridges = []
    speeds = []
    pending = 0
    for t, frame in enumerate(frames):
        while pending < len(writes) and writes[pending][0] == t:
            _, address, data = writes[pending]
            if address in (REG_ANGLE_STEP, REG_SAMPLE_OFFSET) and t > TRACEBACK_FRAMES:
                raise ValueError("write to 0x%02X before frame %d depends on timing" % (address, t))
            registers.write(address, data)
            pending += 1
        config = registers.frame_config()
        configs.append(config)

        sums = harmonic_sums(frame_bins(frame.words), config.f0_base, config.harmonics)
        ridges.append(ridge_step(sums, config.penalty, config.f0_base, ridges[-1] if ridges else None))
        if t >= TRACEBACK_FRAMES:
            speeds.append(speed_of(traceback(ridges, t)))

    instants = integrator_instants(speeds, registers.angle_step, registers.sample_offset, len(samples))
    results = interpolate(samples, instants)
    return Detail(frames, configs, ridges, speeds, registers.angle_step,
                  registers.sample_offset, instants, results)


def run(beats, writes, samples):
    detail = run_detailed(beats, writes, samples)
    return detail.speeds, detail.results
