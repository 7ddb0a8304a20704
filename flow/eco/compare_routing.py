#!/usr/bin/env python3
"""Routing of an ECO's DEF against its base: nets rerouted, wire on each layer and layers touched.

    compare_routing.py BASE.def ECO.def
"""
import sys
from collections import Counter, defaultdict


def read_def(path):
    """Components and each signal net's wires by layer, as counters of segments and vias."""
    units = 1000
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                components[statement[1]] = " ".join(statement[2:])
            else:
                nets[statement[1]] = wires(statement)
            statement = []
    return units, components, nets


KEYWORDS = {";", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL", "SOURCE", "USE", "WEIGHT",
            "NONDEFAULTRULE", "PROPERTY", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP",
            "SIGNAL", "CLOCK", "POWER", "GROUND", "NETLIST", "DIST", "USER", "TIMING", "TEST", "SCAN",
            "RESET", "ANALOG", "TIEOFF", "STRIPE", "IOWIRE", "COREWIRE", "BLOCKWIRE", "FOLLOWPIN"}


def wires(statement):
    """Segments as (layer, x1, y1, x2, y2) and vias as (via, x, y), counted."""
    shapes = Counter()
    layer = None
    point = None
    index = 0
    while index < len(statement):
        word = statement[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = statement[index + 1]
            point = None
            index += 2
            continue
        if word == "(" and layer is not None:
            close = statement.index(")", index)
            values = statement[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                shapes[(layer, min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y))] += 1
            point = (x, y)
            index = close + 1
            continue
        if word == "RECT" and layer is not None:
            close = statement.index(")", index)
            shapes[(layer, "rect", point) + tuple(statement[index + 2:close])] += 1
            index = close + 1
            continue
        if word == "MASK":
            index += 2
            continue
        if layer is not None and point is not None and word not in KEYWORDS and not word.startswith("+"):
            shapes[(word, "via", point[0], point[1])] += 1
        index += 1
    return shapes


def length(shape, units):
    """Microns of a segment, or one for a via."""
    if len(shape) == 5 and isinstance(shape[1], int):
        return (abs(shape[3] - shape[1]) + abs(shape[4] - shape[2])) / units
    if shape[1] == "via":
        return 1
    return 0


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    units, base_components, base_nets = read_def(sys.argv[1])
    _, eco_components, eco_nets = read_def(sys.argv[2])
    if not base_nets or not eco_nets:
        sys.exit("compare_routing: a DEF has no nets")

    moved = [name for name in base_components if eco_components.get(name) != base_components[name]]
    added = [name for name in eco_components if name not in base_components]
    changed = sorted(name for name in set(base_nets) | set(eco_nets)
                     if base_nets.get(name, Counter()) != eco_nets.get(name, Counter()))

    added_length = defaultdict(int)
    removed_length = defaultdict(int)
    touched_layers = Counter()
    for name in changed:
        before = base_nets.get(name, Counter())
        after = eco_nets.get(name, Counter())
        layers = set()
        for shape, count in (after - before).items():
            added_length[shape[0]] += length(shape, units) * count
            layers.add(shape[0])
        for shape, count in (before - after).items():
            removed_length[shape[0]] += length(shape, units) * count
            layers.add(shape[0])
        for layer in layers:
            touched_layers[layer] += 1

    print()
    print(f"Routing against the base: {len(changed)} nets with changed wires "
          f"({len([n for n in changed if n not in base_nets])} new), "
          f"{len(moved)} components changed or moved, {len(added)} added")
    print("Added and removed: um of wire on a layer, a count of vias on a via")
    print(f"{'layer or via':<16} {'nets':>6} {'added':>10} {'removed':>10}")
    for layer in sorted(touched_layers):
        print(f"{layer:<16} {touched_layers[layer]:>6} {added_length[layer]:>10.2f} "
              f"{removed_length[layer]:>10.2f}")
    print("nets: " + " ".join(changed))


if __name__ == "__main__":
    main()
