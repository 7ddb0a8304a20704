#!/usr/bin/env python3
"""Overflow of a global route by place: sums the router's congestion report in squares.

Usage: congestion_squares.py REPORT [SQUARE_UM] [TOP]

REPORT is the congestion report that the global router writes (-congestion_report_file). Each
entry names a routing cell, its bounding box, its overflow ('congestion:N') and the nets through
it. The script prints the total, the overflow summed in squares of SQUARE_UM (20 um unless told),
the TOP squares (12 unless told), and the nets met most often in the overflowing cells. It exits
1 on a report it can't read or an entry it can't parse, so a broken report never reads as zero.
"""
import collections
import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    square = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
    top = int(sys.argv[3]) if len(sys.argv) > 3 else 12
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"congestion_squares: cannot read {path}: {error}")

    entries = text.split("violation type:")[1:]
    if not entries and text.strip():
        sys.exit(f"congestion_squares: {path} holds no entries that this script can read")
    squares = collections.Counter()
    directions = collections.Counter()
    nets = collections.Counter()
    total = 0
    for entry in entries:
        kind = entry.splitlines()[0].strip()
        over = re.search(r"congestion:(\d+)", entry)
        box = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", entry)
        srcs = re.search(r"srcs:(.*)", entry)
        if not (over and box and srcs):
            sys.exit(f"congestion_squares: unparsed entry in {path}: {entry[:200]!r}")
        value = int(over.group(1))
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        squares[(int(x // square), int(y // square))] += value
        directions[kind] += value
        total += value
        for name in re.findall(r"net:(\S+)", srcs.group(1)):
            nets[name] += 1

    print(f"overflow {total} in {len(entries)} routing cells")
    for kind, value in directions.most_common():
        print(f"  {kind}: {value}")
    print(f"by {square:g} um square (x, y of the lower left corner):")
    for (i, j), value in squares.most_common(top):
        print(f"  {i * square:6.0f} {j * square:6.0f}  {value}")
    print("nets met most often in overflowing cells:")
    for name, count in nets.most_common(top):
        print(f"  {count:5d}  {name}")


if __name__ == "__main__":
    main()
