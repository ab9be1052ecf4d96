#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile

# CELL CLASSES
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = {"TIEHI": "1", "TIELO": "0"}
# Inputs of these cells can be exchanged without changing the function.
SYMMETRIC = re.compile(r"^(AND\d|OR\d|NAND\d|NOR\d|XOR2|XNOR2|MAJ|FA)$")
# AND-OR cells: inputs within a group (A1, A2, ...) and groups of one size can be exchanged.
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
KIT_SUFFIX = re.compile(r"x\d*(p\d+)?f?(_ASAP7_75t_[A-Z]+)?$")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")

# Random patterns of the simulation, which sorts out the cones that differ in function.
PATTERN_BITS = 4096
PROVER = ["yosys-abc", "-c"]
# A cone that the prover cannot settle within this many conflicts at a node counts as changed,
# which is safe: remapped multipliers otherwise kept it busy for over ten minutes.
CONFLICT_LIMIT = 1000

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def function_of(master):
    """Cell function without size and threshold flavor: AO32x1_ASAP7_75t_L gives AO32."""
    return KIT_SUFFIX.sub("", master)


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# CELL FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def read_liberty_functions(paths):
    """Output functions of the library cells, as parsed expressions by cell and pin."""
    functions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = parse_function(match.group(1), f"{cell}/{pin}")
    return functions


