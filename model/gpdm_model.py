#!/usr/bin/env python3
"""Bit-exact reference model of the Gyulor-PDM demosaic and Stokes engine."""

import argparse
import sys

PIXEL_MAX = 4095

BORDER_REPLICATE = 1
BORDER_ZERO = 2

NO_SOF = 1 << 0
SOF_MID = 1 << 1
TLAST_EARLY = 1 << 2
TLAST_MISSING = 1 << 3
ABORTED = 1 << 4
CLAMPED = 1 << 5

DEFAULT_CONFIG = {
    "width": 4096,
    "height": 4096,
    "border": 0,
    "flat_threshold": 64,
    "dolp_threshold": 0,
    "flush_timeout": 4096,
}

REGISTER_BITS = {
    "width": 13,
    "height": 13,
    "border": 2,
    "flat_threshold": 14,
    "dolp_threshold": 11,
    "flush_timeout": 16,
}

# Polarizer angle of C, H, V and D by (row odd, column odd)
ANGLE_TABLE = {
    (0, 0): {"C": 90, "H": 45, "V": 135, "D": 0},
    (0, 1): {"C": 45, "H": 90, "V": 0, "D": 135},
    (1, 0): {"C": 135, "H": 0, "V": 90, "D": 45},
    (1, 1): {"C": 0, "H": 135, "V": 45, "D": 90},
}

DIRECTION_STEPS = [(0, 1), (1, 0), (1, 1), (1, -1), (1, 2), (2, 1), (2, -1), (1, -2)]

# Interpolation offsets p1, p2 by class, for k = 0..7 and then the flat entry
ESTIMATE_OFFSETS = {
    "H": [((0, 1), (0, 1)), ((2, 1), (2, -1)), ((0, 1), (2, 1)), ((0, 1), (2, -1)),
          ((0, 1), (0, 1)), ((2, 1), (2, 1)), ((2, -1), (2, -1)), ((0, 1), (0, 1)),
          ((0, 1), (0, 1))],
    "V": [((1, 2), (1, -2)), ((1, 0), (1, 0)), ((1, 0), (1, 2)), ((1, 0), (1, -2)),
          ((1, 2), (1, 2)), ((1, 0), (1, 0)), ((1, 0), (1, 0)), ((1, -2), (1, -2)),
          ((1, 0), (1, 0))],
    "D": [((1, 1), (1, -1)), ((1, 1), (1, -1)), ((1, 1), (1, 1)), ((1, -1), (1, -1)),
          ((1, 1), (1, 1)), ((1, 1), (1, 1)), ((1, -1), (1, -1)), ((1, -1), (1, -1)),
          ((1, 1), (1, -1))],
}
FLAT = "flat"

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

GUIDE_WEIGHTS = {-1: 1, 0: 2, 1: 1}


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def check_edge_directions(edge_directions):
    if not 2 <= edge_directions <= 8:
        raise ValueError(f"EDGE_DIRECTIONS must be 2 to 8, not {edge_directions}")


# Border substitution

def _source_distance(distance, valid, border):
    """Distance on the same side (negative: the other side) of the substitute, None for zero."""
    if distance <= valid:
        return distance
    if border == BORDER_ZERO:
        return None
    if border == BORDER_REPLICATE:
        return valid if (distance - valid) % 2 == 0 else valid - 1
    return 2 * valid - distance


def _source_offset(offset, valid_before, valid_after, border):
    if offset < 0:
        distance = _source_distance(-offset, valid_before, border)
        return None if distance is None else -distance
    return _source_distance(offset, valid_after, border)


def border_counts(row, pair, width, height):
    """Valid rows above and below, columns left of the even and right of the odd pixel."""
    return (min(row, 3), min(height - 1 - row, 3),
            min(2 * pair, 3), min(width - 2 - 2 * pair, 3))


def substitute_window(frame, r, c, width, height, border):
    """7 x 7 window of pixel (r, c), window[dr + 3][dc + 3], after border substitution."""
    above, below = min(r, 3), min(height - 1 - r, 3)
    left, right = min(c, 3), min(width - 1 - c, 3)
    rows = [_source_offset(dr, above, below, border) for dr in range(-3, 4)]
    columns = [_source_offset(dc, left, right, border) for dc in range(-3, 4)]
    window = []
    for row_offset in rows:
        line = []
        for column_offset in columns:
            if row_offset is None or column_offset is None:
                line.append(0)
            else:
                line.append(frame[r + row_offset][c + column_offset])
        window.append(line)
    return window


