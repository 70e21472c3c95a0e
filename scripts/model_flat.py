#!/usr/bin/env python3
import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = (("setup", "max"), ("hold", "min"))

# Largest optimism allowed, views slack less flat slack, in ps.
BOUND = 5.0
# Largest distance from the sign-off's own worst slack, in ps.
WORST_TOLERANCE = 0.05
FAILS_LISTED = 40

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--top-run", required=True)
parser.add_argument("--tile-run", required=True)
parser.add_argument("--seconds", type=int, default=0)
parser.add_argument("--no-worst-match", action="store_true")
options = parser.parse_args()

failures = []


def number(text):
    return None if text == "none" else float(text)


# SESSION ROWS
def read_session(mode, corner, side):
    folder = os.path.join(options.out, f"{mode}_{corner}_{side}")
    session = {"worst": {}, "pins": {}, "verify": [], "slew": [], "folder": folder}
    status_file = os.path.join(folder, "status")
    rows_file = os.path.join(folder, "rows.tsv")
    status = open(status_file).read().strip() if os.path.exists(status_file) else "missing"
    if status != "0" or not os.path.exists(rows_file):
        failures.append(f"{side} session {mode} {corner} did not finish (exit {status}), see {folder}/session.log")
        return None
    ended = False
    for line in open(rows_file):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        try:
            if kind == "worst" and len(fields) == 3:
                session["worst"][fields[1]] = float(fields[2])
            elif kind == "pin" and len(fields) == 11:
                name, direction = fields[1], fields[2]
                figures = {"direction": direction}
                for (check, _), at in zip(CHECKS, (3, 6)):
                    figures[check] = number(fields[at])
                    figures[check + " path"] = (fields[at + 1], fields[at + 2])
                figures["setup vertex"] = number(fields[9])
                figures["hold vertex"] = number(fields[10])
                session["pins"][name] = figures
            elif kind == "verify" and len(fields) == 6:
                session["verify"].append(fields[1:])
            elif kind == "slew" and len(fields) == 5:
                session["slew"].append((fields[1], fields[2], fields[3] == "1", number(fields[4])))
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            failures.append(f"unparsed line in {rows_file}: {line.strip()[:100]}")
    if not ended:
        failures.append(f"{rows_file} is incomplete")
        return None
    if set(session["worst"]) != {"max", "min"}:
        failures.append(f"{rows_file} has no worst setup and hold slack")
        return None
    return session


def signoff_worst(mode, corner):
    path = os.path.join(options.top_run, "timing", mode, corner, "sta.tsv")
    worst = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2]) * 1000.0
    if set(worst) != {"max", "min"}:
        failures.append(f"no worst setup and hold rows in {path}")
    return worst


