from collections import defaultdict

from pyramid import LEVEL_COUNT, clamp, level_size

PAIRS_PER_ROW = 18
PERIOD_LENGTH = 18
DELAY_MAX = 24
UPPER_LEVELS = (1, 2, 3)
LEVEL_ZERO_WORDS = 256
UPPER_WORDS = 128

TERMS = ("1", "level[0]", "level[1]", "x[1]", "x[2]", "x[3]", "y[1]", "y[2]", "y[3]")
LEVEL_TERMS = 3


def term_bits(level, x, y):
    values = (1, level & 1, level >> 1 & 1,
              x >> 1 & 1, x >> 2 & 1, x >> 3 & 1,
              y >> 1 & 1, y >> 2 & 1, y >> 3 & 1)
    return sum(value << index for index, value in enumerate(values))


def parity(value):
    return bin(value).count("1") & 1


def terms_of(mask):
    return [TERMS[index] for index in range(len(TERMS)) if mask >> index & 1]


def mask_of(names):
    return sum(1 << TERMS.index(name) for name in names)


class XorMap:
    def __init__(self, row_mask, column_mask):
        self.row_mask = row_mask
        self.column_mask = column_mask

    def bank(self, level, x, y):
        bits = term_bits(level, x, y)
        row = (y & 1) ^ parity(self.row_mask & bits)
        column = (x & 1) ^ parity(self.column_mask & bits)
        return row << 1 | column

    def cost(self):
        constant = 1
        return bin(self.row_mask & ~constant).count("1") + bin(self.column_mask & ~constant).count("1")

    def uses_coordinates(self):
        level_only = (1 << LEVEL_TERMS) - 1
        return bool((self.row_mask | self.column_mask) & ~level_only)

    def describe(self):
        return "{%s, %s}" % (self.component("y[0]", self.row_mask), self.component("x[0]", self.column_mask))

    @staticmethod
    def component(base, mask):
        names = [name for name in terms_of(mask) if name != "1"]
        if not mask & 1:
            return " ^ ".join([base] + names)
        if names:
            names[-1] = "~" + names[-1]
            return " ^ ".join([base] + names)
        return "~" + base


PLAN_MAP = XorMap(0, mask_of(["1", "level[0]"]))
BAD_MAP = XorMap(0, 0)


def level_zero_place(x, y):
    return (y & 1) << 1 | (x & 1), (y >> 1) << 4 | (x >> 1)


def upper_address(level, x, y):
    if level == 1:
        return (y >> 1 & 7) << 3 | (x >> 1 & 7)
    if level == 2:
        return 64 + ((y >> 1 & 3) << 2 | (x >> 1 & 3))
    return 80 + ((y >> 1 & 1) << 1 | (x >> 1 & 1))


def place(level, x, y, bank_map=PLAN_MAP):
    if level == 0:
        return level_zero_place(x, y)
    return bank_map.bank(level, x, y), upper_address(level, x, y)


def write_period(level, row):
    if level == 1:
        return 2 * row + 6 if row <= 14 else 35
    if level == 2:
        if row <= 5:
            return 4 * row + 12
        return 34 if row == 6 else 35
    return (24, 32, 34, 35)[row]


def write_slot(level, x):
    if level == 1:
        return x
    if level == 2:
        return 2 * x + (x & 1)
    return 4 * x + 1 + (x & 1)


def write_cycle(level, x, y, delay):
    return PERIOD_LENGTH * write_period(level, y) + delay + write_slot(level, x)


def upper_writes(delay):
    writes = []
    for level in UPPER_LEVELS:
        size = level_size(level)
        for y in range(size):
            for x in range(size):
                writes.append((write_cycle(level, x, y, delay), level, x, y))
    return sorted(writes)


def last_write_cycle(delay):
    return 645 + delay


class Outcome:
    def __init__(self, name, passed, detail):
        self.name = name
        self.passed = passed
        self.detail = detail


def prove_quads(bank_map):
    outcomes = []
    for level in range(LEVEL_COUNT):
        size = level_size(level)
        failure = None
        count = 0
        for qy in range(size - 1):
            for qx in range(size - 1):
                banks = [place(level, qx + i, qy + j, bank_map)[0] for j in (0, 1) for i in (0, 1)]
                count += 1
                if len(set(banks)) != 4 and failure is None:
                    failure = "quad (%d, %d) uses banks %s" % (qx, qy, banks)
        detail = failure or "%d quads, each in four banks" % count
        outcomes.append(Outcome("level %d quads" % level, failure is None, detail))
    return outcomes