def parse_function(text, where):
    """Liberty order: inversion first, then XOR, then AND, then OR."""
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take() if peek() is not None else None
        if token == "(":
            result = disjunction()
            if take() != ")":
                raise NetlistError(f"function of {where}: unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            result = ("pin", token)
        else:
            raise NetlistError(f"function of {where}: cannot read '{text}'")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    result = disjunction()
    if position != len(tokens):
        raise NetlistError(f"function of {where}: cannot read '{text}'")
    return result


def apply_function(tree, inputs, algebra):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "const":
        return algebra.const(tree[1])
    if kind == "not":
        return algebra.invert(apply_function(tree[1], inputs, algebra))
    values = [apply_function(part, inputs, algebra) for part in tree[1:]]
    operation = {"and": algebra.both, "or": algebra.either, "xor": algebra.differ}[kind]
    result = values[0]
    for value in values[1:]:
        result = operation(result, value)
    return result


class Patterns:
    """Bitwise values of many random patterns at once."""

    def __init__(self, bits):
        self.mask = (1 << bits) - 1
        self.bits = bits

    def const(self, value):
        return self.mask if value else 0

    def invert(self, value):
        return value ^ self.mask

    def both(self, left, right):
        return left & right

    def either(self, left, right):
        return left | right

    def differ(self, left, right):
        return left ^ right


class Aig:
    """And-inverter graph of both netlists, for the prover. Inputs are numbered first when written."""

    def __init__(self):
        self.inputs = {}
        self.ands = []
        self.hashed = {}
        self.nodes = 0

    def input(self, key):
        if key not in self.inputs:
            self.nodes += 1
            self.inputs[key] = 2 * self.nodes
        return self.inputs[key]

    def const(self, value):
        return 1 if value else 0

    def invert(self, literal):
        return literal ^ 1

    def both(self, left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1 or left == right:
            return right
        if right == 1:
            return left
        key = (max(left, right), min(left, right))
        if key not in self.hashed:
            self.nodes += 1
            self.hashed[key] = 2 * self.nodes
            self.ands.append((2 * self.nodes,) + key)
        return self.hashed[key]

    def either(self, left, right):
        return self.both(left ^ 1, right ^ 1) ^ 1

    def differ(self, left, right):
        return self.either(self.both(left, right ^ 1), self.both(left ^ 1, right))

    def write(self, path, outputs):
        number_of = {0: 0}
        for literal in self.inputs.values():
            number_of[literal >> 1] = len(number_of)
        for gate, _, _ in self.ands:
            number_of[gate >> 1] = len(number_of)

        def renumber(literal):
            return 2 * number_of[literal >> 1] + (literal & 1)

        def varint(value):
            data = bytearray()
            while value & ~0x7f:
                data.append((value & 0x7f) | 0x80)
                value >>= 7
            data.append(value)
            return bytes(data)

        with open(path, "wb") as out:
            out.write(f"aig {len(number_of) - 1} {len(self.inputs)} 0 {len(outputs)} {len(self.ands)}\n".encode())
            for literal in outputs:
                out.write(f"{renumber(literal)}\n".encode())
            for gate, left, right in self.ands:
                gate, left, right = renumber(gate), renumber(left), renumber(right)
                left, right = max(left, right), min(left, right)
                out.write(varint(gate - left) + varint(left - right))


def prove_zero(aig, outputs, folder):
    """Indexes of the outputs that the prover reduces to constant 0."""
    miter = os.path.join(folder, "miter.aig")
    result = os.path.join(folder, "swept.aig")
    aig.write(miter, outputs)
    command = PROVER + [f"&r {miter}; &fraig -x -C {CONFLICT_LIMIT}; &w {result}"]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(result):
        raise NetlistError(f"the prover failed ({' '.join(command)}): {run.stdout[-300:]}{run.stderr[-300:]}")
    with open(result, "rb") as swept:
        header = swept.readline().split()
        if header[0] != b"aig" or int(header[4]) != len(outputs):
            raise NetlistError(f"the prover wrote {len(header) > 4 and int(header[4])} outputs for {len(outputs)}")
        for _ in range(int(header[3])):
            swept.readline()
        return {index for index in range(len(outputs)) if int(swept.readline()) == 0}


# LEF PINS
def read_lef_pins(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


# NETLIST
class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.ports = {}          # bit -> input or output
        self.port_order = []
        self.cells = {}          # name -> (master, {pin bit: net bit})
        self.assigns = {}        # net bit -> net bit
        self.ranges = {}
        self.read(path, module)

    def read(self, path, module):
        with open(path) as source:
            text = source.read()
        tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{path}: cannot read at '{text[position:position + 40]}'")
            position = match.end()
            if match.lastgroup != "space":
                tokens.append((match.lastgroup, match.group()))
        statements = []
        current = []
        for token in tokens:
            if token == ("symbol", ";"):
                statements.append(current)
                current = []
            elif token[1] == "endmodule":
                statements.append(current)
                statements.append([token])
                current = []
            else:
                current.append(token)

        inside = False
        found = False
        for statement in statements:
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                inside = statement[1][1].lstrip("\\") == module
                found = found or inside
                continue
            if head == "endmodule":
                inside = False
                continue
            if not inside:
                continue
            if head in ("input", "output", "inout", "wire"):
                self.declare(head, statement[1:])
            elif head == "assign":
                self.assign(statement[1:])
            else:
                self.instance(statement)
        if not found:
            raise NetlistError(f"{path}: no module {module}")

    def declare(self, kind, words):
        index = 0
        width = None
        if words and words[0][1] == "[":
            msb, lsb = int(words[1][1]), int(words[3][1])
            width = (msb, lsb)
            index = 5
        names = [value.lstrip("\\") for kind_, value in words[index:] if kind_ in ("name", "escaped")]
        for name in names:
            if width:
                self.ranges[name] = width
            if kind in ("input", "output", "inout"):
                for bit in self.bits_of(name):
                    self.ports[bit] = kind
                    self.port_order.append(bit)

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self, words):
        """Net bits of an expression, most significant first."""
        bits = []
        index = 0
        while index < len(words):
            kind, value = words[index]
            if value in "{},":
                index += 1
                continue
            if kind == "const":
                width_text, _, rest = value.partition("'")
                base = rest.lstrip("sS")[0].lower()
                digits = rest.lstrip("sS")[1:].replace("_", "")
                width = int(width_text) if width_text else 32
                if "x" in digits.lower() or "z" in digits.lower():
                    raise NetlistError(f"{self.path}: unknown constant {value}")
                number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
                bits += [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
                index += 1
                continue
            if kind in ("name", "escaped"):
                name = value.lstrip("\\")
                if index + 1 < len(words) and words[index + 1][1] == "[":
                    if index + 3 < len(words) and words[index + 3][1] == ":":
                        msb, lsb = int(words[index + 2][1]), int(words[index + 4][1])
                        step = -1 if msb >= lsb else 1
                        bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                        index += 6
                    else:
                        bits.append(f"{name}[{words[index + 2][1]}]")
                        index += 4
                else:
                    bits += self.bits_of(name)
                    index += 1
                continue
            raise NetlistError(f"{self.path}: cannot read '{value}' in an expression")
        return bits

    def assign(self, words):
        split = [word[1] for word in words].index("=")
        left = self.expression(words[:split])
        right = self.expression(words[split + 1:])
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.assigns[target] = source

    def instance(self, words):
        master = words[0][1]
        name = words[1][1].lstrip("\\")
        if name in self.cells:
            raise NetlistError(f"{self.path}: instance {name} twice")
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index][1] == ".":
                pin = words[index + 1][1]
                depth = 0
                end = index + 2
                while True:
                    value = words[end][1]
                    if value == "(":
                        depth += 1
                    elif value == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = self.expression(words[index + 3:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                index = end + 1
            else:
                index += 1
        self.cells[name] = (master, pins)


# CONES
class Cones:
    """Drivers and structural signatures of every net, traced back to registers, ports and macros."""

    def __init__(self, netlist, directions, blocks, functions):
        self.netlist = netlist
        self.directions = directions
        self.blocks = blocks
        self.functions = functions
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in directions:
                raise NetlistError(f"{netlist.path}: cell {master} of {name} is in none of the LEF files")
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction is None:
                    raise NetlistError(f"{netlist.path}: {master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
            if self.is_register(master):
                key = register_key(name)
                if key.startswith("_"):
                    raise NetlistError(f"{netlist.path}: register {name} has no name from the RTL")
                if key in self.registers:
                    raise NetlistError(f"{netlist.path}: registers {self.registers[key]} and {name} share the name {key}")
                self.registers[key] = name
            elif master not in blocks and not function_of(master) in TIE:
                missing = [pin for pin in pins if self.direction(master, pin) == "OUTPUT"
                           and pin not in functions.get(master, {})]
                if missing:
                    raise NetlistError(f"{netlist.path}: no function for {master}/{missing[0]} in the Liberty files")
        for target, source in netlist.assigns.items():
            self.driver[target] = ("assign", source)
        for bit, kind in netlist.ports.items():
            if kind == "input":
                self.driver[bit] = ("port", bit)
        self.signatures = {}
        self.inverse = {}

    def direction(self, master, pin):
        pins = self.directions[master]
        return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))

    def is_register(self, master):
        return bool(SEQUENTIAL.match(master))

    def is_leaf(self, master):
        return master in self.blocks or self.is_register(master)

    def inputs(self, name):
        master, pins = self.netlist.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) != "OUTPUT")

    def outputs(self, name):
        master, pins = self.netlist.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) == "OUTPUT")

    def leaf(self, net):
        """What a net is where cones end: a constant, a port, a register or macro pin; else None."""
        if net.startswith("1'b"):
            return ("const", net[3])
        driver = self.driver.get(net)
        if driver is None:
            return ("const", "0")
        if driver[0] == "port":
            return ("port", driver[1])
        if driver[0] == "assign":
            return None
        _, name, pin = driver
        master = self.netlist.cells[name][0]
        if function_of(master) in TIE:
            return ("const", TIE[function_of(master)])
        if master in self.blocks:
            return ("macro", name, pin)
        if self.is_register(master):
            return ("register", register_key(name), pin)
        return None

    def sources(self, net):
        """The nets that a net is computed from."""
        driver = self.driver[net]
        if driver[0] == "assign":
            return [driver[1]]
        return [source for _, source in self.inputs(driver[1])]

    def walk(self, net, memo, compute):
        """Post-order evaluation of a net over its cone, with results kept in memo."""
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if self.leaf(current) is None:
                pending = [source for source in self.sources(current) if source not in memo]
                if pending:
                    if current in visiting:
                        raise NetlistError(f"{self.netlist.path}: combinational loop through net {current}")
                    visiting.add(current)
                    stack.extend(pending)
                    continue
            visiting.discard(current)
            memo[current] = compute(current)
            stack.pop()
        return memo[net]

    def signature(self, net):
        """A digest that is equal for two nets whose cones are alike. Buffers and pairs of inverters
        drop out, and inputs that can be exchanged are sorted."""
        return self.walk(net, self.signatures, self.sign)

    def sign(self, net):
        leaf = self.leaf(net)
        if leaf is not None:
            return digest(leaf)
        driver = self.driver[net]
        if driver[0] == "assign":
            return self.signatures[driver[1]]
        _, name, pin = driver
        function = function_of(self.netlist.cells[name][0])
        inputs = self.inputs(name)
        if BUFFER.match(function):
            return self.signatures[inputs[0][1]]
        if function == "INV":
            source = self.signatures[inputs[0][1]]
            if source in self.inverse:
                return self.inverse[source]
            result = digest(("inverse", source))
            self.inverse[result] = source
            return result
        signed = [(input_pin, self.signatures[source]) for input_pin, source in inputs]
        if SYMMETRIC.match(function):
            signed = sorted(signature for _, signature in signed)
        elif GROUPED.match(function):
            groups = collections.defaultdict(list)
            for input_pin, signature in signed:
                groups[input_pin.rstrip("0123456789")].append(signature)
            signed = sorted((len(group), tuple(sorted(group))) for group in groups.values())
        return digest(("cell", function, pin, tuple(signed)))

    def value(self, net, memo, algebra, leaf_value):
        """The net's function in an algebra: random patterns or gates of the prover."""
        def compute(current):
            leaf = self.leaf(current)
            if leaf is not None:
                return algebra.const(int(leaf[1])) if leaf[0] == "const" else leaf_value(leaf)
            driver = self.driver[current]
            if driver[0] == "assign":
                return memo[driver[1]]
            _, name, pin = driver
            master = self.netlist.cells[name][0]
            inputs = {input_pin: memo[source] for input_pin, source in self.inputs(name)}
            return apply_function(self.functions[master][pin], inputs, algebra)
        return self.walk(net, memo, compute)

    def endpoints(self):
        """Register and macro inputs and output ports, each with the nets on its pins."""
        result = {}
        for name, (master, _) in self.netlist.cells.items():
            if self.is_leaf(master):
                kind = "macro" if master in self.blocks else "register"
                key = name if kind == "macro" else register_key(name)
                result[(kind, key)] = (function_of(master), dict(self.inputs(name)))
        for bit, direction in self.netlist.ports.items():
            if direction == "output":
                result[("port", bit)] = ("port", {"": bit})
        return result

    def fan_in(self, nets):
        """Cells in the cones behind the nets, up to registers, macros and ports."""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or self.leaf(net) is not None:
                continue
            seen.add(net)
            driver = self.driver[net]
            if driver[0] == "cell":
                cells.add(driver[1])
            stack.extend(self.sources(net))
        return cells