# COMPARISON
rows = []
counts = {}
worst_table = []
slew_lines = []
vertex_parted = []
for mode in MODES:
    for corner in CORNERS:
        views = read_session(mode, corner, "views")
        flat = read_session(mode, corner, "flat")
        if views is None or flat is None:
            continue
        there = signoff_worst(mode, corner)
        for delay, check in (("max", "setup"), ("min", "hold")):
            if delay not in there:
                continue
            here = views["worst"][delay]
            match = abs(here - there[delay]) <= WORST_TOLERANCE
            worst_table.append((mode, corner, check, there[delay], here, flat["worst"][delay],
                                "-" if options.no_worst_match else ("match" if match else "MISMATCH")))
            if not match and not options.no_worst_match:
                failures.append(f"views side {mode} {corner} worst {check} {here:.4f} ps, "
                                f"sign-off {there[delay]:.4f} ps")

        for session, side in ((views, "views"), (flat, "flat")):
            for name, check, grouped, alone, verdict in session["verify"]:
                if verdict != "agrees":
                    failures.append(f"{side} {mode} {corner} {name} {check}: grouped {grouped} ps, "
                                    f"alone {alone} ps")

        if set(views["pins"]) != set(flat["pins"]):
            only = sorted(set(views["pins"]) ^ set(flat["pins"]))
            failures.append(f"{mode} {corner}: the sides list different tile pins, for example {only[:3]}")
            continue

        figures = {"pins": len(views["pins"]), "compared": 0, "pass": 0, "fail": 0, "one side": 0,
                   "no path": 0, "pessimistic": 0, "optimism": None, "pessimism": None}
        for name in sorted(views["pins"]):
            for check, _ in CHECKS:
                here = views["pins"][name][check]
                flat_slack = flat["pins"][name][check]
                difference = None
                if here is None and flat_slack is None:
                    verdict = "no path"
                    figures["no path"] += 1
                elif here is None or flat_slack is None:
                    verdict = "FAIL path in the " + ("flat design" if here is None else "views") + " only"
                    figures["one side"] += 1
                else:
                    difference = here - flat_slack
                    figures["compared"] += 1
                    if difference > BOUND:
                        verdict = "FAIL optimistic"
                        figures["fail"] += 1
                    else:
                        verdict = "pass"
                        figures["pass"] += 1
                        figures["pessimistic"] += difference < -BOUND
                    for key, better in (("optimism", lambda a, b: a > b), ("pessimism", lambda a, b: a < b)):
                        if figures[key] is None or better(difference, figures[key][0]):
                            figures[key] = (difference, name, check)
                for side, session, slack in (("views", views, here), ("flat", flat, flat_slack)):
                    vertex = session["pins"][name][check + " vertex"]
                    if (vertex is None) != (slack is None) or (slack is not None and abs(vertex - slack) > 0.01):
                        vertex_parted.append((side, mode, corner, name, check, slack, vertex))
                rows.append({"mode": mode, "corner": corner, "pin": name,
                             "direction": views["pins"][name]["direction"], "check": check, "views": here,
                             "flat": flat_slack, "difference": difference, "verdict": verdict,
                             "views path": views["pins"][name][check + " path"],
                             "flat path": flat["pins"][name][check + " path"]})
        counts[(mode, corner)] = figures

        # Slew at the tile inputs, as the views side reads it
        for kind in ("clock", "data"):
            measured = [(value, name) for name, cls, constant, value in views["slew"]
                        if cls == kind and not constant and value is not None]
            constant = sum(1 for name, cls, held, value in views["slew"] if cls == kind and held)
            if not measured:
                failures.append(f"no slew read at tile {kind} inputs in {mode} {corner}")
                continue
            low = min(measured)
            high = max(measured)
            slew_lines.append(f"{mode:<6} {corner:<6} {kind:<6} {len(measured):>6} {constant:>8} "
                              f"{low[0]:8.1f} {low[1]:<28} {high[0]:8.1f} {high[1]}")


