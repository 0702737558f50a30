import argparse
import os
import random
import tempfile

import bank_map
import case_file
import seam
import tiles
from pyramid import LEVEL_COUNT, build_pyramid, level_size, pixel_word, unpack_word, upper_pixels
from reference import reference_pyramid
from warp import (LANE_BIST, LANE_BUILDING, LANE_EMPTY, LANE_READY, STATUS_BUSY, STATUS_EMPTY, STATUS_OK,
                  STATUS_RANGE, Lane, Request, interpolate, lane_read, respond)

DEFAULT_DELAY = 24
RANDOM_TILES = 24


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, passed, detail=""):
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        print("%s %s%s" % ("PASS" if passed else "FAIL", name, ": " + detail if detail else ""))

    def outcome(self, outcome):
        self.record(outcome.name, outcome.passed, outcome.detail)


def note(text):
    print("NOTE " + text)


def check_bank_map(tally, chosen_map, delay):
    print("bank map %s" % chosen_map.describe())

    for outcome in bank_map.prove_quads(chosen_map) + bank_map.prove_addresses(chosen_map):
        tally.outcome(outcome)
    tally.outcome(bank_map.prove_level_zero_pairs())
    for outcome in bank_map.prove_schedule(delay):
        tally.outcome(outcome)

    outcome, largest = bank_map.prove_writes(chosen_map, delay)
    tally.outcome(outcome)
    note("largest number of upper-level writes in one build cycle: %d" % largest)
    note("last write at build cycle 645 + D = %d for D = %d" % (bank_map.last_write_cycle(delay), delay))

    # the map must hold for any legal write delay, not only the chosen one
    failure = None
    for trial in range(bank_map.DELAY_MAX + 1):
        outcome, _ = bank_map.prove_writes(chosen_map, trial)
        if not outcome.passed:
            failure = outcome.detail
            break
    tally.record("upper writes for every D from 0 to %d" % bank_map.DELAY_MAX, failure is None, failure or "")

    margins = bank_map.data_margins()
    tally.record("write slots feasible", max(margins.values()) <= bank_map.DELAY_MAX,
                 "the last input pair of a word enters at most %s cycles after 18 R + s at levels 1, 2, 3, "
                 "so D >= that margin + the level's datapath latency" % ", ".join(str(margins[level]) for level in (1, 2, 3)))

    found = bank_map.derivation(delay)
    tally.record("conflict graph colouring", found["colours"] == 4,
                 "%d write classes, %d edges, %d colours by backtracking" % (
                     len(found["classes"]), len(found["reasons"]), found["colours"]))
    tally.record("colouring is the plan's XOR map", found["coloured_as_plan"])
    valid_descriptions = {item.describe() for item in found["valid"]}
    tally.record("map is in the searched XOR family", chosen_map.describe() in valid_descriptions,
                 "%d of %d maps keep %d pixel conflicts apart" % (
                     len(found["valid"]), 1 << (2 * len(bank_map.TERMS)), found["edges"]))
    normal = [item.describe() for item in found["normal"]]
    tally.record("map is the cheapest with level 1 as level 0", normal == [chosen_map.describe()],
                 "cheapest: %s" % ", ".join(normal))


def pixels_equal(first, second):
    return all(a == b for level_a, level_b in zip(first, second) for row_a, row_b in zip(level_a, level_b)
               for a, b in zip(row_a, row_b))


def check_pyramid(tally, seed):
    generator = random.Random(seed)
    mismatches = 0
    for _ in range(RANDOM_TILES):
        tile = tiles.random_image(36, 36, generator.randrange(1 << 30))
        if not pixels_equal(build_pyramid(tile), reference_pyramid(tile)):
            mismatches += 1
    tally.record("random tiles against the separable reference", mismatches == 0,
                 "%d tiles, %d differ" % (RANDOM_TILES, mismatches))

    failures = []
    for kind in tiles.TILE_KINDS:
        tile = tiles.tile_of_kind(kind, seed)
        pyramid = build_pyramid(tile)
        if not pixels_equal(pyramid, reference_pyramid(tile)):
            failures.append(kind + " differs")
        try:
            for level in pyramid:
                for row in level:
                    for pixel in row:
                        if unpack_word(pixel_word(pixel)) != pixel:
                            failures.append(kind + " word")
        except ValueError as error:
            failures.append("%s: %s" % (kind, error))
    tally.record("pixel words of every tile kind", not failures,
                 ", ".join(failures[:3]) or "%s pack and unpack" % ", ".join(tiles.TILE_KINDS))

    sizes = [len(level) for level in build_pyramid(tiles.tile_of_kind("zero", seed))]
    tally.record("level sizes", sizes == [32, 16, 8, 4], " ".join(map(str, sizes)))

    bad_tile = tiles.tile_of_kind("random", seed)
    bad_tile[5][7] = 1024
    try:
        build_pyramid(bad_tile)
        rejected = False
    except ValueError:
        rejected = True
    tally.record("an 11-bit pixel is rejected", rejected)


