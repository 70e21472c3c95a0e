#!/usr/bin/env python3
import argparse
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
                if len(fields) != 9:
                    fail(f"{path}: cannot read '{line.strip()}'")
                rows.append(fields)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no comparison")
    return rows


# Limits of each pin, as the Liberty states them, in ps and fF.
def read_limits(path):
    limits = {}
    pin = None
    units = set()
    try:
        with open(path) as channel:
            for line in channel:
                if re.match(r'\s*time_unit\s*:\s*"1ps"\s*;', line):
                    units.add("time")
                if re.match(r"\s*capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", line):
                    units.add("capacitance")
                if re.match(r"\s*bus\(", line):
                    pin = None
                    continue
                match = re.match(r'\s*pin\("([^"]+)"\)', line)
                if match:
                    pin = match.group(1)
                    if pin in limits:
                        fail(f"{path}: pin {pin} written twice")
                    limits[pin] = {}
                    continue
                match = re.match(r"\s*(direction|max_transition|max_capacitance)\s*:\s*([^;]+);", line)
                if pin and match:
                    limits[pin][match.group(1)] = match.group(2).strip()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if units != {"time", "capacitance"}:
        fail(f"{path} is not written in ps and fF")
    if not limits:
        fail(f"{path} holds no pin")
    return limits


def write_limits(view, out):
    limits = read_limits(view)
    with open(out, "w") as channel:
        for pin, entry in limits.items():
            if entry.get("direction") not in ("input", "output"):
                continue
            channel.write("\t".join([pin, entry["direction"], entry.get("max_transition", "-"),
                                     entry.get("max_capacitance", "-")]) + "\n")


def extreme(items, pick):
    if not items:
        return "none"
    port, value = pick(items, key=lambda item: item[1])
    return f"{value:.1f} ({port})"


def aligned(table):
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]


def summary(arguments):
    views = {}
    for item in arguments.view:
        corner, _, path = item.partition("=")
        views[corner] = path
    points = arguments.points.split()
    rows = {}
    for path in arguments.rows:
        for row in read_rows(path):
            rows.setdefault((row[3], row[8]), []).append(row)
    for key in rows:
        if key[0] not in views or key[1] not in points:
            fail(f"rows of corner {key[0]} and point {key[1]} were not asked for")

    mode = {"func": "functional", "shift": "shift"}[arguments.mode]
    lines = [f"Timing models of rtf_tile against the tile's sign-off, {mode} mode, at every port.",
             f"Difference = model slack - sign-off slack in ps. At most +{arguments.bound:.1f} ps (optimism) "
             "is allowed, and pessimism is reported.",
             "Point signoff is the sign-off's own SDC. Otherwise the data ports are at the sign-off's drive and "
             "load, between them and the limits, or at the limits, and clk and ring_clk at the edge given in ps.",
             ""]
    table = [("corner", "point", "ports", "checks", "pass", "fail", "no path", "worst optimism (port check)",
              "worst pessimism (port check)")]
    failures = []
    ports = None
    for corner in views:
        for point in points:
            found = rows.get((corner, point))
            if not found:
                fail(f"no comparison at {corner} {point}")
            names = {row[0] for row in found}
            if ports is not None and names != ports:
                fail(f"{corner} {point} compares other ports than the first point")
            ports = names
            differences = []
            counts = {"pass": 0, "fail": 0, "no path": 0}
            for port, direction, check, _, signoff, model, difference, verdict, _ in found:
                if verdict == "pass":
                    counts["pass"] += 1
                elif verdict == "no path":
                    counts["no path"] += 1
                elif verdict.startswith("FAIL"):
                    counts["fail"] += 1
                    if difference == "-":
                        failures.append((float("inf"), f"{corner} {point} {port} {check}: {verdict[5:]}"))
                    else:
                        failures.append((float(difference), f"{corner} {point} {port} {check}: model {model} ps, "
                                                             f"sign-off {signoff} ps, {difference} ps optimistic"))
                else:
                    fail(f"cannot read the verdict '{verdict}'")
                if difference != "-":
                    differences.append((f"{port} {check}", float(difference)))
            optimism = max(differences, key=lambda item: item[1]) if differences else None
            pessimism = min(differences, key=lambda item: item[1]) if differences else None
            table.append((corner, point, str(len(names)), str(len(found)), str(counts["pass"]),
                          str(counts["fail"]), str(counts["no path"]),
                          f"{optimism[1]:+.2f} ({optimism[0]})" if optimism else "none",
                          f"{pessimism[1]:+.2f} ({pessimism[0]})" if pessimism else "none"))

    limits_table = [("corner", "input max_transition min", "max", "output max_capacitance min", "max",
                     "output max_transition min", "max")]
    for corner, view in views.items():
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

    lines += aligned(table)
    lines += ["", "Limits written in each view (ps and fF, with the port that has them)."]
    lines += aligned(limits_table)
    if failures:
        failures.sort(key=lambda item: -item[0])
        shown = 30
        lines += ["", f"Failures ({len(failures)}), most optimistic first:"]
        lines += [text for _, text in failures[:shown]]
        if len(failures) > shown:
            lines.append(f"and {len(failures) - shown} more")
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    limits = commands.add_parser("limits", help="write the limits of each port of a view")
    limits.add_argument("view")
    limits.add_argument("out")
    table = commands.add_parser("summary", help="summarize the comparison")
    table.add_argument("--bound", type=float, required=True)
    table.add_argument("--out", required=True)
    table.add_argument("--mode", choices=["func", "shift"], default="func")
    table.add_argument("--points", required=True, help="points in their order, separated by spaces")
    table.add_argument("--view", action="append", required=True, help="CORNER=view.lib, in corner order")
    table.add_argument("rows", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "limits":
        write_limits(arguments.view, arguments.out)
    else:
        summary(arguments)


if __name__ == "__main__":
    main()
