from pyramid import APRON, TAPS, Pixel


def pad_edges(image):
    # replicate two pixels on every side
    rows = [[row[0]] * 2 + row + [row[-1]] * 2 for row in image]
    return [rows[0]] * 2 + rows + [rows[-1]] * 2


def separable_blur(padded, centre_offset, size):
    horizontal = []
    for row in padded:
        horizontal.append([sum(weight * row[centre_offset + 2 * i + k - 2] for k, weight in enumerate(TAPS))
                           for i in range(size)])
    result = []
    for j in range(size):
        result.append([(sum(weight * horizontal[centre_offset + 2 * j + k - 2][i] for k, weight in enumerate(TAPS)) + 128) // 256
                       for i in range(size)])
    return result


def extrapolated_gradient(image, x, y):
    size = len(image)

    def value(column, row):
        # linear extrapolation past the edge turns the central difference into twice the one-sided one
        if column < 0:
            return 2 * value(0, row) - value(1, row)
        if column >= size:
            return 2 * value(size - 1, row) - value(size - 2, row)
        if row < 0:
            return 2 * value(column, 0) - value(column, 1)
        if row >= size:
            return 2 * value(column, size - 1) - value(column, size - 2)
        return image[row][column]

    return value(x + 1, y) - value(x - 1, y), value(x, y + 1) - value(x, y - 1)


def reference_pyramid(tile):
    inner = [row[APRON:APRON + 32] for row in tile[APRON:APRON + 32]]
    levels = [[]]
    for y in range(32):
        row = []
        for x in range(32):
            gx = tile[y + 2][x + 3] - tile[y + 2][x + 1]
            gy = tile[y + 3][x + 2] - tile[y + 1][x + 2]
            row.append(Pixel(inner[y][x], gx, gy, gx * gx + gy * gy))
        levels[0].append(row)

    images = [separable_blur(tile, APRON, 16)]
    images.append(separable_blur(pad_edges(images[0]), 2, 8))
    images.append(separable_blur(pad_edges(images[1]), 2, 4))
    for image in images:
        size = len(image)
        level = []
        for y in range(size):
            row = []
            for x in range(size):
                gx, gy = extrapolated_gradient(image, x, y)
                row.append(Pixel(image[y][x], gx, gy, gx * gx + gy * gy))
            level.append(row)
        levels.append(level)
    return levels