def text(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


# SUMMARY
lines = [
    f"views: {options.views}",
    f"top sign-off run: {options.top_run} (final.v, SPEF and effective SDC per mode and corner)",
    f"tile sign-off run: {options.tile_run} (final.v and SPEF per corner, read under each tile instance)",
    "Every data pin of the eight tiles is compared. The clock pins clk and ring_clk are left out, because",
    "their effect lands in every check through the registers.",
    f"A row fails where the views read more than {BOUND:.1f} ps more slack than flat timing, or where a path",
    "exists on one side only.",
    "The slack of a pin is the worst path that find_timing_paths gives -through it, queried for groups of",
    "pins whose endpoints are disjoint, and every session checks the grouped figure against a query on",
    "the pin alone at 16 pins. The flat side reads the setup false path to the tiles' e_scan_in pins as",
    "-through those pins.",
]
if options.no_worst_match:
    lines += ["The views side was not held to the sign-off's worst slacks (--no-worst-match), because the",
              "views differ from those that the top's sign-off read."]
lines += ["", "worst slack over the design (ps)",
          f"{'mode':<6} {'corner':<6} {'check':<6} {'sign-off':>10} {'views':>10} {'flat':>10}  views against sign-off"]
for mode, corner, check, there, here, flat_worst, verdict in worst_table:
    lines.append(f"{mode:<6} {corner:<6} {check:<6} {there:10.4f} {here:10.4f} {flat_worst:10.4f}  {verdict}")

lines += ["", f"rows are tile pins by check, and a passing row below -{BOUND:.1f} ps is counted as pessimistic",
          f"{'mode':<6} {'corner':<6} {'pins':>6} {'rows':>6} {'compared':>9} {'pass':>6} {'fail':>5} "
          f"{'one side':>9} {'no path':>8} {'pessimistic':>12}  {'worst optimism':<44} worst pessimism"]
for (mode, corner), figures in counts.items():
    extremes = []
    for key in ("optimism", "pessimism"):
        found = figures[key]
        extremes.append("-" if found is None else f"{found[0]:+8.2f} {found[1]} {found[2]}")
    lines.append(f"{mode:<6} {corner:<6} {figures['pins']:>6} {2 * figures['pins']:>6} {figures['compared']:>9} "
                 f"{figures['pass']:>6} {figures['fail']:>5} {figures['one side']:>9} {figures['no path']:>8} "
                 f"{figures['pessimistic']:>12}  "
                 f"{extremes[0]:<44} {extremes[1]}")

compared = sorted((row for row in rows if row["difference"] is not None), key=lambda row: -row["difference"])
worst_pins = []
for row in compared:
    if row["pin"] not in [listed["pin"] for listed in worst_pins]:
        worst_pins.append(row)
    if len(worst_pins) == 20:
        break
lines += ["", "twenty worst tile pins by optimism, each at its worst row (ps, views less flat)",
          f"{'pin':<30} {'check':<6} {'mode':<6} {'corner':<6} {'views':>10} {'flat':>10} {'difference':>10}"]
for row in worst_pins:
    lines.append(f"{row['pin']:<30} {row['check']:<6} {row['mode']:<6} {row['corner']:<6} "
                 f"{row['views']:10.2f} {row['flat']:10.2f} {row['difference']:+10.2f}")

reset = [row for row in rows if (row["pin"], row["check"], row["mode"], row["corner"]) ==
         ("u_tile_c1_r1/rst_n", "setup", "func", "SS")]
lines += ["", "core reset path into u_tile_c1_r1 (rst_n, setup, func, SS)"]
if reset:
    row = reset[0]
    lines.append(f"views {text(row['views'])} ps, flat {text(row['flat'])} ps, "
                 f"difference {text(row['difference'])} ps, {row['verdict']}")
    lines.append(f"views path {row['views path'][0]} -> {row['views path'][1]}")
    lines.append(f"flat path  {row['flat path'][0]} -> {row['flat path'][1]}")
else:
    lines.append("not compared")
    failures.append("the core reset path u_tile_c1_r1/rst_n was not compared")

lines += ["", "slew at tile inputs on the views side (ps, late, larger of rise and fall; inputs held constant "
          "in the mode are counted apart)",
          f"{'mode':<6} {'corner':<6} {'pins':<6} {'read':>6} {'constant':>8} {'min':>8} {'at':<28} {'max':>8} at"]
lines += slew_lines

parted = len(vertex_parted)
lines += ["", f"vertex slacks part from the path figures on {parted} of {2 * len(rows)} figures"]
if vertex_parted:
    side, mode, corner, name, check, slack, vertex = max(
        vertex_parted, key=lambda item: abs((item[6] or 0) - (item[5] or 0)))
    lines.append(f"widest: {side} {mode} {corner} {name} {check}, path {text(slack)} ps, vertex {text(vertex)} ps")

# Failing rows, paths on one side first, then by optimism. The rest are in rows.tsv.
fails = [row for row in rows if row["verdict"].startswith("FAIL")]
fails.sort(key=lambda row: (row["difference"] is not None, -(row["difference"] or 0)))
if fails or failures:
    lines.append("")
for row in fails[:FAILS_LISTED]:
    lines.append(f"FAIL {row['pin']} {row['check']} {row['mode']} {row['corner']}: views {text(row['views'])} ps, "
                 f"flat {text(row['flat'])} ps, {row['verdict'][5:]}")
if len(fails) > FAILS_LISTED:
    lines.append(f"FAIL {len(fails) - FAILS_LISTED} more rows, listed in {os.path.join(options.out, 'rows.tsv')}")
for failure in failures:
    lines.append(f"FAIL {failure}")
failed = bool(fails or failures or not rows)
lines += ["", f"run time {options.seconds} s", "MODEL FLAT FAIL" if failed else "MODEL FLAT PASS"]

with open(os.path.join(options.out, "rows.tsv"), "w") as table:
    table.write("\t".join(("mode", "corner", "pin", "direction", "check", "views", "flat", "difference",
                           "verdict", "views_start", "views_end", "flat_start", "flat_end")) + "\n")
    for row in rows:
        table.write("\t".join((row["mode"], row["corner"], row["pin"], row["direction"], row["check"],
                               text(row["views"], 4), text(row["flat"], 4), text(row["difference"], 4),
                               row["verdict"], *row["views path"], *row["flat path"])) + "\n")
with open(os.path.join(options.out, "summary.txt"), "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