def digest(parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=12).digest()


# COMPARISON
class Difference:
    """Registers, macro pins and output ports whose function differs, and nets of the new netlist
    that an existing cell of the layout already computes."""

    def __init__(self, frozen, new, layout, folder, patched=()):
        self.patched = patched
        self.frozen = frozen
        self.new = new
        self.check(layout.netlist)
        self.before = frozen.endpoints()
        self.after = new.endpoints()
        self.added = sorted(key for kind, key in self.after if kind == "register" and (kind, key) not in self.before)
        self.removed = sorted(key for kind, key in self.before if kind == "register" and (kind, key) not in self.after)

        # Cells that a patch may take over: cells of the layout as routed, neither register, macro,
        # buffer nor tie. Their signatures and values are read from the routed netlist, not from the
        # frozen synthesis: repair's rebuffering re-uses inverters, so a cell can keep its name and
        # function and yet compute the complement of what synthesis gave it.
        self.layout = layout
        self.usable = set()
        for name, (master, _) in layout.netlist.cells.items():
            function = function_of(master)
            if layout.is_leaf(master) or BUFFER.match(function) or function in TIE:
                continue
            self.usable.add(name)
        self.by_signature = {}
        for net, driver in layout.driver.items():
            if driver[0] == "cell" and driver[1] in self.usable:
                self.by_signature.setdefault(layout.signature(net), driver[1:])

        # STRUCTURE
        self.changed = set()
        differing = []
        for endpoint, (function, pins) in self.after.items():
            if endpoint not in self.before:
                continue
            old_function, old_pins = self.before[endpoint]
            if old_function != function or set(old_pins) != set(pins):
                self.changed.add(endpoint)
                continue
            for pin, net in pins.items():
                if frozen.signature(old_pins[pin]) != new.signature(net):
                    differing.append((endpoint, pin))
        self.restructured = set()

        # SIMULATION
        patterns = Patterns(PATTERN_BITS)
        leaf_values = {}

        def leaf_value(leaf):
            if leaf not in leaf_values:
                leaf_values[leaf] = random.Random(digest(leaf)).getrandbits(PATTERN_BITS)
            return leaf_values[leaf]

        old_values = {}
        new_values = {}
        to_prove = []
        for endpoint, pin in differing:
            old_net = self.before[endpoint][1][pin]
            new_net = self.after[endpoint][1][pin]
            if frozen.value(old_net, old_values, patterns, leaf_value) != new.value(new_net, new_values, patterns, leaf_value):
                self.changed.add(endpoint)
            else:
                to_prove.append((endpoint, pin))

        # Nets behind the differing endpoints that some usable cell of the layout may compute as well.
        layout_values = {}
        by_value = {}
        for net, driver in layout.driver.items():
            if driver[0] == "cell" and driver[1] in self.usable:
                value = layout.value(net, layout_values, patterns, leaf_value)
                if 0 < value < patterns.mask:
                    by_value.setdefault(value, net)
        candidates = []
        for net in sorted(new_values):
            value = new_values[net]
            if new.leaf(net) is None and new.signature(net) not in self.by_signature and value in by_value:
                candidates.append((net, by_value[value]))

        # PROOF
        aig = Aig()
        old_literals = {}
        new_literals = {}

        def leaf_literal(leaf):
            return aig.input(leaf)

        outputs = []
        for endpoint, pin in to_prove:
            old_literal = frozen.value(self.before[endpoint][1][pin], old_literals, aig, leaf_literal)
            new_literal = new.value(self.after[endpoint][1][pin], new_literals, aig, leaf_literal)
            outputs.append(aig.differ(old_literal, new_literal))
        layout_literals = {}
        for new_net, old_net in candidates:
            outputs.append(aig.differ(layout.value(old_net, layout_literals, aig, leaf_literal),
                                      new.value(new_net, new_literals, aig, leaf_literal)))
        proved = prove_zero(aig, outputs, folder) if outputs else set()
        self.gates = len(aig.ands)
        # An open proof of a register outside the patched instances is kept as it is, since its RTL
        # did not change, and the equivalence check of the final netlist proves it.
        self.undecided = set()
        self.kept_open = set()
        for index, (endpoint, pin) in enumerate(to_prove):
            if index not in proved:
                if self.patched and endpoint[0] == "register" and not endpoint[1].startswith(self.patched):
                    self.kept_open.add(endpoint)
                else:
                    self.undecided.add(endpoint)
        self.changed |= self.undecided
        for endpoint, _ in to_prove:
            if endpoint not in self.changed:
                self.restructured.add(endpoint)
        self.by_net = {}
        for index, (new_net, old_net) in enumerate(candidates, start=len(to_prove)):
            if index in proved:
                self.by_net[new_net] = layout.driver[old_net][1:]

    def check(self, layout):
        frozen, new = self.frozen, self.new
        if frozen.netlist.port_order != new.netlist.port_order:
            missing = sorted(set(frozen.netlist.port_order) ^ set(new.netlist.port_order))
            raise NetlistError(f"the ports differ ({', '.join(missing[:5]) or 'in order'}); an ECO keeps them")
        frozen_macros = {name for name, (master, _) in frozen.netlist.cells.items() if master in frozen.blocks}
        new_macros = {name for name, (master, _) in new.netlist.cells.items() if master in new.blocks}
        if frozen_macros != new_macros:
            raise NetlistError(f"the macros differ: {', '.join(sorted(frozen_macros ^ new_macros))}")
        if layout is not None:
            for name in sorted(frozen.registers.values()):
                if name not in layout.cells:
                    raise NetlistError(f"register {name} of {frozen.netlist.path} is missing from the layout {layout.path}")


