import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import order_tracker_model as model  # noqa: E402


def numbered_bins():
    return [1000 + k for k in range(model.BINS)]


def ridge_with(backpointers, base, best=0):
    pointers = [4] * model.CANDIDATES
    for c, pointer in backpointers.items():
        pointers[c] = pointer
    return model.Ridge([0] * model.CANDIDATES, pointers, 0, best, base)


# HARMONIC SUM
class HarmonicSumTest(unittest.TestCase):
    def test_window_example(self):
        # f0 = 1,056 is 16.5 bins, so bins 16 and 17, then 32 to 34 (T = 2,112)
        bins = [0] * model.BINS
        bins[15], bins[16], bins[17], bins[18] = 900, 40, 70, 900
        bins[31], bins[32], bins[33], bins[34], bins[35] = 900, 5, 300, 200, 900
        self.assertEqual(model.harmonic_window(1056), (16, 17))
        self.assertEqual(model.harmonic_window(2112), (32, 34))
        self.assertEqual(model.harmonic_sum(bins, 1056, 2), 70 + 300)
        self.assertEqual(model.harmonic_sums(bins, 1056, 2)[0], 370)

    def test_top_of_band(self):
        bins = numbered_bins()
        self.assertEqual(model.harmonic_window(65472), (1022, 1023))
        self.assertIsNone(model.harmonic_window(2 * 64961))
        self.assertEqual(model.harmonic_sum(bins, 65472, 8), bins[1023])

    def test_passes(self):
        self.assertEqual([len(p) for p in model.harmonic_passes(16)], [16] * 32)
        self.assertEqual([len(p) for p in model.harmonic_passes(20)], [20] * 25 + [12])
        self.assertEqual([len(p) for p in model.harmonic_passes(48)], [48] * 10 + [32])
        self.assertEqual(model.harmonic_passes(48)[-1][-1], model.CANDIDATES - 1)

    def test_sum_saturates(self):
        bins = [0xFFFF] * model.BINS
        self.assertEqual(model.harmonic_sum(bins, 192, 8), 8 * 0xFFFF)
        self.assertLess(8 * 0xFFFF, model.SUM_MAX)


# RIDGE
class RidgeTest(unittest.TestCase):
    def test_first_frame(self):
        sums = [c % 7 for c in range(model.CANDIDATES)]
        ridge = model.ridge_step(sums, 256, 1024, None)
        self.assertEqual(ridge.costs, sums)
        self.assertEqual(set(ridge.backpointers), {4})
        self.assertEqual((ridge.maximum, ridge.best), (6, 6))

    def test_tie_goes_to_minus(self):
        costs = [-1000] * model.CANDIDATES
        costs[9] = costs[11] = 0
        previous = model.Ridge(costs, None, 0, 9, 1024)
        sums = [500] * model.CANDIDATES
        ridge = model.ridge_step(sums, 10, 1024, previous)
        self.assertEqual((ridge.costs[10], ridge.backpointers[10]), (490, 3))
        self.assertEqual((ridge.costs[9], ridge.backpointers[9]), (500, 4))
        self.assertEqual((ridge.costs[13], ridge.backpointers[13]), (480, 2))
        self.assertEqual(ridge.best, 9)

        ridge = model.ridge_step(sums, 0, 1024, previous)
        self.assertEqual((ridge.costs[10], ridge.backpointers[10]), (500, 3))

    def test_base_change_and_missing_predecessor(self):
        # F0_BASE 1,000 then 1,200, so c' = c + d + 200
        costs = [10 - c % 5 for c in range(model.CANDIDATES)]
        previous = model.Ridge(costs, None, 10, 0, 1000)
        ridge = model.ridge_step([0] * model.CANDIDATES, 0, 1200, previous)
        self.assertEqual((ridge.costs[0], ridge.backpointers[0]), (0, 4))
        self.assertEqual((ridge.costs[1], ridge.backpointers[1]), (0, 3))
        self.assertEqual((ridge.costs[3], ridge.backpointers[3]), (0, 6))
        self.assertEqual((ridge.costs[311], ridge.backpointers[311]), (0, 3))
        self.assertEqual((ridge.costs[312], ridge.backpointers[312]), (0, 2))
        self.assertEqual((ridge.costs[316], ridge.backpointers[316]), (-10, 4))

    def test_missing_predecessor_costs_minus_maximum(self):
        previous = model.Ridge([7000] * model.CANDIDATES, None, 7000, 0, 192)
        ridge = model.ridge_step([100] * model.CANDIDATES, 256, 64961, previous)
        self.assertEqual(set(ridge.costs), {100 - 7000})
        self.assertEqual(set(ridge.backpointers), {4})

    def test_lower_clamp(self):
        costs = [model.COST_MIN] * model.CANDIDATES
        costs[0] = 5000
        previous = model.Ridge(costs, None, 5000, 0, 1024)
        ridge = model.ridge_step([0] * model.CANDIDATES, 0, 1024, previous)
        self.assertEqual(ridge.costs[100], model.COST_MIN)
        self.assertEqual((ridge.costs[3], ridge.backpointers[3]), (0, 1))


