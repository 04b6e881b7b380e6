"""Self-checks of the reference model against hand-worked cases and the specification text."""

import math
import os
import random
import subprocess
import sys
import unittest

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)
import gpdm_model as model  # noqa: E402

SPECIFICATION = os.path.join(MODEL_DIR, "..", "doc", "specification.rst")

MOSAIC = {(0, 0): 90, (0, 1): 45, (1, 0): 135, (1, 1): 0}


def specification_pairs():
    with open(SPECIFICATION) as handle:
        lines = [line.strip() for line in handle]
    return [line for line in lines if len(line) > 4 and line[0] in "HVD" and line[1] == " " and line[3] == ":"]


def specification_text():
    with open(SPECIFICATION) as handle:
        return handle.read()


def specification_estimate_offsets():
    """The interpolation table of the specification as {class: [(p1, p2), ...]}."""
    lines = specification_text().splitlines()
    start = next(i for i, line in enumerate(lines) if line.strip() == "- H: p1, p2")
    offsets = {"H": [], "V": [], "D": []}
    i = start + 3
    while i < len(lines) and lines[i].strip().startswith("* -"):
        for cls, line in zip("HVD", lines[i + 1:i + 4]):
            numbers = [int(n) for n in line.strip()[2:].replace("(", " ").replace(")", " ").replace(",", " ").split()]
            offsets[cls].append(((numbers[0], numbers[1]), (numbers[2], numbers[3])))
        i += 4
    return offsets


def position_frame(width, height):
    """Pixel values that encode their own position."""
    return [[1000 + 100 * r + c for c in range(width)] for r in range(height)]


def position_of(value):
    return divmod(value - 1000, 100)


class TablesTest(unittest.TestCase):
    def test_pairs_match_specification(self):
        expected = specification_pairs()
        self.assertEqual(len(expected), 24)
        self.assertEqual(model.pairs_table(), expected)

    def test_pairs_command_line(self):
        printed = subprocess.run([sys.executable, os.path.join(MODEL_DIR, "gpdm_model.py"), "--pairs"],
                                 capture_output=True, text=True, check=True).stdout
        self.assertEqual(printed.splitlines(), specification_pairs())

    def test_pairs_are_two_steps_apart_and_of_their_class(self):
        for cls in "HVD":
            for k, (step_row, step_column) in enumerate(model.DIRECTION_STEPS):
                for (ar, ac), (br, bc) in model.gradient_pairs(cls, k):
                    self.assertEqual((br - ar, bc - ac), (2 * step_row, 2 * step_column))
                    self.assertEqual(model._class_of(ar, ac), cls)
                    self.assertTrue(max(abs(ar), abs(ac), abs(br), abs(bc)) <= 3)

    def test_angle_table_follows_mosaic(self):
        for (row_odd, col_odd), angles in model.ANGLE_TABLE.items():
            self.assertEqual(angles["C"], MOSAIC[(row_odd, col_odd)])
            self.assertEqual(angles["H"], MOSAIC[(row_odd, 1 - col_odd)])
            self.assertEqual(angles["V"], MOSAIC[(1 - row_odd, col_odd)])
            self.assertEqual(angles["D"], MOSAIC[(1 - row_odd, 1 - col_odd)])

    def test_estimate_offsets_are_of_their_class(self):
        for cls, entries in model.ESTIMATE_OFFSETS.items():
            self.assertEqual(len(entries), 9)
            for pair in entries:
                for dr, dc in pair:
                    self.assertEqual(model._class_of(dr, dc), cls)
                    self.assertTrue(abs(dr) <= 2 and abs(dc) <= 2)

    def test_estimate_offsets_match_specification(self):
        self.assertEqual(model.ESTIMATE_OFFSETS, specification_estimate_offsets())

    def test_cordic_angles_match_specification(self):
        text = " ".join(specification_text().split())
        listed = text.split("atan(2^-i) / (2 pi))``: ")[1].split(".")[0]
        self.assertEqual(model.CORDIC_ANGLES, [int(value) for value in listed.split(", ")])

    def test_cordic_angles(self):
        expected = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(14)]
        self.assertEqual(model.CORDIC_ANGLES, expected)