def gradient_spread(level):
    return {(pixel.gx, pixel.gy) for row in level for pixel in row}


def check_ramp(tally):
    slope_x = 3
    slope_y = 5
    pyramid = build_pyramid(tiles.ramp_image(36, 36, slope_x, slope_y, 100))
    for level in (0, 1):
        spread = gradient_spread(pyramid[level])
        expected = {(2 * slope_x << level, 2 * slope_y << level)}
        tally.record("ramp gradient equal at level %d" % level, spread == expected,
                     "(gx, gy) in %s" % sorted(spread))

    # the edge rule alone, on levels that are exactly linear
    for level in (1, 2, 3):
        size = level_size(level)
        linear = [[7 * x + 11 * y + 40 for x in range(size)] for y in range(size)]
        spread = gradient_spread(upper_pixels(linear))
        tally.record("edge rule on a linear level %d" % level, spread == {(14, 22)},
                     "(gx, gy) in %s" % sorted(spread))

    for level in (2, 3):
        spread = gradient_spread(pyramid[level])
        gx_values = sorted({gx for gx, _ in spread})
        gy_values = sorted({gy for _, gy in spread})
        note("ramp at level %d: gx in %s, gy in %s, because the blur replicates the edge of level %d "
             "and bends the ramp near the border" % (level, gx_values, gy_values, level - 1))


def check_warp(tally, seed):
    generator = random.Random(seed)
    tile = tiles.random_image(36, 36, seed)
    pyramid = build_pyramid(tile)
    lanes = [Lane(LANE_READY, 0x5a, pyramid), Lane(LANE_BUILDING, 0x21, None),
             Lane(LANE_EMPTY, 0, None), Lane(LANE_BIST, 0x33, None)]

    # integer points return the pixel
    failures = []
    for level in range(LEVEL_COUNT):
        size = level_size(level)
        for y in range(size - 1):
            for x in range(size - 1):
                response = respond(lanes, Request(x << 8, y << 8, level, 0, 9))
                pixel = pyramid[level][y][x]
                expected = (STATUS_OK, 16 * pixel.intensity, 16 * pixel.gx, 16 * pixel.gy, pixel.mag, 9, 0x5a)
                if tuple(response) != expected:
                    failures.append((level, x, y))
    tally.record("integer points return the pixel", not failures, str(failures[:3]) if failures else "")

    # edge rows and columns of levels 1 to 3 take the edge pixel whole
    failures = []
    for level in (1, 2, 3):
        size = level_size(level)
        for fraction in (0, 1, 128, 255):
            for y in range(size):
                x = (size - 1) << 8 | fraction
                response = respond(lanes, Request(x, y << 8, level, 0, 0))
                pixel = pyramid[level][y][size - 1]
                if (response.status, response.intensity, response.gx, response.mag) != (
                        STATUS_OK, 16 * pixel.intensity, 16 * pixel.gx, pixel.mag):
                    failures.append((level, fraction, y))
    tally.record("edge pixel gets the full weight", not failures, str(failures[:3]) if failures else "")

    # range limits
    cases = [((30 << 8 | 255, 0, 0), STATUS_OK), ((31 << 8, 0, 0), STATUS_RANGE), ((0, 31 << 8, 0), STATUS_RANGE)]
    for level in (1, 2, 3):
        size = level_size(level)
        cases.append((((size - 1) << 8 | 255, (size - 1) << 8 | 255, level), STATUS_OK))
        cases.append(((size << 8, 0, level), STATUS_RANGE))
        cases.append(((0, size << 8, level), STATUS_RANGE))
    wrong = [case for case, status in cases if respond(lanes, Request(case[0], case[1], case[2], 0, 0)).status != status]
    tally.record("range check limits", not wrong, str(wrong) if wrong else "%d cases" % len(cases))

    # status of each lane state, and range before state
    expected = {
        (1, 0x40): (STATUS_BUSY, 0x21),
        (2, 0x40): (STATUS_EMPTY, 0),
        (3, 0x40): (STATUS_BUSY, 0x33),
        (2, 31 << 8): (STATUS_RANGE, 0),
        (1, 31 << 8): (STATUS_RANGE, 0),
    }
    wrong = []
    for (cam, x), (status, tile_tag) in expected.items():
        response = respond(lanes, Request(x, 0, 0, cam, 77))
        if (response.status, response.tile, response.tag, response.intensity) != (status, tile_tag, 77, 0):
            wrong.append((cam, x, tuple(response)))
    tally.record("status codes", not wrong, str(wrong[:2]) if wrong else "")

    # rounding is half up for both signs
    ties = [interpolate([[1, 0], [1, 0]], 248, 0), interpolate([[-1, 0], [-1, 0]], 248, 0),
            interpolate([[-3, 0], [-3, 0]], 248, 0), interpolate([[-1, -1], [-1, -1]], 17, 200)]
    tally.record("rounding half up", ties == [1, 0, -1, -16], str(ties))

    # bounds, nearest magnitude and the read data of the lane
    failures = []
    for _ in range(4000):
        level = generator.randrange(LEVEL_COUNT)
        size = level_size(level)
        limit = 30 if level == 0 else size - 1
        x = generator.randint(0, limit) << 8 | generator.randrange(256)
        y = generator.randint(0, limit) << 8 | generator.randrange(256)
        response = respond(lanes, Request(x, y, level, 0, 0))
        qx = min(x >> 8, size - 2)
        qy = min(y >> 8, size - 2)
        wx = 256 if x >> 8 > size - 2 else x & 255
        wy = 256 if y >> 8 > size - 2 else y & 255
        quad = [pyramid[level][qy + j][qx + i] for j in (0, 1) for i in (0, 1)]
        for field, value in (("intensity", response.intensity), ("gx", response.gx), ("gy", response.gy)):
            values = [getattr(pixel, field) for pixel in quad]
            if not 16 * min(values) <= value <= 16 * max(values):
                failures.append("%s out of the quad's bounds" % field)
        nearest = pyramid[level][qy + (wy >= 128)][qx + (wx >= 128)]
        if response.mag != nearest.mag:
            failures.append("mag of level %d (%d, %d)" % (level, x, y))
        if not 0 <= response.intensity < 1 << 14 or not all(-(1 << 15) <= v < 1 << 15 for v in (response.gx, response.gy)):
            failures.append("field width")

        data = lane_read(pyramid, level, qx, qy)
        for j in (0, 1):
            for i in (0, 1):
                bank, _ = bank_map.place(level, qx + i, qy + j)
                if unpack_word(data >> (64 * bank) & ((1 << 64) - 1)) != pyramid[level][qy + j][qx + i]:
                    failures.append("lane read of level %d quad (%d, %d)" % (level, qx, qy))
    tally.record("random requests: bounds, nearest magnitude, lane read", not failures,
                 failures[0] if failures else "4000 requests")


