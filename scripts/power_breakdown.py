#!/usr/bin/env python3
"""Power of one level by group and unit, from the sign-off's power instance table."""
import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(SDFH|DFFH|DFFL|ASYNC_DFFH|DHL|DLL)")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkgate|u_root_mux|cts_)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAILED: {path} is not a power instance table")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAILED: {path} line {number} has {len(fields)} fields")
            rows.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
    return rows


def read_activity(path):
    """Transitions per cycle of every flop output, keyed by instance."""
    rates = {}
    with open(path) as activity:
        for line in activity:
            match = ACTIVITY.match(line)
            if not match:
                continue
            pin = match.group(1).replace("\\", "")
            instance, _, port = pin.rpartition(".")
            if port in ("Q", "QN"):
                rates[instance] = float(match.group(2)) / 1e9
    if not rates:
        sys.exit(f"FAILED: no flop output in {path}")
    return rates


def unit_of(instance, depth):
    parts = instance.split(".")[:-1]
    if not parts or not parts[0].startswith("u_"):
        return "(top of level)"
    return ".".join(parts[:depth])


def register_of(instance):
    """A flop's register: its name without bit index and cell suffix."""
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--activity")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--registers", type=int, default=0, help="list this many registers by power")
    args = parser.parse_args()

    rows = read_table(args.table)
    added = {}
    for item in args.macro_mw:
        cell, _, value = item.partition("=")
        added[cell] = float(value)

    # The clock pin's share of a flop's internal power is taken from the dearest flop of the same
    # cell whose output never toggles on the workload, since an idle flop behind a closed gate
    # draws almost nothing. A flop costs at most that for its clock pin.
    rates = read_activity(args.activity) if args.activity else {}
    idle = {}
    for instance, cell, internal, *_ in rows:
        if FLOP.match(cell) and rates.get(instance, 1.0) == 0.0:
            idle[cell] = max(idle.get(cell, internal), internal)

    groups = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(lambda: [0, 0.0, 0.0])
    macros = []
    for instance, cell, internal, switching, leakage, total in rows:
        if PHYSICAL.match(cell):
            continue
        base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)
        groups["leakage"] += leakage
        dynamic = internal + switching
        if not cell.endswith(("_L", "_R", "_SL")):
            extra = added.get(cell, 0.0) / 1000
            macros.append((instance, cell, dynamic, leakage, extra))
            groups["macros"] += dynamic + extra
            continue
        if FLOP.match(base):
            clock_part = min(idle.get(cell, internal), internal) if rates else 0.0
            groups["flop clock pins"] += clock_part
            groups["flop data"] += dynamic - clock_part
            unit = unit_of(instance, args.depth)
            units[unit]["flops"] += 1
            units[unit]["flop_w"] += dynamic
            register = registers[register_of(instance)]
            register[0] += 1
            register[1] += dynamic
            register[2] = max(register[2], rates.get(instance, 0.0))
        elif GATE.match(base):
            groups["clock gates"] += dynamic
        elif CLOCK_TREE.match(instance):
            groups["clock tree"] += dynamic
        else:
            groups["combinational"] += dynamic

    total = sum(groups.values())
    print(f"{'group':<20}{'mW':>10}")
    for name in ("macros", "clock tree", "clock gates", "flop clock pins", "flop data", "combinational", "leakage"):
        print(f"{name:<20}{groups[name] * 1000:>10.3f}")
    print(f"{'total':<20}{total * 1000:>10.3f}")
    print()
    print(f"{'macro':<20}{'cell':<22}{'dynamic mW':>12}{'leakage mW':>12}{'added mW':>10}")
    for instance, cell, dynamic, leakage, extra in sorted(macros):
        print(f"{instance:<20}{cell:<22}{dynamic * 1000:>12.2f}{leakage * 1000:>12.3f}{extra * 1000:>10.2f}")
    print()
    print(f"{'unit':<28}{'flops':>8}{'flop mW':>10}")
    for unit, figures in sorted(units.items(), key=lambda item: -item[1]["flop_w"]):
        print(f"{unit:<28}{int(figures['flops']):>8}{figures['flop_w'] * 1000:>10.3f}")
    if args.registers:
        print()
        print(f"{'register':<48}{'bits':>6}{'mW':>8}{'toggles/cycle':>15}")
        ranked = sorted(registers.items(), key=lambda item: -item[1][1])[:args.registers]
        for name, (bits, power, rate) in ranked:
            print(f"{name:<48}{bits:>6}{power * 1000:>8.3f}{rate:>15.4f}")


if __name__ == "__main__":
    main()