def substitute_pair_window(frame, r, pair, width, height, border):
    """7 x 8 window of output pair (r, pair), window[dr + 3][dc + 3] with dc from the even pixel.

    The column counts are taken once for the pair: left of the even pixel and right
    of the odd pixel, so the right-hand columns are measured from the odd pixel.
    """
    above, below, left, right = border_counts(r, pair, width, height)
    even = 2 * pair
    rows = [_source_offset(dr, above, below, border) for dr in range(-3, 4)]
    columns = []
    for dc in range(-3, 5):
        if dc <= 0:
            source = _source_offset(dc, left, 3, border)
        else:
            source = _source_offset(dc - 1, 3, right, border)
            source = None if source is None else source + 1
        columns.append(source)
    window = []
    for row_offset in rows:
        line = []
        for column_offset in columns:
            if row_offset is None or column_offset is None:
                line.append(0)
            else:
                line.append(frame[r + row_offset][even + column_offset])
        window.append(line)
    return window


# Guide, gradients and estimates on a 7 x 7 window

def sample(win7, dr, dc):
    return win7[dr + 3][dc + 3]


def guide_sum(win7, dr, dc):
    if abs(dr) > 2 or abs(dc) > 2:
        raise ValueError("the guide is defined within two of the centre")
    total = 0
    for i, wi in GUIDE_WEIGHTS.items():
        for j, wj in GUIDE_WEIGHTS.items():
            total += wi * wj * win7[dr + i + 3][dc + j + 3]
    return total


def residual(win7, dr, dc):
    return 16 * sample(win7, dr, dc) - guide_sum(win7, dr, dc)


def _class_of(dr, dc):
    if dr % 2 == 0 and dc % 2 == 1:
        return "H"
    if dr % 2 == 1 and dc % 2 == 0:
        return "V"
    if dr % 2 == 1 and dc % 2 == 1:
        return "D"
    return "C"


def gradient_pairs(cls, k):
    """The four sample pairs (a, b) of class cls that are 2 u(k) apart, by the ordering rule."""
    step_row, step_column = DIRECTION_STEPS[k]
    candidates = []
    for row in range(-3, 4):
        for column in range(-3, 4):
            end_row, end_column = row + 2 * step_row, column + 2 * step_column
            if not (-3 <= end_row <= 3 and -3 <= end_column <= 3):
                continue
            if _class_of(row, column) != cls:
                continue
            middle_row2, middle_column2 = row + end_row, column + end_column
            key = (middle_row2 * middle_row2 + middle_column2 * middle_column2, row, column)
            candidates.append((key, ((row, column), (end_row, end_column))))
    candidates.sort()
    ordered = [pair for _, pair in candidates]
    return [ordered[i % len(ordered)] for i in range(4)]


def pairs_table():
    """The gradient pairs in the layout of the specification's table."""
    lines = []
    for cls in "HVD":
        for k in range(8):
            texts = [f"({a[0]},{a[1]})({b[0]},{b[1]})" for a, b in gradient_pairs(cls, k)]
            lines.append(f"{cls} {k}: " + "".join(text.ljust(15) for text in texts[:3]) + texts[3])
    return lines


def gradient(win7, cls, k):
    total = 0
    for (ar, ac), (br, bc) in gradient_pairs(cls, k):
        total += abs(win7[ar + 3][ac + 3] - win7[br + 3][bc + 3])
    return total


def choose_direction(win7, cls, edge_directions, flat_threshold):
    """Chosen direction k of class cls, or FLAT."""
    check_edge_directions(edge_directions)
    gradients = [gradient(win7, cls, k) for k in range(edge_directions)]
    lowest = min(gradients)
    if max(gradients) - lowest < flat_threshold:
        return FLAT
    return gradients.index(lowest)


def estimate(win7, cls, k_or_flat):
    index = 8 if k_or_flat == FLAT else k_or_flat
    (r1, c1), (r2, c2) = ESTIMATE_OFFSETS[cls][index]
    total = (4 * guide_sum(win7, 0, 0)
             + residual(win7, r1, c1) + residual(win7, -r1, -c1)
             + residual(win7, r2, c2) + residual(win7, -r2, -c2))
    return clamp((total + 32) >> 6, 0, PIXEL_MAX)


