#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


# KIT LIMITS
# Pin limits of every cell that the tile uses, from the Liberty files of the corner: the pin's own
# max_transition or max_capacitance, else the library's default.
def read_kit(paths):
    limits = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        defaults = {}
        cell = pin = None
        depth = 0
        with opener(path, "rt") as channel:
            for line in channel:
                text = line.strip()
                if depth == 0 and text.startswith("library"):
                    depth = 1
                    continue
                match = re.match(r"(time_unit|capacitive_load_unit)\s*[:(]\s*(.*?)\s*\)?\s*;", text)
                if depth == 1 and match:
                    unit = match.group(2).replace('"', "").replace(" ", "").lower()
                    if unit not in ("1ps", "1,ff"):
                        fail(f"{path}: {match.group(1)} is {match.group(2)}, not ps and fF")
                match = re.match(r"(default_max_transition|default_max_capacitance)\s*:\s*([-0-9.eE+]+)", text)
                if depth == 1 and match:
                    defaults[match.group(1)[8:]] = float(match.group(2))
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if depth == 1 and match:
                    cell = match.group(1)
                    limits[cell] = {"defaults": defaults}
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if cell and match and depth in (2, 3):
                    pin = match.group(1)
                    limits[cell][pin] = {}
                match = re.match(r"(max_transition|max_capacitance)\s*:\s*([-0-9.eE+]+)", text)
                if cell and pin and match:
                    limits[cell][pin][match.group(1)] = float(match.group(2))
                depth += text.count("{") - text.count("}")
                if depth <= 1:
                    cell = pin = None
                elif pin and depth <= 2:
                    pin = None
    return limits


def kit_limit(limits, cell, pin, kind):
    if cell not in limits or pin not in limits[cell]:
        fail(f"no Liberty pin {cell}/{pin} among the kit files")
    value = limits[cell][pin].get(kind, limits[cell]["defaults"].get(kind))
    if value is None:
        fail(f"{cell}/{pin} has no {kind} and its library no default")
    return value