def check_seam(tally, seed):
    missing = seam.own_tile_coverage()
    tally.record("every point of the 31 x 31 area is in range at every level", not missing,
                 "missing %s" % missing if missing else "7936 Q5.8 points an axis, levels 0 to 3")

    for level in range(LEVEL_COUNT):
        both, neither = seam.seam_overlap(level)
        if both:
            span = "level-0 x %.3f to %.3f" % (both[0] / 256.0, both[-1] / 256.0)
        else:
            span = "none"
        tally.record("seam coverage at level %d" % level, not neither,
                     "served by both tiles: %s" % span)

    for name, image in seam.seam_images(seed).items():
        for stacked in (False, True):
            differences = seam.compare_seam(image, stacked, seam.ONE >> 2)
            text = ", ".join("level %d: int %.2f, gx %.2f, gy %.2f, mag %d" % (
                level, values[0] / 16.0, values[1] / 16.0, values[2] / 16.0, values[3])
                for level, values in sorted(differences.items()))
            direction = "horizontal" if stacked else "vertical"
            if name == "constant":
                exact = all(value == 0 for values in differences.values() for value in values)
                tally.record("%s seam on a constant image" % direction, exact, text)
            else:
                note("%s seam, %s image, largest difference: %s" % (direction, name, text))


def check_case_round_trip(tally, delay):
    tile = tiles.tile_of_kind("random", 3)
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "case.txt")
        case_file.write_case(path, "round_trip", tile, 2, 0x9c, delay, 200, 3)
        records = case_file.read_case(path)
    beats = [int(fields[1], 16) for fields in records["beat"]]
    rebuilt = case_file.tile_from_beats(beats)
    pyramid = build_pyramid(rebuilt)
    words_ok = all(int(fields[5], 16) == pixel_word(pyramid[int(fields[0])][int(fields[2])][int(fields[1])])
                   for fields in records["word"])
    counts = tuple(len(records[key]) for key in ("beat", "word", "write", "read", "request"))
    flags = [(int(fields[1], 16) >> 80) for fields in records["beat"]]
    framing = flags[0] == 0x9c6 and flags[-1] == 0x9ca and all(flag == 0x9c2 for flag in flags[1:-1])
    tally.record("case file round trip", rebuilt == tile and words_ok and framing and counts == (162, 1360, 336, 1244, 200),
                 "beat, word, write, read, request lines: %s" % (counts,))