def demosaic_pixel(win7, row_odd, col_odd, edge_directions, flat_threshold):
    angles = ANGLE_TABLE[(row_odd & 1, col_odd & 1)]
    intensities = {angles["C"]: sample(win7, 0, 0)}
    for cls in "HVD":
        choice = choose_direction(win7, cls, edge_directions, flat_threshold)
        intensities[angles[cls]] = estimate(win7, cls, choice)
    return {f"I{angle}": intensities[angle] for angle in (0, 45, 90, 135)}


# Stokes and polarization

def stokes(i0, i45, i90, i135):
    return (i0 + i45 + i90 + i135) >> 1, i0 - i90, i45 - i135


def isqrt(value):
    """13-step restoring square root of a 25-bit value."""
    if not 0 <= value < 1 << 26:
        raise ValueError("square root input out of range")
    remainder = 0
    root = 0
    for step in range(12, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * step)) & 3)
        trial = (root << 2) | 1
        if remainder >= trial:
            remainder -= trial
            root = (root << 1) | 1
        else:
            root <<= 1
    return root


def divide(numerator, denominator):
    """10-step restoring division of numerator * 1024 by denominator, numerator < denominator."""
    remainder = numerator
    quotient = 0
    for _ in range(10):
        remainder <<= 1
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
    return quotient


def degree(s0, s1, s2):
    if s0 == 0:
        return 0
    root = isqrt(s1 * s1 + s2 * s2)
    if root >= s0:
        return 1024
    return divide(root, s0)


def cordic_angle(s1, s2):
    """atan2(s2, s1) as an 11-bit binary angle by the 14-step vectoring CORDIC."""
    x = s1 * 16
    y = s2 * 16
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    x = wrap_unsigned(x, 19)
    y = wrap_signed(y, 18)
    for i, step_angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step_angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step_angle
        x = wrap_unsigned(x, 19)
        y = wrap_signed(y, 18)
        z = wrap_unsigned(z, 16)
    return ((z + 16) >> 5) % 2048


def angle(s0, s1, s2, degree, dolp_threshold):
    if s0 == 0 or (s1 == 0 and s2 == 0) or degree < dolp_threshold:
        return 0
    return cordic_angle(s1, s2)


def pixel_result(i0, i45, i90, i135, dolp_threshold):
    s0, s1, s2 = stokes(i0, i45, i90, i135)
    degree_value = degree(s0, s1, s2)
    return s0, s1, s2, degree_value, angle(s0, s1, s2, degree_value, dolp_threshold)


def pack_lane(s0, s1, s2, degree, angle):
    return (wrap_unsigned(s0, 14)
            | wrap_unsigned(s1, 14) << 14
            | wrap_unsigned(s2, 14) << 28
            | wrap_unsigned(degree, 11) << 42
            | wrap_unsigned(angle, 11) << 53)


def unpack_lane(lane):
    return (lane & 0x3FFF,
            wrap_signed(lane >> 14, 14),
            wrap_signed(lane >> 28, 14),
            (lane >> 42) & 0x7FF,
            (lane >> 53) & 0x7FF)


# Frame level

def _padded_frame(frame, width, height, border):
    """Frame with three substituted rows and columns on every side, flattened."""
    def source(index, size):
        if 0 <= index < size:
            return index
        if border == BORDER_ZERO:
            return None
        if index < 0:
            distance = -index
            if border == BORDER_REPLICATE:
                return 0 if distance % 2 == 0 else 1
            return distance
        distance = index - (size - 1)
        if border == BORDER_REPLICATE:
            return size - 1 if distance % 2 == 0 else size - 2
        return size - 1 - distance

    columns = [source(c, width) for c in range(-3, width + 3)]
    padded = []
    for r in range(-3, height + 3):
        row_source = source(r, height)
        if row_source is None:
            padded.extend([0] * (width + 6))
            continue
        line = frame[row_source]
        padded.extend(0 if c is None else line[c] for c in columns)
    return padded


def _guide_plane(padded, stride, rows):
    size = stride * rows
    horizontal = [0] * size
    for i in range(1, size - 1):
        horizontal[i] = padded[i - 1] + 2 * padded[i] + padded[i + 1]
    guide = [0] * size
    for i in range(stride, size - stride):
        guide[i] = horizontal[i - stride] + 2 * horizontal[i] + horizontal[i + stride]
    return guide


def _class_tables(stride, edge_directions):
    tables = []
    for cls in "HVD":
        pairs = []
        for k in range(edge_directions):
            flat_pairs = []
            for (ar, ac), (br, bc) in gradient_pairs(cls, k):
                flat_pairs.extend((ar * stride + ac, br * stride + bc))
            pairs.append(tuple(flat_pairs))
        offsets = []
        for index in list(range(edge_directions)) + [8]:
            (r1, c1), (r2, c2) = ESTIMATE_OFFSETS[cls][index]
            offsets.append((r1 * stride + c1, r2 * stride + c2))
        tables.append((cls, pairs, offsets))
    return tables


