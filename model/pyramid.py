import sys
from collections import namedtuple

TILE_SIZE = 36
APRON = 2
LEVEL_COUNT = 4
PIXEL_MAX = 1023
TAPS = (1, 4, 6, 4, 1)

INTENSITY_BITS = 10
GRADIENT_BITS = 12
MAGNITUDE_BITS = 23

Pixel = namedtuple("Pixel", "intensity gx gy mag")


def level_size(level):
    return 32 >> level


def clamp(value, low, high):
    return min(max(value, low), high)


def check_tile(tile):
    if len(tile) != TILE_SIZE or any(len(row) != TILE_SIZE for row in tile):
        raise ValueError("a tile is 36 rows of 36 pixels")
    for row in tile:
        for value in row:
            if not 0 <= value <= PIXEL_MAX:
                raise ValueError("pixel %d is not a 10-bit value" % value)


def blur(source, offset, size):
    last = len(source) - 1
    result = []
    for j in range(size):
        row = []
        for i in range(size):
            total = 0
            for v in range(-2, 3):
                line = source[clamp(2 * j + v + offset, 0, last)]
                for u in range(-2, 3):
                    total += TAPS[v + 2] * TAPS[u + 2] * line[clamp(2 * i + u + offset, 0, last)]
            row.append((total + 128) >> 8)
        result.append(row)
    return result


def intensities(tile):
    check_tile(tile)
    levels = [[row[APRON:APRON + 32] for row in tile[APRON:APRON + 32]]]

    # level 1 reads the apron, so its taps never leave the tile
    levels.append(blur(tile, APRON, level_size(1)))

    # levels 2 and 3 replicate the edge of the level above
    for level in (2, 3):
        levels.append(blur(levels[-1], 0, level_size(level)))
    return levels


def edge_difference(values, index):
    last = len(values) - 1
    if index == 0:
        return 2 * (values[1] - values[0])
    if index == last:
        return 2 * (values[last] - values[last - 1])
    return values[index + 1] - values[index - 1]


def level_zero_pixels(tile):
    pixels = []
    for y in range(32):
        row = []
        for x in range(32):
            column = x + APRON
            line = y + APRON
            gx = tile[line][column + 1] - tile[line][column - 1]
            gy = tile[line + 1][column] - tile[line - 1][column]
            row.append(Pixel(tile[line][column], gx, gy, gx * gx + gy * gy))
        pixels.append(row)
    return pixels


def upper_pixels(image):
    size = len(image)
    pixels = []
    for y in range(size):
        row = []
        for x in range(size):
            gx = edge_difference(image[y], x)
            gy = edge_difference([image[k][x] for k in range(size)], y)
            row.append(Pixel(image[y][x], gx, gy, gx * gx + gy * gy))
        pixels.append(row)
    return pixels


def build_pyramid(tile):
    images = intensities(tile)
    pyramid = [level_zero_pixels(tile)]
    for level in range(1, LEVEL_COUNT):
        pyramid.append(upper_pixels(images[level]))
    return pyramid


def pixel_word(pixel):
    gradient_limit = 1 << (GRADIENT_BITS - 1)
    if not 0 <= pixel.intensity < 1 << INTENSITY_BITS:
        raise ValueError("intensity out of range")
    for gradient in (pixel.gx, pixel.gy):
        if not -gradient_limit <= gradient < gradient_limit:
            raise ValueError("gradient %d does not fit 12 bits" % gradient)
    if not 0 <= pixel.mag < 1 << MAGNITUDE_BITS:
        raise ValueError("magnitude does not fit 23 bits")
    word = pixel.intensity
    word |= (pixel.gx & 0xfff) << 10
    word |= (pixel.gy & 0xfff) << 22
    word |= pixel.mag << 34
    return word


def signed(value, bits):
    if value >= 1 << (bits - 1):
        return value - (1 << bits)
    return value


def unpack_word(word):
    if word >> 57:
        raise ValueError("bits 63 to 57 of a pixel word are 0")
    return Pixel(word & 0x3ff,
                 signed((word >> 10) & 0xfff, 12),
                 signed((word >> 22) & 0xfff, 12),
                 (word >> 34) & 0x7fffff)


if __name__ == "__main__":
    # keep bytecode caches out of the source folder
    sys.dont_write_bytecode = True
    import command_line
    sys.exit(command_line.main(sys.argv[1:]))
