import argparse
import collections
import glob
import os
import re
import sys
import tomllib

import numpy as np

BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
LOAD_STEP_UM = 1.0
KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")


class Unevaluable(Exception):
    pass


def kit_supply():
    libraries = sorted(glob.glob(os.path.join(KIT, "lib", "NLDM", "asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib")))
    if not libraries:
        raise Unevaluable("no typical Liberty file in the kit")
    found = re.search(r"voltage_map \(VDD, ([0-9.]+)\)", open(libraries[0]).read())
    if not found:
        raise Unevaluable(f"{libraries[0]} has no VDD voltage")
    return float(found[1]), os.path.basename(libraries[0])


def kit_resistance(metal_widths):
    # both files give kohm per um of a minimum-width wire and kohm per cut
    per_um = {}
    per_cut = {}
    for line in open(os.path.join(KIT, "setRC.tcl")):
        found = re.match(r"set_layer_rc -(layer|via) (\S+) -resistance (\S+)", line)
        if found and found[1] == "layer":
            per_um[found[2]] = (float(found[3]), metal_widths[found[2]], "setRC.tcl")
        elif found:
            per_cut[found[2]] = 1000.0 * float(found[3])

    # the platform gives M8 and M9 nothing, so their values come from the extraction rules
    rules = open(os.path.join(KIT, "rcx_patterns.rules")).read()
    for found in re.finditer(r"^Metal (\d+) RESOVER 0\nDIST count \d+ width (\S+)\n\S+ \S+ \S+ (\S+)", rules, re.M):
        name = f"M{found[1]}"
        if name not in per_um and float(found[3]) > 0:
            per_um[name] = (float(found[3]), float(found[2]), "rcx_patterns.rules")

    sheet = {name: (1000.0 * value * width, source) for name, (value, width, source) in per_um.items()}
    return sheet, per_cut


def locked_limits(level, signoff_dir):
    limit = None
    macro_mw = {}
    for path in sorted(glob.glob(os.path.join(signoff_dir, "*.limits.toml"))):
        table = tomllib.load(open(path, "rb"))
        if os.path.basename(path) == f"{level}.limits.toml":
            limit = table.get("limits", {}).get("ir_drop_pct")
        for master, value in table.get("power", {}).get("macro_mw", {}).items():
            if macro_mw.setdefault(master, value) != value:
                raise Unevaluable(f"{master} has two macro powers in the limits files")
    if limit is None:
        raise Unevaluable(f"{level}.limits.toml gives no ir_drop_pct")
    return limit, macro_mw


def read_grid(path):
    grid = {"wires": collections.defaultdict(list), "vias": collections.defaultdict(list),
            "pins": collections.defaultdict(list), "macros": [], "metals": {}, "complete": False}
    for line in open(path):
        word, *fields = line.split()
        if word in ("level", "feed"):
            grid[word] = fields[0]
        elif word == "dbu":
            grid["dbu"] = int(fields[0])
        elif word == "die":
            grid["die"] = [int(value) for value in fields]
        elif word == "metal":
            grid["metals"][fields[0]] = int(fields[1])
        elif word == "wire":
            grid["wires"][fields[0]].append((fields[1], *map(int, fields[2:6])))
        elif word == "via":
            grid["vias"][fields[0]].append((fields[1], fields[2], fields[3], *map(int, fields[4:7])))
        elif word == "pin":
            grid["pins"][fields[0]].append((fields[1], *map(int, fields[2:6])))
        elif word == "macro":
            grid["macros"].append((fields[0], fields[1], *map(int, fields[2:6]), {"VDD": fields[6], "VSS": fields[7]}))
        elif word == "end":
            grid["complete"] = True
    if not grid["complete"]:
        raise Unevaluable(f"{path} is incomplete")
    return grid