def sample_config(registers):
    """Configuration sampled at start of frame, and whether it was clamped."""
    config = dict(DEFAULT_CONFIG)
    config.update(registers)
    for name, bits in REGISTER_BITS.items():
        config[name] = wrap_unsigned(config[name], bits)
    width = clamp(config["width"], 16, 4096) & ~3
    height = clamp(config["height"], 4, 4096)
    clamped = width != config["width"] or height != config["height"]
    config["width"] = width
    config["height"] = height
    return config, clamped


def demosaic_frame(frame, cfg):
    """Intensities (I0, I45, I90, I135) of every pixel, by rows."""
    height = len(frame)
    width = len(frame[0])
    edge_directions = cfg.get("edge_directions", 4)
    check_edge_directions(edge_directions)
    flat_threshold = cfg["flat_threshold"]
    stride = width + 6
    padded = _padded_frame(frame, width, height, cfg["border"])
    guide = _guide_plane(padded, stride, height + 6)
    residuals = [16 * value - g for value, g in zip(padded, guide)]
    tables = _class_tables(stride, edge_directions)
    flat_index = edge_directions

    result = []
    for r in range(height):
        base = (r + 3) * stride + 3
        line = []
        for c in range(width):
            i = base + c
            angles = ANGLE_TABLE[(r & 1, c & 1)]
            intensities = {angles["C"]: padded[i]}
            centre_guide = 4 * guide[i]
            for cls, pairs, offsets in tables:
                lowest = highest = None
                chosen = 0
                for k, (a0, b0, a1, b1, a2, b2, a3, b3) in enumerate(pairs):
                    g = (abs(padded[i + a0] - padded[i + b0]) + abs(padded[i + a1] - padded[i + b1])
                         + abs(padded[i + a2] - padded[i + b2]) + abs(padded[i + a3] - padded[i + b3]))
                    if lowest is None or g < lowest:
                        lowest = g
                        chosen = k
                    if highest is None or g > highest:
                        highest = g
                if highest - lowest < flat_threshold:
                    chosen = flat_index
                p1, p2 = offsets[chosen]
                total = (centre_guide + residuals[i + p1] + residuals[i - p1]
                         + residuals[i + p2] + residuals[i - p2] + 32) >> 6
                intensities[angles[cls]] = 0 if total < 0 else PIXEL_MAX if total > PIXEL_MAX else total
            line.append((intensities[0], intensities[45], intensities[90], intensities[135]))
        result.append(line)
    return result