def prove_addresses(bank_map):
    outcomes = []
    groups = (("level-0 banks", (0,), LEVEL_ZERO_WORDS), ("upper banks", UPPER_LEVELS, UPPER_WORDS))
    for name, levels, depth in groups:
        owner = {}
        failure = None
        for level in levels:
            size = level_size(level)
            for y in range(size):
                for x in range(size):
                    bank, address = place(level, x, y, bank_map)
                    key = (bank, address)
                    if not (0 <= bank < 4 and 0 <= address < depth):
                        failure = failure or "level %d (%d, %d) at bank %d address %d is outside the macro" % (level, x, y, bank, address)
                    elif key in owner:
                        failure = failure or "level %d (%d, %d) and level %d (%d, %d) share bank %d address %d" % (
                            (level, x, y) + owner[key] + key)
                    owner[key] = (level, x, y)
        words = defaultdict(int)
        for bank, _ in owner:
            words[bank] += 1
        detail = failure or "%d words, %s per bank, all in range and distinct" % (
            len(owner), "/".join(str(words[bank]) for bank in range(4)))
        outcomes.append(Outcome(name + " addresses", failure is None, detail))
    return outcomes


def prove_schedule(delay):
    outcomes = []
    writes = upper_writes(delay)

    # every pixel once, one write per level and cycle, slots inside the period
    seen = set()
    level_cycles = set()
    failure = None
    for cycle, level, x, y in writes:
        if (level, x, y) in seen or (level, cycle) in level_cycles:
            failure = failure or "level %d writes twice in cycle %d" % (level, cycle)
        if not 0 <= write_slot(level, x) < PERIOD_LENGTH:
            failure = failure or "level %d pixel x %d has slot %d" % (level, x, write_slot(level, x))
        seen.add((level, x, y))
        level_cycles.add((level, cycle))
    expected = sum(level_size(level) ** 2 for level in UPPER_LEVELS)
    if len(seen) != expected:
        failure = failure or "%d of %d upper pixels are written" % (len(seen), expected)
    outcomes.append(Outcome("write schedule covers levels 1 to 3", failure is None,
                            failure or "%d writes, one per pixel and at most one per level a cycle" % len(writes)))

    last = writes[-1][0]
    outcomes.append(Outcome("last upper write", last == last_write_cycle(delay),
                            "build cycle %d, expected 645 + D = %d" % (last, last_write_cycle(delay))))
    return outcomes


def prove_writes(bank_map, delay):
    by_cycle = defaultdict(list)
    for cycle, level, x, y in upper_writes(delay):
        by_cycle[cycle].append((level, x, y))

    failure = None
    largest = 0
    for cycle in range(last_write_cycle(delay) + 1):
        writes = by_cycle.get(cycle, [])
        largest = max(largest, len(writes))
        banks = [bank_map.bank(level, x, y) for level, x, y in writes]
        if len(set(banks)) != len(banks) and failure is None:
            failure = "build cycle %d (period %d, slot %d): %s" % (
                cycle, (cycle - delay) // PERIOD_LENGTH, (cycle - delay) % PERIOD_LENGTH,
                ", ".join("level %d (%d, %d) to bank %d" % (level, x, y, bank)
                          for (level, x, y), bank in zip(writes, banks)))
    detail = failure or "cycles 0 to %d, at most %d upper writes a cycle, none share a bank" % (
        last_write_cycle(delay), largest)
    return Outcome("upper writes with D = %d" % delay, failure is None, detail), largest


def prove_level_zero_pairs():
    failure = None
    for y in range(32):
        for x in range(0, 32, 2):
            if level_zero_place(x, y)[0] == level_zero_place(x + 1, y)[0]:
                failure = failure or "pair at (%d, %d)" % (x, y)
    return Outcome("level-0 pair writes", failure is None, failure or "512 pairs, each in two banks")


def intensity_last_pairs():
    size = level_size(1)
    last = {1: [[PAIRS_PER_ROW * (2 * j + 4) + i + 2 for i in range(size)] for j in range(size)]}
    for level in (2, 3):
        above = last[level - 1]
        top = len(above) - 1
        size = level_size(level)
        last[level] = [[max(above[clamp(2 * j + v, 0, top)][clamp(2 * i + u, 0, top)]
                            for v in range(-2, 3) for u in range(-2, 3))
                        for i in range(size)] for j in range(size)]
    return last


def word_last_pairs():
    intensity = intensity_last_pairs()
    words = {}
    for level in UPPER_LEVELS:
        size = level_size(level)
        top = size - 1
        for y in range(size):
            for x in range(size):
                neighbours = [(x, y), (clamp(x - 1, 0, top), y), (clamp(x + 1, 0, top), y),
                              (x, clamp(y - 1, 0, top)), (x, clamp(y + 1, 0, top))]
                words[(level, x, y)] = max(intensity[level][b][a] for a, b in neighbours)
    return words


