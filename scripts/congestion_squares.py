#!/usr/bin/env python3
"""Overflow of a global route by place: sums the router's congestion report in squares.

Usage: congestion_squares.py REPORT [SQUARE_UM] [TOP] [--log LOG] [--def DEF] [--hot N]

REPORT is the congestion report that the global router writes (-congestion_report_file). Each
entry names a routing cell, its bounding box, its overflow ('congestion:N'), its layer and the
nets through it. The script prints the total, the overflow by direction and by layer, the
overflow summed in squares of SQUARE_UM (20 um unless told), the TOP squares (12 unless told),
and the nets met most often in the overflowing cells. It exits 1 on a report it can't read or an
entry it can't parse, so a broken report never reads as zero.

--log LOG reads the last final congestion table in the router's log, prints its overflow by
layer and exits 1 unless its total equals the report's. --def DEF sorts the nets of the
overflowing cells in the N hottest squares (3 unless told) by kind, from what they connect to in
that layout.
"""
import argparse
import collections
import re
import sys


def fail(text):
    sys.exit(f"congestion_squares: {text}")


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def log_layers(path):
    """Rows of the last final congestion table in a router log: layer, resource, demand,
    usage and overflow, with the Total row last."""
    tables = []
    rows = None
    for line in read_text(path).splitlines():
        if re.match(r"Layer\s+Resource\s+Demand\s+Usage", line):
            rows = []
            continue
        if rows is None or not line.strip() or line.startswith("---"):
            continue
        match = re.match(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", line)
        if not match:
            fail(f"unparsed line in the congestion table of {path}: {line!r}")
        name, resource, demand, usage, overflow = match.groups()
        rows.append((name, int(resource), int(demand), float(usage), int(overflow)))
        if name == "Total":
            tables.append(rows)
            rows = None
    if rows is not None:
        fail(f"the last congestion table in {path} has no Total row")
    if not tables:
        fail(f"{path} holds no final congestion table")
    return tables[-1]


def read_layout(path):
    """Masters of the components, and each net's use and pins, from a DEF."""
    masters = {}
    nets = {}
    section = None
    name = None
    pins_done = True
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with file:
        for line in file:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)(.*)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    nets[name] = {"use": "", "pins": []}
                    rest = match.group(2)
                    pins_done = False
                else:
                    rest = line
                if name is None:
                    continue
                if not pins_done:
                    head = rest.split("+")[0]
                    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[name]["pins"].append((owner.replace("\\", ""), pin))
                    if "+" in rest or ";" in rest:
                        pins_done = True
                use = re.search(r"\+\s*USE\s+(\w+)", rest)
                if use:
                    nets[name]["use"] = use.group(1)
    if not masters or not nets:
        fail(f"{path} holds no components or no nets")
    return masters, nets


CLOCK_PINS = {"CLK", "GCLK", "clk", "rclk", "wclk"}
REPEATER = re.compile(r"(BUF|HB|INV)")


