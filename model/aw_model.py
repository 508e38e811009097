#!/usr/bin/env python3
# Madura-AW reference model
"""Bit-exact model of the Madura-AW warper: fit, row reduction, column
evaluation, window, interpolation and the raster beat format.

Import it as a library (``fit``, ``row_cubic``, ``displacement``,
``warp_field``, ``pack_row``) or run it:

  python3 model/aw_model.py --selftest [--fault NAME]
  python3 model/aw_model.py check tests/cases/CASE
  python3 model/aw_model.py faults tests/cases/CASE
  python3 model/aw_model.py trace tests/cases/CASE FIELD ROW COLUMN

``--selftest`` compares the model with a floating-point evaluation of the
polynomial and the bilinear sample, with integer dot products for the fit and
with hand-worked values, and exits with 1 on a mismatch. It also compares the
window with and without the word-base limit over random polynomials. ``--fault``
deliberately breaks one step so that you can see the self-test fail:

==========  ==========================================================
Fault       Broken step
==========  ==========================================================
rounding    dose taken without the +128 rounding
floor       column evaluation rounds toward zero
mask        fit reads all 16 marks whatever the count
window      every column places its own window
shift       fit ignores the scale shifts (SCALE registers, case word 160 + i)
limit       word base without the limit of 32k + 32
wrap        fit wraps to 32 bits instead of saturating
row_floor   row reduction rounds toward zero
lx_clamp    lx is not clamped into the window
ly_clamp    ly is not clamped into the window
==========  ==========================================================

``check`` recomputes a case folder's coefficients and warped beats from its
inputs and checks the file contract. A set whose settings word has bit 30 set
takes its coefficient words from the folder, because the bench writes them
over the fit. ``faults`` counts, for every fault, the coefficient sets and
warped beats of a case that would differ, so that you can see what the case
covers. ``trace`` prints every intermediate value of one output pixel.
"""

import argparse
import pathlib
import sys

import numpy as np

ROW_PIXELS = 1024
LANE_PIXELS = 256
ROW_BEATS = 64
BEAT_PIXELS = 16
GROUP_COLUMNS = 4
DISPLACEMENT_LIMIT = 192
MIN_ROWS = 14
MAX_ROWS = 4096
TERMS = 10
MARKS = 16
SCALE_WORD = 160
FAULTS = ["rounding", "floor", "mask", "window", "shift", "limit", "wrap",
          "row_floor", "lx_clamp", "ly_clamp"]

# Steps broken on purpose by --fault
faults = set()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def floor_shift(value, bits):
    if "row_floor" in faults and value < 0:
        return -((-value) >> bits)
    return value >> bits


# Fit

def scale_shifts(weights, term):
    """Return (s_x, s_y) of a term from its scale word."""
    if "shift" in faults:
        return 0, 0
    word = weights[SCALE_WORD + term]
    return word & 15, (word >> 16) & 15


def limit32(value):
    if "wrap" in faults:
        return signed(value, 32)
    return sat32(value)


def fit(weights, marks, count):
    """Return (c_x, c_y), ten signed coefficients each, in 2^-16 pixel."""
    if "mask" in faults:
        count = MARKS
    c_x = []
    c_y = []
    for term in range(TERMS):
        sum_x = 0
        sum_y = 0
        for mark in range(count):
            weight = weights[16 * term + mark]
            sum_x += signed(weight, 16) * signed(marks[mark], 16)
            sum_y += signed(weight >> 16, 16) * signed(marks[mark] >> 16, 16)
        shift_x, shift_y = scale_shifts(weights, term)
        c_x.append(limit32(sum_x << shift_x))
        c_y.append(limit32(sum_y << shift_y))
    return c_x, c_y


# Row reduction

def row_cubic(c, y):
    """Reduce ten coefficients to (b0, b1, b2, b3) for row y."""
    b0 = floor_shift(c[0] * 2**36 + c[2] * 2**24 * y + c[5] * 2**12 * y**2 + c[9] * y**3, 36)
    b1 = floor_shift(c[1] * 2**24 + c[4] * 2**12 * y + c[8] * y**2, 24)
    b2 = floor_shift(c[3] * 2**12 + c[7] * y, 12)
    b3 = c[6]
    return b0, b1, b2, b3


