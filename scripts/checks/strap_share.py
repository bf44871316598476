#!/usr/bin/env python3
# Track share of the power straps on M4 to M7

import argparse
import bisect
import re
import sys

LIMIT = 20.0
LAYERS = ("M4", "M5", "M6", "M7")
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "SHIELD"}


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if not (direction and width and spacing):
            raise ValueError(f"layer {name} lacks a direction, width or spacing")

        # Read the PRL spacing table as rows of (width, spacing at run length 0)
        table = []
        block = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.M | re.S)
        if block:
            for row_width, first in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", block.group(1)):
                table.append((float(row_width), float(first)))
        layers[name] = {"vertical": direction.group(1) == "VERTICAL", "width": float(width.group(1)),
                        "spacing": float(spacing.group(1)), "table": table}
    return layers


def wide_spacing(layer, width):
    spacing = layer["spacing"]
    for row_width, row_spacing in layer["table"]:
        if width > row_width:
            spacing = max(spacing, row_spacing)
    return spacing


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\s*$", text, re.M | re.S)
    return found.group(1) if found else None


def read_points(tokens, start):
    points = []
    index = start
    while index < len(tokens) and tokens[index] not in ("+", "NEW"):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise ValueError(f"a point of {len(values)} values")
            x, y = values[0], values[1]
            last = points[-1] if points else None
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            index = close + 1
        elif token in ("DO", "BY", "STEP"):
            index += 2 if token != "STEP" else 3
        elif token == "MASK":
            index += 2
        elif re.fullmatch(r"[A-Za-z_][\w\[\]./-]*", token):
            index += 1
        else:
            raise ValueError(f"unexpected '{token}' in a route")
    return points, index


def read_special_wires(text):
    block = section(text, "SPECIALNETS")
    if block is None:
        raise ValueError("no SPECIALNETS section")
    wires = []
    nets = 0
    for statement in block.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError(f"cannot read '{' '.join(tokens[:6])}'")
        nets += 1
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            index += 1

        # Walk the net's attributes and route pieces
        while index < len(tokens):
            if tokens[index] == "NEW" or (tokens[index] == "+" and tokens[index + 1] in ROUTE_KEYS):
                if tokens[index] == "+":
                    index += 3 if tokens[index + 1] == "SHIELD" else 2
                else:
                    index += 1
                if tokens[index] == "+" and tokens[index + 1] == "RECT":
                    raise ValueError("a route written as RECT")
                layer, width = tokens[index], int(tokens[index + 1])
                index += 2
                while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                points, index = read_points(tokens, index)
                if width > 0:
                    for first, second in zip(points, points[1:]):
                        wires.append((layer, width, first, second))
            elif tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
                raise ValueError(f"a {tokens[index + 1]} shape in a special net")
            elif tokens[index] == "+":
                index += 2
                while index < len(tokens) and tokens[index] != "+" and tokens[index] != "NEW":
                    index += 1
            else:
                raise ValueError(f"unexpected '{tokens[index]}' in a special net")
    return wires, nets


def main():
    parser = argparse.ArgumentParser(description="Hold the power straps to 20% of the tracks on M4 to M7.")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("design", help="DEF with special nets and tracks")
    options = parser.parse_args()
    print(f"straps: reading {options.lef} and {options.design}")

    try:
        layers = read_lef(options.lef)
        with open(options.design) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise ValueError("no UNITS line")
        units = int(units.group(1))

        # Take the core as the box around every row
        rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                          text, re.M)
        if not rows:
            raise ValueError("no ROW lines")
        heights = sorted({int(r[1]) for r in rows})
        height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
        if height <= 0:
            raise ValueError("the row height cannot be found from fewer than two rows")
        core = [min(int(r[0]) for r in rows), min(int(r[1]) for r in rows),
                max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows), max(heights) + height]
        tracks = {}
        track_lines = re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;",
                                 text, re.M)
        for axis, start, count, step, layer in track_lines:
            tracks.setdefault((layer, axis), set()).update(int(start) + k * int(step) for k in range(int(count)))
        if len(track_lines) != len(re.findall(r"^TRACKS\s", text, re.M)):
            raise ValueError("a TRACKS line of another form, such as one with masks, cannot be read")
        if len(rows) != len(re.findall(r"^ROW\s", text, re.M)):
            raise ValueError("a ROW line of another form cannot be read")
        wires, nets = read_special_wires(text)
    except (OSError, ValueError, IndexError) as error:
        print(f"straps: cannot be read: {error}")
        print("straps: FAIL")
        return 1

    print(f"straps: core ({core[0] / units:.3f} {core[1] / units:.3f}) to ({core[2] / units:.3f} {core[3] / units:.3f}) um, "
          f"{nets} special nets, {len(wires)} supply wire segments")
    failed = False
    for name in LAYERS:
        if name not in layers:
            print(f"straps: {name} is not a routing layer of the technology")
            failed = True
            continue
        layer = layers[name]

        # Take the preferred-direction tracks that cross the core
        axis = "X" if layer["vertical"] else "Y"
        low, high = (core[0], core[2]) if layer["vertical"] else (core[1], core[3])
        grid = sorted(t for t in tracks.get((name, axis), ()) if low <= t <= high)
        if not grid:
            print(f"straps: {name} has no {axis} tracks in the core")
            failed = True
            continue

        # Mark the tracks under a strap and those that a wire of minimum width cannot use beside it
        under = set()
        blocked = set()
        straps = 0
        across = 0
        for layer_name, width, first, second in wires:
            if layer_name != name:
                continue
            along = first[0] == second[0] if layer["vertical"] else first[1] == second[1]
            if not along or first == second:
                across += 1
                continue
            straps += 1
            centre = first[0] if layer["vertical"] else first[1]
            reach = round((wide_spacing(layer, width / units) + layer["width"] / 2) * units)
            for target, margin in ((under, 0), (blocked, reach)):
                left = bisect.bisect_right(grid, centre - width / 2 - margin)
                right = bisect.bisect_left(grid, centre + width / 2 + margin)
                target.update(grid[left:right])
        share = 100.0 * len(blocked) / len(grid)
        print(f"straps: {name} {'vertical' if layer['vertical'] else 'horizontal'}, {straps} strap segments, "
              f"{len(grid)} tracks, {len(under)} under straps ({100.0 * len(under) / len(grid):.1f}%), "
              f"{len(blocked)} blocked ({share:.1f}%)" + (f", {across} supply wires across" if across else ""))
        if share > LIMIT:
            print(f"straps: {name} share {share:.1f}% is over {LIMIT:.0f}%")
            failed = True

    print(f"straps: a track counts as blocked when a wire of minimum width on it would break the "
          f"spacing to a strap, limit {LIMIT:.0f}% on each layer")
    print(f"straps: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
