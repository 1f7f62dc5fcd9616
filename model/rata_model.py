#!/usr/bin/env python3
"""Rata-BP reference model"""

import argparse
import sys
import time

import numpy as np

VIEWS = 512
CHANNELS = 512
ANGLES = 1024
RADII = 256
BANDS = 64
BAND_RADII = 4
BATCHES = 16
VIEWS_PER_BATCH = 32
PARTITIONS = 4
LANES = 8
BEATS_PER_BATCH = CHANNELS * PARTITIONS
SIDE = 512

T_OFFSET = 16744448
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_SCALE = 19898
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1


def wrap32(value):
    return ((np.asarray(value, dtype=np.int64) - INT32_MIN) & 0xFFFFFFFF) + INT32_MIN


# Cosine table

def cosine_table():
    i = np.arange(256)
    return np.rint(65536 * np.cos(2 * np.pi * i / ANGLES)).astype(np.int64)


def cosine(k, table):
    """Signed c(k) from the 256-word table, k in 0 .. 1023"""
    k = np.asarray(k, dtype=np.int64)
    quadrant = k >> 8
    m = k & 255
    word = np.asarray(table, dtype=np.int64) & 0x1FFFF
    mirrored = (quadrant & 1) == 1
    address = np.where(mirrored, 256 - m, m)

    # Address 256 does not exist, so the mirrored quadrants return 0 at m = 0.
    value = np.where(address < 256, word[np.minimum(address, 255)], 0)
    negative = (quadrant == 1) | (quadrant == 2)
    return np.where(negative, -value, value)


# Index, weight and lane value

def index_weight(r, k, table):
    t = np.asarray(r, dtype=np.int64) * cosine(k, table) + T_OFFSET
    return (t >> 16) & 511, (t >> 8) & 255


def lane_value(x0, x1, w):
    d = x1 - x0
    p = x0 * 256 + d * w
    return (p + 1) >> 1


# Band sums

def grid_sums(sino, radii, table):
    """S(r, j) for the given radii, shape (len(radii), 1024)"""
    sino = np.asarray(sino, dtype=np.int64)
    flat = sino.ravel()
    view = np.arange(VIEWS)[:, None]
    offset = (np.arange(ANGLES)[None, :] - view) % ANGLES
    row = view * CHANNELS
    sums = np.empty((len(radii), ANGLES), dtype=np.int64)
    for n, r in enumerate(radii):
        i0, w = index_weight(r, np.arange(ANGLES), table)
        index = i0[offset]
        x0 = flat[row + index]
        x1 = flat[row + ((index + 1) & 511)]
        sums[n] = wrap32(lane_value(x0, x1, w[offset]).sum(axis=0))
    return sums


def band_sums(sino, band, table):
    return grid_sums(sino, range(BAND_RADII * band, BAND_RADII * band + BAND_RADII), table)


# Pixel grid and band membership

def pixel_grid():
    """U, V and Q of every pixel, indexed [y, x]"""
    coord = 2 * np.arange(SIDE, dtype=np.int64) - (SIDE - 1)
    v, u = np.meshgrid(coord, coord, indexing="ij")
    return u, v, u * u + v * v


def in_band(q, band):
    low = 0 if band == 0 else (8 * band - 1) ** 2
    return (q >= low) & (q < (8 * band + 7) ** 2)


def band_of_pixel(q):
    """Band index of each Q, or -1 for a pixel outside the circle"""
    q = np.asarray(q, dtype=np.int64)
    band = np.full(q.shape, -1, dtype=np.int64)
    for b in range(BANDS):
        band[in_band(q, b)] = b
    band[q >= (SIDE - 1) ** 2] = -1
    return band


# Polar coordinates