# The integrator places the bumps, so this map is assumed, and the top's drop moves with it.
# Each rail has its own square grid, VSS offset from VDD by half a pitch in x and y, centred on the die.
def bump_pads(die, net, dbu):
    x0, y0, x1, y1 = die
    pitch = BUMP_PITCH_UM * dbu
    half = PAD_UM * dbu / 2
    shift = -pitch / 4 if net == "VDD" else pitch / 4
    centre_x = (x0 + x1) / 2 + shift
    centre_y = (y0 + y1) / 2 + shift
    steps = range(-20, 21)
    xs = [centre_x + k * pitch for k in steps if x0 <= centre_x + k * pitch - half and centre_x + k * pitch + half <= x1]
    ys = [centre_y + k * pitch for k in steps if y0 <= centre_y + k * pitch - half and centre_y + k * pitch + half <= y1]
    return [(x - half, y - half, x + half, y + half) for x in xs for y in ys]


def inside(points, box):
    x0, y0, x1, y1 = box
    return (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)


class Network:
    def __init__(self):
        self.index = {}
        self.layer = []
        self.xy = []
        self.edges = []
        self.joins = []
        self.loads = []

    def node(self, layer, x, y):
        key = (layer, float(x), float(y))
        if key not in self.index:
            self.index[key] = len(self.layer)
            self.layer.append(layer)
            self.xy.append((float(x), float(y)))
        return self.index[key]


def centre_line(wire):
    layer, x0, y0, x1, y1 = wire
    if x1 - x0 >= y1 - y0:
        return 0, (y0 + y1) / 2, x0, x1, y1 - y0
    return 1, (x0 + x1) / 2, y0, y1, x1 - x0


def build(grid, net, sheet, per_cut, feed_layer, feed_boxes, loads):
    network = Network()
    wires = grid["wires"][net]
    currents = []

    # vias
    for cut, bottom, top, x, y, cuts in grid["vias"][net]:
        if cut not in per_cut:
            raise Unevaluable(f"no resistance for via layer {cut}")
        network.edges.append((network.node(bottom, x, y), network.node(top, x, y), per_cut[cut] / cuts))

    # overlapping wires of one layer meet at the centre of their overlap
    by_layer = collections.defaultdict(list)
    for wire in wires:
        by_layer[wire[0]].append(wire[1:])
    for layer, boxes in by_layer.items():
        boxes = np.array(boxes, dtype=float)
        for i in range(len(boxes) - 1):
            rest = boxes[i + 1:]
            left = np.maximum(rest[:, 0], boxes[i, 0])
            right = np.minimum(rest[:, 2], boxes[i, 2])
            low = np.maximum(rest[:, 1], boxes[i, 1])
            high = np.minimum(rest[:, 3], boxes[i, 3])
            for j in np.nonzero((left <= right) & (low <= high))[0]:
                network.node(layer, (left[j] + right[j]) / 2, (low[j] + high[j]) / 2)

    # feed points where a pad or pin edge crosses a wire
    for wire in wires:
        if wire[0] != feed_layer:
            continue
        axis, across, start, stop, width = centre_line(wire)
        for box in feed_boxes:
            low = max(start, box[axis])
            high = min(stop, box[axis + 2])
            if low <= high and box[1 - axis] <= across <= box[3 - axis]:
                for along in (low, high):
                    network.node(feed_layer, *((along, across) if axis == 0 else (across, along)))

    # each load spread evenly along the pin metal inside its footprint, in points at most LOAD_STEP_UM apart
    step = LOAD_STEP_UM * grid["dbu"]
    for name, layer, box, amps in loads:
        pieces = []
        for wire in wires:
            axis, across, start, stop, width = centre_line(wire)
            low = max(start, box[axis])
            high = min(stop, box[axis + 2])
            if wire[0] == layer and low < high and box[1 - axis] <= across <= box[3 - axis]:
                pieces.append((axis, across, low, high))
        total = sum(high - low for axis, across, low, high in pieces)
        if total == 0:
            raise Unevaluable(f"{name} has no {net} pin metal on {layer}")
        points = []
        for axis, across, low, high in pieces:
            count = int(np.ceil((high - low) / step))
            for k in range(count):
                along = low + (k + 0.5) * (high - low) / count
                node = network.node(layer, *((along, across) if axis == 0 else (across, along)))
                points.append(node)
                currents.append((node, amps * (high - low) / count / total))
        network.loads.append((name, points, amps))

    # wire segments between the nodes on each wire
    layers = np.array(network.layer)
    xy = np.array(network.xy)
    merged = []
    for wire in wires:
        layer = wire[0]
        if layer not in sheet:
            raise Unevaluable(f"no resistance for layer {layer}")
        axis, across, start, stop, width = centre_line(wire)
        on_wire = np.nonzero((layers == layer) & inside(xy, wire[1:]))[0]
        on_wire = on_wire[np.argsort(xy[on_wire, axis], kind="stable")]
        for a, b in zip(on_wire[:-1], on_wire[1:]):
            length = xy[b, axis] - xy[a, axis]
            if length == 0:
                merged.append((a, b))
            else:
                network.edges.append((a, b, sheet[layer][0] * length / width))
    network.joins = merged
    return network, layers, xy, currents