# FACTS
def read_facts(path):
    facts = {"input_pin": [], "output_pin": [], "output_net": {}, "input_net": {}, "worst": {}}
    ended = False
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "input_pin":
                facts["input_pin"].append(fields[1:])
            elif kind == "output_pin":
                facts["output_pin"].append(fields[1:])
            elif kind == "output_net":
                facts["output_net"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "input_net":
                facts["input_net"][fields[1]] = tuple(float(value) for value in fields[2:5])
            elif kind == "worst":
                facts["worst"][fields[1]] = float(fields[2])
            elif kind == "loads":
                facts["loads"] = [float(value) for value in fields[1:]]
            elif kind == "derate":
                facts["derate"] = (float(fields[1]), float(fields[2]))
            elif kind == "end":
                ended = True
            else:
                fail(f"{path}: unknown line {line.strip()}")
    if not ended:
        fail(f"{path} has no end line, so its session did not finish")
    return facts


# GRID
# The index sessions' figures: checks at every clock-pin and data-pin edge, clock-to-output delays and
# output slews at every clock-pin edge and load, and the clock tree at every clock-pin edge.
def read_grid(paths):
    grid = {"check": {}, "delay": {}, "tree": {}, "latency_ignored": set(), "released": set(),
            "clock_slews": set(), "data_slews": set(), "loads": set()}
    for path in paths:
        ended = False
        with open(path) as channel:
            for line in channel:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind in ("check", "released_check") and len(fields) == 9:
                    port, clock, side, edge, clock_slew, data_slew, value, ignored = fields[1:]
                    point = (float(clock_slew), float(data_slew))
                    grid["check"].setdefault((port, clock, side, edge), {})[point] = float(value)
                    grid["clock_slews"].add(point[0])
                    grid["data_slews"].add(point[1])
                    if ignored == "1":
                        grid["latency_ignored"].add((port, clock))
                    if kind == "released_check":
                        grid["released"].add((port, clock))
                elif kind == "delay" and len(fields) == 9:
                    port, clock, edge, side, clock_slew, load, value, slew = fields[1:]
                    point = (float(clock_slew), float(load))
                    grid["delay"].setdefault((port, clock), {}).setdefault((edge, side), {})[point] = \
                        (float(value), float(slew))
                    grid["loads"].add(point[1])
                elif kind == "tree" and len(fields) == 7:
                    # Every load session reads the same tree, and the first load's figures are kept.
                    figures = grid["tree"].setdefault((fields[1], fields[2]), {})
                    clock_slew, load = float(fields[3]), float(fields[4])
                    if clock_slew not in figures or load < figures[clock_slew][0]:
                        figures[clock_slew] = (load, float(fields[5]), float(fields[6]))
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    fail(f"{path}: cannot read {line.strip()}")
        if not ended:
            fail(f"{path} has no end line, so its session did not finish")
    for key in ("clock_slews", "data_slews", "loads"):
        grid[key] = sorted(grid[key])
    points = {(clock_slew, data_slew) for clock_slew in grid["clock_slews"] for data_slew in grid["data_slews"]}
    for key, values in grid["check"].items():
        if set(values) != points:
            fail(f"check {' '.join(key)} lacks {len(points - set(values))} of the index points")
    points = {(clock_slew, load) for clock_slew in grid["clock_slews"] for load in grid["loads"]}
    for key, tables in grid["delay"].items():
        for edge_side, values in tables.items():
            if set(values) != points:
                fail(f"delay {' '.join(key)} {' '.join(edge_side)} lacks {len(points - set(values))} of the index points")
    for key, values in grid["tree"].items():
        if sorted(values) != grid["clock_slews"]:
            fail(f"clock tree of {' '.join(key)} lacks index points")
        grid["tree"][key] = {clock_slew: figures[1:] for clock_slew, figures in values.items()}
    return grid


# LIMITS
# An input may reach the lowest limit of the pins that it drives inside, less the slew that the tile's own
# wire adds on the way to each pin. An output may drive the driver's max_capacitance less the wire and pins
# of its net inside the tile. Its max_transition is the lowest limit among the driver and the other pins
# on that net, each less the amount by which its slew exceeds the port's slew at the sign-off's load. A
# port that drives no pin inside takes the library's default.
def port_limits(facts, kit):
    transition = {}
    capacitance = {}
    for port, pin, cell, lib_pin, port_slew, pin_slew in facts["input_pin"]:
        limit = kit_limit(kit, cell, lib_pin, "max_transition") - max(0.0, float(pin_slew) - float(port_slew))
        transition[port] = min(limit, transition.get(port, limit))
    drivers = {}
    for port, pin, direction, cell, lib_pin, port_slew, pin_slew in facts["output_pin"]:
        if pin == port:
            continue
        limit = kit_limit(kit, cell, lib_pin, "max_transition") - max(0.0, float(pin_slew) - float(port_slew))
        transition[port] = min(limit, transition.get(port, limit))
        if direction == "output":
            if port in drivers:
                fail(f"output {port} has two drivers, {drivers[port]} and {pin}")
            drivers[port] = pin
            wire, pins = facts["output_net"][port]
            capacitance[port] = kit_limit(kit, cell, lib_pin, "max_capacitance") - wire - pins
    for port, (wire, pins) in facts["output_net"].items():
        if port not in drivers:
            fail(f"output {port} has no driver inside the tile")
    return transition, capacitance


# LIBERTY
# The raw model is read as nested groups: a header line ending in '{', its lines, and a closing '}'.
def parse(path):
    root = {"header": None, "items": []}
    stack = [root]
    with open(path) as channel:
        for line in channel:
            text = line.rstrip("\n")
            if text.strip().endswith("{"):
                group = {"header": text.strip()[:-1].strip(), "items": []}
                stack[-1]["items"].append(group)
                stack.append(group)
            elif text.strip() == "}":
                stack.pop()
            elif text.strip():
                stack[-1]["items"].append(text.strip())
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def write(group, channel, depth=0):
    for item in group["items"]:
        if isinstance(item, dict):
            channel.write("  " * depth + item["header"] + " {\n")
            write(item, channel, depth + 1)
            channel.write("  " * depth + "}\n")
        else:
            channel.write("  " * depth + item + "\n")


def name_of(header):
    match = re.match(r'\w+\s*\(\s*"?([^")]*)"?\s*\)', header)
    return match.group(1) if match else None


def attribute(group, key):
    for item in group["items"]:
        if isinstance(item, str) and re.match(rf"{key}\s*:", item):
            return item.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
    return None


def numbers(values, digits):
    return ", ".join(f"{value:.{digits}f}" for value in values)


def table(kind, template, rows, columns, values):
    items = [f'index_1("{numbers(rows, 4)}");']
    if columns is not None:
        items.append(f'index_2("{numbers(columns, 5 if template == "delay_template" else 4)}");')
        items.append("values(" + ", ".join(f'"{numbers(row, 4)}"' for row in values) + ");")
    else:
        items.append(f'values("{numbers(values, 4)}");')
    return {"header": f"{kind}({template})", "items": items}


def format_limit(value):
    return f"{value:.4f}"


# Largest move of an arc from the raw model's, in ps.
raw_step = 80.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--grid", required=True, nargs="+")
    parser.add_argument("--kit", required=True, nargs="+")
    arguments = parser.parse_args()

    facts = read_facts(arguments.facts)
    kit = read_kit(arguments.kit)
    transition, capacitance = port_limits(facts, kit)
    grid = read_grid(arguments.grid)
    loads = facts["loads"]
    if grid["loads"] != loads:
        fail(f"the index sessions' loads {grid['loads']} are not the raw model's {loads}")
    clock_slews = grid["clock_slews"]
    data_slews = grid["data_slews"]
    root = parse(arguments.raw)

    library = next(item for item in root["items"] if isinstance(item, dict))
    if attribute(library, "time_unit") != "1ps" or not any(
            isinstance(item, str) and item.replace(" ", "").startswith("capacitive_load_unit(1,fF)")
            for item in library["items"]):
        fail(f"{arguments.raw} is not in ps and fF")

    # Templates of the tables: clock-to-output by the clock pin's edge and the load, checks by the clock
    # pin's and the data pin's edge, and the clock tree by the clock pin's edge.
    items = [item for item in library["items"]
             if not (isinstance(item, dict) and item["header"].startswith("lu_table_template"))]
    at = next(index for index, item in enumerate(items) if isinstance(item, dict))
    items[at:at] = [
        {"header": "lu_table_template(delay_template)",
         "items": ["variable_1 : input_net_transition;", "variable_2 : total_output_net_capacitance;",
                   f'index_1("{numbers(clock_slews, 4)}");', f'index_2("{numbers(loads, 5)}");']},
        {"header": "lu_table_template(constraint_template)",
         "items": ["variable_1 : related_pin_transition;", "variable_2 : constrained_pin_transition;",
                   f'index_1("{numbers(clock_slews, 4)}");', f'index_2("{numbers(data_slews, 4)}");']},
        {"header": "lu_table_template(tree_template)",
         "items": ["variable_1 : input_net_transition;", f'index_1("{numbers(clock_slews, 4)}");']}]
    library["items"] = items
    cell = next(item for item in library["items"]
                if isinstance(item, dict) and item["header"].startswith("cell"))

    # Supply pins of the abstract, so that the model carries exactly the abstract's pins.
    supplies = []
    with open(arguments.abstract) as channel:
        for line in channel:
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                pin = match.group(1)
            match = re.match(r"\s*USE\s+(POWER|GROUND)\s*;", line)
            if match:
                supplies.append((pin, match.group(1)))
    if not supplies:
        fail(f"{arguments.abstract} has no supply pin")
    voltage = float(attribute(library, "nom_voltage"))
    at = next(index for index, item in enumerate(library["items"]) if isinstance(item, dict))
    for pin, use in supplies:
        library["items"].insert(at, f"voltage_map ({pin}, {voltage if use == 'POWER' else 0.0});")
        at += 1
    at = next(index for index, item in enumerate(cell["items"]) if isinstance(item, dict))
    for pin, use in supplies:
        cell["items"].insert(at, {"header": f'pg_pin("{pin}")',
                                  "items": [f"pg_type : primary_{use.lower()};", f'voltage_name : "{pin}";']})
        at += 1

    pins = []
    for item in cell["items"]:
        if isinstance(item, dict) and item["header"].startswith("pin"):
            pins.append(item)
        elif isinstance(item, dict) and item["header"].startswith("bus"):
            pins.extend(member for member in item["items"]
                        if isinstance(member, dict) and member["header"].startswith("pin"))

    raw = {}
    written = set()
    arcs = open(arguments.arcs, "w")
    limits = open(arguments.limits, "w")
    for pin in pins:
        port = name_of(pin["header"])
        direction = attribute(pin, "direction")
        kept = []
        for item in pin["items"]:
            if not (isinstance(item, dict) and item["header"].startswith("timing")):
                kept.append(item)
                continue
            kind = attribute(item, "timing_type")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                related = attribute(item, "related_pin")
                for table_group in item["items"]:
                    if isinstance(table_group, dict):
                        values = re.search(r'values\("([^"]*)"\)', " ".join(
                            entry for entry in table_group["items"] if isinstance(entry, str)))
                        raw[(port, related, kind, table_group["header"].split("(")[0])] = \
                            [float(value) for value in values.group(1).split(",")]
                continue

            # Insertion to the earliest and latest register, from the clock pin.
            tree = [grid["tree"].get((port, edge)) for edge in ("rise", "fall")]
            if None in tree:
                fail(f"no clock tree figures for {port}")
            column = 0 if kind.startswith("min") else 1
            item["items"] = [entry for entry in item["items"] if isinstance(entry, str)]
            for edge, figures in zip(("rise", "fall"), tree):
                item["items"].append(table(f"cell_{edge}", "tree_template", clock_slews, None,
                                           [figures[clock_slew][column] for clock_slew in clock_slews]))
            kept.append(item)

        # Limits go after the pin's capacitance.
        at = next(index for index, entry in enumerate(kept)
                  if isinstance(entry, str) and entry.startswith("capacitance")) + 1
        if direction == "input":
            # The early analysis reads the low end of each pin's capacitance range, as it does flat.
            if port in facts["input_net"]:
                wire, low, high = facts["input_net"][port]
                kept.insert(at, f"fall_capacitance_range ({wire + low:.4f}, {wire + high:.4f});")
                kept.insert(at, f"rise_capacitance_range ({wire + low:.4f}, {wire + high:.4f});")
            limit = transition.get(port)
            if limit is None:
                limit = min(entries["defaults"]["max_transition"] for entries in kit.values())
            kept.insert(at, f"max_transition : {format_limit(limit)};")
            limits.write(f"{port}\tinput\t{limit:.4f}\t-\n")
        elif direction == "output":
            if port not in capacitance:
                fail(f"no capacitance limit for output {port}")
            # The raw model gives an output the capacitance of its net inside the tile, which the timer
            # would add to the load, and the tables already carry that net, so the pin gets none.
            kept[at - 1] = "capacitance : 0.0000;"
            kept.insert(at, f"max_transition : {format_limit(transition[port])};")
            kept.insert(at, f"max_capacitance : {format_limit(capacitance[port])};")
            limits.write(f"{port}\toutput\t{transition[port]:.4f}\t{capacitance[port]:.4f}\n")

        # Setup and hold of an input against each clock that captures it, by the edges at the clock pin
        # (rows) and at the input (columns).
        for clock in sorted({key[1] for key in grid["check"] if key[0] == port}):
            for side, kind in (("max", "setup_rising"), ("min", "hold_rising")):
                values = [(edge, grid["check"].get((port, clock, side, edge))) for edge in ("rise", "fall")]
                values = [(edge, value) for edge, value in values if value is not None]
                if not values:
                    continue
                group = {"header": "timing()", "items": [f'related_pin : "{clock}";', f"timing_type : {kind};"]}
                for edge, value in values:
                    group["items"].append(table(f"{edge}_constraint", "constraint_template", clock_slews, data_slews,
                                                [[value[(clock_slew, data_slew)] for data_slew in data_slews]
                                                 for clock_slew in clock_slews]))
                    for (clock_slew, data_slew), figure in sorted(value.items()):
                        arcs.write(f"check\t{port}\t{clock}\t{side}\t{edge}\t{clock_slew:.4f}\t{data_slew:.4f}\t"
                                   f"{figure:.4f}\n")
                kept.append(group)
                written.update((port, clock, side, edge) for edge, value in values)

        # Clock pin to output. The sign-off's early delays inside the tile fall below its late ones by more
        # than the derates, since its early analysis reads lower pin capacitances and slews, and one arc
        # gives the timer one figure for both. A second arc, conditioned on the clock pin and so always enabled,
        # carries the early figures: the timer takes the later of the two for setup and the earlier for hold.
        for (name, clock), delays in sorted(grid["delay"].items()):
            if name != port:
                continue
            for side in ("max", "min"):
                group = {"header": "timing()", "items": [f'related_pin : "{clock}";', "timing_type : rising_edge;"]}
                if side == "min":
                    group["items"].insert(0, f'when : "{clock}";')
                for edge in ("rise", "fall"):
                    figures = delays.get((edge, side)) or delays.get((edge, "max" if side == "min" else "min"))
                    if figures is None:
                        continue
                    for column, kind in ((0, f"cell_{edge}"), (1, f"{edge}_transition")):
                        group["items"].append(table(kind, "delay_template", clock_slews, loads,
                                                    [[figures[(clock_slew, load)][column] for load in loads]
                                                     for clock_slew in clock_slews]))
                    for (clock_slew, load), figure in sorted(figures.items()):
                        arcs.write(f"delay\t{port}\t{clock}\t{edge}\t{side}\t{clock_slew:.4f}\t{load:.5f}\t"
                                   f"{figure[0]:.4f}\n")
                kept.append(group)
        pin["items"] = kept

    # Each arc at the fastest edges of the index must stay near the raw model's, which has neither derates
    # nor any edge at its pins; a larger step means a misread path. The raw model subtracts the capture
    # clock's insertion also where the sign-off's path delay ignores it, so those checks are not compared.
    first = (clock_slews[0], data_slews[0])
    mine = {}
    for (port, clock, side, edge), values in grid["check"].items():
        mine[(port, clock, "setup_rising" if side == "max" else "hold_rising", f"{edge}_constraint")] = [values[first]]
    for (port, clock), delays in grid["delay"].items():
        for edge in ("rise", "fall"):
            figures = delays.get((edge, "max")) or delays.get((edge, "min"))
            if figures:
                mine[(port, clock, "rising_edge", f"cell_{edge}")] = [figures[(clock_slews[0], load)][0] for load in loads]
    # The raw model also checks hold across the asynchronous clocks, where the sign-off has none. An input
    # held by case analysis has arcs here only.
    extra = sorted(key for key in set(mine) - set(raw) if key[:2] not in grid["released"])
    if extra:
        fail(f"arcs that the raw model lacks: {extra[:5]}")
    for key in sorted(set(raw) - set(mine)):
        if key[3] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            arcs.write(f"dropped\t{chr(9).join(key)}\n")
    for key, values in mine.items():
        if key[:2] in grid["latency_ignored"] or key[:2] in grid["released"]:
            continue
        step = max(abs(value - before) for value, before in zip(values, raw[key]))
        if step > raw_step:
            fail(f"{' '.join(key)} moves {step:.1f} ps from the raw model's")

    missing = set(grid["check"]) - written
    if missing:
        fail(f"checks for ports that the raw model lacks: {sorted(missing)[:5]}")
    with open(arguments.out, "w") as channel:
        write(root, channel)


if __name__ == "__main__":
    main()
