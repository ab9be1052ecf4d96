#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\(|#)")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), Counter())
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                current[match.group(1)] += 1
    return modules


def flatten(name, modules, stop, memo):
    if name in memo:
        return memo[name]
    counts = Counter()
    for cell, number in modules[name].items():
        if cell in modules and cell not in stop:
            for key, value in flatten(cell, modules, stop, memo).items():
                counts[key] += value * number
            continue
        if cell in stop:
            counts["block:" + cell] += number
            continue
        vt = KIT_SUFFIX.search(cell)
        if vt is None:
            counts["macro"] += number
        elif PHYSICAL_ONLY.match(cell):
            counts["physical"] += number
        else:
            counts[vt.group(1)] += number
    memo[name] = counts
    return counts


def share(counts):
    cells = counts["L"] + counts["R"] + counts["SL"]
    return cells, counts["SL"], (100.0 * counts["SL"] / cells if cells else 0.0)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of final netlists")
    parser.add_argument("netlists", nargs="+", type=Path, help="final netlists, one level each")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    # LEVELS
    levels = {}
    modules = {}
    for path in args.netlists:
        if not path.is_file():
            sys.exit(f"vt_share: {path} does not exist")
        found = read_netlist(path)
        used = {cell for counts in found.values() for cell in counts}
        roots = [name for name in found if name not in used]
        if len(roots) != 1:
            sys.exit(f"vt_share: {path} has {len(roots)} top modules, expected one")
        levels[roots[0]] = path
        modules.update(found)

    blocks = set(levels)
    per_level = {}
    for name in levels:
        per_level[name] = flatten(name, modules, blocks - {name}, {})

    # WHOLE CHIP
    # Hardened blocks are counted once for every instance that a level above them holds.
    instances = Counter({name: 0 for name in levels})
    used_anywhere = {block for counts in per_level.values() for block in counts if block.startswith("block:")}
    chip_roots = [name for name in levels if "block:" + name not in used_anywhere]

    def count_instances(name, multiple):
        instances[name] += multiple
        for key, number in per_level[name].items():
            if key.startswith("block:"):
                count_instances(key[len("block:"):], multiple * number)

    for root in chip_roots:
        count_instances(root, 1)

    total = Counter()
    for name, counts in per_level.items():
        for key in ("L", "R", "SL"):
            total[key] += counts[key] * instances[name]

    # REPORT
    failed = []
    print(f"{'level':<16} {'instances':>9} {'cells':>9} {'SLVT':>9} {'share %':>8}")
    for name in levels:
        cells, slvt, percent = share(per_level[name])
        print(f"{name:<16} {instances[name]:>9} {cells:>9} {slvt:>9} {percent:>8.2f}")
        if percent > args.limit:
            failed.append(name)
    cells, slvt, percent = share(total)
    print(f"{'overall':<16} {'':>9} {cells:>9} {slvt:>9} {percent:>8.2f}")
    if percent > args.limit:
        failed.append("overall")

    if failed:
        print(f"VT SHARE FAIL: SLVT above {args.limit:g}% in {', '.join(failed)}")
        return 1
    print(f"VT SHARE PASS: SLVT at most {args.limit:g}% on every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
