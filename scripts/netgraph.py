"""Flat bit-level connectivity of a mapped netlist or an OpenROAD database, for the checks in this folder."""
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


class CheckError(Exception):
    pass


# CELL PINS
def lef_pins(paths=None):
    """{master: {pin: direction}} from the kit's LEF files."""
    pins = {}
    for path in paths or sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))):
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[master][pin] = words[1].lower()
    return pins


# VERILOG
TOKEN = re.compile(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|\S")


def bits_of(tokens, widths):
    """Bit names, most significant first, of one connection expression."""
    out = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
            out += ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]
            index += 1
            continue
        name = token.lstrip("\\")
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            inner = "".join(tokens[index + 2:close])
            if ":" in inner:
                high, low = (int(part) for part in inner.split(":"))
                step = -1 if high >= low else 1
                out += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            else:
                out.append("%s[%s]" % (name, inner))
            index = close + 1
            continue
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            out += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        else:
            out.append(name)
        index += 1
    return out


def read_verilog(path):
    """{module: {"ports": {bit: direction}, "cells": [(name, master, {pin: [bits]})], "assigns": [(a, b)]}}"""
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements = [TOKEN.findall(part) for part in body.split(";")]
        name = statements[0][0].lstrip("\\")
        widths = {}
        directions = {}
        cells = []
        assigns = []
        for tokens in statements[1:]:
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire", "reg"):
                rest = tokens[1:]
                if rest and rest[0] == "[":
                    close = rest.index("]")
                    high, low = int(rest[1]), int(rest[3])
                    rest = rest[close + 1:]
                    for net in [token.lstrip("\\") for token in rest if token != ","]:
                        widths[net] = (high, low)
                for net in [token.lstrip("\\") for token in rest if token != ","]:
                    if tokens[0] in ("input", "output", "inout"):
                        directions[net] = tokens[0]
            elif tokens[0] == "assign":
                equal = tokens.index("=")
                left = bits_of(tokens[1:equal], widths)
                right = bits_of(tokens[equal + 1:], widths)
                assigns += list(zip(left, right[-len(left):]))
            elif len(tokens) > 3 and tokens[2] == "(":
                pins = {}
                depth = 0
                start = None
                pin = None
                for index, token in enumerate(tokens[3:], 3):
                    if token == "." and depth == 0:
                        pin = tokens[index + 1].lstrip("\\")
                    elif token == "(":
                        depth += 1
                        if depth == 1:
                            start = index + 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0 and pin is not None:
                            pins[pin] = bits_of(tokens[start:index], widths)
                            pin = None
                cells.append((tokens[1].lstrip("\\"), tokens[0].lstrip("\\"), pins))
        ports = {}
        for net, direction in directions.items():
            for bit in bits_of([net], widths):
                ports[bit] = direction
        modules[name] = {"ports": ports, "port_order": {net: bits_of([net], widths) for net in directions},
                         "cells": cells, "assigns": assigns}
    return modules


# DATABASE
def wire_layers(wire):
    """Layers that a routed wire uses, read with the wire decoder."""
    import odb
    layers = set()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
        opcode = decoder.next()
    return layers


def dump_database(path, output):
    """Runs under openroad -python: writes the database's block as a module."""
    import odb
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        database = odb.read_db(database, path)
    else:
        odb.read_lef(database, os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
        for lef in sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*.lef"))):
            odb.read_lef(database, lef)
        for lef in sorted(glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef"))):
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    cells = []
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not iterm.getSigType() in ("POWER", "GROUND"):
                pins[iterm.getMTerm().getName()] = [net.getName()]
        box = inst.getBBox()
        cells.append((inst.getName(), master.getName(), pins,
                      [box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit],
                      inst.getOrient()))
        masters[master.getName()] = {"pins": {mterm.getName(): mterm.getIoType().lower() for mterm in master.getMTerms()},
                                     "block": master.isBlock(), "class": master.getType(),
                                     "area": master.getWidth() * master.getHeight() / unit / unit}
    ports = {}
    port_nets = {}
    places = {}
    for bterm in block.getBTerms():
        ports[bterm.getName()] = bterm.getIoType().lower()
        port_nets[bterm.getName()] = bterm.getNet().getName()
        box = bterm.getBBox()
        places[bterm.getName()] = [box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit,
                                   [pin.getBoxes()[0].getTechLayer().getName() for pin in bterm.getBPins()
                                    if pin.getBoxes()]]
    die = block.getDieArea()
    core = block.getCoreArea()
    wires = sorted({layer for net in block.getNets() if net.getSigType() == "SIGNAL"
                    for layer in wire_layers(net.getWire())})
    halos = {inst.getName(): [inst.getHalo().xMin() / unit, inst.getHalo().yMin() / unit,
                              inst.getHalo().xMax() / unit, inst.getHalo().yMax() / unit]
             for inst in block.getInsts() if inst.getHalo() is not None}
    json.dump({"name": block.getName(), "ports": ports, "port_nets": port_nets, "port_places": places, "cells": cells,
               "masters": masters, "die": [die.xMin() / unit, die.yMin() / unit, die.xMax() / unit, die.yMax() / unit],
               "core": [core.xMin() / unit, core.yMin() / unit, core.xMax() / unit, core.yMax() / unit],
               "halos": halos, "wire_layers": wires,
               "rows": [[row.getBBox().xMin() / unit, row.getBBox().yMin() / unit, row.getBBox().xMax() / unit,
                         row.getBBox().yMax() / unit] for row in block.getRows()],
               "blockages": [[b.getBBox().xMin() / unit, b.getBBox().yMin() / unit, b.getBBox().xMax() / unit,
                              b.getBBox().yMax() / unit] for b in block.getBlockages()]},
              open(output, "w"))


def read_database(path):
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "block.json")
        run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), "dump", path, output],
                             capture_output=True, text=True, timeout=1800)
        if run.returncode or not os.path.exists(output):
            raise CheckError("openroad could not read %s:\n%s" % (path, (run.stdout + run.stderr)[-2000:]))
        return json.load(open(output))


