#!/usr/bin/env python3
"""Power of a sign-off run by group, and the activity at each macro clock pin.

Reads report.json, power/instances.tsv and activity/activity.tcl of the run folder given as the
only argument, and prints two tables. It stops with a line starting 'POWER GROUPS ERROR' on a
missing file, a line it cannot read, or groups that do not add up to the run's figure.
"""

import json
import re
import sys
from pathlib import Path

CLOCK_PERIOD_NS_FIGURE = "workload_ns"
MACRO_MASTERS = re.compile(r"^(fakeram|fakeregfile)")
FLOP_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB)")
CLOCK_TREE_NAMES = re.compile(
    r"^(clkbuf|clkload|sram_clock_|far_sink_buffer|clock_delay|sensor_clock_buffer)")
MACRO_UNITS = [
    ("staging banks", "u_staging_buffer.u_bank"),
    ("map cache entries", "u_map_cache.u_entry_way"),
    ("map cache tags", "u_map_cache.u_tag_way"),
    ("descriptor queue", "u_descriptor_queue.u_queue_"),
]
MACRO_GATE_NAMES = re.compile(r"\.u_(read_|write_)?clock_gate\.u_macro$")


def stop(message):
    print(f"POWER GROUPS ERROR: {message}")
    sys.exit(1)


def group_of(name, master):
    if MACRO_MASTERS.match(master):
        for unit, prefix in MACRO_UNITS:
            if name.startswith(prefix):
                return f"macros: {unit}"
        stop(f"macro {name} belongs to no unit")
    if master.startswith("thermal_voltage_sensor"):
        return "macros: sensor"
    if master.startswith("ICG"):
        return "macro clock gates" if MACRO_GATE_NAMES.search(name) else "register clock gates"
    if CLOCK_TREE_NAMES.match(name):
        return "clock tree buffers"
    if FLOP_MASTERS.match(master):
        return "flops"
    if name.startswith("spare_"):
        return "spare cells"
    if BUFFER_MASTERS.match(master):
        return "hold buffers" if name.startswith("hold") else "other buffers and inverters"
    if master.startswith(("FILLER", "DECAP", "TAP")):
        return "fill, taps and decap"
    return "other logic"


def main():
    if len(sys.argv) != 2:
        stop("usage: power_groups.py SIGNOFF_RUN_FOLDER")
    run = Path(sys.argv[1])
    for path in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
        if not (run / path).is_file():
            stop(f"no {run / path}")

    figures = json.loads((run / "report.json").read_text()).get("figures", {})
    if "power_mw" not in figures:
        stop("report.json has no power_mw")
    total_mw = figures["power_mw"]

    dynamic = {}
    leakage_mw = 0.0
    macro_internal = {}
    lines = (run / "power/instances.tsv").read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        stop("instances.tsv has another header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            stop(f"instances.tsv line {number} has {len(fields)} fields")
        name, master = fields[0], fields[1]
        try:
            internal, switching, leakage = (float(value) * 1000.0 for value in fields[2:5])
        except ValueError:
            stop(f"instances.tsv line {number} is not numeric")
        group = group_of(name, master)
        dynamic[group] = dynamic.get(group, 0.0) + internal + switching
        leakage_mw += leakage
        if MACRO_MASTERS.match(master):
            macro_internal[name] = internal

    listed_mw = sum(dynamic.values()) + leakage_mw
    stated_mw = total_mw - listed_mw
    if stated_mw < -0.01:
        stop(f"instances add up to {listed_mw:.3f} mW, above the run's {total_mw:.3f} mW")

    print(f"{'group':34} {'mW':>8}")
    for group in sorted(dynamic, key=lambda key: (not key.startswith("macros"), -dynamic[key])):
        print(f"{group:34} {dynamic[group]:8.2f}")
    print(f"{'leakage, every instance':34} {leakage_mw:8.2f}")
    print(f"{'macro power stated in the limits':34} {stated_mw:8.2f}")
    print(f"{'total':34} {total_mw:8.2f}")

    # Each macro clock pin: its enable's duty and clock edges a cycle from the workload's activity
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate((run / "activity/activity.tcl").read_text().splitlines(), start=1):
        if line.startswith("foreach "):
            break
        match = pattern.match(line)
        if not match:
            stop(f"activity.tcl line {number} cannot be read")
        activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity or activity["clk"][0] <= 0:
        stop("activity.tcl has no toggling clk")
    clock_rate = activity["clk"][0]

    print()
    print(f"{'macro clock pin':52} {'enable high':>11} {'edges/cycle':>11} {'macro internal mW':>17}")
    pins = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
    found = 0
    for name in sorted(macro_internal):
        for clock, enable in pins.items():
            if f"{name}.{clock}" not in activity:
                continue
            if f"{name}.{enable}" not in activity:
                stop(f"no activity for {name}.{enable}")
            edges = 2.0 * activity[f"{name}.{clock}"][0] / clock_rate
            duty = activity[f"{name}.{enable}"][1]
            print(f"{name + '.' + clock:52} {duty:11.4f} {edges:11.4f} {macro_internal[name]:17.3f}")
            found += 1
    if found != 20:
        stop(f"{found} macro clock pins in the activity, not 20")


if __name__ == "__main__":
    main()
