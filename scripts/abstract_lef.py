#!/usr/bin/env python3
"""Abstract with pins cut free"""

import argparse
import re
import sys

import layout_shapes

HEADER = "# Abstract of tce_top, written by flow/views.tcl and scripts/abstract_lef.py from the routed layout. Do not edit."


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("closed", help="abstract with every layer in use closed over the die")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the closed abstract and the spacing of each routing layer
    macro = layout_shapes.read_lef_macro(args.closed)
    layers = layout_shapes.routing_layers(args.tech)
    die = (0.0, 0.0, macro["width"], macro["height"])
    print(f"abstract: {macro['name']} {macro['width']} x {macro['height']} um, {len(macro['pins'])} pins, "
          f"routing layers {' '.join(name for name, _ in layers)}", flush=True)

    # Close each routing layer over the die, less each pin grown by the layer's largest spacing
    lines = ["  OBS"]
    routing = {name for name, _ in layers}
    kept = {}
    for layer, rect in macro["obs"]:
        if layer not in routing:
            kept.setdefault(layer, []).append(rect)
    for layer, rects in kept.items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(number(v) for v in rect)} ;" for rect in rects]
    for layer, spacing in layers:
        holes = [layout_shapes.grow(rect, spacing, die)
                 for shapes in macro["pins"].values() for pin_layer, rect in shapes if pin_layer == layer]
        rects = layout_shapes.subtract(die, holes)
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(number(v) for v in rect)} ;" for rect in rects]
        print(f"abstract: {layer} closed in {len(rects)} rectangles around {len(holes)} pin shapes, "
              f"{spacing} um clear of each", flush=True)
    lines.append("  END")

    # Write the header, the pins as written, and the new obstructions
    text = macro["text"]
    start = text.index("VERSION")
    body = text[start:]
    replaced, count = re.subn(r"^\s*OBS\s*\n.*?^\s*END\s*$", lambda _: "\n".join(lines), body, count=1,
                              flags=re.M | re.S)
    if count != 1:
        print("abstract: FAIL, the closed abstract has no OBS section")
        return 1
    with open(args.output, "w") as handle:
        handle.write(HEADER + "\n" + replaced)
    print(f"abstract: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
