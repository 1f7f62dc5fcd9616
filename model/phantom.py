"""Ellipse phantom and its filtered sinogram"""

# The geometry follows the specification's arithmetic. View v lies at angle
# theta = v * pi / 512 and channel c at detector coordinate s = c - 255.5, with
# s = X cos(theta) + Y sin(theta). Pixel (x, y) sits at X = x - 255.5 and
# Y = y - 255.5. All lengths are in pixels.
#
# Each ellipse is (X0, Y0, a, b, alpha, density): centre, semi-axes, the
# angle of axis a from +X towards +Y in degrees, and the density it adds.
# Each channel integrates its bin of width 1 over 8 sub-samples, then the
# discrete ramp filter (Ram-Lak, sample spacing 1) is applied with zero padding.
# The filtered projections are scaled so that the largest magnitude becomes
# PEAK_SAMPLE and rounded to 16-bit two's complement.

import numpy as np

VIEWS = 512
CHANNELS = 512
CENTRE = 255.5
PEAK_SAMPLE = 31000
BIN_SUBSAMPLES = 8

ELLIPSES = (
    (0.0, 0.0, 215.0, 170.0, 0.0, 1.0),
    (0.0, -8.0, 200.0, 152.0, 0.0, -0.6),
    (95.0, 40.0, 45.0, 22.0, 30.0, 0.35),
    (-75.0, 50.0, 28.0, 52.0, -20.0, -0.2),
    (20.0, -120.0, 16.0, 16.0, 0.0, 0.5),
    (-30.0, -40.0, 9.0, 14.0, 45.0, 0.8),
)


def view_angles():
    return np.arange(VIEWS) * np.pi / VIEWS


def line_integrals(theta, s):
    """Exact projections of the ellipses at angles theta and offsets s"""
    total = np.zeros(np.broadcast(theta, s).shape)
    for x0, y0, a, b, alpha, density in ELLIPSES:
        rotation = theta - np.radians(alpha)
        extent2 = (a * np.cos(rotation)) ** 2 + (b * np.sin(rotation)) ** 2
        offset = s - (x0 * np.cos(theta) + y0 * np.sin(theta))
        chord2 = np.maximum(extent2 - offset ** 2, 0.0)
        total += 2.0 * density * a * b * np.sqrt(chord2) / extent2
    return total


def projections():
    """Bin-averaged projections, shape (views, channels)"""
    theta = view_angles()[:, None, None]
    channel = np.arange(CHANNELS)[None, :, None]
    sub = (np.arange(BIN_SUBSAMPLES)[None, None, :] + 0.5) / BIN_SUBSAMPLES - 0.5
    return line_integrals(theta, channel - CENTRE + sub).mean(axis=2)


def ramp_kernel():
    """Ram-Lak taps for offsets -511 .. 511"""
    n = np.arange(-(CHANNELS - 1), CHANNELS)
    taps = np.zeros(n.shape)
    taps[n == 0] = 0.25
    odd = (n % 2) == 1
    taps[odd] = -1.0 / (np.pi * n[odd]) ** 2
    return taps


def filtered_projections():
    taps = ramp_kernel()
    rows = [np.convolve(row, taps)[CHANNELS - 1:2 * CHANNELS - 1]
            for row in projections()]
    return np.array(rows)


def sinogram():
    """Integer sinogram (views, channels) and the gain from density to LSB"""
    filtered = filtered_projections()
    gain = PEAK_SAMPLE / np.abs(filtered).max()
    samples = np.rint(filtered * gain).astype(np.int64)
    if samples.min() < -32768 or samples.max() > 32767:
        raise ValueError("phantom sinogram clips")
    return samples, gain


def image(subsamples=4):
    """Phantom density averaged over each pixel, indexed [y, x]"""
    sub = (np.arange(subsamples) + 0.5) / subsamples - 0.5
    coord = np.arange(CHANNELS) - CENTRE
    fine = (coord[:, None] + sub[None, :]).ravel()
    y, x = np.meshgrid(fine, fine, indexing="ij")
    density = np.zeros(x.shape)
    for x0, y0, a, b, alpha, value in ELLIPSES:
        cos_a, sin_a = np.cos(np.radians(alpha)), np.sin(np.radians(alpha))
        u = (x - x0) * cos_a + (y - y0) * sin_a
        v = -(x - x0) * sin_a + (y - y0) * cos_a
        density += np.where((u / a) ** 2 + (v / b) ** 2 <= 1.0, value, 0.0)
    shape = (CHANNELS, subsamples, CHANNELS, subsamples)
    return density.reshape(shape).mean(axis=(1, 3))
