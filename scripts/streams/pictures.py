"""Synthetic YUV 4:2:0 pictures for the test streams."""

import numpy as np


def _gradient(width, height, index, direction):
    x = np.arange(width)[None, :]
    y = np.arange(height)[:, None]
    if direction == 0:
        ramp = 3 * x + 2 * y + 5 * index
    else:
        ramp = 4 * y - x + 7 * index
    return (ramp % 224) + 16


def _shapes(plane, index, rng_seed):
    rng = np.random.default_rng(rng_seed)
    height, width = plane.shape
    for shape in range(4):
        size = int(rng.integers(6, max(8, min(width, height) // 2)))
        start_x = int(rng.integers(0, width))
        start_y = int(rng.integers(0, height))
        step_x = int(rng.integers(-3, 4))
        step_y = int(rng.integers(-2, 3))
        value = int(rng.integers(20, 236))
        left = (start_x + step_x * index) % width
        top = (start_y + step_y * index) % height
        if shape % 2 == 0:
            plane[top:top + size, left:left + size] = value
        else:
            y, x = np.ogrid[:height, :width]
            disc = (x - left) ** 2 + (y - top) ** 2 < (size // 2) ** 2
            plane[disc] = value
    return plane


def picture(width, height, index, noise=0, shapes=True, seed=1):
    """One frame as (Y, Cb, Cr) uint8 planes.

    noise is the peak amplitude of the uniform noise added to luma and
    chroma; 0 gives a smooth picture, 120 gives one that no predictor helps.
    """
    luma = _gradient(width, height, index, seed % 2).astype(np.int32)
    if shapes:
        luma = _shapes(luma, index, seed)
    chroma_b = _gradient(width // 2, height // 2, index, 1 - seed % 2)
    chroma_r = 255 - _gradient(width // 2, height // 2, index + 3, seed % 2)
    planes = [luma, chroma_b.astype(np.int32), chroma_r.astype(np.int32)]

    if noise:
        rng = np.random.default_rng([seed, index])
        planes = [p + rng.integers(-noise, noise + 1, size=p.shape) for p in planes]
    return tuple(np.clip(p, 0, 255).astype(np.uint8) for p in planes)


def _smooth_noise(rng, height, width, amplitude):
    """Gaussian noise blurred to a correlation of about two samples."""
    taps = np.exp(-np.arange(-3, 4) ** 2 / 2.0)
    taps /= taps.sum()
    field = rng.standard_normal((height + 6, width + 6))
    field = np.apply_along_axis(np.convolve, 1, field, taps, "valid")
    field = np.apply_along_axis(np.convolve, 0, field, taps, "valid")
    return amplitude * field / field.std()


def detailed(width, height, index, seed=1, texture=26, grating=36):
    """One frame of fine texture, striped regions and soft-edged discs.

    This is the content on which an encoder picks the 8x8 transform for
    most intra macroblocks. texture and grating are the peak amplitudes of
    the fine texture and of each striped region.
    """
    rng = np.random.default_rng([seed, index, 8])
    y, x = np.mgrid[:height, :width].astype(float)
    luma = 60 + 0.6 * x + 0.4 * y + _smooth_noise(rng, height, width, texture / 2)

    # stripes inside soft discs
    for _ in range(3):
        frequency = rng.uniform(0.08, 0.25)
        angle = rng.uniform(0, np.pi)
        phase = rng.uniform(0, 2 * np.pi)
        centre_x = rng.uniform(0, width)
        centre_y = rng.uniform(0, height)
        radius = rng.uniform(width / 4, width / 2)
        distance = np.hypot(x - centre_x, y - centre_y)
        weight = 1 / (1 + np.exp((distance - radius) / 3))
        wave = np.sin(2 * np.pi * frequency * (x * np.cos(angle) + y * np.sin(angle)) + phase)
        luma += grating * weight * wave

    # discs with an edge of a few samples
    for _ in range(3):
        centre_x = rng.uniform(0, width)
        centre_y = rng.uniform(0, height)
        radius = rng.uniform(5, 14)
        distance = np.hypot(x - centre_x, y - centre_y)
        luma += rng.uniform(-50, 50) / (1 + np.exp(distance - radius))

    half_y, half_x = np.mgrid[:height // 2, :width // 2].astype(float)
    chroma_b = 120 + 0.5 * half_x + _smooth_noise(rng, height // 2, width // 2, 6)
    chroma_r = 136 - 0.4 * half_y + _smooth_noise(rng, height // 2, width // 2, 6)
    return tuple(np.clip(p, 0, 255).astype(np.uint8) for p in (luma, chroma_b, chroma_r))


def sequence(width, height, frames, noise=0, shapes=True, seed=1, content="plain"):
    """Frames packed as raw I420, the layout that x264 reads. content
    "detailed" takes the frames from detailed() and ignores noise and
    shapes."""
    chunks = []
    for index in range(frames):
        if content == "detailed":
            planes = detailed(width, height, index, seed)
        else:
            planes = picture(width, height, index, noise, shapes, seed)
        for plane in planes:
            chunks.append(plane.tobytes())
    return b"".join(chunks)
