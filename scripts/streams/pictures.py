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


def sequence(width, height, frames, noise=0, shapes=True, seed=1):
    """Frames packed as raw I420, the layout that x264 reads."""
    chunks = []
    for index in range(frames):
        for plane in picture(width, height, index, noise, shapes, seed):
            chunks.append(plane.tobytes())
    return b"".join(chunks)