# PATCH
class Patch:
    """The cells of the new netlist that the layout lacks, with references to what it has."""

    def __init__(self, difference):
        self.difference = difference
        self.frozen = difference.frozen
        self.new = difference.new
        self.cells = {}
        self.nets = {}
        self.added_registers = set()

    def reference(self, net):
        """How the layout reaches a net of the new netlist: a pin of an existing cell, a port, a
        constant or a net of the patch. Cones are copied only below the nets that the layout lacks."""
        new = self.new
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.nets:
                stack.pop()
                continue
            found = self.existing(current)
            if found is not None:
                self.nets[current] = found
                stack.pop()
                continue
            driver = new.driver[current]
            if driver[0] == "assign" or BUFFER.match(function_of(new.netlist.cells[driver[1]][0])):
                source = new.sources(current)[0]
                if source in self.nets:
                    self.nets[current] = self.nets[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            pending = [source for source in new.sources(current) if source not in self.nets]
            if pending:
                stack.extend(pending)
                continue
            name = driver[1]
            self.cells[name] = {pin: self.nets[source] for pin, source in new.inputs(name)}
            self.nets[current] = ("net", patch_name(current))
            stack.pop()
        return self.nets[net]

    def existing(self, net):
        """The reference of a net that needs no new cell, else None."""
        new = self.new
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] in ("const", "port"):
                return leaf
            if leaf[0] == "macro":
                return ("pin", leaf[1], leaf[2])
            if leaf[1] in self.frozen.registers:
                return ("pin", self.frozen.registers[leaf[1]], leaf[2])
            self.added_registers.add(new.registers[leaf[1]])
            return ("net", patch_name(net))
        found = self.difference.by_signature.get(new.signature(net)) or self.difference.by_net.get(net)
        if found:
            return ("pin",) + tuple(found)
        return None