def join_nodes(count, pairs):
    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in pairs:
        parent[root(a)] = root(b)
    return np.array([root(node) for node in range(count)])


def solve_drop(count, edges, sources, current, tolerance=1e-10):
    a = np.array([edge[0] for edge in edges])
    b = np.array([edge[1] for edge in edges])
    g = 1.0 / np.array([edge[2] for edge in edges])

    # nodes that reach no source are left out, and fail the check if they carry load
    adjacency = collections.defaultdict(list)
    for i, j in zip(a.tolist(), b.tolist()):
        adjacency[i].append(j)
        adjacency[j].append(i)
    reached = np.zeros(count, dtype=bool)
    stack = list(np.nonzero(sources)[0])
    reached[stack] = True
    while stack:
        for other in adjacency[stack.pop()]:
            if not reached[other]:
                reached[other] = True
                stack.append(other)
    stranded = current[~reached].sum()

    unknown = reached & ~sources
    number = -np.ones(count, dtype=int)
    number[unknown] = np.arange(unknown.sum())
    diagonal = np.zeros(unknown.sum())
    np.add.at(diagonal, number[a[unknown[a]]], g[unknown[a]])
    np.add.at(diagonal, number[b[unknown[b]]], g[unknown[b]])
    both = unknown[a] & unknown[b]
    ua, ub, ug = number[a[both]], number[b[both]], g[both]
    rhs = current[unknown]
    size = len(rhs)

    def apply(x):
        return diagonal * x - np.bincount(ua, ug * x[ub], size) - np.bincount(ub, ug * x[ua], size)

    # conjugate gradients with a diagonal preconditioner
    drop = np.zeros(size)
    residual = rhs.copy()
    z = residual / diagonal
    direction = z.copy()
    rz = residual @ z
    target = tolerance * np.linalg.norm(rhs)
    iterations = 0
    while np.linalg.norm(residual) > target:
        iterations += 1
        if iterations > 20 * size + 100:
            raise Unevaluable(f"the solver did not converge in {iterations} iterations")
        product = apply(direction)
        step = rz / (direction @ product)
        drop += step * direction
        residual -= step * product
        z = residual / diagonal
        rz, previous = residual @ z, rz
        direction = z + (rz / previous) * direction

    # kirchhoff's current law at every node, checked afresh
    error = np.abs(apply(drop) - rhs).max() if size else 0.0
    if not error <= 1e-6 * max(rhs.sum(), 1e-12):
        raise Unevaluable(f"the solution leaves {error:.3g} A unbalanced at a node")

    result = np.zeros(count)
    result[unknown] = drop
    return result, stranded, iterations


