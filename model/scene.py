import random

import numpy as np

# Integer draws from the Mersenne Twister, so the scenes do not depend on the numpy version
class Noise:
    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self, low, high, shape):
        count = int(np.prod(shape))
        draw = self.generator.randrange
        return np.array([draw(low, high + 1) for _ in range(count)], dtype=np.int64).reshape(shape)


# TEXTURE

def smooth(values):
    padded = np.pad(values, ((0, 0), (1, 1)), mode="edge")
    return (padded[:, :-2] + 2 * padded[:, 1:-1] + padded[:, 2:]) // 4


def texture(noise, lines, width, detail, low=150, high=870, step=16):
    """Slow base field plus smoothed detail, with one detail amplitude or one per column."""
    coarse = noise.uniform(low, high, (lines, width // step + 2))
    columns = np.arange(width)
    left = columns // step
    fraction = columns % step
    base = (coarse[:, left] * (step - fraction) + coarse[:, left + 1] * fraction) // step
    amplitude = np.broadcast_to(np.asarray(detail, dtype=np.int64), (width,))
    grain = smooth(noise.uniform(-256, 256, (lines, width)))
    return np.clip(base + grain * amplitude[None, :] // 64, 0, 1023)


def periodic(noise, lines, width, period, low=100, high=900):
    tile = noise.uniform(low, high, (lines, period))
    return np.tile(tile, (1, width // period + 1))[:, :width]


def quarters(pixels):
    """Gradients before saturation, with the edge rule."""
    padded = np.pad(np.asarray(pixels, dtype=np.int64), ((0, 0), (1, 1)), mode="edge")
    return (padded[:, 2:] - padded[:, :-2]) >> 2


def gradient_steps(noise, image, places, values, low=40, high=983):
    """Set the pixels either side of each (line, column) so that its gradient before saturation is the value."""
    stepped = image.copy()
    for (line, column), value in zip(places, values):
        rise = 4 * int(value) + int(noise.uniform(0, 3, (1,))[0])
        start = int(noise.uniform(low - min(rise, 0), high - max(rise, 0), (1,))[0])
        stepped[line, column - 1] = start
        stepped[line, column + 1] = start + rise
    return stepped


def word_spikes(image, height=300):
    """Spike the last pixel of every word on even lines and the first on odd lines."""
    spiked = image.copy()
    columns = np.arange(image.shape[1])
    spiked[0::2, columns % 10 == 9] += height
    spiked[1::2, columns % 10 == 0] -= height
    return np.clip(spiked, 0, 1023)


# DISPARITY

def region_map(lines, width, regions):
    """Disparity per mono column from (first column, disparity) pairs, where -1 marks mono content of its own."""
    disparity = np.zeros((lines, width), dtype=np.int64)
    for index, (start, value) in enumerate(regions):
        end = regions[index + 1][0] if index + 1 < len(regions) else width
        disparity[:, start:end] = value
    return disparity


def stereo_pair(noise, world, disparity, other=None, scale=1024, bias=0, jitter=0):
    """Color is the world; mono column y shows world column y + d, scaled by scale/1024 plus bias."""
    lines, width = disparity.shape
    rows = np.arange(lines)[:, None]
    columns = np.arange(width)[None, :]
    mono = world[rows, columns + np.maximum(disparity, 0)]
    if other is not None:
        mono = np.where(disparity < 0, other, mono)
    mono = (mono * scale >> 10) + bias
    if jitter:
        mono = mono + noise.uniform(-jitter, jitter, (lines, width))
    return world[:, :width].copy(), np.clip(mono, 0, 1023)


def known_disparities(disparity, block, margin=128):
    """Every d under which all pixels of color block b come from the mono region of that d."""
    found = set()
    for d in range(min(margin, 8 * block + 1)):
        if np.all(disparity[:, 8 * block - d:8 * block + 8 - d] == d):
            found.add(d)
    return found


def edged(world, width, left, right, values):
    """Give the stripe edge pixels of both cameras their own values, in the world so that both see them."""
    marked = world.copy()
    for column, value in zip((0, width - 1, left, width - 1 + right), values):
        marked[:, column] = value
    return marked