# FLAT DESIGN
class Design:
    """Flat cells, each with its master and {pin: net}, with nets joined across hierarchy and assigns."""

    def __init__(self, paths, top=None):
        self.modules = {}
        self.directions = lef_pins()
        self.database = None
        for path in paths:
            if not os.path.exists(path):
                raise CheckError("%s does not exist" % path)
            if path.endswith((".odb", ".def")):
                block = read_database(path)
                self.database = self.database or block
                for master, facts in block["masters"].items():
                    self.directions.setdefault(master, facts["pins"])
                self.modules[block["name"]] = {"ports": block["ports"], "cells": [cell[:3] for cell in block["cells"]],
                                               "assigns": sorted(block["port_nets"].items()), "port_order": None}
            else:
                self.modules.update(read_verilog(path))
        self.top = top or first_top(self.modules)
        if self.top not in self.modules:
            raise CheckError("top module %s not found" % self.top)
        self.parent = {}
        self.cells = {}
        self.flatten(self.top, "")

        # drivers and loads of each joined net
        self.cells = {name: (master, {pin: self.find(net) for pin, net in pins.items()})
                      for name, (master, pins) in self.cells.items()}
        self.ports = {self.find(bit): (bit, direction) for bit, direction in self.modules[self.top]["ports"].items()}
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = self.directions.get(master, {}).get(pin)
                if direction is None:
                    raise CheckError("pin %s of %s (%s) has no known direction" % (pin, name, master))
                (self.drivers if direction == "output" else self.loads).setdefault(net, []).append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module_name, prefix):
        def scoped(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        module = self.modules[module_name]
        for left, right in module["assigns"]:
            self.join(scoped(right), scoped(left))
        for name, master, pins in module["cells"]:
            full = prefix + name
            if master in self.modules:
                order = self.modules[master]["port_order"]
                for pin, bits in pins.items():
                    inner = order[pin] if order and pin in order else [pin]
                    for outer, inner_bit in zip(bits[-len(inner):], inner[-len(bits):]):
                        self.join(scoped(outer), full + "." + inner_bit)
                self.flatten(master, full + ".")
            else:
                self.cells[full] = (master, {pin: scoped(bits[0]) for pin, bits in pins.items() if len(bits) == 1})

    def driver(self, net):
        """('port', name), ('cell', name, pin), ('constant', value) or None."""
        if net.startswith("1'b"):
            return ("constant", net)
        if net in self.ports and self.ports[net][1] == "input":
            return ("port", self.ports[net][0])
        found = self.drivers.get(net, [])
        return ("cell",) + found[0] if found else None


def first_top(modules):
    """The module that no other module instantiates."""
    used = {master for module in modules.values() for _, master, _ in module["cells"]}
    candidates = [name for name in modules if name not in used]
    if len(candidates) != 1:
        raise CheckError("cannot tell the top module among %s: name it" % ", ".join(sorted(candidates)) or "nothing")
    return candidates[0]


# CLOCKS
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def clock_root(design, net, roots, depth=0):
    """The clock port that drives a clock net, and whether a clock gate lies on the way."""
    driver = design.driver(net)
    if driver is None or driver[0] == "constant" or depth > 200:
        return None, False
    if driver[0] == "port":
        return driver[1], False
    master, pins = design.cells[driver[1]]
    if CLOCK_GATE.match(master):
        return clock_root(design, pins["CLK"], roots, depth + 1)[0], True
    if REPEATER.match(master):
        return clock_root(design, pins["A"], roots, depth + 1)
    if FLOP.match(master):
        return None, False

    # clock mux: the input that leads to a functional clock port
    for pin, input_net in sorted(pins.items()):
        if design.directions[master][pin] == "input":
            root, gated = clock_root(design, input_net, roots, depth + 1)
            if root in roots:
                return root, gated
    return None, False


# FLOW SETTINGS
SETTINGS_DUMP = r'''
source {%s}
foreach name [lsort [info vars]] {
    if {![array exists $name]} {
        puts "$name\t[string map {\n { }} [set $name]]"
    }
}
'''


def flow_settings(path):
    """The variables that a level's settings file sets, as Tcl strings."""
    if not os.path.exists(path):
        raise CheckError("%s does not exist" % path)
    run = subprocess.run(["tclsh"], input=SETTINGS_DUMP % path, capture_output=True, text=True, timeout=60)
    if run.returncode:
        raise CheckError("tclsh could not read %s: %s" % (path, run.stderr.strip()))
    return dict(line.split("\t", 1) for line in run.stdout.splitlines() if "\t" in line)


if __name__ == "__main__" and len(sys.argv) == 4 and sys.argv[1] == "dump":
    dump_database(sys.argv[2], sys.argv[3])
