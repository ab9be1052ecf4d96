#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: prefix_modules.py REFERENCE_TREE PREFIX OUTPUT_FOLDER")
    tree, prefix, output = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])

    # The PLL is a hard macro, so both copies share its behavioural model.
    files = [name for name in json.loads((tree / "designs/cpr_top.json").read_text())["files"]
             if name != "rtl/cpr_pll.sv"]
    texts = {name: (tree / name).read_text() for name in files}

    # MODULES AND PACKAGES
    declared = set()
    for text in texts.values():
        declared.update(re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)",
                                   text, re.MULTILINE))
    if "cpr_top" not in declared or "tracker" not in declared:
        sys.exit(f"prefix_modules: cpr_top or tracker not declared in {tree}")

    # A prefixed name that the sources already use would merge two objects.
    identifiers = set(re.findall(r"\w+", "\n".join(texts.values())))
    taken = sorted(prefix + name for name in declared if prefix + name in identifiers)
    if taken:
        sys.exit(f"prefix_modules: the sources already use {', '.join(taken)}")

    # RENAMED COPIES
    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")
    output.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        target = output / Path(name).name
        target.write_text(pattern.sub(lambda match: prefix + match.group(1), text))
        print(target)
    print(f"prefix_modules: {len(declared)} names given the prefix {prefix} in {len(files)} files",
          file=sys.stderr)


if __name__ == "__main__":
    main()
