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
    facts = {"input_pin": [], "output_pin": [], "output_net": {}, "check": {}, "delay": {}, "tree": {},
             "clock_port": {}, "worst": {}, "latency_ignored": set(), "released": set()}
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
            elif kind in ("check", "released_check"):
                port, clock, side, edge, value, ignored = fields[1:]
                facts["check"][(port, clock, side, edge)] = float(value)
                if ignored == "1":
                    facts["latency_ignored"].add((port, clock))
                if kind == "released_check":
                    facts["released"].add((port, clock))
            elif kind == "delay":
                port, clock, edge, side, load, value, slew = fields[1:]
                facts["delay"].setdefault((port, clock), {}).setdefault((edge, side), {})[float(load)] = \
                    (float(value), float(slew))
            elif kind == "tree":
                facts["tree"][(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif kind == "clock_port":
                facts["clock_port"][fields[1]] = [float(value) for value in fields[2:]]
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


def scalar(kind, value):
    return {"header": f"{kind}(scalar)", "items": [f'values("{value:.4f}");']}


def table(kind, loads, values):
    return {"header": f"{kind}(load_template)",
            "items": [f'index_1("{", ".join(f"{load:.5f}" for load in loads)}");',
                      f'values("{", ".join(f"{value:.4f}" for value in values)}");']}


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
    parser.add_argument("kit", nargs="+")
    arguments = parser.parse_args()

    facts = read_facts(arguments.facts)
    kit = read_kit(arguments.kit)
    transition, capacitance = port_limits(facts, kit)
    loads = facts["loads"]
    root = parse(arguments.raw)

    library = next(item for item in root["items"] if isinstance(item, dict))
    if attribute(library, "time_unit") != "1ps" or not any(
            isinstance(item, str) and item.replace(" ", "").startswith("capacitive_load_unit(1,fF)")
            for item in library["items"]):
        fail(f"{arguments.raw} is not in ps and fF")

    # One template for every clock-to-output table, on the loads of the raw model.
    items = [item for item in library["items"]
             if not (isinstance(item, dict) and item["header"].startswith("lu_table_template"))]
    at = next(index for index, item in enumerate(items) if isinstance(item, dict))
    items.insert(at, {"header": "lu_table_template(load_template)",
                      "items": ["variable_1 : total_output_net_capacitance;",
                                f'index_1("{", ".join(f"{load:.5f}" for load in loads)}");']})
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
            tree = [facts["tree"].get((port, edge)) for edge in ("rise", "fall")]
            if None in tree:
                fail(f"no clock tree figures for {port}")
            column = 0 if kind.startswith("min") else 1
            item["items"] = [entry for entry in item["items"] if isinstance(entry, str)]
            item["items"].append(scalar("cell_rise", tree[0][column]))
            item["items"].append(scalar("cell_fall", tree[1][column]))
            kept.append(item)

        # Limits go after the pin's capacitance.
        at = next(index for index, entry in enumerate(kept)
                  if isinstance(entry, str) and entry.startswith("capacitance")) + 1
        if direction == "input":
            limit = transition.get(port)
            if limit is None:
                limit = min(entries["defaults"]["max_transition"] for entries in kit.values())
            kept.insert(at, f"max_transition : {format_limit(limit)};")
            limits.write(f"{port}\tinput\t{limit:.4f}\t-\n")
        elif direction == "output":
            if port not in capacitance:
                fail(f"no capacitance limit for output {port}")
            kept.insert(at, f"max_transition : {format_limit(transition[port])};")
            kept.insert(at, f"max_capacitance : {format_limit(capacitance[port])};")
            limits.write(f"{port}\toutput\t{transition[port]:.4f}\t{capacitance[port]:.4f}\n")

        # Setup and hold of an input against each clock that captures it.
        for clock in sorted({key[1] for key in facts["check"] if key[0] == port}):
            for side, kind in (("max", "setup_rising"), ("min", "hold_rising")):
                values = [(edge, facts["check"].get((port, clock, side, edge))) for edge in ("rise", "fall")]
                values = [(edge, value) for edge, value in values if value is not None]
                if not values:
                    continue
                group = {"header": "timing()", "items": [f'related_pin : "{clock}";', f"timing_type : {kind};"]}
                group["items"].extend(scalar(f"{edge}_constraint", value) for edge, value in values)
                kept.append(group)
                written.update((port, clock, side, edge) for edge, value in values)
                for edge, value in values:
                    arcs.write(f"check\t{port}\t{clock}\t{side}\t{edge}\t{value:.4f}\n")

        # Clock pin to output. The sign-off's early delays inside the tile fall below its late ones by more
        # than the derates, since its early analysis reads lower pin capacitances and slews, and one arc
        # gives the timer one figure for both. A second arc, conditioned on the clock pin and so always enabled,
        # carries the early figures: the timer takes the later of the two for setup and the earlier for hold.
        for (name, clock), delays in sorted(facts["delay"].items()):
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
                    if sorted(figures) != loads:
                        fail(f"{port} from {clock}: figures at {sorted(figures)}, not at every load")
                    group["items"].append(table(f"cell_{edge}", loads, [figures[load][0] for load in loads]))
                    group["items"].append(table(f"{edge}_transition", loads, [figures[load][1] for load in loads]))
                    for load in loads:
                        arcs.write(f"delay\t{port}\t{clock}\t{edge}\t{side}\t{load:.5f}\t{figures[load][0]:.4f}\n")
                kept.append(group)
        pin["items"] = kept

    # Each arc must stay near the raw model's, which has neither derates nor the sign-off's clock driver;
    # a larger step means a misread path. The raw model subtracts the capture clock's insertion also
    # where the sign-off's path delay ignores it, so those checks are not compared.
    mine = {}
    for (port, clock, side, edge), value in facts["check"].items():
        mine[(port, clock, "setup_rising" if side == "max" else "hold_rising", f"{edge}_constraint")] = [value]
    for (port, clock), delays in facts["delay"].items():
        for edge in ("rise", "fall"):
            figures = delays.get((edge, "max")) or delays.get((edge, "min"))
            if figures:
                mine[(port, clock, "rising_edge", f"cell_{edge}")] = [figures[load][0] for load in loads]
    # The raw model also checks hold across the asynchronous clocks, where the sign-off has none. An input
    # held by case analysis has arcs here only.
    extra = sorted(key for key in set(mine) - set(raw) if key[:2] not in facts["released"])
    if extra:
        fail(f"arcs that the raw model lacks: {extra[:5]}")
    for key in sorted(set(raw) - set(mine)):
        if key[3] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            arcs.write(f"dropped\t{chr(9).join(key)}\n")
    for key, values in mine.items():
        if key[:2] in facts["latency_ignored"] or key[:2] in facts["released"]:
            continue
        step = max(abs(value - before) for value, before in zip(values, raw[key]))
        if step > raw_step:
            fail(f"{' '.join(key)} moves {step:.1f} ps from the raw model's")

    missing = set(facts["check"]) - written
    if missing:
        fail(f"checks for ports that the raw model lacks: {sorted(missing)[:5]}")
    with open(arguments.out, "w") as channel:
        write(root, channel)


if __name__ == "__main__":
    main()
