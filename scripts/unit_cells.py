"""Cells and standard-cell area of each unit from a synthesis log that kept every module."""
import re
import sys

MACROS = ("fakeram", "fakeregfile", "thermal_voltage_sensor")

if len(sys.argv) != 2:
    sys.exit("usage: unit_cells.py SYNTH_LOG")
text = open(sys.argv[1]).read()
blocks = re.split(r"^=== (\S+) ===$", text, flags=re.M)
if len(blocks) < 3:
    sys.exit("UNIT CELLS FAIL: no module blocks in the log")

# Own cells of each module, macros apart, and its submodules
own = {}
children = {}
for name, body in zip(blocks[1::2], blocks[2::2]):
    if name == "design hierarchy":
        break
    count = 0
    area = 0.0
    subs = {}
    in_subs = False
    for line in body.splitlines():
        match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match and not in_subs:
            if match.group(3) == "cells" or any(match.group(3).startswith(macro) for macro in MACROS):
                continue
            count += int(match.group(1))
            area += float(match.group(2))
            continue
        if re.match(r"^\s+\d+\s+- submodules$", line):
            in_subs = True
            continue
        match = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
        if match and in_subs:
            subs[match.group(2)] = int(match.group(1))
    own[name] = (count, area)
    children[name] = subs

if "resolver" not in own:
    sys.exit("UNIT CELLS FAIL: no block for the top module resolver")


def total(name):
    count, area = own[name]
    for sub, copies in children[name].items():
        if sub not in own:
            sys.exit(f"UNIT CELLS FAIL: submodule {sub} of {name} has no block")
        sub_count, sub_area = total(sub)
        count += copies * sub_count
        area += copies * sub_area
    return count, area


print(f"{'unit':24s} {'cells':>8s} {'area um2':>10s}")
units = [("(top)", own["resolver"])] + [(sub, total(sub)) for sub in sorted(children["resolver"])]
for name, (count, area) in units:
    print(f"{name:24s} {count:8d} {area:10.2f}")
count, area = total("resolver")
print(f"{'total':24s} {count:8d} {area:10.2f}")
print(f"UNIT CELLS: {len(units) - 1} units")
