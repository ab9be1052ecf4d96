#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
VTS = ("L", "R", "SL")
LIB_GROUPS = ("INVBUF_{vt}VT_SS_nldm_220122.lib.gz", "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
              "AO_{vt}VT_SS_nldm_211120.lib.gz", "OA_{vt}VT_SS_nldm_211120.lib.gz",
              "SEQ_{vt}VT_SS_nldm_220123.lib")
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
PLAIN_FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ARITHMETIC = re.compile(r"^(FA|HA|MAJ)")
INVERTER = re.compile(r"^INV")
SELECTING = re.compile(r"^(AO|OA|AOI|OAI|AND|OR|NAND|NOR)\d")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE")
KIND = re.compile(r"\$_(S?DFFE?)_\w*$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")

# Instance names that the layout steps give their cells, checked in this order
REPAIR_PREFIXES = (
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clknet|cts_)")),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|fanout)\d+$")),
    ("remapped logic", re.compile(r"^remap\d+$")),
)

CLASSES = ("flops", "scan swap", "output inverters", "hold and enable", "arithmetic", "other logic",
           "ties", "buffers", "clock gates", "hold buffers", "repair buffers", "remapped logic",
           "port buffers", "clock tree")
EXCLUDED = ("taps and fill", "macros")


class Failure(Exception):
    pass


# LIBRARIES

def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
    area_pattern = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"area": None, "pins": {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = area_pattern.match(line)
                if match and pin is None and cell["area"] is None:
                    cell["area"] = float(match.group(1))
                    continue
                match = direction_pattern.match(line)
                if match and pin is not None and pin not in cell["pins"]:
                    cell["pins"][pin] = match.group(1).lower()
    return cells


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


class Library:
    def __init__(self, lef_paths, liberty_paths):
        self.lef = read_lef(lef_paths)
        self.liberty = read_liberty(liberty_paths)

    def known(self, master):
        return master in self.lef

    def is_block(self, master):
        return self.lef[master]["class"].startswith("BLOCK")

    def area(self, master, source="lef"):
        if source == "liberty":
            cell = self.liberty.get(master)
            if cell is None or cell["area"] is None:
                raise Failure(f"no Liberty area for {master}")
            return cell["area"]
        return self.lef[master]["size"]

    def direction(self, master, pin):
        base = pin.split("[")[0]
        lef_pins = self.lef[master]["pins"]
        if pin not in lef_pins and base not in lef_pins:
            raise Failure(f"{master} has no pin {pin}")
        found = lef_pins.get(pin) or lef_pins.get(base)
        if found:
            return found
        liberty_pins = self.liberty.get(master, {}).get("pins", {})
        found = liberty_pins.get(pin) or liberty_pins.get(base)
        if found is None:
            raise Failure(f"no direction for {master}/{pin}")
        return found

    def bus_width(self, master, base):
        indices = [int(name[len(base) + 1:-1]) for name in self.lef[master]["pins"]
                   if name.startswith(base + "[")]
        return max(indices) + 1 if indices else 0


def default_files():
    lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VTS]
    lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in MACROS]
    libs = [PLATFORM / "lib" / "NLDM" / ("asap7sc7p5t_" + group.format(vt=vt))
            for vt in ("L", "R", "SL") for group in LIB_GROUPS]
    libs += [PLATFORM / "lib" / "NLDM" / f"{macro}.lib" for macro in MACROS]
    return lefs, libs


# NETLISTS
# A design is a dict of instances (name -> master, {pin: net}) and of port nets with their
# directions. Every name loses its escapes, so that the netlist and the DEF spell it alike.

class Design:
    def __init__(self):
        self.instances = {}
        self.ports = {}


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=#]")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise Failure(f"unreadable text near '{text[position:match.start()].strip()[:40]}'")
        position = match.end()
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token
    if text[position:].strip():
        raise Failure(f"unreadable text near '{text[position:].strip()[:40]}'")


