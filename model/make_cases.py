#!/usr/bin/env python3
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import order_tracker_model as model  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_SCALE = (1 << 23) - 1


# SPECTRA
def machine_spectrum(rng, shaft, peak, noise, jitter=0):
    """Magnitudes of a rotating machine with its shaft at `shaft` (1/64 bin)."""
    bins = [rng.randrange(noise + 1) for _ in range(model.BINS)]
    harmonic = 1
    while harmonic * shaft // 64 - 1 < model.BINS:
        centre = harmonic * shaft
        amplitude = peak * 2 // (harmonic + 1)
        if jitter:
            amplitude = amplitude * rng.randint(100 - jitter, 100 + jitter) // 100
        for k in range(centre // 64 - 1, centre // 64 + 3):
            weight = 96 - abs(64 * k - centre)
            if weight > 0 and 0 <= k < model.BINS:
                bins[k] = min(0xFFFF, bins[k] + amplitude * weight // 96)
        harmonic += 1
    return bins


def flat_spectrum(rng, shaft, peak, noise):
    """Each harmonic fills its window bins with one high byte, bit 7 set, and
    random low seven bits, so a window's maximum is decided in those bits."""
    bins = [rng.randrange(noise + 1) for _ in range(model.BINS)]
    harmonic = 1
    while harmonic * shaft // 64 - 1 < model.BINS:
        window = model.harmonic_window(harmonic * shaft)
        if window is None:
            break
        amplitude = peak * 2 // (harmonic + 1)
        for k in range(window[0], window[1] + 1):
            bins[k] = (amplitude & ~0xFF) | 0x80 | rng.randrange(128)
        harmonic += 1
    return bins


def frame_beats(bins):
    words = [bins[2 * w] | bins[2 * w + 1] << 16 for w in range(model.WORDS)]
    return [(int(w == model.WORDS - 1), word) for w, word in enumerate(words)]


# CAPTURE
# (order, amplitude as a fraction of full scale, phase in revolutions)
CHANNEL_MIX = [
    [(1, 0.50, 0.00)],
    [(1, 0.30, 0.10), (2, 0.20, 0.40)],
    [(2, 0.25, 0.00), (3, 0.15, 0.70), (0.5, 0.10, 0.20)],
    [(4, 0.20, 0.30), (6, 0.10, 0.60)],
    [(1, 0.05, 0.50)],
    [(8, 0.30, 0.00), (1, 0.10, 0.25)],
    [(1, 0.70, 0.00), (3, 0.28, 0.15)],
    [(1, 1.60, 0.35)],
]
CHANNEL_NOISE = [2000, 5000, 5000, 20000, 200000, 5000, 1000, 3000]


def capture(rng, shaft_of_sample, count):
    """Channels built from orders of the shaft angle. Channel 7 is clipped at
    full scale so that the interpolator overshoots and saturates."""
    samples = []
    angle = 0.0
    for n in range(count):
        row = []
        for mix, noise in zip(CHANNEL_MIX, CHANNEL_NOISE):
            value = sum(a * math.sin(2 * math.pi * (o * angle + p)) for o, a, p in mix)
            value = round(value * FULL_SCALE) + rng.randint(-noise, noise)
            row.append(min(max(value, model.SAMPLE_MIN), model.SAMPLE_MAX))
        samples.append(row)
        angle = (angle + shaft_of_sample(n) / (1 << 17)) % 1.0
    return samples


# CASE ASSEMBLY
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.beats = []
        self.frame_starts = []
        self.writes = []
        self.shafts = []

    def write(self, frame, address, data):
        self.writes.append((frame, address, data))

    def add_frame(self, shaft, beats):
        self.frame_starts.append(len(self.beats))
        self.shafts.append(shaft)
        self.beats += beats

    def add_spectrum(self, shaft, peak=64000, noise=1500, jitter=0):
        bins = machine_spectrum(self.rng, shaft, peak, noise, jitter)
        self.add_frame(shaft, frame_beats(bins))

    def finish(self):
        """Run the model on the frames, then make samples that cover every speed."""
        sample_offset = model.run_detailed(self.beats, self.writes, [[0] * 8] * 3).sample_offset
        speed_count = len(self.frame_starts) - model.TRACEBACK_FRAMES
        sample_count = sample_offset + speed_count * model.BLOCK_SAMPLES + 2

        def shaft_of_sample(n):
            frame = max(0, n - sample_offset) // model.BLOCK_SAMPLES
            return self.shafts[min(frame, len(self.shafts) - 1)]

        self.samples = capture(self.rng, shaft_of_sample, sample_count)
        self.detail = model.run_detailed(self.beats, self.writes, self.samples)
        assert len(self.detail.frames) == len(self.frame_starts)
        assert [f.first_beat for f in self.detail.frames] == self.frame_starts
        return self.detail

    def save(self):
        folder = CASES_DIR / self.name
        folder.mkdir(parents=True, exist_ok=True)
        detail = self.detail
        meta = [len(self.writes), len(self.beats), len(self.frame_starts), len(self.samples),
                len(detail.speeds), len(detail.results), detail.sample_offset, 0]
        save_hex(folder / "meta.hex", ["%08X" % v for v in meta])
        save_hex(folder / "config.hex",
                 ["%04X%02X%08X" % (f, a, d & 0xFFFFFFFF) for f, a, d in self.writes])
        save_hex(folder / "beats.hex", ["%01X%08X" % (last, data) for last, data in self.beats])
        save_hex(folder / "frame_beat.hex", ["%08X" % i for i in self.frame_starts])
        save_hex(folder / "samples.hex",
                 ["%06X" % (v & 0xFFFFFF) for row in self.samples for v in row])
        save_hex(folder / "speeds.hex", ["%08X" % s for s in detail.speeds])
        save_hex(folder / "results.hex",
                 ["%01X%06X" % (ch, v & 0xFFFFFF) for ch, v in detail.results])


def save_hex(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def saturated_results(detail, samples):
    count = 0
    for n, mu in detail.instants:
        for channel in range(model.CHANNELS):
            y = model.farrow_unsaturated(model.sample_taps(samples, n, channel), mu)
            count += not model.SAMPLE_MIN <= y <= model.SAMPLE_MAX
    return count


# CASES
def ramp():
    case = Case("ramp", 101)
    for t in range(14):
        shaft = 1100 + 3 * t
        case.add_spectrum(shaft, noise=4000, jitter=15)
    detail = case.finish()
    assert saturated_results(detail, case.samples) > 0
    return case


def base_change():
    case = Case("base_change", 202)
    case.write(0, model.REG_F0_BASE, 1000)
    case.write(6, model.REG_F0_BASE, 0x000204B0)  # bit 17 lies above the field, so 1,200
    for t in range(16):
        case.add_spectrum(1450)
    detail = case.finish()
    assert [c.f0_base for c in detail.configs] == [1000] * 6 + [1200] * 10
    assert len(set(detail.speeds)) == 1
    return case


def malformed():
    case = Case("malformed", 303)
    case.write(0, model.REG_F0_BASE, 5000)
    case.write(0, model.REG_SAMPLE_OFFSET, 100)
    for t in range(12):
        shaft = 5200 + 2 * t
        beats = frame_beats(machine_spectrum(case.rng, shaft, 64000, 1500))

        # Frame 3 stops after beat 299, so bins 600 up (harmonic 8) are lost
        if t == 3:
            beats = beats[:300]
            beats[-1] = (1, beats[-1][1])

        # Frame 5 misses its last flag, then 40 loud beats follow that must be dropped
        if t == 5:
            beats[-1] = (0, beats[-1][1])
            beats += [(int(i == 39), 0xFFFFFFFF) for i in range(40)]
        case.add_frame(shaft, beats)
    detail = case.finish()
    assert [f.error for f in detail.frames] == [t in (3, 5) for t in range(12)]
    return case


def band_edges():
    case = Case("band_edges", 404)
    case.write(0, model.REG_F0_BASE, 192)
    case.write(0, model.REG_PENALTY, 0)
    case.write(0, model.REG_ANGLE_STEP, 0x30000000)
    case.write(0, model.REG_SAMPLE_OFFSET, 0)
    case.write(3, model.REG_PENALTY, 256)
    case.write(9, model.REG_F0_BASE, 64961)
    case.write(9, model.REG_F0_BASE, 64962)  # refused, out of range
    case.write(10, model.REG_PENALTY, 0)
    case.write(10, model.REG_HARMONICS, 0x10)  # refused, the field reads 0
    case.write(13, model.REG_PENALTY, 256)
    for t in range(16):
        shaft = 200 + 2 * t if t < 9 else 65440 + 3 * (t - 9)
        case.add_spectrum(shaft)
    detail = case.finish()
    assert [c.f0_base for c in detail.configs] == [192] * 9 + [64961] * 7
    assert all(c.harmonics == 8 for c in detail.configs)
    assert [c.penalty for c in detail.configs] == [0] * 3 + [256] * 7 + [0] * 3 + [256] * 3
    return case


def top_candidates():
    case = Case("top_candidates", 505)
    case.write(0, model.REG_HARMONICS, 3)
    case.write(0, model.REG_PENALTY, 1000)
    case.write(0, model.REG_ANGLE_STEP, 0x01000000)
    case.write(0, model.REG_SAMPLE_OFFSET, 300)
    for t in range(12):
        case.add_spectrum(1024 + 500 + t)
    detail = case.finish()
    assert all(r.best >= 480 for r in detail.ridges)
    return case


def traced_shifts(detail):
    """Every shift d on the traceback paths of the case."""
    shifts = []
    ridges = detail.ridges
    for t in range(model.TRACEBACK_FRAMES, len(ridges)):
        f = ridges[t].base + ridges[t].best
        for k in range(t, t - model.TRACEBACK_FRAMES, -1):
            c = f - ridges[k].base
            if 0 <= c < model.CANDIDATES:
                shifts.append(ridges[k].backpointers[c] - model.MAX_SHIFT)
                f += shifts[-1]
    return shifts


def descent():
    case = Case("descent", 606)
    case.write(0, model.REG_F0_BASE, 1022)
    for t in range(4):
        case.add_frame(1425, frame_beats(flat_spectrum(case.rng, 1425, 40000, 400)))
    shaft = 1430
    for t in range(4, 13):
        case.add_spectrum(shaft, noise=127)
        shaft -= 2 if t % 2 == 0 else 3
    detail = case.finish()
    assert len(detail.speeds) == 6
    assert detail.speeds[0] == model.speed_of(1022 + 402)
    assert {2, 3} <= set(traced_shifts(detail))
    return case


def traceback_low_bits(ridges, t):
    """The traceback of frame t with each backpointer read as its low three
    bits alone, so that a backpointer of 8 (d = +4) is taken as 0 (d = -4)."""
    f = ridges[t].base + ridges[t].best
    for k in range(t, t - model.TRACEBACK_FRAMES, -1):
        c = f - ridges[k].base
        if 0 <= c < model.CANDIDATES:
            f += (ridges[k].backpointers[c] & 0x7) - model.MAX_SHIFT
    return f


def steep_descent():
    case = Case("steep_descent", 808)
    for t in range(8):
        case.add_spectrum(1500 - 4 * t, noise=127)
    detail = case.finish()
    assert len(detail.speeds) == 1
    assert 4 in traced_shifts(detail)
    assert model.speed_of(traceback_low_bits(detail.ridges, model.TRACEBACK_FRAMES)) != detail.speeds[0]
    return case


CASES = [ramp, base_change, malformed, band_edges, top_candidates, descent, steep_descent]


# HARMONIC ENGINE CASE
# Frames for the unit bench of the engine, built at lane counts that do not
# divide 512. The sums do not depend on the lane count, the passes do.
ENGINE_LANES = (20, 48)


def engine_case():
    rng = random.Random(707)
    frames = [
        (64961, 8, 256, machine_spectrum(rng, 65300, 60000, 3000)),
        (192, 1, 0, [rng.randrange(0x10000) for _ in range(model.BINS)]),
        (1000, 3, 1000, machine_spectrum(rng, 1505, 64000, 1500)),
        (30000, 5, 77, machine_spectrum(rng, 30700, 50000, 5000)),
    ]
    sums = [model.harmonic_sums(bins, f0_base, harmonics) for f0_base, harmonics, _, bins in frames]

    # An idle lane that unloaded would write a candidate above 511 over a low
    # word, so every frame must give those candidates other sums.
    for lanes in ENGINE_LANES:
        passes = model.harmonic_passes(lanes)
        assert len(passes[-1]) < lanes
        for (f0_base, harmonics, _, bins), frame_sums in zip(frames, sums):
            idle = range(model.CANDIDATES, len(passes) * lanes)
            assert any(model.harmonic_sum(bins, f0_base + c, harmonics) != frame_sums[c - model.CANDIDATES]
                       for c in idle)

    folder = CASES_DIR / "engine"
    folder.mkdir(parents=True, exist_ok=True)
    save_hex(folder / "meta.hex", ["%08X" % len(frames)])
    save_hex(folder / "frames.hex", ["%04X%01X%05X" % (penalty, harmonics, f0_base)
                                     for f0_base, harmonics, penalty, _ in frames])
    save_hex(folder / "words.hex", ["%08X" % word for *_, bins in frames
                                    for _, word in frame_beats(bins)])
    save_hex(folder / "sums.hex", ["%06X" % value for frame_sums in sums for value in frame_sums])
    for lanes in ENGINE_LANES:
        save_hex(folder / ("passes_%d.hex" % lanes), ["%04X" % len(p) for p in model.harmonic_passes(lanes)])
    return len(frames)


# README
README_HEAD = """\
Test cases
==========

Each folder listed under Cases below holds one bit-exact case for the
``order_tracker`` testbench. The files are generated by
``model/make_cases.py`` from the reference model in
``model/order_tracker_model.py`` and must not be edited by hand. We
regenerate them from the repository root with::

    python3 model/make_cases.py

The generator uses fixed seeds, so a second run gives byte-identical files.
It also checks that each case shows what it was made for and stops with an
error if not. The ``steep_descent`` case must give another speed when the
traceback reads only the low three bits of each backpointer.

Files
-----

Every file holds one hex number a line for ``$readmemh``.

==================  ==============  ==============================================================
file                lines           contents
==================  ==============  ==============================================================
``meta.hex``        8               W, B, F, S, speed count, result count, ``SAMPLE_OFFSET``, 0
``config.hex``      W               {frame[15:0], addr[7:0], data[31:0]}, a write that must complete before the first beat of that frame
``beats.hex``       B               {3'b000, last, data[31:0]}, spectrum beats in send order, malformed frames included
``frame_beat.hex``  F               index in ``beats.hex`` of the first beat of each frame
``samples.hex``     8 x S           sample n, channel ch (24-bit two's complement) on line 8n + ch
``speeds.hex``      speed count     expected ``speed_data`` in order
``results.hex``     result count    expected res beats {1'b0, channel[2:0], data[23:0]} in order
==================  ==============  ==============================================================

The expected outputs depend on the data alone, provided that the testbench
never lets the sample ring overflow or the speed queue drop a speed that a
checked block needs, and completes each write before the first beat of its
frame. A run of F frames gives F - 7 speeds (frames 0 to F - 8). The
capture holds S = ``SAMPLE_OFFSET`` + 64 x (F - 7) + 2 samples, so that the
last speed block is interpolated in full. ``ANGLE_STEP`` and
``SAMPLE_OFFSET`` are only written before frame 0. A case without writes
has an empty ``config.hex``.

The patches in ``bench_faults`` are written by hand. Each plants a bug in
a copy of the RTL that one bench run must reject (``tb/README.rst``, Bad
designs).

The folders ``floorplan``, ``clock_gating``, ``scan``, ``four_state``,
``interface_timing``, ``views``, ``eco_slew``, ``eco_route`` and
``data_slew`` are written by hand too. They hold the bad inputs that the layout checks, the
gate-level simulations, the interface timing script, the view checks, the
ECO's readers of OpenSTA's slew reports and the wire comparison must reject
(the ``*-rejects`` targets of the Makefile); ``eco_slew/good.rpt`` and
``eco_slew/net_good.rpt`` are the reports that the readers must read. In
``eco_slew/net_unparsed.rpt`` the row of ``u_regs/_567_/Y`` has lost its
limit. In ``eco_route``, net ``b`` of
``moved.def`` lies 0.42 um lower than in ``start.def`` and net ``a`` 2.52 um
higher, and net ``a`` of ``open.def`` has lost its via onto ``u_b/A``.
In ``arrivals_moved.txt`` the clock of ``u_b`` arrives 22 ps later than in
``arrivals_start.txt`` and ``u_c`` is missing.
``data_slew/good.rpt`` holds the first eight rows of OpenSTA's slew
listing of the release 1.3 base at the slow corner, which the listing's
reader must read. In ``data_slew/unparsed.rpt`` the row of
``u_cost0/u_macro/A_MEN`` has lost its slack, and ``data_slew/split.rpt``
has a pin name on a line of its own, as the listing gives it without
``-no_line_splits``. ``data_slew/weak_driver.tcl`` takes the data pins
worst first against their slew aim and makes the driver of each the
weakest cell of its family. The first driver that takes its pin over the
aim is kept and the others are put back. The case prints that pin, and
``make data-slew-rejects`` requires the check to fail on it. When no pin
goes over, the case stops with an error.
``eco1/gates_bad.tcl`` is a gate list of ECO 1 whose upper address decode
is an ``o21ai`` that reads its inputs the wrong way round.
``fanout_tree/faults.tcl`` makes a copy of a finished database in which the
first ``scan_en`` leaf buffer is ``sg13g2_buf_2`` and three loads of a core
reset leaf sit behind a new buffer, and in ``fanout_tree/unparsed_record.txt``
the third line has lost its driver and loads.
``eco1/frozen_via4.toml`` lists Via4 and Metal5 among the frozen layers,
against ``eco1/held_top.txt``, a declaration of held masks that holds Via3
and the four top masks only.
``cell_classes/classes.tcl``, written by hand as well, gives the cell
classing of ``make cell-counts`` and ``make hold-classes`` a few named cells
with their expected classes, among them two clock delay cells and two
buffers of the planned fanout trees, and five buffer names that no rule
takes and that must stop the count
(``make cell-classes-rejects``). ``clock/root_swap.tcl`` and
``clock/least_power_swap.tcl``, written by hand, give the clock ECO's rule
for the root delay and its choice of the least-power swap cases with their
expected outcomes (``make root-swap-rule``, ``make least-power-swap``).
``clock/clock_targets.tcl``, written by hand, gives the clock targets'
misses and the rule for keeping a swap measures with their expected
outcomes, and a measure without its port figures that must stop
(``make clock-targets-rule``).

Cases
-----

"""

CASE_NOTES = {
    "ramp": "reset configuration, shaft ramping from 1,100 by 3 a frame, channel 7 clipped so that results saturate",
    "base_change": "steady shaft at 1,450, ``F0_BASE`` 1,000 and then 1,200 from frame 6 (written with bit 17 set)",
    "malformed": "frame 3 ends at beat 299, frame 5 runs on for 40 discarded beats, ``F0_BASE`` 5,000",
    "band_edges": "``F0_BASE`` 192 and then 64,961 from frame 9, ``PENALTY`` 0 in frames 0-2 and 10-12, two refused writes",
    "top_candidates": "``HARMONICS`` 3, ``PENALTY`` 1,000, ``ANGLE_STEP`` 0x01000000, best candidate 480 or above",
    "descent": "``F0_BASE`` 1,022, shaft at 1,425 with flat-topped harmonics for four frames, then 1,430 falling by 2 and 3 in turn",
    "steep_descent": "reset configuration, shaft falling from 1,500 by 4 a frame, so that the path takes backpointers of 8 (d = +4)",
}


ENGINE_README = """
Harmonic engine case
--------------------

``engine`` feeds the unit bench of ``harmonic_engine`` (``tb/README.rst``,
Harmonic engine bench). It holds four frames, each with its own
``F0_BASE``, ``HARMONICS`` and ``PENALTY``: 64,961, 8 and 256 at the top of
the band, 192, 1 and 0 over random bins, 1,000, 3 and 1,000 with the shaft
at candidate 505, and 30,000, 5 and 77.

=================  ==========  ==============================================================
file               lines       contents
=================  ==========  ==============================================================
``meta.hex``       1           frame count F
``frames.hex``     F           {penalty[15:0], harmonics[3:0], f0_base[19:0]}
``words.hex``      512 x F     frame words as the writer stores them, word w of frame t on line 512t + w
``sums.hex``       512 x F     24-bit harmonic sum of candidate c of frame t on line 512t + c
``passes_L.hex``   passes      number of sums each pass unloads with ``LANES`` = L (20 and 48)
=================  ==========  ==============================================================

The generator checks that, at both lane counts, every frame gives the
candidates past 511 other sums than the words they would overwrite.
"""


def write_readme(cases):
    rows = [("case", "frames", "speeds", "results", "content")]
    for case in cases:
        detail = case.detail
        rows.append(("``%s``" % case.name, str(len(detail.frames)), str(len(detail.speeds)),
                     str(len(detail.results)), CASE_NOTES[case.name]))
    widths = [max(len(row[i]) for row in rows) for i in range(5)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    (CASES_DIR / "README.rst").write_text(README_HEAD + "\n".join(lines) + "\n" + ENGINE_README)


def main():
    cases = []
    for make in CASES:
        case = make()
        case.save()
        cases.append(case)
        detail = case.detail
        print("%-15s frames %2d  speeds %2d  results %6d  first speeds %s" % (
            case.name, len(detail.frames), len(detail.speeds), len(detail.results),
            " ".join("%08X" % s for s in detail.speeds[:4])))
    print("engine          frames %2d  passes %s" % (
        engine_case(), " ".join("%d at %d lanes" % (len(model.harmonic_passes(lanes)), lanes)
                                for lanes in ENGINE_LANES)))
    write_readme(cases)


if __name__ == "__main__":
    main()
