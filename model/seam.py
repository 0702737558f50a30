from pyramid import LEVEL_COUNT, TILE_SIZE, build_pyramid
from tiles import TILE_STEP, constant_image, cut_tile, ramp_image, random_image, smooth_image
from warp import LANE_READY, STATUS_OK, Lane, Request, axis, respond

ONE = 256
AREA = 31 * ONE

# a level-0 point on this grid is exact in Q5.8 at every level
POINT_STEP = ONE >> 5


def level_coordinate(level_zero, level):
    return level_zero >> level


def own_tile_coverage():
    missing = []
    for level in range(LEVEL_COUNT):
        for point in range(AREA):
            if axis(level_coordinate(point, level), level) is None:
                missing.append((level, point))
                break
    return missing


def seam_overlap(level):
    both = []
    neither = []
    for point in range(0, 2 * AREA, POINT_STEP):
        first = axis(level_coordinate(point, level), level) is not None
        second = point >= AREA and axis(level_coordinate(point - AREA, level), level) is not None
        if first and second:
            both.append(point)
        if not first and not second:
            neither.append(point)
    return both, neither


def seam_images(seed):
    width = TILE_SIZE + TILE_STEP
    return {
        "constant": constant_image(width, width, 517),
        "ramp": ramp_image(width, width, 3, 5, 100),
        "smooth": smooth_image(width, width, seed),
        "random": random_image(width, width, seed),
    }


def answer(pyramid, x, y, level):
    lanes = [Lane(LANE_READY, 1, pyramid)]
    return respond(lanes, Request(x, y, level, 0, 0))


def compare_seam(image, stacked, y_step):
    tiles = [cut_tile(image, 0, 0), cut_tile(image, 0, 1) if stacked else cut_tile(image, 1, 0)]
    pyramids = [build_pyramid(tile) for tile in tiles]
    differences = {}
    for level in range(1, LEVEL_COUNT):
        both, _ = seam_overlap(level)
        worst = [0, 0, 0, 0]
        for across in both:
            for along in range(0, AREA, y_step):
                first_point = (across, along)
                second_point = (across - AREA, along)
                if stacked:
                    first_point = first_point[::-1]
                    second_point = second_point[::-1]
                first = answer(pyramids[0], level_coordinate(first_point[0], level),
                               level_coordinate(first_point[1], level), level)
                second = answer(pyramids[1], level_coordinate(second_point[0], level),
                                level_coordinate(second_point[1], level), level)
                if first.status != STATUS_OK or second.status != STATUS_OK:
                    raise ValueError("seam point out of range at level %d" % level)
                fields = zip((first.intensity, first.gx, first.gy, first.mag),
                             (second.intensity, second.gx, second.gy, second.mag))
                worst = [max(old, abs(a - b)) for old, (a, b) in zip(worst, fields)]
        differences[level] = worst
    return differences
