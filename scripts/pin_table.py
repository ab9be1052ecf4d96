#!/usr/bin/env python3
"""Writes the place_pin commands that put every signal pin of a DEF where that DEF has it."""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"FAILED: {source} has no units or no PINS section")
    units = int(units.group(1))
    section = section.group(1)
    lines = [f"# Written by scripts/pin_table.py from {source.split('/')[-1]} of release 1.0's layout"]
    count = 0
    for entry in re.split(r"\n(?=    - )", section):
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        name = re.match(r"\s*- (\S+)", entry).group(1)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not layer or not place:
            sys.exit(f"FAILED: pin {name} has no layer or place")
        if place.group(3) != "N":
            sys.exit(f"FAILED: pin {name} is turned {place.group(3)}")
        x1, y1, x2, y2 = (int(v) for v in layer.groups()[1:])
        x = int(place.group(1)) + (x1 + x2) / 2
        y = int(place.group(2)) + (y1 + y2) / 2
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer.group(1)} "
                     f"-location {{{x / units:.3f} {y / units:.3f}}} "
                     f"-pin_size {{{(x2 - x1) / units:.3f} {(y2 - y1) / units:.3f}}}")
        count += 1
    if count == 0:
        sys.exit("FAILED: no signal pin")
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"pin table: {count} pins from {source}")


if __name__ == "__main__":
    main()