# TRACEBACK
class TracebackTest(unittest.TestCase):
    def test_across_base_change(self):
        # f: 1,450 -> 1,451 -> 1,450 -> 1,450 -> 1,448 | base 1,000 -> 1,448 -> 1,452 -> 1,452
        ridges = [None] * 3
        ridges += [ridge_with({452: 4}, 1000), ridge_with({448: 8}, 1000), ridge_with({448: 4}, 1000)]
        ridges += [ridge_with({250: 2, 248: 0}, 1200), ridge_with({250: 4}, 1200)]
        ridges += [ridge_with({251: 3}, 1200), ridge_with({250: 5}, 1200, best=250)]
        self.assertEqual(model.traceback(ridges, 9), 1452)
        self.assertEqual(model.speed_of(1452), 0x02D60000)

    def test_outside_range_keeps_f(self):
        # Frames 0 to 6 sit at F0_BASE 192, so 65,408 is outside and their pointers are ignored
        ridges = [ridge_with({c: 0 for c in range(512)}, 192) for _ in range(7)]
        ridges.append(ridge_with({}, 64961, best=447))
        self.assertEqual(model.traceback(ridges, 7), 65408)


# INTEGRATOR
class IntegratorTest(unittest.TestCase):
    def test_instants(self):
        # A quarter turn a sample and 0.1875 turn steps
        speeds = [0x40000000]
        instants = model.integrator_instants(speeds, 0x30000000, 10, 1000)
        self.assertEqual(instants[:6], [(10, 0), (10, 0xC000), (11, 0x8000), (12, 0x4000),
                                        (13, 0), (13, 0xC000)])
        self.assertEqual((len(instants), instants[-1][0]), (86, 73))

    def test_stops_at_last_samples(self):
        instants = model.integrator_instants([0x40000000], 0x30000000, 10, 14)
        self.assertEqual(instants, [(10, 0), (10, 0xC000), (11, 0x8000)])

    def test_second_block(self):
        instants = model.integrator_instants([1 << 31, 1 << 30], 1 << 31, 0, 1000)
        self.assertEqual(len(instants), 64 + 32)
        self.assertEqual(instants[64], (64, 0))
        self.assertEqual(instants[65], (66, 0))


