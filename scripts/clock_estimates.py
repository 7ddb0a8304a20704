#!/usr/bin/env python3
"""Clock arrivals of an estimate against extraction, from two lists of scripts/clock_estimates.tcl.

Usage: clock_estimates.py ESTIMATE FINAL

Prints, for the registers and for the clock gates, the mean and spread of the estimate's early
arrival at the fast corner less the extracted one, and the gates that the estimate puts latest.
Exits 1 on a list that it can't read or that shares no pin with the other.
"""
import statistics
import sys


def load(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"CLOCK ESTIMATES FAIL: cannot read {path}: {error}")
    arrivals = {}
    for line in lines:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"CLOCK ESTIMATES FAIL: unparsed line in {path}: {line}")
        arrivals[fields[0]] = (fields[1], float(fields[2]))
    return arrivals


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate, final = load(sys.argv[1]), load(sys.argv[2])
    shared = [name for name in estimate if name in final]
    if not shared:
        sys.exit("CLOCK ESTIMATES FAIL: the two lists share no pin")
    for label, prefix in (("registers", ("DFF", "SDF")), ("clock gates", ("ICG",))):
        gaps = [estimate[name][1] - final[name][1] for name in shared if final[name][0].startswith(prefix)]
        if not gaps:
            sys.exit(f"CLOCK ESTIMATES FAIL: no {label} in both lists")
        print(f"{label:12} {len(gaps):6d}  estimate less extraction: mean {statistics.mean(gaps):6.1f} ps, "
              f"spread {statistics.pstdev(gaps):5.1f} ps, from {min(gaps):6.1f} to {max(gaps):6.1f} ps")
    gates = sorted((estimate[name][1] - final[name][1], name) for name in shared if final[name][0].startswith("ICG"))
    print("gates that the estimate puts latest:")
    for gap, name in reversed(gates[-5:]):
        print(f"  {gap:6.1f} ps  {name}")


if __name__ == "__main__":
    main()