# Column evaluation

def column_sum(b, x):
    return b[0] * 2**30 + b[1] * 2**20 * x + b[2] * 2**10 * x**2 + b[3] * x**3


def displacement(b, x):
    """Displacement of column x in 1/16 pixel, clamped to +-192."""
    total = column_sum(b, x)
    if "floor" in faults:
        quotient = abs(total) >> 42
        quotient = -quotient if total < 0 else quotient
    else:
        quotient = total >> 42
    return clamp(quotient, -DISPLACEMENT_LIMIT, DISPLACEMENT_LIMIT)


def row_displacements(c, y):
    b = row_cubic(c, y)
    return [displacement(b, x) for x in range(ROW_PIXELS)]


# Source pixels

def source_pixel(field, row, column):
    if row < 0 or row >= len(field) or column < 0 or column >= ROW_PIXELS:
        return 0
    return int(field[row][column])


# Window and interpolation

def group_window(sx_first, sy_first, first_column, limit=True):
    """Return (yb, wb) of a group from its first column's source position."""
    lane = first_column // LANE_PIXELS
    word_base = sx_first >> 7
    if limit:
        word_base = min(word_base, 32 * lane + 32)
    return sy_first >> 4, word_base


def column_sample(field, sx, sy, yb, wb):
    """Return the dose and the intermediate values of one output column."""
    ly = sy - 16 * yb
    lx = sx - 128 * wb
    if "ly_clamp" not in faults:
        ly = clamp(ly, 0, 16)
    if "lx_clamp" not in faults:
        lx = clamp(lx, 0, 240)
    fy = ly
    p = lx >> 4
    fx = lx & 15
    column = 8 * wb + p
    p00 = source_pixel(field, yb, column)
    p01 = source_pixel(field, yb, column + 1) if fx else 0
    p10 = source_pixel(field, yb + 1, column) if fy else 0
    p11 = source_pixel(field, yb + 1, column + 1) if fx and fy else 0
    h0 = (16 - fx) * p00 + fx * p01
    h1 = (16 - fx) * p10 + fx * p11
    v = (16 - fy) * h0 + fy * h1
    if "rounding" in faults:
        dose = v >> 8
    else:
        dose = (v + 128) >> 8
    detail = dict(ly=ly, lx=lx, fy=fy, p=p, fx=fx, p00=p00, p01=p01,
                  p10=p10, p11=p11, h0=h0, h1=h1, v=v, dose=dose)
    return dose, detail


def group_doses(field, dx, dy, y, first, limit=None):
    """Return the doses of the group of four columns from column `first`."""
    if limit is None:
        limit = "limit" not in faults
    window = group_window(16 * first + dx[first], 16 * y + dy[first], first, limit)
    doses = []
    for x in range(first, first + GROUP_COLUMNS):
        sx = 16 * x + dx[x]
        sy = 16 * y + dy[x]
        if "window" in faults:
            window = group_window(sx, sy, first, limit)
        doses.append(column_sample(field, sx, sy, *window)[0])
    return doses


def warp_row(field, c_x, c_y, y):
    """Return the 1,024 doses of output row y."""
    dx = row_displacements(c_x, y)
    dy = row_displacements(c_y, y)
    doses = []
    for first in range(0, ROW_PIXELS, GROUP_COLUMNS):
        doses.extend(group_doses(field, dx, dy, y, first))
    return doses


def warp_field(field, c_x, c_y):
    """Warp a field (rows of 1,024 doses) and return its output rows."""
    rows = [list(map(int, row)) for row in field]
    return [warp_row(rows, c_x, c_y, y) for y in range(len(rows))]


# Beat format

def pack_row(pixels):
    beats = []
    for beat in range(ROW_BEATS):
        word = 0
        for i in range(BEAT_PIXELS):
            word |= (int(pixels[BEAT_PIXELS * beat + i]) & 15) << (4 * i)
        beats.append(word)
    return beats


def unpack_beats(beats):
    pixels = []
    for word in beats:
        pixels.extend((word >> (4 * i)) & 15 for i in range(BEAT_PIXELS))
    return pixels


# Forward differences