def patch_name(name):
    return "eco_" + re.sub(r"[^\w]+", "_", name).strip("_")


def tcl(item):
    """Tcl text of a name or of a nested list of names."""
    if isinstance(item, (list, tuple)):
        return "{" + " ".join(tcl(part) for part in item) + "}"
    if re.fullmatch(r"[\w.:/-]+", item):
        return item
    if re.search(r"[{}\\\s]", item):
        raise NetlistError(f"name {item!r} cannot be written as a Tcl word")
    return "{" + item + "}"


def tcl_line(*items):
    return " ".join(tcl(item) for item in items)


def write_patch(difference):
    frozen, new = difference.frozen, difference.new
    before, after = difference.before, difference.after
    patch = Patch(difference)
    layout = difference.layout
    reconnected = {}
    lines = []

    # Registers of both netlists keep their instance in the layout. Only the pins whose function
    # changed are connected anew.
    for endpoint in sorted(difference.changed):
        kind, key = endpoint
        if kind == "port":
            lines.append(tcl_line("port", key, patch.reference(key)))
            reconnected[endpoint] = {""}
            continue
        name = key if kind == "macro" else new.registers[key]
        master = new.netlist.cells[name][0]
        old_pins = before[endpoint][1]
        connections = []
        for pin, net in sorted(after[endpoint][1].items()):
            if pin in old_pins and new.signature(net) == frozen.signature(old_pins[pin]):
                continue
            connections.append((pin, patch.reference(net)))
        reconnected[endpoint] = {pin for pin, _ in connections}
        if kind == "macro":
            lines.append(tcl_line("macro", name, connections))
        else:
            lines.append(tcl_line("register", "change", frozen.registers[key], name, master, connections))

    # New registers can feed each other, so they are taken until none is left.
    done = set()
    while True:
        pending = sorted(({new.registers[key] for key in difference.added} | patch.added_registers) - done)
        if not pending:
            break
        for name in pending:
            done.add(name)
            master = new.netlist.cells[name][0]
            outputs = [(pin, ("net", patch_name(net))) for pin, net in new.outputs(name)]
            inputs = [(pin, patch.reference(net)) for pin, net in new.inputs(name)]
            lines.append(tcl_line("register", "add", name, master, outputs + inputs))

    for key in difference.removed:
        lines.append(tcl_line("register", "remove", frozen.registers[key]))

    for name, inputs in sorted(patch.cells.items()):
        master = new.netlist.cells[name][0]
        outputs = [(pin, ("net", patch_name(net))) for pin, net in new.outputs(name)]
        lines.append(tcl_line("cell", patch_name(name), master, outputs + sorted(inputs.items())))

    # Cells of the layout that no kept pin and no reference reaches any more: the pins that are
    # connected anew, and those of removed registers, let go of their cones.
    kept = []
    touched = []
    for endpoint, (_, pins) in layout.endpoints().items():
        if endpoint[0] == "register" and endpoint[1] in difference.removed:
            touched += pins.values()
        elif endpoint in reconnected:
            for pin, net in pins.items():
                (touched if pin in reconnected[endpoint] else kept).append(net)
        else:
            kept += pins.values()
    kept += [layout.netlist.cells[reference[1]][1][reference[2]] for reference in patch.nets.values()
             if reference[0] == "pin" and reference[1] in layout.netlist.cells]
    dead = sorted(layout.fan_in(touched) - layout.fan_in(kept))
    for name in dead:
        lines.append(tcl_line("dead", name))
    return lines, patch, dead


