#!/usr/bin/env python3
import argparse
import math
import re
import sys


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path):
    rows = []
    try:
        with open(path) as channel:
            for line in channel:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 8:
                    fail(f"{path}: cannot read '{line.strip()}'")
                rows.append(fields)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no comparison")
    return rows


# Limits of each pin, as the Liberty states them.
def read_limits(path):
    limits = {}
    pin = None
    with open(path) as channel:
        for line in channel:
            if re.match(r"\s*bus\(", line):
                pin = None
                continue
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                limits[pin] = {}
                continue
            match = re.match(r"\s*(direction|max_transition|max_capacitance)\s*:\s*([^;]+);", line)
            if pin and match:
                limits[pin][match.group(1)] = match.group(2).strip()
    return limits


def extreme(items, pick):
    if not items:
        return "none"
    port, value = pick(items, key=lambda item: item[1])
    return f"{value:.1f} ({port})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    parser.add_argument("sets", nargs="+", help="corner rows.tsv view.lib, repeated")
    arguments = parser.parse_args()
    if len(arguments.sets) % 3:
        fail("give a corner, its rows and its view for each corner")

    mode = {"func": "functional", "shift": "shift"}[arguments.mode]
    lines = [f"Timing models of rtf_tile against the tile's sign-off, {mode} mode, at every port.",
             f"Difference = model slack - sign-off slack in ps. At most +{arguments.bound:.1f} ps (optimism) "
             "is allowed, and pessimism is reported.", ""]
    table = [("corner", "ports", "checks", "pass", "fail", "no path", "worst optimism (port check)",
              "worst pessimism (port check)")]
    limits_table = [("corner", "input max_transition min", "max", "output max_capacitance min", "max",
                     "output max_transition min", "max")]
    failures = []
    for at in range(0, len(arguments.sets), 3):
        corner, rows_path, view = arguments.sets[at:at + 3]
        rows = read_rows(rows_path)
        differences = []
        counts = {"pass": 0, "fail": 0, "no path": 0}
        for port, direction, check, row_corner, signoff, model, difference, verdict in rows:
            if verdict == "pass":
                counts["pass"] += 1
            elif verdict == "no path":
                counts["no path"] += 1
            else:
                counts["fail"] += 1
                failures.append(f"{corner} {port} {check}: {verdict} (model {model}, sign-off {signoff})")
            if difference != "-":
                differences.append((f"{port} {check}", float(difference)))
        optimism = max(differences, key=lambda item: item[1]) if differences else None
        pessimism = min(differences, key=lambda item: item[1]) if differences else None
        table.append((corner, str(len({row[0] for row in rows})), str(len(rows)), str(counts["pass"]),
                      str(counts["fail"]), str(counts["no path"]),
                      f"{optimism[1]:+.2f} ({optimism[0]})" if optimism else "none",
                      f"{pessimism[1]:+.2f} ({pessimism[0]})" if pessimism else "none"))

        limits = read_limits(view)
        inputs = [(pin, float(entry["max_transition"])) for pin, entry in limits.items()
                  if entry.get("direction") == "input" and "max_transition" in entry]
        capacitances = [(pin, float(entry["max_capacitance"])) for pin, entry in limits.items()
                        if entry.get("direction") == "output" and "max_capacitance" in entry]
        transitions = [(pin, float(entry["max_transition"])) for pin, entry in limits.items()
                       if entry.get("direction") == "output" and "max_transition" in entry]
        bare = [pin for pin, entry in limits.items()
                if (entry.get("direction") == "input" and "max_transition" not in entry)
                or (entry.get("direction") == "output" and not {"max_transition", "max_capacitance"} <= set(entry))]
        limits_table.append((corner, extreme(inputs, min), extreme(inputs, max), extreme(capacitances, min),
                             extreme(capacitances, max), extreme(transitions, min), extreme(transitions, max)))
        if bare:
            limits_table.append((corner, f"{len(bare)} pins without a limit, first {bare[0]}", "", "", "", "", ""))

    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines += ["", "Limits written in each view (ps and fF, with the port that has them)."]
    widths = [max(len(row[column]) for row in limits_table) for column in range(len(limits_table[0]))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in limits_table]
    if failures:
        lines += ["", f"Failures ({len(failures)}):"] + failures[:40]
        if len(failures) > 40:
            lines.append(f"and {len(failures) - 40} more")
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
