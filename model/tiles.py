"""Synthetic test tiles: flat, ramp, natural-like and text-like."""

import math
import random

TILE = 32


def flat(value=100):
    return [value] * (TILE * TILE)


def ramp():
    return [(index % TILE) + (index // TILE) for index in range(TILE * TILE)]


def natural(seed):
    """A smooth gradient with soft blobs and sensor noise."""
    generator = random.Random(seed)
    slope_x = generator.uniform(-3, 3)
    slope_y = generator.uniform(-3, 3)
    mean = generator.uniform(60, 190)
    blobs = []
    for _ in range(generator.randint(3, 8)):
        blobs.append((generator.uniform(0, 31), generator.uniform(0, 31),
                      generator.uniform(1.5, 6), generator.uniform(-90, 90)))
    pixels = []
    for index in range(TILE * TILE):
        x = index % TILE
        y = index // TILE
        value = mean + slope_x * (x - 16) + slope_y * (y - 16)
        for blob_x, blob_y, radius, height in blobs:
            distance = (x - blob_x) ** 2 + (y - blob_y) ** 2
            value += height * math.exp(-distance / (2 * radius * radius))
        value += generator.gauss(0, 4)
        pixels.append(max(0, min(255, int(round(value)))))
    return pixels


GLYPHS = {
    "I": [(2, row) for row in range(10)] + [(3, row) for row in range(10)],
    "L": [(0, row) for row in range(10)] + [(column, 9) for column in range(1, 5)],
    "O": [(column, 0) for column in range(5)] + [(column, 9) for column in range(5)]
         + [(0, row) for row in range(1, 9)] + [(4, row) for row in range(1, 9)],
    "T": [(column, 0) for column in range(5)] + [(2, row) for row in range(1, 10)],
}


def text(seed, count=4, top=10):
    """Dark glyphs of 5x10 pixels on a light, slightly noisy background."""
    generator = random.Random(seed)
    pixels = [200 + generator.randint(-3, 3) for _ in range(TILE * TILE)]
    for position in range(count):
        left = 2 + position * 7
        level = 40 + generator.randint(0, 20)
        for column, row in GLYPHS[generator.choice(sorted(GLYPHS))]:
            pixels[(top + row) * TILE + left + column] = level + generator.randint(-2, 2)
    return pixels


def checkerboard():
    return [0 if (index % TILE + index // TILE) % 2 == 0 else 255 for index in range(TILE * TILE)]
