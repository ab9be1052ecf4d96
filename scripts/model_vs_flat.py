#!/usr/bin/env python3
import argparse
import pathlib
import sys

LIMIT_PS = 5.0


def read_figures(path, side):
    # {arc: (figure in ps, or None, and the reason)}
    if not path.is_file() or not path.read_text().strip():
        sys.exit(f"FAIL: {path} is missing or empty, so the {side} side did not run")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(maxsplit=3)
        if len(fields) >= 3 and fields[1] == side and fields[2] == "missing":
            figures[fields[0]] = (None, fields[3] if len(fields) > 3 else "no reason given")
            continue
        try:
            arc, line_side, value = fields
            if line_side != side:
                raise ValueError
            figures[arc] = (float(value), "")
        except ValueError:
            sys.exit(f"FAIL: {path} line {number} does not parse: {line}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--explained", type=pathlib.Path,
                        help="lines of 'ARC REASON' for differences beyond the limit, or arcs a model cannot hold, that are understood")
    args = parser.parse_args()

    flat = read_figures(args.folder / "flat.txt", "flat")
    model = {}
    for side in ("tracker", "cpr_top"):
        model.update(read_figures(args.folder / f"{side}.txt", side))
    explained = {}
    if args.explained:
        for line in args.explained.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                arc, reason = line.split(maxsplit=1)
                explained[arc] = reason

    # Every arc must have both figures.
    failed = 0
    unmodelled = 0
    print(f"{'arc':36} {'model ps':>9} {'flat ps':>9} {'diff ps':>9}  verdict")
    for arc in sorted(set(flat) | set(model), key=lambda name: (not name.startswith("tracker"), name)):
        model_ps, model_reason = model.get(arc, (None, "no model figure was written"))
        flat_ps, flat_reason = flat.get(arc, (None, "no flat figure was written"))
        if model_ps is None and flat_ps is not None and arc in explained:
            print(f"{arc:36} {'-':>9} {flat_ps:9.1f} {'-':>9}  not in the model, explained: {explained[arc]}")
            unmodelled += 1
            continue
        if model_ps is None or flat_ps is None:
            failed += 1
            columns = [f"{value:9.1f}" if value is not None else f"{'-':>9}" for value in (model_ps, flat_ps)]
            print(f"{arc:36} {columns[0]} {columns[1]} {'-':>9}  FAIL: {model_reason or flat_reason}")
            continue
        difference = model_ps - flat_ps
        if abs(difference) <= LIMIT_PS:
            verdict = "pass"
        elif arc in explained:
            verdict = f"explained: {explained[arc]}"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{arc:36} {model_ps:9.1f} {flat_ps:9.1f} {difference:+9.1f}  {verdict}")

    total = len(set(flat) | set(model))
    if failed:
        print(f"model check FAILED: {failed} of {total} arcs missing or more than {LIMIT_PS:.0f} ps from flat timing")
        sys.exit(1)
    print(f"model check passed: {total - unmodelled} arcs within {LIMIT_PS:.0f} ps of flat timing, "
          f"{unmodelled} not in the model with the reason given")


if __name__ == "__main__":
    main()