def forward_difference_row(b):
    """Step E(x) across a row by third-order forward differences."""
    e0 = column_sum(b, 0)
    e1 = column_sum(b, 1)
    e2 = column_sum(b, 2)
    e3 = column_sum(b, 3)
    first = e1 - e0
    second = e2 - 2 * e1 + e0
    third = e3 - 3 * e2 + 3 * e1 - e0
    values = []
    total = e0
    for _ in range(ROW_PIXELS):
        values.append(total)
        total += first
        first += second
        second += third
    return values


def forward_difference_numerators(c, rows):
    """Step the numerators of b0, b1 and b2 down the rows."""
    def numerators(y):
        return (c[0] * 2**36 + c[2] * 2**24 * y + c[5] * 2**12 * y**2 + c[9] * y**3,
                c[1] * 2**24 + c[4] * 2**12 * y + c[8] * y**2,
                c[3] * 2**12 + c[7] * y)

    start = [numerators(y) for y in range(4)]
    n0 = start[0][0]
    d0 = [start[1][0] - start[0][0],
          start[2][0] - 2 * start[1][0] + start[0][0],
          start[3][0] - 3 * start[2][0] + 3 * start[1][0] - start[0][0]]
    n1 = start[0][1]
    d1 = [start[1][1] - start[0][1], start[2][1] - 2 * start[1][1] + start[0][1]]
    n2 = start[0][2]
    d2 = start[1][2] - start[0][2]
    result = []
    for _ in range(rows):
        result.append((n0 >> 36, n1 >> 24, n2 >> 12, c[6]))
        n0 += d0[0]
        d0[0] += d0[1]
        d0[1] += d0[2]
        n1 += d1[0]
        d1[0] += d1[1]
        n2 += d2
    return result


# Floating-point reference

def term_values(u, v):
    return [np.ones_like(u), u, v, u * u, u * v, v * v, u**3, u * u * v, u * v * v, v**3]


def float_displacement(c, x, y):
    """Displacement in pixels, evaluated in floating point and clamped."""
    u = np.asarray(x, dtype=float) / 1024.0
    v = np.asarray(y, dtype=float) / 4096.0
    total = sum(coefficient / 65536.0 * term
                for coefficient, term in zip(c, term_values(u, v)))
    return np.clip(total, -12.0, 12.0)


def float_bilinear(padded, margin, sx, sy):
    """Bilinear sample at pixel positions (sx, sy), zero outside the field."""
    x0 = np.floor(sx)
    y0 = np.floor(sy)
    fx = sx - x0
    fy = sy - y0
    columns = np.clip(x0.astype(int) + margin, 0, padded.shape[1] - 2)
    rows = np.clip(y0.astype(int) + margin, 0, padded.shape[0] - 2)
    p00 = padded[rows, columns]
    p01 = padded[rows, columns + 1]
    p10 = padded[rows + 1, columns]
    p11 = padded[rows + 1, columns + 1]
    top = (1 - fx) * p00 + fx * p01
    bottom = (1 - fx) * p10 + fx * p11
    return (1 - fy) * top + fy * bottom


def float_envelope(padded, margin, x_range, y_range):
    """Smallest and largest bilinear sample over a box of positions."""
    def candidates(low, high):
        inner = np.clip(np.floor(high), low, high)
        return [low, high, inner]

    samples = [float_bilinear(padded, margin, sx, sy)
               for sx in candidates(*x_range) for sy in candidates(*y_range)]
    return np.min(samples, axis=0), np.max(samples, axis=0)


# Self-test

def random_polynomial(rng, dx_gradient, dy_gradient, amplitude=14.0, offset=6.0):
    """Random x and y coefficients in 2^-16 pixel, bounded in gradient and size."""
    def axis(gradient):
        shape = rng.uniform(-1.0, 1.0, TERMS)
        shape[0] = 0.0
        magnitude = np.sum(np.abs(shape))
        slope = np.abs(shape[1]) + 2 * np.abs(shape[3]) + np.abs(shape[4]) \
            + 3 * np.abs(shape[6]) + 2 * np.abs(shape[7]) + np.abs(shape[8])
        pixels = shape * min(gradient * 1024.0 / slope, amplitude / magnitude)
        pixels[0] = rng.uniform(-offset, offset)
        return [int(round(value * 65536)) for value in pixels]

    return axis(dx_gradient), axis(dy_gradient)


