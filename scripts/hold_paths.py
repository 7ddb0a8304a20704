#!/usr/bin/env python3
"""Hold paths by class, from a report of scripts/hold_paths.tcl.

Usage: hold_paths.py grt REPORT MARGIN_PS [CHAIN_FROM CHAIN_TO]
       hold_paths.py final REPORT

grt: the paths under the margin before the route stage's repair, by class, with what makes up
their need. CHAIN_FROM and CHAIN_TO (instance name prefixes) also list the clock paths of the
chains between them. final: the hold buffers of a routed layout by the class of the worst path
through each. Exits 1 on a report that it can't read or a path that it can't parse.
"""
import collections
import re
import sys

CLASSES = ["within a unit", "between units", "from input ports", "scan-in"]
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
POINT = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?")


def fail(text):
    sys.exit(f"HOLD PATHS FAIL: {text}")


def unit(name):
    return name.split(".")[0] if "." in name else "top"


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        fail(f"{path} holds no paths")
    for block in blocks:
        try:
            yield parse_path(block)
        except (AttributeError, IndexError, ValueError) as error:
            fail(f"unparsed path in {path}: {block.splitlines()[0]} ({error})")


def parse_path(block):
    start = block.split()[0]
    port = "(input port" in block.split("Endpoint:")[0]
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    slack = float(re.search(r"(-?[0-9.]+)\s+slack", block).group(1))
    body = re.split(r"Delay\s+Time\s+Description", block)[1]
    launch, capture = re.split(r"clock \S+ \((?:rise|fall) edge\)", body)[1:3]
    port_delay = 0.0
    match = re.search(r"(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*input external delay", launch)
    if match:
        port_delay = float(match.group(1))
    points = [POINT.match(line) for line in launch.splitlines()]
    points = [(m.group(3), float(m.group(1)), float(m.group(2)), m.group(4)) for m in points if m]
    targets = [POINT.match(line) for line in capture.splitlines()]
    targets = [(m.group(3), float(m.group(1)), float(m.group(2)), m.group(4)) for m in targets if m]
    capture_clock = targets
    if not capture_clock:
        capture_clock = [("", 0.0, 0.0, "")]
    # A port's delay counts from the register of the mean clock arrival, whose clock path leads
    if port:
        launch_ends = [i for i, point in enumerate(points) if point[0].endswith("/CLK")]
    else:
        launch_ends = [i for i, point in enumerate(points) if point[0].startswith(start + "/")]
    if launch_ends:
        launch_clock = points[:launch_ends[0] + 1]
        data = points[launch_ends[0] + 1:]
        launch_arrival = launch_clock[-1][2]
    elif port:
        launch_clock = []
        data = points
        launch_arrival = port_delay
    else:
        raise ValueError("no launch clock pin")
    shared = 0
    for one, other in zip(launch_clock, capture_clock):
        if one[0] != other[0]:
            break
        shared += 1
    launch_own = sum(point[1] for point in launch_clock[shared:])
    capture_own = sum(point[1] for point in capture_clock[shared:])
    derate = capture_own * (1 - 1 / LATE_DERATE) + launch_own * (1 / EARLY_DERATE - 1)
    end_pin = data[-1][0] if data else ""
    if end_pin.endswith("/SI"):
        kind = "scan-in"
    elif port:
        kind = "from input ports"
    elif unit(start) == unit(end):
        kind = "within a unit"
    else:
        kind = "between units"
    return {
        "start": start, "end": end, "slack": slack, "kind": kind, "port_delay": port_delay,
        "launch": launch_arrival, "capture": capture_clock[-1][2], "derate": derate,
        "data": (data[-1][2] - launch_arrival) if data else 0.0,
        "shared": [point[0].split("/")[0] for point in launch_clock[:shared]],
        "launch_cells": [point[0].split("/")[0] for point in launch_clock],
        "capture_cells": [point[0].split("/")[0] for point in capture_clock],
        "holds": [point[0].split("/")[0] for point in data if re.match(r"hold[0-9]+/", point[0])],
    }


def report_grt(paths, margin, chain):
    by_kind = collections.defaultdict(list)
    for path in paths:
        by_kind[path["kind"]].append(path)
    print(f"{'class':18} {'ends':>5} {'need':>8} {'skew':>6} {'derate':>6} {'port':>6} {'data':>6}")
    for kind in CLASSES:
        group = by_kind.get(kind, [])
        if not group:
            print(f"{kind:18} {0:5d}")
            continue
        count = len(group)
        need = sum(margin - path["slack"] for path in group)
        skew = sum(path["capture"] - path["launch"] for path in group) / count
        derate = sum(path["derate"] for path in group) / count
        port = sum(path["port_delay"] for path in group) / count
        data = sum(path["data"] for path in group) / count
        print(f"{kind:18} {count:5d} {need:8.1f} {skew:6.1f} {derate:6.1f} {port:6.1f} {data:6.1f}")
    pairs = collections.Counter((unit(path["start"]) if path["kind"] != "from input ports" else "ports",
                                 unit(path["end"])) for path in paths)
    print("units, start to end:", ", ".join(f"{a} to {b} {n}" for (a, b), n in pairs.most_common(8)))
    if chain:
        source, target = chain
        group = [path for path in paths if path["start"].startswith(source) and path["end"].startswith(target)]
        print(f"chains from {source} to {target}: {len(group)} endpoints under the margin")
        for path in sorted(group, key=lambda path: path["slack"])[:3]:
            print(f"  {path['start']} to {path['end']}: slack {path['slack']:.1f}, launch clock "
                  f"{path['launch']:.1f}, capture clock {path['capture']:.1f} ps")
            print(f"    shared: {' '.join(path['shared'])}")
            print(f"    launch: {' '.join(path['launch_cells'][len(path['shared']):])}")
            print(f"    capture: {' '.join(path['capture_cells'][len(path['shared']):])}")


def report_final(paths):
    worst = {}
    for path in paths:
        for hold in path["holds"]:
            if hold not in worst or path["slack"] < worst[hold]["slack"]:
                worst[hold] = path
    counts = collections.Counter(path["kind"] for path in worst.values())
    ends = collections.Counter(kind for kind, end in {(path["kind"], path["end"]) for path in paths if path["holds"]})
    print(f"{'class':18} {'hold buffers':>12} {'ends':>6}")
    for kind in CLASSES:
        print(f"{kind:18} {counts.get(kind, 0):12d} {ends.get(kind, 0):6d}")
    print(f"{'total':18} {len(worst):12d} {sum(ends.values()):6d}")
    pairs = collections.Counter((unit(path["start"]) if path["kind"] != "from input ports" else "ports",
                                 unit(path["end"])) for path in worst.values())
    print("hold buffers by units, start to end:", ", ".join(f"{a} to {b} {n}" for (a, b), n in pairs.most_common(8)))


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("grt", "final"):
        sys.exit(__doc__)
    paths = list(parse(sys.argv[2]))
    if sys.argv[1] == "grt":
        if len(sys.argv) < 4:
            sys.exit(__doc__)
        report_grt(paths, float(sys.argv[3]), sys.argv[4:6] if len(sys.argv) >= 6 else None)
    else:
        report_final(paths)


if __name__ == "__main__":
    main()