def cordic(u, v):
    """rho64 and phi of odd pixel offsets U, V"""
    u = np.asarray(u, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    left = u < 0
    x = np.where(left, -u, u) << 6
    y = np.where(left, -v, v) << 6
    z = np.where(left, 32768, 0)
    for i, step in enumerate(CORDIC_ANGLES):
        up = y >= 0
        x, y = np.where(up, x + (y >> i), x - (y >> i)), np.where(up, y - (x >> i), y + (x >> i))
        z = np.where(up, z + step, z - step)
    return (x * CORDIC_SCALE + 32768) >> 16, z & 65535


# Resampling

def interpolate(sums, base, ri, fr, ji, fa):
    j1 = (ji + 1) & (ANGLES - 1)
    low = ri - base
    a0 = sums[low, ji] * (64 - fa) + sums[low, j1] * fa
    a1 = sums[low + 1, ji] * (64 - fa) + sums[low + 1, j1] * fa
    p = a0 * (64 - fr) + a1 * fr
    return np.clip((p + 2048) >> 12, INT32_MIN, INT32_MAX)


def resample(sums, band, u, v):
    """Pixel values of band b at U, V from its four radii of sums"""
    rho64, phi = cordic(u, v)
    base = BAND_RADII * band
    ri = np.minimum(np.maximum(rho64 >> 6, base), base + 2)
    fr = rho64 - 64 * ri
    return interpolate(sums, base, ri, fr, phi >> 6, phi & 63)


def band_pixels(band):
    """Row-major x, y of the band's annulus"""
    u, v, q = pixel_grid()
    y, x = np.nonzero(band_of_pixel(q) == band)
    return x, y


def outside_pixels():
    u, v, q = pixel_grid()
    y, x = np.nonzero(band_of_pixel(q) < 0)
    return x, y


def run(sino, band_first, band_last, table):
    """Pixel stream of a run as arrays x, y, value in output order"""
    xs, ys, values = [], [], []
    if band_first == 0:
        x, y = outside_pixels()
        xs.append(x)
        ys.append(y)
        values.append(np.zeros(x.shape, dtype=np.int64))
    for band in range(band_first, band_last + 1):
        sums = band_sums(sino, band, table)
        x, y = band_pixels(band)
        xs.append(x)
        ys.append(y)
        values.append(resample(sums, band, 2 * x - (SIDE - 1), 2 * y - (SIDE - 1)))
    return np.concatenate(xs), np.concatenate(ys), np.concatenate(values)


# Stream packing

def projection_beats(sino):
    """Lane samples of every beat, shape (16, 2048, 8), one band's stream"""
    sino = np.asarray(sino, dtype=np.int64)
    batch = np.arange(BATCHES)[:, None, None]
    beat = np.arange(BEATS_PER_BATCH)[None, :, None]
    lane = np.arange(LANES)[None, None, :]
    view = VIEWS_PER_BATCH * batch + VIEWS_PER_BATCH - 1 - LANES * (beat % PARTITIONS) - lane
    return sino[view, beat // PARTITIONS]


def beat_words(lanes):
    """128-bit beats as Python integers"""
    words = []
    for row in np.asarray(lanes).reshape(-1, LANES):
        word = 0
        for lane, sample in enumerate(row):
            word |= (int(sample) & 0xFFFF) << (16 * lane)
        words.append(word)
    return words


def pixel_words(x, y, value):
    return ((np.asarray(value, dtype=np.int64) & 0xFFFFFFFF)
            | (np.asarray(x, dtype=np.int64) << 32)
            | (np.asarray(y, dtype=np.int64) << 48))


# Scalar reference for the self-test

def scalar_cosine(k, table):
    quadrant, m = k >> 8, k & 255
    if quadrant in (1, 3):
        value = 0 if m == 0 else int(table[256 - m]) & 0x1FFFF
    else:
        value = int(table[m]) & 0x1FFFF
    return -value if quadrant in (1, 2) else value


def scalar_band_sum(sino, r, j, table):
    total = 0
    for view in range(VIEWS):
        t = r * scalar_cosine((j - view) % ANGLES, table) + T_OFFSET
        i0, w = (t >> 16) & 511, (t >> 8) & 255
        x0 = int(sino[view][i0])
        x1 = int(sino[view][(i0 + 1) % CHANNELS])
        total += (x0 * 256 + (x1 - x0) * w + 1) >> 1
    return (total + (1 << 31)) % (1 << 32) - (1 << 31)


def scalar_pixel(sums_of, band, x, y):
    u, v = 2 * x - 511, 2 * y - 511
    if u < 0:
        cx, cy, z = -u << 6, -v << 6, 32768
    else:
        cx, cy, z = u << 6, v << 6, 0
    for i, step in enumerate(CORDIC_ANGLES):
        if cy >= 0:
            cx, cy, z = cx + (cy >> i), cy - (cx >> i), z + step
        else:
            cx, cy, z = cx - (cy >> i), cy + (cx >> i), z - step
    phi = z & 65535
    rho64 = (cx * CORDIC_SCALE + 32768) >> 16
    ri = min(max(rho64 >> 6, 4 * band), 4 * band + 2)
    fr = rho64 - 64 * ri
    ji, fa = phi >> 6, phi & 63
    j1 = (ji + 1) & 1023
    a0 = sums_of(ri, ji) * (64 - fa) + sums_of(ri, j1) * fa
    a1 = sums_of(ri + 1, ji) * (64 - fa) + sums_of(ri + 1, j1) * fa
    return min(max((a0 * (64 - fr) + a1 * fr + 2048) >> 12, INT32_MIN), INT32_MAX)


# Self-test

class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, name, passed, detail=""):
        print(f"  {'pass' if passed else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def self_test():
    checks = Checks()
    table = cosine_table()
    rng = np.random.default_rng(7)

    print("cosine table")
    checks.expect("T[0] = 65536, T[128] = 46341, T[255] = 402",
                  (table[0], table[128], table[255]) == (65536, 46341, 402))
    k = np.arange(ANGLES)
    c = cosine(k, table)
    near_one = int(table[1])
    edges = {0: 65536, 255: 402, 256: 0, 257: -402, 511: -near_one, 512: -65536,
             767: -402, 768: 0, 769: 402, 1023: near_one}
    checks.expect("c(k) at the quadrant edges",
                  all(int(c[key]) == value for key, value in edges.items()),
                  " ".join(f"c({key})={int(c[key])}" for key in sorted(edges)))
    error = np.abs(c - 65536 * np.cos(2 * np.pi * k / ANGLES)).max()
    checks.expect("c(k) within 0.5 of 65536 cos for every k", error <= 0.5 + 1e-9,
                  f"max error {error:.4f}")
    checks.expect("c(k) matches the scalar table walk",
                  all(int(c[n]) == scalar_cosine(n, table) for n in range(ANGLES)))

    print("index and weight")
    r = np.arange(RADII)[:, None]
    t = r * c[None, :] + T_OFFSET
    i0, w = index_weight(r, k[None, :], table)
    checks.expect("t never negative", int(t.min()) >= 0, f"min t {int(t.min())}")
    checks.expect("i0 never exceeds 510", int(i0.max()) <= 510, f"max i0 {int(i0.max())}")
    checks.expect("r = 0 gives i0 = 255, w = 128 everywhere",
                  bool(np.all(i0[0] == 255) and np.all(w[0] == 128)))
    expected = 255.5 + r * np.cos(2 * np.pi * k / ANGLES)[None, :]
    position = i0 + w / 256
    checks.expect("i0 + w / 256 tracks the detector position",
                  float(np.abs(position - expected).max()) < 1 / 256 + 255 * 0.5 / 65536)

    print("lane value")
    extreme = np.array([-32768, 32767])
    x0, x1, weight = np.meshgrid(extreme, extreme, np.arange(256), indexing="ij")
    values = lane_value(x0, x1, weight)
    checks.expect("lane value spans [-2^22, 2^22 - 128]",
                  (int(values.min()), int(values.max())) == (-(1 << 22), (1 << 22) - 128))
    checks.expect("lane value rounds half up",
                  [int(lane_value(0, 1, weight)) for weight in (1, 3, 255)] == [1, 2, 128]
                  and int(lane_value(0, -1, 1)) == 0 and int(lane_value(0, -1, 3)) == -1)

    print("full-scale constants")
    for sample, total in ((32767, (1 << 31) - (1 << 16)), (-32768, -(1 << 31))):
        sino = np.full((VIEWS, CHANNELS), sample, dtype=np.int64)
        for band in (0, 1, 63):
            sums = band_sums(sino, band, table)
            x, y = band_pixels(band)
            pixels = resample(sums, band, 2 * x - 511, 2 * y - 511)
            checks.expect(f"constant {sample}, band {band}: every S and pixel = {total}",
                          bool(np.all(sums == total) and np.all(pixels == total)))

    print("band sums against the scalar reference")
    sino = rng.integers(-32768, 32768, size=(VIEWS, CHANNELS))
    picks = [(0, 0), (3, 1023), (128, 256), (129, 511), (255, 768), (255, 1), (200, 333)]
    radii = sorted({radius for radius, _ in picks})
    picked_sums = grid_sums(sino, radii, table)
    mismatches = [(radius, j) for radius, j in picks
                  if int(picked_sums[radii.index(radius), j])
                  != scalar_band_sum(sino, radius, j, table)]
    checks.expect("random sinogram, 7 voxels", not mismatches, f"mismatches {mismatches}")

    print("geometry of a linear sinogram")
    ramp = np.tile(np.arange(CHANNELS) - 256, (VIEWS, 1))
    radii = [0, 17, 100, 255]
    sums = grid_sums(ramp, radii, table)
    view = np.arange(VIEWS)[:, None]
    angle = 2 * np.pi * (np.arange(ANGLES)[None, :] - view) / ANGLES
    worst = 0.0
    for n, radius in enumerate(radii):
        ideal = 128 * (radius * np.cos(angle) - 0.5).sum(axis=0)
        worst = max(worst, float(np.abs(sums[n] - ideal).max()))
    checks.expect("S within 64 units of the exact detector positions",
                  worst <= 64, f"max error {worst:.1f}")

    print("pixel bands and polar coordinates")
    u, v, q = pixel_grid()
    band = band_of_pixel(q)
    inside = int((band >= 0).sum())
    outside = int((band < 0).sum())
    checks.expect("205,012 pixels inside, 57,132 outside", (inside, outside) == (205012, 57132),
                  f"{inside} inside, {outside} outside")
    hits = np.zeros(q.shape, dtype=np.int64)
    for b in range(BANDS):
        hits += in_band(q, b)
    hits += q >= (SIDE - 1) ** 2
    checks.expect("every pixel in exactly one band or outside", bool(np.all(hits == 1)))
    rho64, phi = cordic(u, v)
    exact_rho = 32 * np.sqrt(q)
    exact_phi = np.mod(np.arctan2(v, u), 2 * np.pi) * 65536 / (2 * np.pi)
    phi_error = np.abs((phi - exact_phi + 32768) % 65536 - 32768)
    radial = np.abs(rho64 - exact_rho)[band >= 0] / 64
    tangential = (phi_error * exact_rho / 64 * 2 * np.pi / 65536)[band >= 0]
    checks.expect("CORDIC radius within 0.05 pixel", float(radial.max()) < 0.05,
                  f"max {float(radial.max()):.4f}")
    checks.expect("CORDIC angle within 0.1 pixel along the arc", float(tangential.max()) < 0.1,
                  f"max {float(tangential.max()):.4f}")

    # The CORDIC's truncation pushes fr slightly past the ideal -32 .. 95 at the band edges.
    ri_band = np.minimum(np.maximum(rho64 >> 6, 4 * band), 4 * band + 2)
    fr = (rho64 - 64 * ri_band)[band >= 0]
    checks.expect("fr stays in -33 .. 97, inside 8-bit signed",
                  int(fr.min()) >= -33 and int(fr.max()) <= 97,
                  f"{int(fr.min())} .. {int(fr.max())}")

    print("pixels against the scalar reference")
    for b in (0, 20, 63):
        sums = band_sums(sino, b, table)
        x, y = band_pixels(b)
        values = resample(sums, b, 2 * x - 511, 2 * y - 511)
        chosen = rng.choice(len(x), size=25, replace=False)
        lookup = lambda radius, j: int(sums[radius - 4 * b, j])
        bad = [int(n) for n in chosen
               if scalar_pixel(lookup, b, int(x[n]), int(y[n])) != int(values[n])]
        checks.expect(f"band {b}, 25 random pixels", not bad, f"mismatches {bad}")

    print("stream packing")
    lanes = projection_beats(sino)
    checks.expect("batch 0 beat 0 lane 0 is view 31 channel 0", int(lanes[0, 0, 0]) == sino[31, 0])
    checks.expect("batch 15 beat 2047 lane 7 is view 480 channel 511",
                  int(lanes[15, 2047, 7]) == sino[480, 511])
    rebuilt = np.zeros_like(sino)
    for batch in range(BATCHES):
        for p in range(PARTITIONS):
            for lane in range(LANES):
                rebuilt[32 * batch + 31 - 8 * p - lane] = lanes[batch, p::PARTITIONS, lane]
    checks.expect("stream order covers the sinogram once", bool(np.array_equal(rebuilt, sino)))
    word = beat_words(np.array([[-1, 0, 0, 0, 0, 0, 0, -32768]]))[0]
    checks.expect("lane 0 in bits 15:0, lane 7 in bits 127:112",
                  word == (0x8000 << 112) | 0xFFFF)
    pixel = int(pixel_words(511, 300, -2))
    checks.expect("pixel beat packing", pixel == (300 << 48) | (511 << 32) | 0xFFFFFFFE,
                  f"{pixel:016x}")

    print("run order")
    x, y, values = run(np.zeros((VIEWS, CHANNELS), dtype=np.int64), 0, 2, table)
    sizes = [outside] + [int((band == b).sum()) for b in range(3)]
    starts = np.cumsum([0] + sizes)
    groups = [band[y[a:e], x[a:e]] for a, e in zip(starts[:-1], starts[1:])]
    checks.expect("bands 0 to 2 emit outside, band 0, band 1, band 2",
                  len(x) == starts[-1]
                  and all(bool(np.all(group == b)) for group, b in zip(groups, (-1, 0, 1, 2))),
                  f"group sizes {sizes}")
    order = y * SIDE + x
    checks.expect("each group in row-major order",
                  all(bool(np.all(np.diff(order[a:e]) > 0)) for a, e in zip(starts[:-1], starts[1:])))

    print(f"{checks.failures} failure(s)")
    return checks.failures == 0


# Accuracy

def accuracy():
    import phantom

    table = cosine_table()
    print("building the phantom sinogram")
    sino, gain = phantom.sinogram()

    print("summing the full polar grid, 256 radii")
    start = time.time()
    full = grid_sums(sino, range(RADII), table)
    print(f"  {time.time() - start:.1f} s")

    u, v, q = pixel_grid()
    band = band_of_pixel(q)
    inside = band >= 0
    print(f"pixels inside rho = 255.5: {int(inside.sum())}, outside: {int((~inside).sum())}")

    # Compare on the same CORDIC coordinates, so the radial weight is the only difference.
    rho64, phi = cordic(u, v)
    ji, fa = phi >> 6, phi & 63
    model = np.zeros(q.shape, dtype=np.int64)
    for b in range(BANDS):
        member = band == b
        base = BAND_RADII * b
        ri = np.minimum(np.maximum(rho64[member] >> 6, base), base + 2)
        model[member] = interpolate(full[base:base + 4], base, ri,
                                    rho64[member] - 64 * ri, ji[member], fa[member])

    # Clamp the reference at radius 254 because no radius 256 exists to interpolate towards.
    ri = np.minimum(rho64 >> 6, RADII - 2)
    reference = interpolate(full, 0, ri, rho64 - 64 * ri, ji, fa)

    base = BAND_RADII * np.maximum(band, 0)
    margin = inside & ((rho64 < 64 * base) | (rho64 > 64 * (base + 3)))
    span = float(reference[inside].max() - reference[inside].min())
    error = (model - reference).astype(np.float64)

    print("band-edge extrapolation against bilinear interpolation on the full grid")
    print(f"  image range {span:.0f} (units of 2^-7 LSB over 512 views)")
    print(f"  {'region':<10}{'pixels':>9}{'max error':>14}{'RMS error':>14}")
    for name, region in (("margins", margin), ("inner", inside & ~margin), ("overall", inside)):
        e = error[region]
        print(f"  {name:<10}{int(region.sum()):>9}{np.abs(e).max() / span:>14.3e}"
              f"{np.sqrt(np.mean(e * e)) / span:>14.3e}")

    # Scale by pi / 512 for the view sum and by 128 * gain for the sample units.
    density = phantom.image()
    analytic = np.pi / (VIEWS * 128 * gain)
    values = model[inside].astype(np.float64)
    fitted = float((values * density[inside]).sum() / (values * values).sum())
    recon = model * analytic
    density_span = float(density.max() - density.min())
    residual = (recon - density)[inside]
    rms = float(np.sqrt(np.mean(residual ** 2))) / density_span
    median = float(np.median(np.abs(residual))) / density_span
    print("reconstruction against the phantom")
    print(f"  fitted scale / analytic scale {fitted / analytic:.4f}")
    print(f"  RMS error {rms:.3e}, median absolute error {median:.3e} of the phantom range")

    # Fail on a geometry fault, which shows as a wrong scale or a large residual.
    passed = abs(fitted / analytic - 1) < 0.05 and rms < 0.05
    print("geometry check " + ("passed" if passed else "FAILED"))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Rata-BP reference model")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--self-test", action="store_true")
    mode.add_argument("--accuracy", action="store_true")
    args = parser.parse_args()
    start = time.time()
    passed = self_test() if args.self_test else accuracy()
    print(f"done in {time.time() - start:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
