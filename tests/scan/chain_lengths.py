#!/usr/bin/env python3
import re
import sys

# Repair may place buffers and inverters between two scan flops or at a port.
BUFFER_CELLS = ("BUF", "HB")

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*$", re.S)


def read_drivers(path, module):
    drivers = {}
    with open(path) as netlist:
        text = netlist.read()
    start = text.index(f"module {module} ")
    body = text[start:text.index("endmodule", start)]

    for statement in body.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            drivers[assign.group(1).strip()] = ("assign", None, {"A": assign.group(2).strip()})
            continue
        instance = STATEMENT.match(statement)
        if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, name, pins_text = instance.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(pins_text)}
        for output in ("Y", "QN"):
            if output in pins:
                drivers[pins[output]] = (cell, name, pins)
    return drivers


def trace(drivers, chain):
    net = f"scan_out[{chain}]"
    flops = 0
    inverters = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen or net not in drivers:
            sys.exit(f"chain {chain}: trace stops at net {net}")
        seen.add(net)
        cell, name, pins = drivers[net]
        if cell.startswith("SDFH"):
            flops += 1
            net = pins["SI"]
        elif cell.startswith("INV"):
            inverters += 1
            net = pins["A"]
        elif cell == "assign" or cell.startswith(BUFFER_CELLS):
            net = pins["A"]
        else:
            sys.exit(f"chain {chain}: unexpected cell {cell} {name} on the chain")
    return flops, inverters


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: chain_lengths.py NETLIST MODULE FIRST_CHAIN LAST_CHAIN")
    path, module, first, last = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    drivers = read_drivers(path, module)
    chains = [trace(drivers, chain) for chain in range(first, last + 1)]
    print("+chain_flops=" + ",".join(str(flops) for flops, _ in chains),
          "+chain_inverters=" + ",".join(str(inverters) for _, inverters in chains))


if __name__ == "__main__":
    main()