def selftest_fit(rng):
    """Count mismatches against numpy dot products, and saturated coefficients."""
    mismatches = 0
    saturated = 0
    for trial in range(300):
        weight_bits, mark_bits = [(16, 16), (12, 10), (16, 6)][trial % 3]
        weights = random_words(rng, 256, weight_bits)
        marks = random_words(rng, MARKS, mark_bits)
        count = int(rng.integers(1, MARKS + 1))
        c_x, c_y = fit(weights, marks, count)
        table = np.array(weights[:SCALE_WORD], dtype=np.int64).reshape(TERMS, MARKS)
        scales = np.array(weights[SCALE_WORD:SCALE_WORD + TERMS], dtype=np.int64)
        offsets = np.array(marks, dtype=np.int64)
        d_x = np.where(np.arange(MARKS) < count, halfword(offsets, 0), 0)
        d_y = np.where(np.arange(MARKS) < count, halfword(offsets, 16), 0)
        limit = (-(1 << 31), (1 << 31) - 1)
        expect_x = np.clip((halfword(table, 0) @ d_x) << (scales & 15), *limit)
        expect_y = np.clip((halfword(table, 16) @ d_y) << ((scales >> 16) & 15), *limit)
        mismatches += int(np.sum(expect_x != np.array(c_x)) + np.sum(expect_y != np.array(c_y)))
        saturated += int(np.sum(np.isin(np.concatenate([expect_x, expect_y]), limit)))
    return mismatches, saturated


def random_words(rng, count, bits):
    """Words of two signed halves, each of `bits` significant bits."""
    low = rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), count)
    high = rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), count)
    return [((int(h) & 0xffff) << 16) | (int(l) & 0xffff) for l, h in zip(low, high)]


def halfword(words, shift):
    return (((words >> shift) & 0xffff) ^ 0x8000) - 0x8000


def selftest_forward_differences(rng):
    mismatches = 0
    for trial in range(40):
        c = [int(value) for value in rng.integers(-(1 << 31), 1 << 31, TERMS)]
        stepped = forward_difference_numerators(c, 200)
        for y in range(200):
            mismatches += stepped[y] != row_cubic(c, y)
        b = row_cubic(c, int(rng.integers(0, MAX_ROWS)))
        stepped = forward_difference_row(b)
        mismatches += sum(stepped[x] != column_sum(b, x) for x in range(ROW_PIXELS))
    return mismatches


def selftest_displacement(rng):
    violations = 0
    checked = 0
    for trial in range(60):
        scale = [0.05, 0.5, 4.0][trial % 3]
        c_x, c_y = random_polynomial(rng, scale, scale, amplitude=4096.0, offset=20.0)
        for y in rng.integers(0, MAX_ROWS, 4):
            y = int(y)
            for c in (c_x, c_y):
                model = np.array(row_displacements(c, y))
                exact = 16.0 * np.array([sum(coefficient / 65536.0 * term for coefficient, term
                                             in zip(c, term_values(x / 1024.0, y / 4096.0)))
                                         for x in range(ROW_PIXELS)])
                low = np.clip(np.floor(exact - 1e-3), -192, 192)
                high = np.clip(np.floor(exact + 1e-6), -192, 192)
                violations += int(np.sum((model < low) | (model > high)))
                checked += ROW_PIXELS
    return violations, checked