def net_kind(net, masters):
    """Clock, scan, SRAM data (any SRAM pin but the clock), sensor, port or other logic, the first
    that fits."""
    pins = net["pins"]
    if net["use"] == "CLOCK" or any(pin in CLOCK_PINS for owner, pin in pins):
        return "clock"
    cells = [(owner, pin, masters.get(owner, "")) for owner, pin in pins if owner != "PIN"]
    ports = [pin for owner, pin in pins if owner == "PIN"]
    if any(port == "scan_en" or port.startswith(("scan_in", "scan_out")) for port in ports) \
            or any(owner.startswith("scan_enable_buffer") for owner, pin, master in cells):
        return "scan"
    # A scan link runs from a flop's QN, or a buffer's Y, to SI and SE pins and hold buffers alone.
    # A QN that also feeds logic makes a functional net.
    if any(pin in ("SI", "SE") for owner, pin, master in cells) and all(
            pin in ("SI", "SE") or (pin == "QN" and master.startswith("SDF"))
            or (pin == "Y" and REPEATER.match(master)) or re.fullmatch(r"hold\d+", owner)
            for owner, pin, master in cells):
        return "scan"
    if any(master.startswith("fake") for owner, pin, master in cells):
        return "SRAM data"
    if any(master == "thermal_voltage_sensor" for owner, pin, master in cells):
        return "sensor"
    if ports or any(re.fullmatch(r"(input|output|port_buffer)\d+", owner) for owner, pin, master in cells):
        return "port"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(usage="congestion_squares.py REPORT [SQUARE_UM] [TOP] [--log LOG] [--def DEF] [--hot N]")
    parser.add_argument("report")
    parser.add_argument("square", nargs="?", type=float, default=20.0)
    parser.add_argument("top", nargs="?", type=int, default=12)
    parser.add_argument("--log")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--hot", type=int, default=3)
    options = parser.parse_args()
    path = options.report
    square = options.square
    top = options.top
    text = read_text(path)

    entries = text.split("violation type:")[1:]
    if not entries and text.strip():
        fail(f"{path} holds no entries that this script can read")
    squares = collections.Counter()
    directions = collections.Counter()
    layers = collections.Counter()
    nets = collections.Counter()
    square_nets = collections.defaultdict(set)
    total = 0
    for entry in entries:
        kind = entry.splitlines()[0].strip()
        over = re.search(r"congestion:(\d+)", entry)
        box = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)(?: on Layer (\S+))?", entry)
        srcs = re.search(r"srcs:(.*)", entry)
        if not (over and box and srcs):
            fail(f"unparsed entry in {path}: {entry[:200]!r}")
        value = int(over.group(1))
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        place = (int(x // square), int(y // square))
        squares[place] += value
        directions[kind] += value
        layers[box.group(5) or "-"] += value
        total += value
        for name in re.findall(r"net:(\S+)", srcs.group(1)):
            nets[name] += 1
            square_nets[place].add(name.replace("\\", ""))

    print(f"overflow {total} in {len(entries)} routing cells")
    for kind, value in directions.most_common():
        print(f"  {kind}: {value}")
    print("by layer, from the entries:")
    if set(layers) <= {"-"}:
        print("  the report names no layer (its entries sum all layers of one direction)")
    else:
        for layer, value in sorted(layers.items()):
            print(f"  {layer}: {value}")
    print(f"by {square:g} um square (x, y of the lower left corner):")
    for (i, j), value in squares.most_common(top):
        print(f"  {i * square:6.0f} {j * square:6.0f}  {value}")
    print("nets met most often in overflowing cells:")
    for name, count in nets.most_common(top):
        print(f"  {count:5d}  {name}")

    if options.log:
        rows = log_layers(options.log)
        print(f"by layer, from the router's final congestion table in {options.log}:")
        print(f"  {'layer':8} {'resource':>10} {'demand':>10} {'usage':>8} {'overflow':>9}")
        for name, resource, demand, usage, overflow in rows:
            print(f"  {name:8} {resource:10d} {demand:10d} {usage:7.2f}% {overflow:9d}")
        layer_sum = sum(row[4] for row in rows[:-1])
        if layer_sum != rows[-1][4]:
            fail(f"the layers of the table in {options.log} add up to {layer_sum}, its Total row says {rows[-1][4]}")
        if rows[-1][4] != total:
            fail(f"the table in {options.log} totals {rows[-1][4]}, the report {total}: they are not of one route")
        print(f"  the table's total equals the report's sum ({total})")

    if options.layout:
        masters, layout_nets = read_layout(options.layout)
        hottest = [place for place, value in squares.most_common(options.hot)]
        print(f"nets in the overflowing cells of the {len(hottest)} hottest squares, by kind "
              f"(connections from {options.layout}):")
        for place in hottest:
            kinds = collections.defaultdict(list)
            for name in sorted(square_nets[place]):
                kind = net_kind(layout_nets[name], masters) if name in layout_nets else "not in the layout"
                kinds[kind].append(name)
            i, j = place
            print(f"  square {i * square:.0f} {j * square:.0f}: overflow {squares[place]}, "
                  f"{len(square_nets[place])} nets")
            for kind in ("clock", "scan", "SRAM data", "sensor", "port", "other logic", "not in the layout"):
                if not kinds[kind]:
                    continue
                print(f"    {kind:18} {len(kinds[kind]):4d}  {', '.join(kinds[kind][:4])}")
                modules = collections.Counter()
                for name in kinds[kind]:
                    pins = layout_nets[name]["pins"] if name in layout_nets else []
                    modules.update({owner.split(".")[0] for owner, pin in pins if "." in owner})
                if modules:
                    listed = ", ".join(f"{module} {count}" for module, count in modules.most_common(4))
                    print(f"    {'':18}       nets on cells of {listed}")
            if len(kinds["not in the layout"]) == len(square_nets[place]):
                fail(f"no net of square {i * square:.0f} {j * square:.0f} is in {options.layout}")


if __name__ == "__main__":
    main()