def evaluate(grid, net, supply, sheet, per_cut, macro_mw, load_scale):
    dbu = grid["dbu"]
    if grid["feed"] == "bumps":
        feed_layer = max((wire[0] for wire in grid["wires"][net]), key=list(grid["metals"]).index)
        feed_boxes = bump_pads(grid["die"], net, dbu)
    else:
        pins = grid["pins"][net]
        if not pins:
            raise Unevaluable(f"{net} has no block pins")
        feed_layer = max((pin[0] for pin in pins), key=list(grid["metals"]).index)
        feed_boxes = [pin[1:] for pin in pins if pin[0] == feed_layer]
    if not feed_boxes:
        raise Unevaluable(f"{net} has no feed point")

    loads = []
    for name, master, x0, y0, x1, y1, pin_layers in grid["macros"]:
        if master not in macro_mw:
            raise Unevaluable(f"no power for macro {master}")
        amps = load_scale * macro_mw[master] / 1000.0 / supply
        loads.append((name, pin_layers[net], (x0, y0, x1, y1), amps))

    network, layers, xy, currents = build(grid, net, sheet, per_cut, feed_layer, feed_boxes, loads)
    root = join_nodes(len(layers), network.joins)
    count = len(layers)

    sources = np.zeros(count, dtype=bool)
    for box in feed_boxes:
        sources |= (layers == feed_layer) & inside(xy, box)
    sources = np.bincount(root, sources, count) > 0

    current = np.zeros(count)
    for node, amps in currents:
        current[root[node]] += amps
    loads = [(name, root[points], amps) for name, points, amps in network.loads]

    edges = [(root[a], root[b], ohms) for a, b, ohms in network.edges if root[a] != root[b]]
    drop, stranded, iterations = solve_drop(count, edges, sources, current)
    worst = int(np.argmax(drop))
    return {
        "drop": drop, "worst": worst, "layer": layers[worst], "xy": xy[worst] / dbu, "loads": loads,
        "masters": {macro[0]: macro[1] for macro in grid["macros"]},
        "amps": current.sum(), "stranded": stranded, "nodes": len(set(root.tolist())),
        "edges": len(edges), "sources": int(sources[np.unique(root)].sum()), "feeds": len(feed_boxes),
        "feed_layer": feed_layer, "iterations": iterations,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--load-scale", type=float, default=1.0)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    grid = read_grid(arguments.grid)
    level = grid["level"]
    supply, library = kit_supply()
    sheet, per_cut = kit_resistance({name: width / grid["dbu"] for name, width in grid["metals"].items()})
    limit, macro_mw = locked_limits(level, arguments.signoff)

    lines = [f"{level}: supply {supply} V from {library}, limit {limit}% ({limit * supply * 10:.2f} mV), "
             f"load scale {arguments.load_scale}"]
    for name in sorted(sheet, key=lambda name: int(name[1:])):
        lines.append(f"  {name} {sheet[name][0]:.3f} ohm/sq from {sheet[name][1]}")
    lines.append("  vias " + ", ".join(f"{name} {ohms:.1f}" for name, ohms in sorted(per_cut.items())) + " ohm/cut from setRC.tcl")

    failed = 0
    for net in ("VDD", "VSS"):
        result = evaluate(grid, net, supply, sheet, per_cut, macro_mw, arguments.load_scale)
        worst_mv = 1000.0 * result["drop"].max()
        worst_pct = 100.0 * result["drop"].max() / supply
        x, y = result["xy"]
        if result["amps"] == 0:
            where = "with no macro load"
        else:
            where = f"at {result['layer']} ({x:.2f}, {y:.2f})"
        for name, nodes, amps in result["loads"]:
            if result["worst"] in nodes:
                where += f" in {name}"
        lines.append(f"  {net}: {len(result['loads'])} macros, {1000 * result['amps']:.2f} mA, "
                     f"{result['feeds']} feeds on {result['feed_layer']} with {result['sources']} source nodes, "
                     f"{result['nodes']} nodes, {result['edges']} resistors, {result['iterations']} iterations")
        for name, nodes, amps in result["loads"]:
            lines.append(f"    {name} {result['masters'][name]} {1000 * amps:.2f} mA over {len(nodes)} points, "
                         f"worst {1000 * result['drop'][nodes].max():.3f} mV")
        ok = worst_pct <= limit and result["stranded"] == 0
        failed += not ok
        detail = f"worst {worst_mv:.3f} mV ({worst_pct:.3f}%) {where}, limit {limit}%"
        if result["stranded"]:
            detail = f"{1000 * result['stranded']:.2f} mA of load on metal that reaches no feed, {detail}"
        lines.append(f"{'PASS' if ok else 'FAIL'} {level} ir_drop_{net}: {detail}")

    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("    ")))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unevaluable, OSError, KeyError, ValueError) as problem:
        print(f"FAIL cannot evaluate: {problem}")
        sys.exit(1)
