from collections import namedtuple

from bank_map import place
from pyramid import level_size, pixel_word

STATUS_OK = 0
STATUS_RANGE = 1
STATUS_BUSY = 2
STATUS_EMPTY = 3

LANE_EMPTY = 0
LANE_BUILDING = 1
LANE_READY = 2
LANE_BIST = 3

COORDINATE_BITS = 13
FRACTION_BITS = 8
WEIGHT_ONE = 256

Lane = namedtuple("Lane", "state tag pyramid")
Request = namedtuple("Request", "x y level cam tag")
Response = namedtuple("Response", "status intensity gx gy mag tag tile")


def axis(coordinate, level):
    whole = coordinate >> FRACTION_BITS
    fraction = coordinate & (WEIGHT_ONE - 1)
    size = level_size(level)
    limit = 30 if level == 0 else size - 1
    if whole > limit:
        return None
    if whole <= size - 2:
        return whole, fraction
    return size - 2, WEIGHT_ONE


def interpolate(values, wx, wy):
    top = values[0][0] * (WEIGHT_ONE - wx) + values[0][1] * wx
    bottom = values[1][0] * (WEIGHT_ONE - wx) + values[1][1] * wx
    total = top * (WEIGHT_ONE - wy) + bottom * wy
    return (total + 2048) >> 12


def read_quad(pyramid, level, qx, qy, wx, wy):
    quad = [[pyramid[level][qy + j][qx + i] for i in (0, 1)] for j in (0, 1)]
    intensity = interpolate([[pixel.intensity for pixel in row] for row in quad], wx, wy)
    gx = interpolate([[pixel.gx for pixel in row] for row in quad], wx, wy)
    gy = interpolate([[pixel.gy for pixel in row] for row in quad], wx, wy)
    mag = quad[int(wy >= 128)][int(wx >= 128)].mag
    return intensity, gx, gy, mag


def respond(lanes, request):
    if not 0 <= request.x < 1 << COORDINATE_BITS or not 0 <= request.y < 1 << COORDINATE_BITS:
        raise ValueError("coordinates are 13-bit Q5.8")
    horizontal = axis(request.x, request.level)
    vertical = axis(request.y, request.level)
    if horizontal is None or vertical is None:
        return Response(STATUS_RANGE, 0, 0, 0, 0, request.tag, 0)

    lane = lanes[request.cam]
    if lane.state in (LANE_BUILDING, LANE_BIST):
        return Response(STATUS_BUSY, 0, 0, 0, 0, request.tag, lane.tag)
    if lane.state == LANE_EMPTY:
        return Response(STATUS_EMPTY, 0, 0, 0, 0, request.tag, 0)

    qx, wx = horizontal
    qy, wy = vertical
    intensity, gx, gy, mag = read_quad(lane.pyramid, request.level, qx, qy, wx, wy)
    return Response(STATUS_OK, intensity, gx, gy, mag, request.tag, lane.tag)


def lane_read(pyramid, level, qx, qy):
    data = 0
    for j in (0, 1):
        for i in (0, 1):
            x = qx + i
            y = qy + j
            bank, _ = place(level, x, y)
            data |= pixel_word(pyramid[level][y][x]) << (64 * bank)
    return data
