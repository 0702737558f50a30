import math
import random

from pyramid import PIXEL_MAX, TILE_SIZE, clamp

TILE_STEP = 31


def random_image(width, height, seed):
    generator = random.Random(seed)
    return [[generator.randint(0, PIXEL_MAX) for _ in range(width)] for _ in range(height)]


def ramp_image(width, height, slope_x, slope_y, base):
    return [[clamp(base + slope_x * column + slope_y * row, 0, PIXEL_MAX) for column in range(width)]
            for row in range(height)]


def constant_image(width, height, value):
    return [[value] * width for _ in range(height)]


def smooth_image(width, height, seed):
    generator = random.Random(seed)
    waves = [(generator.uniform(0.02, 0.06), generator.uniform(0.02, 0.06), generator.uniform(0, 2 * math.pi))
             for _ in range(3)]
    image = []
    for row in range(height):
        line = []
        for column in range(width):
            value = sum(math.sin(fx * column + fy * row + phase) for fx, fy, phase in waves)
            line.append(clamp(int(round(512 + 100 * value)), 0, PIXEL_MAX))
        image.append(line)
    return image


def stripe_image(width, height):
    return [[PIXEL_MAX if (column // 2 + row // 2) % 2 else 0 for column in range(width)] for row in range(height)]


def cut_tile(image, tile_x, tile_y):
    left = TILE_STEP * tile_x
    top = TILE_STEP * tile_y
    return [row[left:left + TILE_SIZE] for row in image[top:top + TILE_SIZE]]


def tile_of_kind(kind, seed):
    if kind == "random":
        return random_image(TILE_SIZE, TILE_SIZE, seed)
    if kind == "ramp":
        return ramp_image(TILE_SIZE, TILE_SIZE, 3, 5, 100)
    if kind == "smooth":
        return smooth_image(TILE_SIZE, TILE_SIZE, seed)
    if kind == "stripes":
        return stripe_image(TILE_SIZE, TILE_SIZE)
    if kind == "zero":
        return constant_image(TILE_SIZE, TILE_SIZE, 0)
    if kind == "full":
        return constant_image(TILE_SIZE, TILE_SIZE, PIXEL_MAX)
    raise ValueError("unknown tile kind %s" % kind)


TILE_KINDS = ("random", "ramp", "smooth", "stripes", "zero", "full")


def read_tile(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0]
            values.extend(int(token) for token in text.split())
    if len(values) != TILE_SIZE * TILE_SIZE:
        raise ValueError("%s holds %d pixels, a tile has 1296" % (path, len(values)))
    return [values[row * TILE_SIZE:(row + 1) * TILE_SIZE] for row in range(TILE_SIZE)]