class BorderTest(unittest.TestCase):
    width, height = 16, 6

    def window(self, r, c, border):
        return model.substitute_window(position_frame(self.width, self.height), r, c,
                                       self.width, self.height, border)

    def test_mirror_top_left(self):
        window = self.window(0, 0, 0)
        self.assertEqual(position_of(window[0][0]), (3, 3))
        self.assertEqual(position_of(window[2][3]), (1, 0))
        self.assertEqual(position_of(window[3][1]), (0, 2))
        window = self.window(1, 1, 0)
        self.assertEqual(position_of(window[1][3]), (1, 1))
        self.assertEqual(position_of(window[0][3]), (2, 1))
        self.assertEqual(position_of(window[3][0]), (1, 2))

    def test_replicate_top_left(self):
        window = self.window(0, 0, 1)
        self.assertEqual(position_of(window[0][0]), (1, 1))
        self.assertEqual(position_of(window[1][1]), (0, 0))
        self.assertEqual(position_of(window[2][3]), (1, 0))
        window = self.window(1, 1, 1)
        self.assertEqual(position_of(window[1][3]), (1, 1))
        self.assertEqual(position_of(window[0][3]), (0, 1))
        self.assertEqual(position_of(window[3][0]), (1, 0))
        window = self.window(2, 2, 1)
        self.assertEqual(position_of(window[0][0]), (1, 1))

    def test_bottom_right(self):
        window = self.window(5, 15, 0)
        self.assertEqual(position_of(window[6][5]), (2, 13))
        self.assertEqual(position_of(window[4][4]), (4, 14))
        window = self.window(5, 15, 1)
        self.assertEqual(position_of(window[6][5]), (4, 15))
        self.assertEqual(position_of(window[5][5]), (5, 15))
        self.assertEqual(position_of(window[4][6]), (4, 14))
        window = self.window(4, 14, 0)
        self.assertEqual(position_of(window[5][5]), (4, 14))
        self.assertEqual(position_of(window[6][6]), (3, 13))

    def test_zero(self):
        window = self.window(0, 0, 2)
        self.assertEqual(window[0][3], 0)
        self.assertEqual(window[3][0], 0)
        self.assertEqual(window[0][0], 0)
        self.assertEqual(position_of(window[3][3]), (0, 0))
        self.assertEqual(position_of(window[6][6]), (3, 3))

    def test_mode_three_is_mirror(self):
        for r in range(self.height):
            for c in range(self.width):
                self.assertEqual(self.window(r, c, 3), self.window(r, c, 0))

    def test_substitutes_keep_the_mosaic(self):
        for border in (0, 1):
            for r in range(self.height):
                for c in range(self.width):
                    window = self.window(r, c, border)
                    for dr in range(-3, 4):
                        for dc in range(-3, 4):
                            row, column = position_of(window[dr + 3][dc + 3])
                            self.assertEqual((row % 2, column % 2), ((r + dr) % 2, (c + dc) % 2))

    def test_pair_window_matches_pixel_windows(self):
        frame = position_frame(self.width, self.height)
        for border in range(4):
            for r in range(self.height):
                for pair in range(self.width // 2):
                    wide = model.substitute_pair_window(frame, r, pair, self.width, self.height, border)
                    even = self.window(r, 2 * pair, border)
                    odd = self.window(r, 2 * pair + 1, border)
                    self.assertEqual([line[0:7] for line in wide], even)
                    self.assertEqual([line[1:8] for line in wide], odd)


class DemosaicTest(unittest.TestCase):
    def edge_window(self):
        return [[3000 if dc >= 1 else 1000 for dc in range(-3, 4)] for _ in range(7)]

    def test_guide(self):
        window = self.edge_window()
        self.assertEqual(model.guide_sum(window, 0, 0), 24000)
        self.assertEqual(model.guide_sum(window, 2, 1), 40000)
        self.assertEqual(model.guide_sum(window, -2, -1), 16000)

    def test_vertical_edge(self):
        window = self.edge_window()
        self.assertEqual([model.gradient(window, "H", k) for k in range(4)], [4000, 0, 4000, 4000])
        self.assertEqual([model.gradient(window, "V", k) for k in range(2)], [4000, 0])
        for cls in "HVD":
            self.assertEqual(model.choose_direction(window, cls, 4, 64), 1)
        self.assertEqual(model.estimate(window, "H", 1), 1750)
        self.assertEqual(model.estimate(window, "V", 1), 1000)
        self.assertEqual(model.estimate(window, "D", 1), 1750)
        result = model.demosaic_pixel(window, 0, 0, 4, 64)
        self.assertEqual(result, {"I0": 1750, "I45": 1750, "I90": 1000, "I135": 1000})

    def test_flat_and_tie(self):
        window = [[1000] * 7 for _ in range(7)]
        self.assertEqual(model.choose_direction(window, "H", 8, 0), 0)
        self.assertEqual(model.choose_direction(window, "H", 8, 1), model.FLAT)
        self.assertEqual(model.estimate(window, "D", model.FLAT), 1000)

    def test_estimate_clamps(self):
        dark_middle = [[4095 if abs(dr) >= 2 else 0] * 7 for dr in range(-3, 4)]
        self.assertEqual(model.estimate(dark_middle, "V", model.FLAT), 0)
        bright_middle = [[4095 if abs(dr) <= 1 else 0] * 7 for dr in range(-3, 4)]
        self.assertEqual(model.estimate(bright_middle, "V", model.FLAT), 4095)

    def test_uniform_polarized_scene(self):
        intensities = {0: 3000, 45: 2500, 90: 1000, 135: 1500}
        frame = [[intensities[MOSAIC[(r & 1, c & 1)]] for c in range(16)] for r in range(6)]
        expected = model.pixel_result(3000, 2500, 1000, 1500, 0)
        self.assertEqual(expected[:4], (4000, 2000, 1000, 572))
        self.assertLessEqual(abs(expected[4] - 151), 1)
        for border in (0, 1, 3):
            beats = model.process_frame(frame, {"border": border, "flat_threshold": 64, "dolp_threshold": 0})
            for _, _, data in beats:
                self.assertEqual(model.unpack_lane(data & (2 ** 64 - 1)), expected)
                self.assertEqual(model.unpack_lane(data >> 64), expected)

    def test_frame_matches_window_path(self):
        rng = random.Random(5)
        for width, height in ((16, 4), (20, 5), (24, 7)):
            frame = [[rng.getrandbits(12) if rng.random() < 0.3 else 1500 + 40 * c for c in range(width)]
                     for _ in range(height)]
            for border in range(4):
                for edge_directions in range(2, 9):
                    cfg = {"border": border, "flat_threshold": rng.choice((0, 100, 16383)),
                           "dolp_threshold": rng.choice((0, 300)), "edge_directions": edge_directions}
                    self.assertEqual(model.process_frame(frame, cfg), model.reference_frame(frame, cfg))


class PolarizationTest(unittest.TestCase):
    def test_stokes(self):
        self.assertEqual(model.stokes(3000, 2000, 1000, 2000), (4000, 2000, 0))
        self.assertEqual(model.stokes(4095, 4095, 4095, 4095), (8190, 0, 0))
        self.assertEqual(model.stokes(0, 4095, 4095, 0), (4095, -4095, 4095))
        self.assertEqual(model.stokes(1, 0, 0, 0), (0, 1, 0))

    def test_isqrt(self):
        for root in range(5793):
            self.assertEqual(model.isqrt(root * root), root)
            self.assertEqual(model.isqrt(root * root + 2 * root), root)
            if root:
                self.assertEqual(model.isqrt(root * root - 1), root - 1)
        rng = random.Random(7)
        for _ in range(20000):
            value = rng.randrange(2 * 4095 * 4095 + 1)
            self.assertEqual(model.isqrt(value), math.isqrt(value))

    def test_divide(self):
        rng = random.Random(8)
        for _ in range(20000):
            denominator = rng.randrange(1, 8191)
            numerator = rng.randrange(denominator)
            self.assertEqual(model.divide(numerator, denominator), numerator * 1024 // denominator)

    def test_degree(self):
        self.assertEqual(model.degree(0, 0, 0), 0)
        self.assertEqual(model.degree(0, 1, 0), 0)
        self.assertEqual(model.degree(4000, 2000, 0), 512)
        self.assertEqual(model.degree(1200, 800, 0), 682)
        self.assertEqual(model.degree(7, 3, 4), 731)
        self.assertEqual(model.degree(10, 3, 4), 512)
        self.assertEqual(model.degree(5, 3, 4), 1024)
        self.assertEqual(model.degree(4095, -4095, 4095), 1024)

    def test_cordic_hand_cases(self):
        self.assertEqual(model.cordic_angle(800, 0), 0)
        self.assertEqual(model.cordic_angle(800, 800), 256)
        self.assertEqual(model.cordic_angle(0, 800), 512)
        self.assertEqual(model.cordic_angle(-800, 0), 1024)
        self.assertEqual(model.cordic_angle(0, -800), 1536)
        self.assertEqual(model.cordic_angle(-4095, -1), 1024)
        # z ends at 805 because y stays 0 once x >> i is 0, so every later step adds
        self.assertEqual(model.cordic_angle(1, 0), 25)

    def test_cordic_accuracy(self):
        rng = random.Random(9)
        points = [(s1, s2) for s1 in (-4095, -64, 0, 64, 4095) for s2 in (-4095, -64, 0, 64, 4095)]
        points += [(rng.randint(-4095, 4095), rng.randint(-4095, 4095)) for _ in range(20000)]
        for s1, s2 in points:
            if math.hypot(s1, s2) < 64:
                continue
            exact = math.atan2(s2, s1) * 1024 / math.pi
            error = (model.cordic_angle(s1, s2) - exact + 1024) % 2048 - 1024
            self.assertLessEqual(abs(error), 1.5, (s1, s2))

    def test_cordic_registers_never_wrap(self):
        rng = random.Random(10)
        extremes = (-4095, -4094, -1, 0, 1, 4094, 4095)
        points = [(s1, s2) for s1 in extremes for s2 in extremes]
        points += [(rng.randint(-4095, 4095), rng.randint(-4095, 4095)) for _ in range(20000)]
        for s1, s2 in points:
            x, y, z = 16 * s1, 16 * s2, 0
            if x < 0:
                x, y, z = -x, -y, 32768
            for i, step_angle in enumerate(model.CORDIC_ANGLES):
                if y >= 0:
                    x, y, z = x + (y >> i), y - (x >> i), z + step_angle
                else:
                    x, y, z = x - (y >> i), y + (x >> i), z - step_angle
                self.assertTrue(0 <= x < 1 << 19 and -(1 << 17) <= y < 1 << 17)
            self.assertEqual(model.cordic_angle(s1, s2), ((z + 16) >> 5) % 2048)

    def test_angle_zero_cases(self):
        self.assertEqual(model.angle(0, 0, 800, 0, 0), 0)
        self.assertEqual(model.angle(100, 0, 0, 0, 0), 0)
        self.assertEqual(model.angle(1600, 0, 800, 511, 512), 0)
        self.assertEqual(model.angle(1600, 0, 800, 512, 512), 512)

    def test_pack_lane(self):
        lane = model.pack_lane(1, -1, 2, 1024, 2047)
        self.assertEqual(lane, 1 | 0x3FFF << 14 | 2 << 28 | 1024 << 42 | 2047 << 53)
        self.assertEqual(lane >> 64, 0)
        self.assertEqual(model.unpack_lane(lane), (1, -1, 2, 1024, 2047))
        self.assertEqual(model.unpack_lane(model.pack_lane(8190, 4095, -4095, 0, 0)), (8190, 4095, -4095, 0, 0))


class StreamTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(11)
        self.frame = [[rng.getrandbits(12) for _ in range(32)] for _ in range(5)]
        self.registers = {"width": 32, "height": 5, "border": 1, "flat_threshold": 100, "dolp_threshold": 50}
        self.expected = model.process_frame(self.frame, self.registers)

    def run_stream(self, beats, registers=None):
        return model.process_stream(beats, [registers or self.registers])

    def test_clean(self):
        self.assertEqual(self.run_stream(model.frame_beats(self.frame)), (self.expected, 0))
        first = self.expected[0]
        self.assertEqual(first[:2], (1, 0))
        self.assertEqual([beat[1] for beat in self.expected].count(1), 5)

    def test_tlast(self):
        beats = model.frame_beats(self.frame)
        beats[20] = (0, 1, beats[20][2])
        self.assertEqual(self.run_stream(beats), (self.expected, model.TLAST_EARLY))
        beats[47] = (0, 0, beats[47][2])
        self.assertEqual(self.run_stream(beats), (self.expected, model.TLAST_EARLY | model.TLAST_MISSING))

    def test_sof_mid(self):
        beats = model.frame_beats(self.frame)
        beats[37] = (1, 0, beats[37][2])
        self.assertEqual(self.run_stream(beats), (self.expected, model.SOF_MID))

    def test_no_sof(self):
        beats = [(0, 0, 0x0ABC0123), (0, 1, 0)] + model.frame_beats(self.frame) + [(0, 0, 5)]
        self.assertEqual(self.run_stream(beats), (self.expected, model.NO_SOF))

    def test_ignored_bits(self):
        beats = [(tuser, tlast, data | 0xF000F000) for tuser, tlast, data in model.frame_beats(self.frame)]
        self.assertEqual(self.run_stream(beats), (self.expected, 0))

    def test_clamp(self):
        narrow = [line[:16] for line in self.frame]
        expected = model.process_frame(narrow, dict(self.registers, width=16))
        outputs, errors = self.run_stream(model.frame_beats(narrow), dict(self.registers, width=18))
        self.assertEqual((outputs, errors), (expected, model.CLAMPED))
        config, clamped = model.sample_config({"width": 8192 + 32, "height": 2})
        self.assertEqual((config["width"], config["height"], clamped), (32, 4, True))
        config, clamped = model.sample_config({"width": 5000, "height": 4})
        self.assertEqual((config["width"], clamped), (4096, True))

    def test_two_frames(self):
        second = [line[::-1] for line in self.frame]
        other = dict(self.registers, border=2, flat_threshold=0, dolp_threshold=600)
        beats = model.frame_beats(self.frame) + model.frame_beats(second)
        outputs, errors = model.process_stream(beats, [self.registers, other])
        self.assertEqual(outputs, self.expected + model.process_frame(second, other))
        self.assertEqual(errors, 0)

    def test_partial_frame(self):
        beats = model.frame_beats(self.frame)
        for taken in (10, 50, 51, 60, 79):
            outputs, _ = self.run_stream(beats[:taken])
            self.assertEqual(outputs, self.expected[:max(0, taken - 3 * 16 - 2)])


class FrameCounterTest(unittest.TestCase):
    def run_edges(self, counter, count, **beats):
        for _ in range(count):
            counter.edge(**beats)

    def test_lags(self):
        counter = model.FrameCounter()
        counter.edge(input_start=True, output_start=True)
        self.assertEqual(counter.read(), 0)
        counter.edge()
        self.assertEqual(counter.read(), 1)
        counter.edge()
        self.assertEqual(counter.read(), 1 | 1 << 16)

    def test_clear_keeps_frames_in_flight(self):
        counter = model.FrameCounter()
        for _ in range(5):
            counter.edge(input_start=True)
        for _ in range(3):
            counter.edge(output_start=True)
        self.run_edges(counter, 4)
        self.assertEqual((counter.frames_in, counter.frames_out), (5, 3))
        counter.write_clear()
        self.run_edges(counter, 2)
        self.assertEqual((counter.frames_in, counter.frames_out), (2, 0))
        counter.edge(output_start=True)
        self.run_edges(counter, 4)
        self.assertEqual((counter.frames_in, counter.frames_out), (2, 1))

    def test_clear_meets_input_beat(self):
        for offset in range(-3, 4):
            counter = model.FrameCounter()
            counter.edge(input_start=True)
            counter.edge(output_start=True)
            self.run_edges(counter, 4)
            for step in range(8):
                if step == 3 + offset:
                    counter.write_clear()
                counter.edge(input_start=step == 3)
            self.run_edges(counter, 4)
            self.assertEqual((counter.frames_in, counter.frames_out), (1, 0), offset)

    def test_clear_meets_output_beat(self):
        outcomes = []
        for offset in range(-4, 5):
            counter = model.FrameCounter()
            counter.edge(input_start=True)
            counter.edge(input_start=True)
            self.run_edges(counter, 4)
            for step in range(10):
                if step == 4 + offset:
                    counter.write_clear()
                counter.edge(output_start=step == 4)
            self.run_edges(counter, 4)
            outcomes.append((counter.frames_in, counter.frames_out))
            self.assertEqual(counter.frames_in - counter.frames_out, 1, offset)
        # The beat is counted on edge 6, and a clear that acts on edge 6 or later takes it off the input count
        self.assertEqual(outcomes, [(2, 1)] * 5 + [(1, 0)] * 4)

    def test_register_reset_clears(self):
        counter = model.FrameCounter()
        for _ in range(3):
            counter.edge(input_start=True, output_start=True)
        self.run_edges(counter, 2)
        self.assertEqual((counter.frames_in, counter.frames_out), (3, 3))
        self.run_edges(counter, 2, lite_reset=True)
        self.assertEqual(counter.read(), 0)

    def test_register_reset_wins(self):
        # The output beat of edge 0 is counted on edge 2, where the reset holds the counts at 0
        counter = model.FrameCounter()
        counter.edge(input_start=True, output_start=True)
        counter.edge()
        self.assertEqual(counter.read(), 1)
        counter.edge(lite_reset=True)
        counter.edge(lite_reset=True)
        self.run_edges(counter, 4)
        self.assertEqual(counter.read(), 0)

    def test_beat_on_the_edge_on_which_the_reset_falls(self):
        # The reset is asserted up to edge 0. Input beats count from edge 1 on, output beats from
        # edge 0 on, since the output beat of edge 0 reaches its count two edges later.
        for taken, expected in ((-2, (0, 0)), (-1, (0, 0)), (0, (0, 1)), (1, (1, 1))):
            counter = model.FrameCounter()
            for step in range(-8, 4):
                counter.edge(input_start=step == taken, output_start=step == taken, lite_reset=step <= 0)
            self.assertEqual((counter.frames_in, counter.frames_out), expected, taken)

    def test_first_read_after_the_register_reset(self):
        # The first read after the reset is accepted on edge 2, the first lite_clk edge after it
        counter = model.FrameCounter()
        for step in range(-8, 2):
            counter.edge(input_start=step == 0, output_start=step == 0, lite_reset=step <= 0)
        self.assertEqual(counter.read(), 0)

    def test_wrap(self):
        counter = model.FrameCounter()
        for _ in range(65535):
            counter.edge(input_start=True, output_start=True)
        self.run_edges(counter, 2)
        self.assertEqual(counter.read(), 0xFFFFFFFF)
        counter.edge(input_start=True, output_start=True)
        self.run_edges(counter, 2)
        self.assertEqual(counter.read(), 0)

    def test_clear_with_output_above_input(self):
        counter = model.FrameCounter()
        counter.edge(output_start=True)
        self.run_edges(counter, 2)
        self.assertEqual((counter.frames_in, counter.frames_out), (0, 1))
        counter.write_clear()
        self.run_edges(counter, 2)
        self.assertEqual((counter.frames_in, counter.frames_out), (65535, 0))


if __name__ == "__main__":
    unittest.main()
