import glob
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SRAM_MODEL = os.path.join(ROOT, "tests/models/fakeram7_256x32.sv")
BASE = os.path.join(ROOT, "build/{0}/results/asap7/{0}/base")
TOP_NETLIST = os.path.join(BASE.format("rtf_top"), "6_final.v")
TILE_NETLIST = os.path.join(BASE.format("rtf_tile"), "6_final.v")

# Flop and latch outputs are delayed by 20 ps. With the kit's zero-delay models, a flop behind a deeper clock
# tree can take its neighbour's new value in the same edge.
CLOCK_TO_OUTPUT = "0.02"

PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_SUFFIX = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(?:L|SL|R)(\s)", re.MULTILINE)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def expression(tokens, position, module):
    """Bits of one connection or assignment side, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        value = value[1:].replace("_", "")
        radix = {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0].lower()]
        number = int(value, radix) if not re.search("[xXzZ]", value) else None
        width = int(width)
        if number is None:
            return ["1'bx"] * width, position + 1
        return ["1'b%d" % ((number >> index) & 1) for index in range(width - 1, -1, -1)], position + 1
    if token.startswith("\\"):
        return [token], position + 1
    if tokens[position + 1] == "[":
        first = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            last = int(tokens[position + 4])
            step = -1 if first >= last else 1
            bits = ["%s[%d]" % (token, index) for index in range(first, last + step, step)]
            return bits, position + 6
        return ["%s[%d]" % (token, first)], position + 4
    return module.bits(token), position + 1


def read_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.DOTALL)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            while tokens[position] != ";":
                if tokens[position] not in "(),":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if width:
                        module.ranges[tokens[position]] = width
                    if token != "wire":
                        module.direction[tokens[position]] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = expression(tokens, position + 1, module)
            right, position = expression(tokens, position + 1, module)
            module.assigns.append((left, right))
            position += 1
        else:
            cell, name = token, tokens[position + 1]
            position += 2
            if name == "#":
                raise SystemExit("%s: parameterized instance of %s is not expected in a netlist" % (path, cell))
            pins = {}
            position += 1
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = expression(tokens, position, module)
                    pins[pin] = bits
                position += 1
            module.instances.append(Instance(cell, name, pins))
            position += 2
    return modules


def port_bits(module):
    """Port bit names of a module, in port order, with their directions."""
    result = []
    for port in module.ports:
        for bit in module.bits(port):
            result.append((bit, module.direction[port]))
    return result


# CONNECTIVITY

class Connectivity:
    """Drivers and loads of every net bit of one module, with assignments merged."""

    def __init__(self, module, outputs):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[self.net(target)] = self.net(source)
        self.drivers = {}
        self.loads = {}
        for bit, direction in port_bits(module):
            net = self.net(bit)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", bit))
            else:
                self.loads.setdefault(net, []).append(("port", bit))
        for instance in module.instances:
            cell_outputs = outputs(instance.cell)
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                    table = self.drivers if pin in cell_outputs else self.loads
                    table.setdefault(self.net(bit), []).append((instance, pin_bit))

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit


def instance_pin(instance, pin_bit):
    """Net bit on one pin of an instance, with a bus pin given as NAME[INDEX]."""
    if pin_bit in instance.pins:
        bits = instance.pins[pin_bit]
        return bits[0] if bits else None
    name, index = re.match(r"^(\w+)\[(\d+)\]$", pin_bit).groups()
    index = int(index)
    bits = instance.pins.get(name, [])
    return bits[len(bits) - 1 - index] if index < len(bits) else None


# CELL MODELS

def model_outputs():
    """Output pins of every kit cell model, by module name with the RVT suffix."""
    outputs = {}
    for path in sorted(glob.glob(os.path.join(STDCELL_MODELS, "asap7sc7p5t_*_RVT_*.v"))):
        with open(path) as models:
            text = models.read()
        for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.DOTALL | re.MULTILINE):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.MULTILINE):
                pins.update(pin.strip() for pin in declaration.split(","))
            outputs[name] = pins
    return outputs


def rvt_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


class Design:
    """Top and tile netlists with what is known about their cells."""

    def __init__(self, top_path, tile_path):
        self.top_path = top_path
        self.tile_path = tile_path
        for path in (top_path, tile_path):
            if not os.path.isfile(path):
                raise SystemExit("netlist %s not found" % path)
        self.modules = read_netlist(tile_path)
        top_modules = read_netlist(top_path)
        self.modules.update(top_modules)
        if "rtf_top" not in self.modules or "rtf_tile" not in self.modules:
            raise SystemExit("rtf_top or rtf_tile missing from %s and %s" % (top_path, tile_path))
        self.kit = model_outputs()
        self.sram_outputs = {"rd_out"}
        self.top = self.modules["rtf_top"]
        self.tile = self.modules["rtf_tile"]
        self.connectivity = {}

    def outputs(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port in module.ports if module.direction[port] == "output"}
        if cell == "fakeram7_256x32":
            return self.sram_outputs
        return self.kit.get(rvt_name(cell), set())

    def connect(self, module):
        if module.name not in self.connectivity:
            self.connectivity[module.name] = Connectivity(module, self.outputs)
        return self.connectivity[module.name]

    def cells(self):
        used = {}
        for module in (self.top, self.tile):
            for instance in module.instances:
                used.setdefault(instance.cell, []).append(instance)
        return used

    def write_models(self, directory):
        """Cell models and RVT-mapped netlists for Icarus. Returns the file list."""
        os.makedirs(directory, exist_ok=True)
        physical = []
        missing = []
        for cell, instances in sorted(self.cells().items()):
            if cell in self.modules or cell == "fakeram7_256x32" or rvt_name(cell) in self.kit:
                continue
            if PHYSICAL_CELL.match(cell) and all(not instance.pins for instance in instances):
                physical.append(rvt_name(cell))
            else:
                missing.append(cell)
        if missing:
            raise SystemExit("no simulation model for " + ", ".join(missing))

        files = []
        for path in sorted(glob.glob(os.path.join(STDCELL_MODELS, "asap7sc7p5t_*_RVT_*.v"))):
            target = os.path.join(directory, os.path.basename(path))
            with open(path) as source:
                text = source.read()
            delayed_output = r"\1buf #(%s) (\2, \3);" % CLOCK_TO_OUTPUT
            text, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", delayed_output, text, flags=re.MULTILINE)
            if "_SEQ_" in path and delayed == 0:
                raise SystemExit("no flop output found to delay in " + path)
            with open(target, "w") as copy:
                copy.write(text)
            files.append(target)

        # Filler, tap and decap cells carry no logic and have no pins in the netlist.
        physical_file = os.path.join(directory, "physical_cells.v")
        with open(physical_file, "w") as models:
            for cell in sorted(set(physical)):
                models.write("module %s;\nendmodule\n" % cell)
        files.append(physical_file)
        files.append(SRAM_MODEL)

        for name, path in (("rtf_tile", self.tile_path), ("rtf_top", self.top_path)):
            target = os.path.join(directory, name + ".v")
            with open(path) as source:
                text = source.read()
            text = CELL_SUFFIX.sub(r"\1\2_ASAP7_75t_R\3", text)
            with open(target, "w") as copy:
                copy.write(text)
            files.append(target)
        return files


def icarus(files, testbench, top, output, log, defines=()):
    command = ["iverilog", "-g2012", "-s", top, "-o", output]
    command += ["-D" + define for define in defines]
    command += files + [testbench]
    with open(log, "w") as messages:
        result = subprocess.run(command, stdout=messages, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as messages:
            errors = [line for line in messages if "sorry: ifnone" not in line]
        sys.stderr.write("".join(errors[-20:]))
        raise SystemExit("iverilog failed, see " + log)


def arguments_paths(arguments):
    top = arguments.top or os.environ.get("TOP_NETLIST", TOP_NETLIST)
    tile = arguments.tile or os.environ.get("TILE_NETLIST", TILE_NETLIST)
    return os.path.abspath(top), os.path.abspath(tile)