def data_margins():
    margins = {}
    for (level, x, y), last_pair in word_last_pairs().items():
        margin = last_pair - write_cycle(level, x, y, 0)
        margins[level] = max(margins.get(level, margin), margin)
    return margins


def conflict_graph(delay):
    vertices = [(level, x, y) for level in UPPER_LEVELS
                for y in range(level_size(level)) for x in range(level_size(level))]
    edges = {}
    for level in UPPER_LEVELS:
        size = level_size(level)
        for qy in range(size - 1):
            for qx in range(size - 1):
                quad = [(level, qx + i, qy + j) for j in (0, 1) for i in (0, 1)]
                for first in range(4):
                    for second in range(first + 1, 4):
                        edges.setdefault(frozenset((quad[first], quad[second])), "quad")
    by_cycle = defaultdict(list)
    for cycle, level, x, y in upper_writes(delay):
        by_cycle[cycle].append((level, x, y))
    for cycle, writes in by_cycle.items():
        for first in range(len(writes)):
            for second in range(first + 1, len(writes)):
                edges[frozenset((writes[first], writes[second]))] = "cycle %d" % cycle
    return vertices, edges


def write_class(vertex):
    level, x, y = vertex
    return level, y & 1, x & 1


def class_graph(edges):
    classes = [(level, row, column) for level in UPPER_LEVELS for row in (0, 1) for column in (0, 1)]
    reasons = defaultdict(set)
    for pair, reason in edges.items():
        first, second = (write_class(vertex) for vertex in pair)
        if first == second:
            raise ValueError("conflict inside write class %s" % (first,))
        key = frozenset((first, second))
        if reason == "quad":
            reasons[key].add("quad")
        else:
            cycle = int(reason.split()[1])
            reasons[key].add(cycle)
    return classes, reasons


def colour_backtracking(vertices, neighbours):
    colours = 1
    while True:
        assignment = {}
        if extend(vertices, neighbours, assignment, colours):
            return colours, assignment
        colours += 1


def extend(vertices, neighbours, assignment, colours):
    if len(assignment) == len(vertices):
        return True
    vertex = vertices[len(assignment)]
    for colour in range(colours):
        if all(assignment.get(other) != colour for other in neighbours[vertex]):
            assignment[vertex] = colour
            if extend(vertices, neighbours, assignment, colours):
                return True
            del assignment[vertex]
    return False


def colour_classes(delay):
    _, edges = conflict_graph(delay)
    classes, reasons = class_graph(edges)
    neighbours = {vertex: set() for vertex in classes}
    for pair in reasons:
        first, second = tuple(pair)
        neighbours[first].add(second)
        neighbours[second].add(first)
    colours, assignment = colour_backtracking(classes, neighbours)
    return classes, reasons, colours, assignment


def search_xor_maps(delay):
    _, edges = conflict_graph(delay)

    # an edge conflicts when both bank bits agree, so group edges by what decides each bit
    keys = {}
    for pair in edges:
        first, second = tuple(pair)
        difference = term_bits(*first) ^ term_bits(*second)
        key = (difference, first[2] & 1 ^ second[2] & 1, first[1] & 1 ^ second[1] & 1)
        keys.setdefault(key, len(keys))

    row_equal = [0] * (1 << len(TERMS))
    column_equal = [0] * (1 << len(TERMS))
    for (difference, row_difference, column_difference), index in keys.items():
        for mask in range(1 << len(TERMS)):
            term = parity(mask & difference)
            if term == row_difference:
                row_equal[mask] |= 1 << index
            if term == column_difference:
                column_equal[mask] |= 1 << index

    valid = []
    for row_mask in range(1 << len(TERMS)):
        for column_mask in range(1 << len(TERMS)):
            if not row_equal[row_mask] & column_equal[column_mask]:
                valid.append(XorMap(row_mask, column_mask))
    return valid, len(edges)


def level_one_matches_level_zero(bank_map):
    size = level_size(1)
    return all(bank_map.bank(1, x, y) == level_zero_place(x, y)[0] for y in range(size) for x in range(size))


def derivation(delay):
    classes, reasons, colours, assignment = colour_classes(delay)
    valid, edge_count = search_xor_maps(delay)
    cheapest = min(bank_map.cost() for bank_map in valid)
    minimal = [bank_map for bank_map in valid if bank_map.cost() == cheapest]
    normal = [bank_map for bank_map in minimal if level_one_matches_level_zero(bank_map)]
    coloured_as_xor = all(assignment[(level, row, column)] == PLAN_MAP.bank(level, column, row)
                          for level, row, column in classes)
    return {
        "classes": classes,
        "reasons": reasons,
        "colours": colours,
        "assignment": assignment,
        "valid": valid,
        "edges": edge_count,
        "minimal": minimal,
        "normal": normal,
        "coloured_as_plan": coloured_as_xor,
    }