# FARROW
class FarrowTest(unittest.TestCase):
    def test_worked_value(self):
        # C3 -7,000, C2 9,000, C1 4,000, C0 0 at mu 1/4
        # a2 1,856,000, a1 1,488,000, a0 372,000, y = floor(372,256 / 512) = 727
        self.assertEqual(model.farrow([-1000, 0, 3000, 1000], 0x4000), 727)

    def test_floor_of_negative(self):
        # C3 151, C2 -243, C1 -60, C0 16 at mu 1/8
        # a2 -57,376, a1 -22,532, a0 4,096 + floor(-2,816.5) = 1,279, y = 2
        self.assertEqual(model.farrow([-8, 8, -68, -85], 0x2000), 2)

    def test_line_midpoint(self):
        self.assertEqual(model.farrow([0, 100, 200, 300], 0x8000), 150)

    def test_saturation(self):
        taps = [model.SAMPLE_MIN, model.SAMPLE_MAX, model.SAMPLE_MAX, model.SAMPLE_MIN]
        self.assertEqual(model.farrow_unsaturated(taps, 0x8000), (1 << 23) + (1 << 21) - 1)
        self.assertEqual(model.farrow(taps, 0x8000), model.SAMPLE_MAX)
        negative = [-x - 1 for x in taps]
        self.assertEqual(model.farrow(negative, 0x8000), model.SAMPLE_MIN)

    def test_taps_before_sample_zero(self):
        samples = [[8 * n + ch for ch in range(8)] for n in range(4)]
        self.assertEqual(model.sample_taps(samples, 0, 3), [0, 3, 11, 19])


# FRAMES AND REGISTERS
class FrameTest(unittest.TestCase):
    def test_malformed_frames(self):
        beats = [(0, w) for w in range(299)] + [(1, 299)]
        beats += [(0, 0x10000 + w) for w in range(512)] + [(int(i == 39), 0xDEAD) for i in range(40)]
        beats += [(int(w == 511), 7) for w in range(512)]
        frames = model.split_frames(beats)
        self.assertEqual([f.first_beat for f in frames], [0, 300, 852])
        self.assertEqual([f.error for f in frames], [True, True, False])
        self.assertEqual(frames[0].words[299:301], [299, 0])
        self.assertEqual(frames[1].words[511], 0x10000 + 511)
        self.assertEqual(set(frames[2].words), {7})

    def test_unfinished_frame(self):
        with self.assertRaises(ValueError):
            model.split_frames([(0, 1)] * 20)

    def test_refused_writes(self):
        registers = model.Registers()
        self.assertFalse(registers.write(model.REG_F0_BASE, 64962))
        self.assertFalse(registers.write(model.REG_F0_BASE, 191))
        self.assertTrue(registers.write(model.REG_F0_BASE, 0x20000 | 1200))
        self.assertFalse(registers.write(model.REG_HARMONICS, 0x10))
        self.assertFalse(registers.write(model.REG_ANGLE_STEP, 0))
        self.assertEqual(registers.frame_config(), model.FrameConfig(1200, 8, 256))
        self.assertEqual((registers.angle_step, registers.refused), (0x04000000, 4))


# TOP
class TopTest(unittest.TestCase):
    @staticmethod
    def steady_frames(count):
        bins = [0] * model.BINS
        bins[22], bins[23] = 100, 200
        words = [bins[2 * w] | bins[2 * w + 1] << 16 for w in range(model.WORDS)]
        return [(int(w == model.WORDS - 1), words[w]) for w in range(model.WORDS)] * count

    def test_steady_peak(self):
        # Only windows of 1,408 <= f0 <= 1,536 hold bin 23, and the lowest wins
        writes = [(0, model.REG_HARMONICS, 1)]
        speeds, results = model.run(self.steady_frames(9), writes, [[0] * 8] * 700)
        self.assertEqual(speeds, [0x02C00000, 0x02C00000])
        self.assertEqual(len(results), 8 * len(model.integrator_instants(speeds, 0x04000000, 640, 700)))

    def test_late_angle_step(self):
        writes = [(8, model.REG_ANGLE_STEP, 0x100)]
        with self.assertRaises(ValueError):
            model.run(self.steady_frames(9), writes, [])


if __name__ == "__main__":
    unittest.main()
