#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy as np

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
QUOTED = re.compile(r'"([^"]*)"')
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")
SPECIAL_WIRE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+(.*)")


def fail(message):
    print(f"IR MAP FAIL: {message}")
    sys.exit(1)


# INPUTS
def read_voltages(path, supply):
    names, xs, ys, volts = [], [], [], []
    with open(path) as table:
        header = table.readline().rstrip("\n").split(",")
        if header != VOLTAGE_HEADER:
            fail(f"{path}: header is {header}, not the solver's voltage table")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            try:
                x, y, volt = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path} line {number}: no number in {fields[3:]}")
            if not -0.1 * supply <= volt <= 1.1 * supply:
                fail(f"{path} line {number}: {volt} V lies outside the supply's range")
            names.append(fields[0].replace("\\", ""))
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not names:
        fail(f"{path}: no nodes")
    return names, np.array(xs), np.array(ys), np.array(volts)


def read_powers(path):
    """Instance powers in W from the check's own script (its watts list)."""
    for line in open(path):
        if line.startswith("set ::so::watts "):
            tokens = QUOTED.findall(line)
            if not tokens or len(tokens) % 2:
                fail(f"{path}: watts list is not in name and value pairs")
            try:
                return {name.replace("\\", ""): float(value) for name, value in zip(tokens[0::2], tokens[1::2])}
            except ValueError:
                fail(f"{path}: a power in the watts list is not a number")
    fail(f"{path}: no watts list")


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, net, macro_sizes):
    """Die, macros with their box, and the net's special wires by layer."""
    die, macros, wires = None, [], {}
    dbu = 1000.0
    section, current = None, None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                points = [(float(a), float(b)) for a, b in POINT.findall(line)]
                die = (points[0][0] / dbu, points[0][1] / dbu, points[1][0] / dbu, points[1][1] / dbu)
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in macro_sizes:
                placed = POINT.search(line)
                width, height = macro_sizes[words[2]]
                if words[-2] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(placed.group(1)) / dbu, float(placed.group(2)) / dbu
                macros.append((words[1], words[2], (x, y, x + width, y + height)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    current = words[1]
                    continue
                match = SPECIAL_WIRE.search(line)
                if current != net or not match or int(match.group(2)) == 0:
                    continue
                points = POINT.findall(match.group(4))
                if len(points) != 2:
                    continue
                (x0, y0), (x1, y1) = points
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                box = tuple(float(value) / dbu for value in (x0, y0, x1, y1))
                wires.setdefault(match.group(1), []).append((float(match.group(2)) / dbu, box))
    if die is None:
        fail(f"{path}: no DIEAREA")
    if not wires:
        fail(f"{path}: no special wires of {net}")
    return die, macros, wires


# FEED SPANS
def rail_spans(wires):
    """Spans of the M1 rails between the M5 straps that cross them.

    An end span is fed from one side only, so its drop grows with the square of its length.
    """
    straps = [box for width, box in wires.get("M5", []) if box[0] == box[2]]
    spans = []
    for width, (x0, y, x1, _) in wires.get("M1", []):
        left, right = min(x0, x1), max(x0, x1)
        feeds = sorted({strap[0] for strap in straps
                        if min(strap[1], strap[3]) <= y <= max(strap[1], strap[3]) and left <= strap[0] <= right})
        if not feeds:
            spans.append(("unfed", y, left, right))
            continue
        spans.append(("west end", y, left, feeds[0]))
        spans.extend(("between", y, a, b) for a, b in zip(feeds, feeds[1:]))
        spans.append(("east end", y, feeds[-1], right))
    return spans


def span_of(spans, x, y, rail_pitch):
    best = None
    for kind, rail_y, left, right in spans:
        if abs(rail_y - y) <= rail_pitch / 2 and left <= x <= right:
            if best is None or abs(rail_y - y) < abs(best[1] - y):
                best = (kind, rail_y, left, right)
    return best


def macro_relation(macros, x, y, halo):
    for name, master, (x0, y0, x1, y1) in macros:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"over {master}"
        if x0 - halo <= x <= x1 + halo and y0 - halo <= y <= y1 + halo:
            return f"in the halo of {master}"
        gap = max(x0 - x, x - x1, y0 - y, y - y1)
        if gap <= 2 * halo:
            return f"{gap:.2f} um from {master}"
    return ""


# PICTURE
def colour(values):
    """Blue through green and yellow to red."""
    stops = np.array([[0, 0, 128], [0, 96, 255], [0, 200, 120], [255, 230, 0], [255, 96, 0], [200, 0, 0]], float)
    position = np.clip(values, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def draw_map(path, die, xs, ys, drops, scale_mv, macros, wires, worst, pixel_um):
    columns = int(np.ceil(die[2] / pixel_um))
    rows = int(np.ceil(die[3] / pixel_um))
    grid = np.full((rows, columns), -1.0)
    column = np.clip((xs / pixel_um).astype(int), 0, columns - 1)
    row = np.clip(((die[3] - ys) / pixel_um).astype(int), 0, rows - 1)
    np.maximum.at(grid, (row, column), drops * 1e3)

    # A hot spot is one rail and a cell wide, so each pixel shows the worst of its neighbours.
    padded = np.pad(grid, 1, constant_values=-1.0)
    grid = np.max([padded[1 + dr:1 + dr + rows, 1 + dc:1 + dc + columns]
                   for dr in (-1, 0, 1) for dc in (-1, 0, 1)], axis=0)
    image = colour(grid / scale_mv)
    image[grid < 0] = (40, 40, 40)

    def to_pixel(x, y):
        return (int(np.clip(x / pixel_um, 0, columns - 1)), int(np.clip((die[3] - y) / pixel_um, 0, rows - 1)))

    for width, (x0, y0, x1, y1) in wires.get("M5", []):
        if x0 != x1:
            continue
        c, r0 = to_pixel(x0, max(y0, y1))
        _, r1 = to_pixel(x0, min(y0, y1))
        image[r0:r1 + 1, c] = (160, 160, 160)
    for name, master, (x0, y0, x1, y1) in macros:
        c0, r0 = to_pixel(x0, y1)
        c1, r1 = to_pixel(x1, y0)
        image[r0:r1 + 1, [c0, c1]] = (255, 255, 255)
        image[[r0, r1], c0:c1 + 1] = (255, 255, 255)
    c, r = to_pixel(worst[0], worst[1])
    image[max(r - 6, 0):r + 7, c] = (255, 0, 255)
    image[r, max(c - 6, 0):c + 7] = (255, 0, 255)

    # Scale bar on the right, from zero at the bottom to the full scale at the top.
    bar = np.repeat(colour(np.linspace(1, 0, rows))[:, None, :], 8, axis=1)
    gap = np.full((rows, 4, 3), 40, np.uint8)
    write_png(path, np.concatenate([image, gap, bar], axis=1).repeat(2, axis=0).repeat(2, axis=1))


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Static drop map of one supply net from the sign-off's solver tables.")
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off's ir check")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--powers", help="the check's NET.tcl, for the instance powers")
    parser.add_argument("--def", dest="layout", help="final DEF, for the straps, rails and macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro, for its size")
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--tile", type=float, default=5.0, help="tile edge in um for the power sums")
    parser.add_argument("--worst", type=int, default=8)
    parser.add_argument("--png", help="picture of the drop map")
    parser.add_argument("--scale-mv", type=float, default=3.5, help="drop at the top of the colour scale")
    args = parser.parse_args()

    names, xs, ys, volts = read_voltages(args.voltages, args.supply)
    drops = volts if volts.mean() < args.supply / 2 else args.supply - volts
    powers = read_powers(args.powers) if args.powers else {}
    watts = np.array([powers.get(name, 0.0) for name in names])
    if args.powers:
        missing = set(powers) - set(names)
        if missing:
            fail(f"{len(missing)} of {len(powers)} instance powers match no node, such as {sorted(missing)[0]}")

    die, macros, wires, spans = None, [], {}, []
    if args.layout:
        die, macros, wires = read_def(args.layout, args.net, read_macro_sizes(args.lef))
        spans = rail_spans(wires)

    order = np.argsort(-drops)
    worst = order[0]
    print(f"net {args.net}: {len(names)} nodes, worst {drops[worst] * 1e3:.3f} mV "
          f"({100 * drops[worst] / args.supply:.3f} %), mean {drops.mean() * 1e3:.3f} mV")
    if args.powers:
        print(f"power: {watts.sum() * 1e3:.3f} mW on {len(powers)} instances")

    # worst nodes
    print("\nworst nodes")
    print(f"{'instance':42} {'x':>8} {'y':>8} {'mV':>6} {'uW':>7}  feed")
    shown, seen = 0, set()
    for index in order:
        key = (round(xs[index], 1), round(ys[index], 2))
        if watts[index] == 0 and args.powers or key in seen:
            continue
        seen.add(key)
        feed = ""
        if spans:
            span = span_of(spans, xs[index], ys[index], 0.54)
            if span:
                kind, rail_y, left, right = span
                feed = f"{kind} span {left:.2f}-{right:.2f} ({right - left:.2f} um) of rail y {rail_y:.2f}"
            relation = macro_relation(macros, xs[index], ys[index], args.halo)
            feed += f"; {relation}" if relation else ""
        print(f"{names[index][:42]:42} {xs[index]:8.3f} {ys[index]:8.3f} {drops[index] * 1e3:6.3f} "
              f"{watts[index] * 1e6:7.2f}  {feed}")
        shown += 1
        if shown == args.worst:
            break

    # feed spans
    if spans:
        print("\nfeed spans of the M1 rails (length from the rail's end or a strap to the next strap)")
        print(f"{'kind':9} {'spans':>6} {'longest um':>11} {'worst mV':>9} {'uW':>9} {'top cell uW':>12}")
        for kind in ("west end", "between", "east end", "unfed"):
            chosen = [span for span in spans if span[0] == kind]
            if not chosen:
                continue
            inside = np.zeros(len(names), bool)
            for _, rail_y, left, right in chosen:
                inside |= (np.abs(ys - rail_y) < 0.1) & (xs >= left) & (xs <= right)
            longest = max(right - left for _, _, left, right in chosen)
            print(f"{kind:9} {len(chosen):6} {longest:11.2f} {drops[inside].max(initial=0) * 1e3:9.3f} "
                  f"{watts[inside].sum() * 1e6:9.1f} {watts[inside].max(initial=0) * 1e6:12.2f}")

    # power tiles
    if args.powers:
        print(f"\npower by {args.tile:g} um tile, without macros (top 6 and the worst node's)")
        cells = np.array([not any(name == macro[0] for macro in macros) for name in names]) if macros else \
            np.ones(len(names), bool)
        tile_x = np.floor(xs / args.tile).astype(int)
        tile_y = np.floor(ys / args.tile).astype(int)
        totals = {}
        for tx, ty, power in zip(tile_x[cells], tile_y[cells], watts[cells]):
            totals[(tx, ty)] = totals.get((tx, ty), 0.0) + power
        ranked = sorted(totals.items(), key=lambda item: -item[1])
        mean = np.mean(list(totals.values()))
        for (tx, ty), power in ranked[:6] + [((tile_x[worst], tile_y[worst]), totals.get((tile_x[worst], tile_y[worst]), 0))]:
            inside = (tile_x == tx) & (tile_y == ty)
            print(f"  x {tx * args.tile:6.1f}-{(tx + 1) * args.tile:6.1f} y {ty * args.tile:6.1f}-{(ty + 1) * args.tile:6.1f}: "
                  f"{power * 1e6:7.1f} uW ({power / mean:4.2f} x mean), worst {drops[inside].max() * 1e3:.3f} mV")

    if args.png:
        if die is None:
            die = (0.0, 0.0, float(xs.max()), float(ys.max()))
        draw_map(args.png, die, xs, ys, drops, args.scale_mv, macros, wires, (xs[worst], ys[worst]), 0.27)
        print(f"\npicture: {args.png} (0 to {args.scale_mv:g} mV, M5 straps of {args.net} grey, macros white, "
              f"worst node magenta)")


if __name__ == "__main__":
    main()