def constant_bits(token):
    width, _, rest = token.partition("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base != "b":
        value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(value, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return ["1'b" + digit for digit in digits]


def read_verilog(path, library):
    tokens = list(verilog_tokens(Path(path).read_text()))
    design = Design()
    widths = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure("netlist ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"expected '{expected}', found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def range_of():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def bits_of(name):
        if name not in widths:
            raise Failure(f"net {name} is not declared")
        span = widths[name]
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression():
        token = peek()
        if token == ")":
            return []
        if token == "{":
            take("{")
            bits = expression()
            while peek() == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        token = take()
        if "'" in token:
            return constant_bits(token)
        if not re.match(r"^[^\d(){}\[\],;.:=#]", token):
            raise Failure(f"unexpected '{token}' in a connection")
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        if token in widths:
            return bits_of(token)
        return [token]

    if take() != "module":
        raise Failure("netlist does not begin with a module")
    take()
    take("(")
    while take() != ")":
        pass
    take(";")

    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            span = range_of() if peek() == "[" else None
            names = [take()]
            while peek() == ",":
                take(",")
                names.append(take())
            take(";")
            for name in names:
                widths[name] = span
                if token != "wire":
                    for bit in bits_of(name):
                        design.ports[bit] = token
            continue
        if token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != 1 or len(right) != 1:
                raise Failure("only single-bit assigns are read")
            # A port joined to a net by an assign is read as an extra buffer-free alias.
            design.instances[f"assign:{left[0]}"] = ("ASSIGN", {"A": right[0], "Y": left[0]})
            continue
        master = token
        if not library.known(master):
            raise Failure(f"cell {master} is in no LEF")
        name = take()
        take("(")
        pins = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            bits = expression()
            take(")")
            if peek() == ",":
                take(",")
            width = library.bus_width(master, pin)
            if width:
                if len(bits) != width:
                    raise Failure(f"{name}: {len(bits)} bits on the {width}-bit pin {pin}")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
            elif len(bits) == 1:
                library.direction(master, pin)
                pins[pin] = bits[0]
            elif bits:
                raise Failure(f"{name}: {len(bits)} bits on the pin {pin}")
        take(")")
        take(";")
        if name in design.instances:
            raise Failure(f"instance {name} appears twice")
        design.instances[name] = (master, pins)
    if position != len(tokens):
        raise Failure("text after endmodule; only one flat module is read")
    return design


def def_statements(lines, section):
    """Statements of one DEF section, each as a list of words, and the count its header gives."""
    header = next(lines).split()
    if len(header) < 3 or header[0] != section:
        raise Failure(f"expected {section}, found '{' '.join(header)[:40]}'")
    count = int(header[1])
    statements = []
    words = []
    for line in lines:
        if line.startswith("END " + section):
            if words:
                raise Failure(f"{section} ends inside a statement")
            break
        for word in line.split():
            if word == ";":
                statements.append(words)
                words = []
            else:
                words.append(word)
    else:
        raise Failure(f"no END {section}")
    if len(statements) != count:
        raise Failure(f"{section} declares {count} entries and holds {len(statements)}")
    return statements


def read_def(path, library):
    design = Design()
    with open(path) as text:
        lines = iter(text)
        sections = {}
        for line in lines:
            word = line.split(" ", 1)[0].strip()
            if word in ("COMPONENTS", "PINS", "NETS"):
                sections[word] = def_statements(itertools.chain([line], lines), word)
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise Failure(f"no {section} section")

    for words in sections["COMPONENTS"]:
        if len(words) < 3 or words[0] != "-":
            raise Failure(f"unreadable component '{' '.join(words)[:60]}'")
        name, master = words[1].replace("\\", ""), words[2]
        if not library.known(master):
            raise Failure(f"cell {master} is in no LEF")
        design.instances[name] = (master, {})

    for words in sections["PINS"]:
        if words[0] != "-" or "+" not in words:
            raise Failure(f"unreadable pin '{' '.join(words)[:60]}'")
        name = words[1].replace("\\", "")
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else None
        if direction is None:
            raise Failure(f"pin {name} has no direction")
        design.ports[name] = direction

    for words in sections["NETS"]:
        if words[0] != "-":
            raise Failure(f"unreadable net '{' '.join(words)[:60]}'")
        net = words[1].replace("\\", "")
        position = 2
        while position < len(words) and words[position] != "+":
            if words[position] != "(" or words[position + 3] != ")":
                raise Failure(f"unreadable connection in net {net}")
            owner, pin = words[position + 1].replace("\\", ""), words[position + 2].replace("\\", "")
            position += 4
            if owner == "PIN":
                if pin not in design.ports:
                    raise Failure(f"net {net} names the missing pin {pin}")
                if pin != net:
                    design.instances[f"assign:{pin}:{net}"] = (
                        ("ASSIGN", {"A": net, "Y": pin}) if design.ports[pin] == "output"
                        else ("ASSIGN", {"A": pin, "Y": net}))
                continue
            if owner not in design.instances:
                raise Failure(f"net {net} names the missing instance {owner}")
            master, pins = design.instances[owner]
            library.direction(master, pin)
            pins[pin] = net
    return design


def read_design(path, library):
    with open(path) as text:
        head = text.read(4096)
    if re.search(r"^\s*DESIGN\s", head, re.M):
        return read_def(path, library)
    return read_verilog(path, library)


# CONNECTIVITY

class Graph:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in design.instances.items():
            for pin, net in pins.items():
                if master == "ASSIGN":
                    direction = "output" if pin == "Y" else "input"
                else:
                    direction = library.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise Failure(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in design.ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("PORT", port))
            else:
                self.loads[port].append(("PORT", port))

    def master(self, name):
        return self.design.instances[name][0]

    def pins(self, name):
        return self.design.instances[name][1]

    def outputs(self, name):
        master, pins = self.design.instances[name]
        return [net for pin, net in pins.items() if self.driver.get(net) == (name, pin)]

    def inputs(self, name):
        master, pins = self.design.instances[name]
        return [net for pin, net in pins.items() if self.driver.get(net) != (name, pin)]

    def is_buffer(self, name):
        master = self.master(name)
        return master == "ASSIGN" or bool(BUFFER.match(master))

    def source_through_buffers(self, net):
        """The first driver behind a chain of buffers, with the nets passed on the way."""
        seen = [net]
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PORT" or not self.is_buffer(driver[0]):
                return driver, seen
            inputs = self.inputs(driver[0])
            if len(inputs) != 1:
                return driver, seen
            net = inputs[0]
            seen.append(net)


# CLASSES

def repair_class(name):
    for label, pattern in REPAIR_PREFIXES:
        if pattern.match(name):
            return label
    return None


def register_group(name):
    return BIT_INDEX.sub("", name.split("$")[0])


def register_kind(name):
    match = KIND.search(name)
    return "$_" + match.group(1) + "_" if match else "(none)"


def unit_of(name, splits):
    parts = name.split("$")[0].split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return "top"
    unit = parts[0]
    for split in splits:
        if name.startswith(split + "."):
            unit = split
    return unit


class Breakdown:
    def __init__(self, graph, library, splits, depth=2):
        self.depth = depth
        self.graph = graph
        self.library = library
        self.splits = splits
        self.cell_class = {}
        self.owner = {}
        self.unit = {}
        self.shared_area = 0.0
        self.unknown_names = set()
        self.classify()
        self.attribute_units()

    def area(self, name):
        master = self.graph.master(name)
        return 0.0 if master == "ASSIGN" else self.library.area(master)

    def scan_increment(self, name):
        match = PLAIN_FLOP.match(self.graph.master(name))
        if not match:
            return 0.0
        size, flavor = match.groups()
        return self.library.area(f"SDFHx{size}_ASAP7_75t_{flavor}") - self.area(name)

    def classify(self):
        graph = self.graph
        instances = graph.design.instances
        self.flops = [name for name, (master, _) in instances.items() if SEQUENTIAL.match(master)]

        for name, (master, _) in instances.items():
            if master == "ASSIGN":
                self.cell_class[name] = "assign"
            elif self.library.is_block(master):
                self.cell_class[name] = "macros"
            elif PHYSICAL.match(master):
                self.cell_class[name] = "taps and fill"
            elif SEQUENTIAL.match(master):
                self.cell_class[name] = "flops"
            elif CLOCK_GATE.match(master):
                self.cell_class[name] = "clock gates"

        # Output inverters: an inverter whose input comes from a flop output, through buffers at most.
        own_nets = {}
        for flop in self.flops:
            nets = set(graph.outputs(flop))
            frontier = list(nets)
            for _ in range(4):
                reached = []
                for net in frontier:
                    for load, _ in graph.loads.get(net, []):
                        if load == "PORT" or load in self.cell_class and self.cell_class[load] != "output inverters":
                            continue
                        master = graph.master(load)
                        if not (INVERTER.match(master) or graph.is_buffer(load)):
                            continue
                        if INVERTER.match(master) and load not in self.cell_class:
                            self.cell_class[load] = "output inverters"
                            self.owner[load] = [flop]
                        reached += graph.outputs(load)
                frontier = [net for net in reached if net not in nets]
                nets.update(frontier)
            own_nets[flop] = nets

        # Hold and enable, see holding_cells
        for flop in self.flops:
            for cell in self.holding_cells(flop, own_nets[flop]):
                self.cell_class[cell] = "hold and enable"
                self.owner[cell] = [flop]

        for name, (master, _) in instances.items():
            if name in self.cell_class:
                continue
            label = repair_class(name)
            if label is None and not (name.startswith("_") or name.startswith("u_") or "$" in name):
                self.unknown_names.add(re.sub(r"\d+", "N", name))
            if label is not None:
                self.cell_class[name] = label
            elif TIE.match(master):
                self.cell_class[name] = "ties"
            elif ARITHMETIC.match(master):
                self.cell_class[name] = "arithmetic"
            elif BUFFER.match(master):
                self.cell_class[name] = "buffers"
            else:
                self.cell_class[name] = "other logic"

    def private_chain(self, net):
        """Buffers and inverters behind a net, each with a single load, and the cell behind them."""
        graph = self.graph
        chain = []
        while True:
            driver = graph.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return chain, None
            name = driver[0]
            master = graph.master(name)
            inputs = graph.inputs(name)
            passing = graph.is_buffer(name) or INVERTER.match(master)
            if not passing or len(inputs) != 1 or self.cell_class.get(name) is not None:
                return chain, name
            if len(graph.loads.get(net, [])) != 1:
                return chain, name
            chain.append(name)
            net = inputs[0]

    def holding_cells(self, flop, own_nets):
        # The first logic cell behind D (through buffers and inverters) holds the flop if it is an
        # AND-OR or OR-AND cell and reads the flop's own output, directly, through its inverter or
        # through buffers. XOR and adder cells that read it are counters and accumulators, not holds.
        # With a depth of 2, such a cell one level further back that feeds the first cell alone holds
        # the flop as well; the first cell then merges the held value with new data and stays logic.
        graph = self.graph
        pins = graph.pins(flop)
        if "D" not in pins:
            return []
        chain, cell = self.private_chain(pins["D"])
        if cell is None or cell in self.cell_class or SEQUENTIAL.match(graph.master(cell)):
            return []
        # Repair buffers on the way are passed and keep their own class.
        chain = [name for name in chain if not repair_class(name)]
        if SELECTING.match(graph.master(cell)) and own_nets & set(graph.inputs(cell)):
            return chain + [cell]
        if self.depth < 2:
            return []
        found = []
        for net in graph.inputs(cell):
            if len(graph.loads.get(net, [])) != 1:
                continue
            inner_chain, inner = self.private_chain(net)
            if inner is None or inner in self.cell_class or SEQUENTIAL.match(graph.master(inner)):
                continue
            if not SELECTING.match(graph.master(inner)):
                continue
            if own_nets & set(graph.inputs(inner)):
                found += [name for name in inner_chain if not repair_class(name)] + [inner]
        return chain + found if found else []

    def attribute_units(self):
        # Named cells take their unit from their name. Other cells go to the units of the registers in
        # their fan-out cone; where that cone reaches several units, to those of them that also feed
        # the cell, shared equally. A cell that feeds ports alone takes its fan-in cone's units.
        graph = self.graph
        units = sorted({unit_of(name, self.splits) for name in graph.design.instances} | {"top"})
        self.unit_names = units
        bit = {unit: 1 << index for index, unit in enumerate(units)}
        state = {}
        for name, label in self.cell_class.items():
            if label in ("flops", "clock gates", "macros"):
                state[name] = bit[unit_of(name, self.splits)]

        def cone(start, forward):
            memo = {}
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in memo:
                    continue
                if forward:
                    neighbours = [load for net in graph.outputs(name) for load, _ in graph.loads.get(net, [])]
                else:
                    neighbours = [graph.driver[net][0] for net in graph.inputs(name) if net in graph.driver]
                neighbours = [other for other in neighbours if other != "PORT"]
                pending = [other for other in neighbours if other not in state and other not in memo]
                if not expanded and pending:
                    stack.append((name, True))
                    stack.extend((other, False) for other in pending)
                    continue
                mask = 0
                for other in neighbours:
                    mask |= state.get(other, memo.get(other, 0))
                memo[name] = mask
            return memo

        forward = {}
        backward = {}
        for name in graph.design.instances:
            if name in state or self.cell_class[name] == "taps and fill":
                continue
            if name not in forward:
                forward.update(cone(name, True))
            if name not in backward:
                backward.update(cone(name, False))

        for name in graph.design.instances:
            label = self.cell_class[name]
            if name in state:
                self.unit[name] = {unit_of(name, self.splits): 1.0}
                continue
            if name in self.owner:
                shares = defaultdict(float)
                for flop in self.owner[name]:
                    shares[unit_of(flop, self.splits)] += 1.0 / len(self.owner[name])
                self.unit[name] = dict(shares)
                continue
            if label == "taps and fill":
                self.unit[name] = {"top": 1.0}
                continue
            ahead, behind = forward.get(name, 0), backward.get(name, 0)
            mask = ahead & behind or ahead or behind
            chosen = [unit for unit in units if mask & bit[unit]] or ["top"]
            self.unit[name] = {unit: 1.0 / len(chosen) for unit in chosen}
            if len(chosen) > 1:
                self.shared_area += self.area(name)

    # TABLES

    def table(self):
        rows = defaultdict(lambda: defaultdict(float))
        for name in self.graph.design.instances:
            label = self.cell_class[name]
            if label == "assign":
                continue
            area = self.area(name)
            for unit, share in self.unit[name].items():
                rows[label][unit] += area * share
                if label == "flops":
                    rows["scan swap"][unit] += self.scan_increment(name) * share
        return rows

    def utilization_area(self):
        total = 0.0
        for name, label in self.cell_class.items():
            if label in EXCLUDED or label == "assign":
                continue
            total += self.area(name) + (self.scan_increment(name) if label == "flops" else 0.0)
        return total

    def liberty_area(self):
        return sum(self.library.area(self.graph.master(name), "liberty")
                   for name, label in self.cell_class.items() if label not in ("taps and fill", "assign"))

    def clock_source(self, flop):
        net = self.graph.pins(flop).get("CLK")
        while net is not None:
            driver = self.graph.driver.get(net)
            if driver is None:
                return "(open)"
            name, _ = driver
            if name == "PORT":
                return net
            master = self.graph.master(name)
            if CLOCK_GATE.match(master):
                return name
            inputs = self.graph.inputs(name)
            if not (self.graph.is_buffer(name) or INVERTER.match(master)) or len(inputs) != 1:
                return f"({master} {name})"
            net = inputs[0]
        return "(open)"

    def groups(self):
        found = {}
        for flop in self.flops:
            group = register_group(flop)
            entry = found.setdefault(group, {"bits": 0, "kinds": set(), "clocks": set(), "flops": 0.0,
                                             "inverters": 0.0, "hold": 0.0, "unit": unit_of(flop, self.splits)})
            entry["bits"] += 1
            entry["kinds"].add(register_kind(flop))
            entry["clocks"].add(self.clock_source(flop))
            entry["flops"] += self.area(flop) + self.scan_increment(flop)
        for cell, flops in self.owner.items():
            key = "inverters" if self.cell_class[cell] == "output inverters" else "hold"
            for flop in flops:
                found[register_group(flop)][key] += self.area(cell) / len(flops)
        return found


# REPORT

def unit_order(names):
    preferred = ["top", "u_correlator", "u_delay", "u_interpolator", "u_interpolator.u_inverse",
                 "u_refiner", "u_corrector"]
    return [name for name in preferred if name in names] + sorted(set(names) - set(preferred))


def print_table(breakdown, title):
    rows = breakdown.table()
    units = unit_order([unit for row in rows.values() for unit in row])
    short = {unit: unit.replace("u_interpolator.", "").replace("u_", "") for unit in units}
    width = max(9, *(len(short[unit]) + 1 for unit in units))
    print(f"AREA BY UNIT AND CLASS, {title} (um2)")
    print(f"{'class':<18}" + "".join(f"{short[unit]:>{width}}" for unit in units) + f"{'total':>10}")
    totals = defaultdict(float)
    for label in CLASSES + EXCLUDED:
        if label not in rows:
            continue
        row = rows[label]
        print(f"{label:<18}" + "".join(f"{row.get(unit, 0.0):>{width}.1f}" for unit in units)
              + f"{sum(row.values()):>10.1f}")
        if label not in EXCLUDED:
            for unit in units:
                totals[unit] += row.get(unit, 0.0)
    print(f"{'counted cells':<18}" + "".join(f"{totals[unit]:>{width}.1f}" for unit in units)
          + f"{sum(totals.values()):>10.1f}")
    print(f"shared between units by cone: {breakdown.shared_area:.1f} um2")
    if breakdown.unknown_names:
        print("instance names of no known step: " + ", ".join(sorted(breakdown.unknown_names)[:10]))
    return rows


def print_groups(breakdown, limit):
    groups = breakdown.groups()
    order = sorted(groups, key=lambda group: -(groups[group]["flops"] + groups[group]["inverters"]
                                               + groups[group]["hold"]))
    print("REGISTER GROUPS (areas in um2, flops counted as scan flops)")
    print(f"{'group':<44}{'bits':>5}  {'kind':<18}{'clock':<36}{'flops':>8}{'inverters':>10}"
          f"{'hold':>8}{'total':>8}")
    for group in order[:limit] if limit else order:
        entry = groups[group]
        clocks = ",".join(sorted(clock.replace(".u_cell", "") for clock in entry["clocks"]))
        total = entry["flops"] + entry["inverters"] + entry["hold"]
        print(f"{group:<44}{entry['bits']:>5}  {','.join(sorted(entry['kinds'])):<18}{clocks:<36}"
              f"{entry['flops']:>8.2f}{entry['inverters']:>10.2f}{entry['hold']:>8.2f}{total:>8.2f}")
    return groups


def write_csv(breakdown, path):
    groups = breakdown.groups()
    with open(path, "w") as table:
        table.write("group,unit,bits,kind,clock,flops_um2,inverters_um2,hold_um2\n")
        for group in sorted(groups):
            entry = groups[group]
            table.write(",".join([group, entry["unit"], str(entry["bits"]), " ".join(sorted(entry["kinds"])),
                                  " ".join(sorted(entry["clocks"])), f"{entry['flops']:.3f}",
                                  f"{entry['inverters']:.3f}", f"{entry['hold']:.3f}"]) + "\n")


# CHECKS

def check_floorplan(log, breakdown):
    pattern = re.compile(r"core size: cells ([0-9.]+) um2, macros ([0-9.]+) um2")
    found = [pattern.search(line) for line in Path(log).read_text().splitlines()]
    found = [match for match in found if match]
    if len(found) != 1:
        raise Failure(f"{log} holds {len(found)} core size lines, expected one")
    cells, macros = float(found[0].group(1)), float(found[0].group(2))
    counted = breakdown.utilization_area()
    macro_area = sum(breakdown.area(name) for name, label in breakdown.cell_class.items() if label == "macros")
    print(f"floorplan log: cells {cells:.1f} um2, macros {macros:.1f} um2; "
          f"counted here: cells {counted:.2f} um2, macros {macro_area:.2f} um2")
    # The log rounds to 0.1 um2.
    return abs(cells - counted) <= 0.051 and abs(macros - macro_area) <= 0.051


def check_results(report, breakdown):
    found = re.findall(r"^area\s+([0-9.]+)\s*$", Path(report).read_text(), re.M)
    if len(found) != 1:
        raise Failure(f"{report} holds {len(found)} area lines, expected one")
    area = float(found[0])
    counted = breakdown.liberty_area()
    print(f"synthesis results: area {area:.3f} um2; counted here by Liberty: {counted:.3f} um2")
    return abs(area - counted) <= 0.005


def check_summary(report, breakdown):
    found = re.findall(r"^cell_area_um2\s+([0-9.]+)\s*$", Path(report).read_text(), re.M)
    if len(found) != 1:
        raise Failure(f"{report} holds {len(found)} cell_area_um2 lines, expected one")
    area = float(found[0])
    counted = sum(breakdown.area(name) for name, label in breakdown.cell_class.items()
                  if label not in ("taps and fill", "assign"))
    print(f"stage summary: cell_area_um2 {area:.1f}; counted here with macros, without taps: {counted:.2f} um2")
    return abs(area - counted) <= 0.051


def main():
    parser = argparse.ArgumentParser(description="Cell area of one partition netlist or DEF by class, unit and register group")
    parser.add_argument("design", type=Path, help="synthesized or layout Verilog netlist, or a DEF")
    parser.add_argument("--title", help="name of the version in the table heading")
    parser.add_argument("--lef", type=Path, action="append", help="cell and macro LEF (default: the platform's)")
    parser.add_argument("--liberty", type=Path, action="append", help="Liberty file (default: the SS views)")
    parser.add_argument("--split", action="append", default=["u_interpolator.u_inverse"],
                        help="sub-instance counted as a unit of its own")
    parser.add_argument("--depth", type=int, choices=(1, 2), default=2,
                        help="logic levels behind D searched for the hold multiplexer")
    parser.add_argument("--floorplan-log", type=Path, help="floorplan log whose core size line must agree")
    parser.add_argument("--results", type=Path, help="synthesis results.rpt whose area must agree")
    parser.add_argument("--summary", type=Path, help="layout stage summary whose cell_area_um2 must agree")
    parser.add_argument("--groups", type=int, default=-1, help="register groups to print (0: all, -1: none)")
    parser.add_argument("--csv", type=Path, help="register group table to write")
    args = parser.parse_args()

    lefs, libs = default_files()
    try:
        for path in (args.lef or lefs) + (args.liberty or libs) + [args.design]:
            if not Path(path).is_file():
                raise Failure(f"{path} does not exist")
        library = Library(args.lef or lefs, args.liberty or libs)
        design = read_design(args.design, library)
        if not design.instances:
            raise Failure("no instances read")
        breakdown = Breakdown(Graph(design, library), library, args.split, args.depth)
        print_table(breakdown, args.title or args.design.name)
        if args.groups >= 0:
            print()
            print_groups(breakdown, args.groups)
        if args.csv:
            write_csv(breakdown, args.csv)
        print()
        print(f"cells counted as the floorplan counts them: {breakdown.utilization_area():.2f} um2")
        agreed = True
        if args.floorplan_log:
            agreed &= check_floorplan(args.floorplan_log, breakdown)
        if args.results:
            agreed &= check_results(args.results, breakdown)
        if args.summary:
            agreed &= check_summary(args.summary, breakdown)
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"AREA FAIL: {args.design}: {error}")
        return 1
    if not agreed:
        print("AREA FAIL: the totals disagree with the logs")
        return 1
    print("AREA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