def run_group(tally, name, check, *arguments):
    # an exception inside a group counts as a failure, so the summary line is still printed
    try:
        check(tally, *arguments)
    except Exception as error:
        tally.record(name + " group", False, "could not run: %s: %s" % (type(error).__name__, error))


def run_checks(chosen_map, delay, seed):
    tally = Tally()
    run_group(tally, "bank map", check_bank_map, chosen_map, delay)
    run_group(tally, "pyramid", check_pyramid, seed)
    run_group(tally, "ramp", check_ramp)
    run_group(tally, "warp", check_warp, seed)
    run_group(tally, "seam", check_seam, seed)
    run_group(tally, "case file", check_case_round_trip, delay)
    return tally


def print_derivation(delay):
    found = bank_map.derivation(delay)
    names = {(level, row, column): "L%d y%d x%d" % (level, row, column) for level, row, column in found["classes"]}
    print("class        bank  schedule neighbours (periods)")
    for vertex in found["classes"]:
        others = []
        for pair, reasons in sorted(found["reasons"].items(), key=lambda item: sorted(item[0])):
            if vertex in pair and reasons != {"quad"}:
                other = next(iter(pair - {vertex}))
                periods = sorted({(reason - delay) // bank_map.PERIOD_LENGTH for reason in reasons if reason != "quad"})
                others.append("%s (%s)" % (names[other], " ".join(map(str, periods))))
        print("%-12s %-5d %s" % (names[vertex], found["assignment"][vertex], "; ".join(others)))
    print("colours: %d" % found["colours"])
    print("valid XOR maps: %d, cheapest: %s" % (len(found["valid"]), ", ".join(item.describe() for item in found["minimal"])))
    print("cheapest with level 1 as level 0: %s" % ", ".join(item.describe() for item in found["normal"]))
    level_only = [item.describe() for item in found["valid"] if not item.uses_coordinates()]
    print("valid maps of level bits alone: %d" % len(level_only))


def main(arguments):
    parser = argparse.ArgumentParser(prog="pyramid.py")
    parser.add_argument("--check", action="store_true", help="run every proof and self-check")
    parser.add_argument("--bank-map", action="store_true", help="run the bank map proof only")
    parser.add_argument("--bad-map", action="store_true", help="prove {y[0], x[0]} at every level instead of the plan's map")
    parser.add_argument("--derivation", action="store_true", help="print the conflict graph and its colouring")
    parser.add_argument("--delay", type=int, default=DEFAULT_DELAY, help="write delay D of the upper levels")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", metavar="PATH", help="write the expected values of one tile")
    parser.add_argument("--kind", default="random", choices=tiles.TILE_KINDS)
    parser.add_argument("--tile-file", metavar="PATH", help="36 x 36 decimal pixels in raster order")
    parser.add_argument("--cam", type=int, default=0)
    parser.add_argument("--tag", type=int, default=1)
    parser.add_argument("--requests", type=int, default=500)
    options = parser.parse_args(arguments)

    if not 0 <= options.delay <= bank_map.DELAY_MAX:
        parser.error("D is between 0 and %d" % bank_map.DELAY_MAX)
    if not 0 <= options.cam <= 3 or not 0 <= options.tag <= 255:
        parser.error("the camera is 0 to 3 and the tag 0 to 255")
    chosen_map = bank_map.BAD_MAP if options.bad_map else bank_map.PLAN_MAP

    if options.case:
        tile = tiles.read_tile(options.tile_file) if options.tile_file else tiles.tile_of_kind(options.kind, options.seed)
        name = os.path.splitext(os.path.basename(options.case))[0]
        count = case_file.write_case(options.case, name, tile, options.cam, options.tag,
                                     options.delay, options.requests, options.seed)
        print("wrote %d lines to %s" % (count, options.case))
        return 0

    if options.derivation:
        print_derivation(options.delay)
        return 0

    if options.check:
        tally = run_checks(chosen_map, options.delay, options.seed)
    elif options.bank_map or options.bad_map:
        tally = Tally()
        run_group(tally, "bank map", check_bank_map, chosen_map, options.delay)
    else:
        parser.print_help()
        return 2
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0