def random_source(rng, rows, kind=None):
    kind = rng.integers(0, 4) if kind is None else kind
    y, x = np.mgrid[0:rows, 0:ROW_PIXELS]
    if kind == 0:
        return rng.integers(0, 16, (rows, ROW_PIXELS))
    if kind == 1:
        return np.where((x // int(rng.integers(1, 6))) % 2 == (y // 3) % 2, 15, 0)
    if kind == 2:
        return (x + 3 * y) % 16
    return np.full((rows, ROW_PIXELS), 15)


def ramp_polynomial(rng, slope):
    """Displacement with the given slope in pixels a column, zero at a random column."""
    centre = rng.uniform(64, 960)
    return [int(round(-slope * centre * 65536)), int(round(slope * 1024 * 65536))] + [0] * 8


def selftest_sample(rng, polynomial, fields, kind=None, rows=16):
    """Count output pixels outside the float envelope, and pixels checked."""
    violations = 0
    checked = 0
    margin = 32
    for trial in range(fields):
        source = random_source(rng, rows, kind)
        c_x, c_y = polynomial(rng)
        model = np.array(warp_field(source.tolist(), c_x, c_y))
        padded = np.zeros((rows + 2 * margin, ROW_PIXELS + 2 * margin))
        padded[margin:margin + rows, margin:margin + ROW_PIXELS] = source
        y, x = np.mgrid[0:rows, 0:ROW_PIXELS]
        sx = x + float_displacement(c_x, x, y)
        sy = y + float_displacement(c_y, x, y)

        # Floors place the sample up to 1/16 below and the row clamp 1/16 either way. The
        # row-reduction floors of b0, b1 and b2 can take up to 3 x 2^-16 pixel more.
        epsilon = 3 / 65536 + 1e-9
        x_range = (sx - 1 / 16 - epsilon, sx + epsilon)
        y_range = (sy - 2 / 16 - epsilon, sy + 1 / 16 + epsilon)
        low, high = float_envelope(padded, margin, x_range, y_range)
        outside = (model < np.floor(low + 0.5)) | (model > np.floor(high + 0.5))
        violations += int(np.sum(outside))
        checked += model.size
    return violations, checked


def selftest_examples():
    """Count wrong results among hand-worked values."""
    solid = [[15] * ROW_PIXELS for _ in range(2)]
    ramp = [[x % 16 for x in range(ROW_PIXELS)] for _ in range(2)]
    step = [[15] * 264 + [0] * (ROW_PIXELS - 264) for _ in range(2)]
    half = 8 * 4096

    # dx falls 1.5 pixels a column from +12 at column 252, so the limit moves the window
    falling = [390 * 65536, -1536 * 65536] + [0] * 8

    # scale word with junk outside its two fields, and one sum past each end of the range
    weights = [0] * 256
    weights[0] = (2 << 16) | 3
    weights[16] = 0x7fff7fff
    weights[SCALE_WORD] = 0xabc41235
    weights[SCALE_WORD + 1] = 0x000f000f
    marks = [((-7 & 0xffff) << 16) | 11] + [0x12345678] * 15
    c_x, c_y = fit(weights, marks, 1)

    examples = [
        (warp_row(solid, [half] + [0] * 9, [0] * 10, 0)[255], 15),
        (warp_row(solid, [half] + [0] * 9, [0] * 10, 0)[1023], 8),
        (warp_row(solid, [-half] + [0] * 9, [0] * 10, 0)[0], 8),
        (warp_row(ramp, [half] + [0] * 9, [0] * 10, 0)[3], 4),
        (warp_row(solid, [0] * 10, [-half] + [0] * 9, 0)[500], 8),
        (warp_row(step, falling, [0] * 10, 0)[253], 8),
        (column_sample(ramp, 16 * 20, 0, 0, 0)[0], 15),
        (column_sample(ramp, 600, 0, 0, 5)[0], 8),
        (column_sample(ramp, 100, 0, 0, 1)[0], 8),
        (column_sample(ramp, 250, 0, 0, 0)[0], 15),
        (column_sample(ramp, 16 * 5 + 8, 20, 0, 0)[1]["fy"], 16),
        (column_sample(ramp, 16 * 5 + 8, -3, 0, 0)[1]["fy"], 0),
        (row_cubic([-1, -1, -1, -1, -1, 0, 0, -1, 0, 0], 1), (-2, -2, -2, 0)),
        ((c_x[0], c_y[0]), (3 * 11 * 32, 2 * -7 * 16)),
        ((c_x[1], c_y[1]), ((1 << 31) - 1, -(1 << 31))),
    ]
    return sum(result != expected for result, expected in examples), len(examples)


def selftest_word_limit(rng, slopes, trials):
    """Compare the lanes' last groups with and without the word-base limit.

    Half of the trials take a random cubic whose dx gradient stays within the
    steepest slope of `slopes` (pixels a column) and look at all four lanes.
    The other half start dx at +12 pixels or more on the first column of one
    lane's last group and let it fall at a random slope from `slopes`.
    Returns the doses that the limit changes, the groups where it acts and
    the first changed group.
    """
    rows = 40
    source = rng.integers(0, 16, (rows, ROW_PIXELS)).tolist()
    changed = 0
    active = 0
    example = None
    for trial in range(trials):
        if trial % 2:
            c_x, _ = random_polynomial(rng, -slopes[0], 0.0, amplitude=2000.0, offset=16.0)
            _, c_y = random_polynomial(rng, 0.0, 0.95 / 48, amplitude=2.0, offset=2.0)
            lanes = range(4)
        else:
            lane = int(rng.integers(0, 4))
            first = LANE_PIXELS * lane + LANE_PIXELS - GROUP_COLUMNS
            slope = slopes[0] if trial % 8 == 0 else rng.uniform(*slopes)
            level = 12.0 + rng.uniform(0.0, 3.0 * abs(slope))
            curve = rng.uniform(-0.002, 0.002) if slopes[0] < -1.0 else 0.0
            c_x = [int(round(65536 * value)) for value in
                   (level - slope * first + curve * first**2,
                    1024 * (slope - 2 * curve * first), 0.0, 1024**2 * curve)] + [0] * 6
            _, c_y = random_polynomial(rng, 0.95, 0.95 / 48, amplitude=2.0, offset=2.0)
            lanes = [lane]
        y = int(rng.integers(12, rows - 12))
        b_x = row_cubic(c_x, y)
        b_y = row_cubic(c_y, y)
        for lane in lanes:
            first = LANE_PIXELS * lane + LANE_PIXELS - GROUP_COLUMNS
            columns = range(first, first + GROUP_COLUMNS)
            dx = {x: displacement(b_x, x) for x in columns}
            dy = {x: displacement(b_y, x) for x in columns}
            active += (16 * first + dx[first]) >> 7 > 32 * lane + 32
            limited = group_doses(source, dx, dy, y, first, limit=True)
            free = group_doses(source, dx, dy, y, first, limit=False)
            wrong = sum(a != b for a, b in zip(limited, free))
            changed += wrong
            if wrong and example is None:
                example = (f"c_x {c_x}, row {y}, columns {first} to {first + 3}: "
                           f"dx {[dx[x] for x in columns]}, dy {[dy[x] for x in columns]}, "
                           f"doses {limited} with the limit, {free} without")
    return changed, active, example


def selftest(seed):
    rng = np.random.default_rng(seed)
    failures = 0
    print(f"selftest: seed {seed}, faults {sorted(faults) or 'none'}")

    wrong, count = selftest_examples()
    print(f"selftest: {count} hand-worked values: {wrong} wrong")
    failures += wrong != 0

    mismatches, saturated = selftest_fit(rng)
    print(f"selftest: fit against integer dot products, 300 sets with random scale shifts, "
          f"{saturated} coefficients saturated: {mismatches} mismatches")
    failures += mismatches != 0 or saturated == 0

    mismatches = selftest_forward_differences(rng)
    print(f"selftest: forward differences against direct formulas: {mismatches} mismatches")
    failures += mismatches != 0

    violations, checked = selftest_displacement(rng)
    print(f"selftest: displacement against float polynomial, {checked} columns: "
          f"{violations} outside")
    failures += violations != 0

    # strictly inside the gradient condition
    violations, checked = selftest_sample(
        rng, lambda rng: random_polynomial(rng, 0.95, 0.95 / 48), 12)
    print(f"selftest: samples within the gradient condition, {checked} pixels: "
          f"{violations} outside the 1/16 pixel envelope")
    failures += violations != 0

    violations, checked = selftest_sample(
        rng, lambda rng: (ramp_polynomial(rng, rng.choice([-0.95, 0.95])),
                          ramp_polynomial(rng, rng.choice([-0.95, 0.95]) / 48)), 8, kind=0)
    print(f"selftest: ramps at 0.95 of the gradient limits, {checked} pixels: "
          f"{violations} outside the 1/16 pixel envelope")
    failures += violations != 0

    # outside it the shared window must show
    steep_y, checked_y = selftest_sample(
        rng, lambda rng: ([0] * 10, ramp_polynomial(rng, 0.1)), 6, kind=0)
    steep_x, checked_x = selftest_sample(
        rng, lambda rng: (ramp_polynomial(rng, rng.choice([-2.0, 2.0])), [0] * 10), 8, kind=0)
    print(f"selftest: dy slope 0.1 pixel a column, {checked_y} pixels: "
          f"{steep_y} outside the envelope (expected many)")
    print(f"selftest: dx slope 2 pixels a column either way, {checked_x} pixels: "
          f"{steep_x} outside the envelope (expected many)")
    failures += steep_y == 0 or steep_x == 0

    # the limit may change a dose only where dx falls faster than 1 pixel a column
    changed, active, _ = selftest_word_limit(rng, (-1.0, -0.05), 3000)
    print(f"selftest: word-base limit within the gradient condition, {active} limited groups: "
          f"{changed} doses changed")
    failures += changed != 0 or active == 0
    steep, active, example = selftest_word_limit(rng, (-3.0, -1.05), 1000)
    print(f"selftest: word-base limit with dx falling up to 3 pixels a column, "
          f"{active} limited groups: {steep} doses changed")
    if example:
        print(f"selftest: first change: {example}")

    print("selftest: PASS" if failures == 0 else f"selftest: FAIL ({failures} checks)")
    return 0 if failures == 0 else 1


# Case folders

BANNER = "// generated by tests/cases/gen_cases.py, do not edit"
CASE_FILES = ("header", "weights", "marks", "sets", "coefs", "raster", "warped")


def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def load_case(folder):
    folder = pathlib.Path(folder)
    case = {name: read_hex(folder / f"{name}.hex") for name in CASE_FILES}
    fields, sets = case["header"][0], case["header"][1]
    case["fields"] = fields
    case["mark_sets"] = sets
    rasters = []
    beat = 0
    for n in range(fields):
        rows = case["sets"][n] & 0x1fff
        pixels = unpack_beats(case["raster"][beat:beat + rows * ROW_BEATS])
        rasters.append([pixels[ROW_PIXELS * y:ROW_PIXELS * (y + 1)] for y in range(rows)])
        beat += rows * ROW_BEATS
    case["rasters"] = rasters
    return case


def mark_count(case, n):
    return (case["sets"][n] >> 16) & 0x1f


def case_coefficients(case, n):
    if case["sets"][n] >> 30 & 1:
        words = [signed(word, 32) for word in case["coefs"][20 * n:20 * n + 20]]
        return words[:TERMS], words[TERMS:]
    return fit(case["weights"], case["marks"][16 * n:16 * n + 16], mark_count(case, n))


def case_outputs(case):
    """Return the coefficient words of every set and the warped beats of every field."""
    coefficients = []
    for n in range(case["mark_sets"]):
        c_x, c_y = case_coefficients(case, n)
        coefficients.extend(c_x + c_y)
    beats = []
    for n in range(case["fields"]):
        c_x, c_y = case_coefficients(case, n)
        for row in warp_field(case["rasters"][n], c_x, c_y):
            beats.extend(pack_row(row))
    return coefficients, beats


def contract_errors(folder, case):
    """List the ways a case folder breaks the file contract of the testbench."""
    errors = []
    for name in CASE_FILES:
        with open(pathlib.Path(folder) / f"{name}.hex") as file:
            if file.readline().rstrip("\n") != BANNER:
                errors.append(f"{name}.hex does not start with the banner")
    fields, sets, beats, flags = case["header"]
    rows = [word & 0x1fff for word in case["sets"]]
    counts = [mark_count(case, n) for n in range(sets)]
    sizes = {"weights": 256, "marks": 16 * sets, "sets": sets, "coefs": 20 * sets,
             "raster": beats, "warped": beats}
    for name, size in sizes.items():
        if len(case[name]) != size:
            errors.append(f"{name}.hex holds {len(case[name])} words, not {size}")
    if not 1 <= fields <= sets or beats != ROW_BEATS * sum(rows[:fields]):
        errors.append("header does not match the sets")
    if flags != int(any(word >> 31 for word in case["sets"])):
        errors.append("header flags do not match the sets")
    for n, word in enumerate(case["sets"]):
        if not MIN_ROWS <= rows[n] <= MAX_ROWS or not 1 <= counts[n] <= MARKS \
                or word & 0x3fe0e000:
            errors.append(f"set {n}: settings word {word:08x} is not legal")
        if not all(case["marks"][16 * n + m] for m in range(counts[n], MARKS)):
            errors.append(f"set {n}: a junk mark word is 0")
    if not all(case["weights"][SCALE_WORD + TERMS:]):
        errors.append("a junk weight word is 0")
    return errors


def check_case(folder):
    case = load_case(folder)
    errors = contract_errors(folder, case)
    for error in errors:
        print(f"check: {error}")
    coefficients, beats = case_outputs(case)
    stored = [signed(word, 32) for word in case["coefs"]]
    for n in range(case["mark_sets"]):
        if stored[20 * n:20 * n + 20] != coefficients[20 * n:20 * n + 20]:
            print(f"check: set {n}: coefficients differ")
            errors.append(n)
    for n in range(case["fields"]):
        print(f"check: field {n}: {len(case['rasters'][n])} rows warped")
    wrong = sum(a != b for a, b in zip(beats, case["warped"]))
    wrong += abs(len(beats) - len(case["warped"]))
    if wrong:
        print(f"check: {wrong} warped beats differ")
        errors.append(wrong)
    print(f"check: {folder}: {'PASS' if not errors else 'FAIL'}")
    return 0 if not errors else 1


def fault_coverage(folder):
    """Print, for every fault, how many coefficient words and warped beats change."""
    case = load_case(folder)
    stored = [signed(word, 32) for word in case["coefs"]]
    print(f"faults: {folder}: {case['mark_sets']} sets, {len(case['warped'])} beats")
    for fault in FAULTS:
        faults.clear()
        faults.add(fault)
        coefficients, beats = case_outputs(case)
        faults.clear()
        sets = sum(coefficients[20 * n:20 * n + 20] != stored[20 * n:20 * n + 20]
                   for n in range(case["mark_sets"]))
        wrong = sum(a != b for a, b in zip(beats, case["warped"]))
        by_field = []
        beat = 0
        for raster in case["rasters"]:
            end = beat + ROW_BEATS * len(raster)
            by_field.append(sum(a != b for a, b in zip(beats[beat:end], case["warped"][beat:end])))
            beat = end
        print(f"faults: {fault:10s} {sets:3d} sets differ, {wrong:5d} beats differ "
              f"(by field {by_field})")
    return 0


def trace_pixel(folder, n, y, x):
    case = load_case(folder)
    field = case["rasters"][n]
    c_x, c_y = case_coefficients(case, n)
    print(f"c_x {c_x}")
    print(f"c_y {c_y}")
    b_x = row_cubic(c_x, y)
    b_y = row_cubic(c_y, y)
    print(f"row {y}: b_x {b_x} b_y {b_y}")
    first = x - x % GROUP_COLUMNS
    for column in range(first, first + GROUP_COLUMNS):
        dx = displacement(b_x, column)
        dy = displacement(b_y, column)
        print(f"column {column}: E_x {column_sum(b_x, column)} dx {dx} "
              f"E_y {column_sum(b_y, column)} dy {dy} sx {16 * column + dx} sy {16 * y + dy}")
    yb, wb = group_window(16 * first + displacement(b_x, first),
                          16 * y + displacement(b_y, first), first, "limit" not in faults)
    print(f"group {first // GROUP_COLUMNS}: yb {yb} wb {wb} "
          f"(columns {8 * wb} to {8 * wb + 15})")
    sx = 16 * x + displacement(b_x, x)
    sy = 16 * y + displacement(b_y, x)
    dose, detail = column_sample(field, sx, sy, yb, wb)
    print(" ".join(f"{key} {value}" for key, value in detail.items()))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Madura-AW reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--fault", action="append", default=[],
                        choices=FAULTS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("command", nargs="*")
    arguments = parser.parse_args()
    faults.update(arguments.fault)
    if arguments.selftest:
        return selftest(arguments.seed)
    if arguments.command[:1] == ["check"] and len(arguments.command) == 2:
        return check_case(arguments.command[1])
    if arguments.command[:1] == ["faults"] and len(arguments.command) == 2:
        return fault_coverage(arguments.command[1])
    if arguments.command[:1] == ["trace"] and len(arguments.command) == 5:
        n, y, x = map(int, arguments.command[2:])
        return trace_pixel(arguments.command[1], n, y, x)
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
