#!/usr/bin/env python3
"""Pin order of the routed block"""

import argparse
import sys

import layout_shapes

HEADER = ("# Pin order of tce_top, written by scripts/pin_order.py from the routed DEF. Do not edit.\n"
          "# The south edge comes first and then the north edge, each from west to east.\n"
          "# x and y give the centre of the pin shape in um.\n"
          "# side layer x y pin")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("output")
    args = parser.parse_args()

    die, pins = layout_shapes.read_def_pins(args.def_file)
    edges = {"south": [], "north": []}
    faults = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if abs(y0 - die[1]) < 1e-6:
            side = "south"
        elif abs(y1 - die[3]) < 1e-6:
            side = "north"
        else:
            faults.append(f"{name} lies on neither the south nor the north edge")
            continue
        edges[side].append(((x0 + x1) / 2, (y0 + y1) / 2, layer, name))
    if faults:
        print(f"pin order: FAIL, {len(faults)} pins out of place, first: {faults[0]}")
        return 1

    with open(args.output, "w") as handle:
        print(HEADER, file=handle)
        for side in ("south", "north"):
            for x, y, layer, name in sorted(edges[side]):
                print(f"{side} {layer} {x:.3f} {y:.3f} {name}", file=handle)
    print(f"pin order: {len(edges['south'])} south and {len(edges['north'])} north pins of {args.def_file} "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