# MAIN
def main():
    parser = argparse.ArgumentParser(description="logic difference of two synthesized netlists")
    parser.add_argument("frozen", help="netlist from which the layout was built")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout as routed, whose cells alone may be taken over")
    parser.add_argument("--module", default="tracker")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patched", nargs="*", default=[],
                        help="instances whose RTL the patch changes; open proofs elsewhere keep the layout's logic")
    arguments = parser.parse_args()

    try:
        directions, blocks = read_lef_pins(arguments.lef)
        functions = read_liberty_functions(arguments.liberty)
        frozen = Cones(Netlist(arguments.frozen, arguments.module), directions, blocks, functions)
        new = Cones(Netlist(arguments.new, arguments.module), directions, blocks, functions)
        layout = Cones(Netlist(arguments.layout, arguments.module), directions, blocks, functions)
        with tempfile.TemporaryDirectory() as folder:
            difference = Difference(frozen, new, layout, folder, tuple(f"{name}." for name in arguments.patched))
        lines, patch, dead = write_patch(difference)
    except (NetlistError, OSError) as error:
        sys.exit(f"eco_cones: FAILED: {error}")

    changed = sorted(key for kind, key in difference.changed if kind == "register")
    figures = {
        "registers_added": len(difference.added),
        "registers_removed": len(difference.removed),
        "registers_changed": len(changed),
        "registers_restructured": sum(1 for kind, _ in difference.restructured if kind == "register"),
        "registers_undecided": sum(1 for kind, _ in difference.undecided if kind == "register"),
        "registers_kept_unproved": sum(1 for kind, _ in difference.kept_open if kind == "register"),
        "macros_changed": sum(1 for kind, _ in difference.changed if kind == "macro"),
        "ports_changed": sum(1 for kind, _ in difference.changed if kind == "port"),
        "cells_new": len(patch.cells),
        "cells_dead": len(dead),
        "nets_taken_over": sum(1 for reference in patch.nets.values() if reference[0] == "pin"),
        "prover_gates": difference.gates,
    }
    with open(arguments.patch, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as out:
        out.write("".join(f"{key} {value}\n" for key, value in figures.items()))
        tables = {
            "registers added": difference.added,
            "registers removed": difference.removed,
            "registers changed": changed,
            "registers changed because the proof stayed open": sorted(key for kind, key in difference.undecided
                                                                     if kind == "register"),
            "macros and ports changed": sorted(key for kind, key in difference.changed if kind != "register"),
        }
        for title, rows in tables.items():
            out.write(f"\n{title} ({len(rows)})\n" + "".join(f"  {row}\n" for row in rows))
    print(" ".join(f"{key} {value}" for key, value in figures.items()))


if __name__ == "__main__":
    main()
