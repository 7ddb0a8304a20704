#!/usr/bin/env python3
"""Bench figures and end-of-phase counts of two builds of the bench, run by run, which must be equal."""
import argparse
import os
import re
import sys

# End-of-phase lines of the bench: prefix, pattern and the names of its numbers
COUNT_LINES = [
    ("actions:", r"actions: recompress (\d+), read-merge-recompress (\d+), split (\d+), overlay (\d+)",
     ["recompress", "read_merge_recompress", "split", "overlay"]),
    ("split candidates:", r"split candidates: (\d+) of at most (\d+) sectors, (\d+) of more",
     ["split_within", "split_limit", "split_over"]),
    ("commands ", r"commands (\d+), beats out (\d+), completions (\d+), cycles (\d+)",
     ["commands", "beats_out", "completions", "cycles"]),
    ("overlap table of", r"overlap table of (\d+) entries, at least (\d+) held at once",
     ["table_depth", "held_peak"]),
    ("lookups: ", r"lookups: predicted (\d+) \(hits (\d+), misses (\d+)\), unpredicted (\d+)",
     ["lookups_predicted", "lookups_hit", "lookups_miss", "lookups_unpredicted"]),
    ("lookups that may", r"lookups that may have been chained instead (\d+), left to the fill-cycle sweep (\d+)",
     ["lookups_maybe_chained", "lookups_swept"]),
    ("counters since the last clear:",
     r"counters since the last clear: HIT_COUNT (\d+) \((\d+) to (\d+)\), MISS_COUNT (\d+) \((\d+) to (\d+)\), "
     r"INVALIDATE_COUNT (\d+) \((\d+) to (\d+)\)",
     ["hit_count", "hit_low", "hit_high", "miss_count", "miss_low", "miss_high",
      "invalidate_count", "invalidate_low", "invalidate_high"]),
    ("invalidates answered", r"invalidates answered (\d+), relocations (\d+), bad opcodes drawn as 6 and sent as 0: (\d+)",
     ["invalidate_answers", "relocations", "opcode_six_draws"]),
]
FIGURE = re.compile(r"FIGURE (\w+) (-?\d+)")


class LogError(Exception):
    pass


def read_log(path):
    """Values of one log in print order, as (item, value) pairs."""
    if not os.path.isfile(path):
        raise LogError(f"missing log {path}")
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]

    # Simulator lines start with "- "; the bench's own last line must be its pass
    own = [line for line in lines if not line.startswith("- ")]
    if not own or own[-1] != "BENCH PASS":
        raise LogError(f"{path} does not end with BENCH PASS")

    values = []
    others = []
    phase = 1
    for number, line in enumerate(own, 1):
        if line.startswith("FIGURE"):
            match = FIGURE.fullmatch(line)
            if not match:
                raise LogError(f"{path}:{number}: unparsed figure line: {line}")
            values.append((f"FIGURE {match.group(1)}", int(match.group(2))))
            continue
        for prefix, pattern, names in COUNT_LINES:
            if line.startswith(prefix):
                match = re.fullmatch(pattern, line)
                if not match:
                    raise LogError(f"{path}:{number}: unparsed count line: {line}")
                for name, value in zip(names, match.groups()):
                    values.append((f"phase {phase} {name}", int(value)))
                if prefix == COUNT_LINES[-1][0]:
                    phase += 1
                break
        else:
            others.append(line)

    # Every phase prints all its count lines, so a short block means a line went unread
    names_per_phase = sum(len(names) for _, _, names in COUNT_LINES)
    counts = [item for item, _ in values if item.startswith("phase ")]
    if len(counts) != names_per_phase * (phase - 1) or phase == 1:
        raise LogError(f"{path}: {phase - 1} complete phases and {len(counts)} count values; "
                       f"every phase must print {names_per_phase}")
    if not any(item == f"phase {phase - 1} cycles" for item, _ in values):
        raise LogError(f"{path}: no cycle count")
    return values, others


def compare_run(run, base_dir, other_dir):
    """Rows of one run and the number of differences; a log that can't be read counts as one."""
    base_path = os.path.join(base_dir, f"verilator_{run}.log")
    other_path = os.path.join(other_dir, f"verilator_{run}.log")
    try:
        base, base_others = read_log(base_path)
        other, other_others = read_log(other_path)
    except LogError as error:
        return [(run, "log", "-", "-", f"ERROR {error}")], 1

    rows = []
    differences = 0
    base_items = [item for item, _ in base]
    other_items = [item for item, _ in other]
    if base_items != other_items:
        missing = sorted(set(base_items) ^ set(other_items)) or ["the same items in another order"]
        rows.append((run, "items", str(len(base)), str(len(other)), "DIFFER: " + ", ".join(missing[:6])))
        differences += 1
    for (item, base_value), (_, other_value) in zip(base, other):
        equal = base_value == other_value
        rows.append((run, item, str(base_value), str(other_value), "equal" if equal else "DIFFER"))
        differences += 0 if equal else 1

    # The bench's other lines (phases, windows, latencies) are held equal as a whole
    equal = base_others == other_others
    rows.append((run, "other lines", str(len(base_others)), str(len(other_others)),
                 "equal" if equal else "DIFFER"))
    differences += 0 if equal else 1
    return rows, differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="folder of the base's Verilator logs")
    parser.add_argument("other", help="folder of the derivative's Verilator logs")
    parser.add_argument("runs", nargs="+", help="run names (verilator_RUN.log)")
    parser.add_argument("--output", help="also write the table to this file, with a header line")
    arguments = parser.parse_args()

    table = []
    summary = []
    failed = 0
    for run in arguments.runs:
        rows, differences = compare_run(run, arguments.base, arguments.other)
        table.extend(rows)
        figures = sum(1 for row in rows if row[1].startswith("FIGURE"))
        counts = sum(1 for row in rows if row[1].startswith("phase "))
        if differences == 0 and figures + counts == 0:
            differences = 1
            table.append((run, "log", "-", "-", "ERROR no figures or counts"))
        failed += 1 if differences else 0
        summary.append((run, figures, counts, differences))

    widths = [max(len(row[column]) for row in table + [("run", "item", "base", "W256", "result")])
              for column in range(4)]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(("run", "item", "base", "W256"), widths)) + "  result"]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row[:4], widths)) + "  " + row[4] for row in table]
    lines.append("")
    lines.append(f"{'run':<18} {'figures':>7} {'counts':>7} {'differences':>11}")
    for run, figures, counts, differences in summary:
        lines.append(f"{run:<18} {figures:>7} {counts:>7} {differences:>11}")
    total_values = sum(figures + counts for _, figures, counts, _ in summary)
    if failed:
        lines.append(f"BENCH COMPARE FAIL: {failed} of {len(summary)} runs differ or could not be read")
    else:
        lines.append(f"BENCH COMPARE PASS: {len(summary)} runs, {total_values} values equal")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(f"Generated by scripts/compare_bench_figures.py from the Verilator logs of runs "
                         f"{', '.join(arguments.runs)} ({arguments.base} against {arguments.other})\n\n")
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
