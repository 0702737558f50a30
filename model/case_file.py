import random

from bank_map import place, upper_writes, write_period, write_slot
from pyramid import LEVEL_COUNT, TILE_SIZE, build_pyramid, level_size, pixel_word
from warp import LANE_READY, Lane, Request, lane_read, respond

PIXELS_PER_BEAT = 8


def tile_beats(tile, cam, tag):
    pixels = [value for row in tile for value in row]
    count = len(pixels) // PIXELS_PER_BEAT
    beats = []
    for index in range(count):
        data = 0
        for k in range(PIXELS_PER_BEAT):
            data |= pixels[PIXELS_PER_BEAT * index + k] << (10 * k)
        data |= cam << 80
        data |= int(index == 0) << 82
        data |= int(index == count - 1) << 83
        data |= tag << 84
        beats.append(data)
    return beats


def random_requests(count, cam, seed):
    generator = random.Random(seed)
    requests = []
    for index in range(count):
        level = generator.randrange(LEVEL_COUNT)
        size = level_size(level)
        limit = 30 if level == 0 else size - 1
        choice = generator.random()
        coordinates = []
        for _ in range(2):
            if choice < 0.7:
                whole = generator.randint(0, limit)
            elif choice < 0.85:
                whole = limit
            else:
                whole = generator.randint(0, 31)
            fraction = generator.choice((0, 127, 128, 255, generator.randrange(256)))
            coordinates.append(whole << 8 | fraction)
        requests.append(Request(coordinates[0], coordinates[1], level, cam, index & 0xff))
    return requests


def write_case(path, name, tile, cam, tag, delay, request_count, seed):
    pyramid = build_pyramid(tile)
    lanes = [Lane(LANE_READY if lane == cam else 0, tag if lane == cam else 0, pyramid if lane == cam else None)
             for lane in range(4)]
    lines = ["case %s" % name, "tile %d %d" % (cam, tag), "delay %d" % delay]

    for index, data in enumerate(tile_beats(tile, cam, tag)):
        lines.append("beat %d %024x" % (index, data))

    for level in range(LEVEL_COUNT):
        size = level_size(level)
        for y in range(size):
            for x in range(size):
                bank, address = place(level, x, y)
                lines.append("word %d %d %d %d %d %016x" % (level, x, y, bank, address, pixel_word(pyramid[level][y][x])))

    for cycle, level, x, y in upper_writes(delay):
        bank, address = place(level, x, y)
        lines.append("write %d %d %d %d %d %d %d %d" % (
            cycle, write_period(level, y), write_slot(level, x), level, x, y, bank, address))

    for level in range(LEVEL_COUNT):
        size = level_size(level)
        for qy in range(size - 1):
            for qx in range(size - 1):
                lines.append("read %d %d %d %064x" % (level, qx, qy, lane_read(pyramid, level, qx, qy)))

    for request in random_requests(request_count, cam, seed):
        response = respond(lanes, request)
        lines.append("request %d %d %d %d %d %d %d %d %d %d %d" % (
            request.x, request.y, request.level, request.cam, request.tag,
            response.status, response.intensity, response.gx, response.gy, response.mag, response.tile))

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


def read_case(path):
    records = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                records.setdefault(fields[0], []).append(fields[1:])
    return records


def tile_from_beats(beats):
    pixels = []
    for data in beats:
        pixels.extend(data >> (10 * k) & 0x3ff for k in range(PIXELS_PER_BEAT))
    return [pixels[row * TILE_SIZE:(row + 1) * TILE_SIZE] for row in range(TILE_SIZE)]