def process_frame(frame, cfg):
    """Output beats (tuser, tlast, tdata) of one frame with its sampled configuration."""
    height = len(frame)
    width = len(frame[0])
    if "width" in cfg and cfg["width"] != width or "height" in cfg and cfg["height"] != height:
        raise ValueError("frame size differs from its configuration")
    dolp_threshold = cfg["dolp_threshold"]
    intensities = demosaic_frame(frame, cfg)
    beats = []
    for r in range(height):
        line = intensities[r]
        for pair in range(width // 2):
            lanes = [pack_lane(*pixel_result(*line[2 * pair + lane], dolp_threshold)) for lane in (0, 1)]
            beats.append((int(r == 0 and pair == 0), int(pair == width // 2 - 1), lanes[0] | lanes[1] << 64))
    return beats


def reference_frame(frame, cfg):
    """Output beats computed pixel by pixel through the window functions (slow)."""
    height = len(frame)
    width = len(frame[0])
    edge_directions = cfg.get("edge_directions", 4)
    beats = []
    for r in range(height):
        for pair in range(width // 2):
            lanes = []
            for lane in (0, 1):
                c = 2 * pair + lane
                window = substitute_window(frame, r, c, width, height, cfg["border"])
                i = demosaic_pixel(window, r & 1, c & 1, edge_directions, cfg["flat_threshold"])
                result = pixel_result(i["I0"], i["I45"], i["I90"], i["I135"], cfg["dolp_threshold"])
                lanes.append(pack_lane(*result))
            beats.append((int(r == 0 and pair == 0), int(pair == width // 2 - 1), lanes[0] | lanes[1] << 64))
    return beats


# Stream level

def pack_input(even, odd):
    return (even & 0xFFF) | (odd & 0xFFF) << 16


def frame_beats(frame):
    """Clean input beats (tuser, tlast, tdata) of one frame."""
    beats = []
    pairs = len(frame[0]) // 2
    for r, line in enumerate(frame):
        for pair in range(pairs):
            beats.append((int(r == 0 and pair == 0), int(pair == pairs - 1),
                          pack_input(line[2 * pair], line[2 * pair + 1])))
    return beats


def completed_pairs(beats_taken, width):
    """Output pairs of a frame that its first beats_taken input beats complete."""
    return max(0, beats_taken - 3 * (width // 2) - 2)


def process_stream(beats, registers, edge_directions=4):
    """Outputs of an input beat stream, with the malformed-input rules applied.

    registers holds the register values at each successive start of frame, the last
    one repeating. The stream may end inside a frame, which then gives the results
    that its received beats complete. Returns (output beats, ERRORS flags).
    """
    registers = list(registers) or [{}]
    frames_started = 0
    errors = 0
    outputs = []
    config = None
    pixels = None
    taken = 0

    def finish(count):
        frame = [line[:] for line in pixels]
        results = process_frame(frame, dict(config, edge_directions=edge_directions))
        outputs.extend(results[:count])

    for tuser, tlast, tdata in beats:
        if config is None:
            if not tuser:
                errors |= NO_SOF
                continue
            config, clamped = sample_config(registers[min(frames_started, len(registers) - 1)])
            frames_started += 1
            if clamped:
                errors |= CLAMPED
            pixels = [[0] * config["width"] for _ in range(config["height"])]
            taken = 0
        elif tuser:
            errors |= SOF_MID

        pairs = config["width"] // 2
        row, pair = divmod(taken, pairs)
        last_of_line = pair == pairs - 1
        if tlast and not last_of_line:
            errors |= TLAST_EARLY
        if not tlast and last_of_line:
            errors |= TLAST_MISSING
        pixels[row][2 * pair] = tdata & 0xFFF
        pixels[row][2 * pair + 1] = (tdata >> 16) & 0xFFF
        taken += 1

        if taken == pairs * config["height"]:
            finish(taken)
            config = None

    if config is not None:
        finish(completed_pairs(taken, config["width"]))
    return outputs, errors


# Frame counters

COUNT_MASK = 0xFFFF


class FrameCounter:
    """FRAME_COUNT, one core_clk edge at a time.

    An input start beat taken on edge n is in the count from edge n + 1, an output
    start beat from edge n + 2. The register port's reset reaches the counts through a
    register, so they are held at 0 on every edge that follows an edge on which that
    reset is asserted. An input start beat taken up to the reset's last edge is
    therefore dropped, and an output start beat taken before that edge. A core reset
    only holds the ports, so it never reaches the counts and needs no input here.
    """

    INPUT_LAG = 1
    OUTPUT_LAG = 2

    def __init__(self):
        self.frames_in = 0
        self.frames_out = 0
        self._input_taken = [False] * self.INPUT_LAG
        self._output_taken = [False] * self.OUTPUT_LAG
        self._reset_before = False
        self._clear_edges = 0

    def write_clear(self):
        """CONTROL[1] written, on the edge on which the write response rises: the clear acts on the next two edges."""
        self._clear_edges = 2

    def read(self):
        """FRAME_COUNT for a read accepted on the next edge."""
        return self.frames_in | self.frames_out << 16

    def edge(self, input_start=False, output_start=False, lite_reset=False):
        """One edge: the start beats taken on it, and whether the register port's reset is asserted on it."""
        input_step = int(self._input_taken.pop(0))
        output_step = int(self._output_taken.pop(0))
        self._input_taken.append(bool(input_start))
        self._output_taken.append(bool(output_start))
        if self._reset_before:
            self.frames_in = 0
            self.frames_out = 0
        elif self._clear_edges:
            self.frames_in = (self.frames_in - self.frames_out - output_step + input_step) & COUNT_MASK
            self.frames_out = 0
        else:
            self.frames_in = (self.frames_in + input_step) & COUNT_MASK
            self.frames_out = (self.frames_out + output_step) & COUNT_MASK
        if self._clear_edges:
            self._clear_edges -= 1
        self._reset_before = bool(lite_reset)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Gyulor-PDM reference model")
    parser.add_argument("--pairs", action="store_true", help="print the gradient pair table")
    args = parser.parse_args(argv)
    if args.pairs:
        print("\n".join(pairs_table()))
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
