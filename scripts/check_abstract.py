#!/usr/bin/env python3
"""Abstract check"""

import argparse
import re
import sys

import layout_shapes

GRID = 0.0005


class Results:
    def __init__(self):
        self.failed = 0

    def judge(self, name, ok, detail):
        print(f"abstract check: {'pass' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failed += 1


def same_shapes(first, second):
    def key(shapes):
        return sorted((layer, tuple(round(value / GRID) for value in rect)) for layer, rect in shapes)
    return key(first) == key(second)


def check_pins(results, macro, pins):
    missing = sorted(set(pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(pins))
    different = sorted(name for name in set(pins) & set(macro["pins"])
                       if not same_shapes(pins[name]["shapes"], macro["pins"][name]))
    detail = f"{len(macro['pins'])} pins in the abstract, {len(pins)} in the DEF"
    if missing:
        detail += f", {len(missing)} missing (first {missing[0]})"
    if extra:
        detail += f", {len(extra)} not in the DEF (first {extra[0]})"
    if different:
        name = different[0]
        detail += (f", {len(different)} with another layer or shape (first {name}: abstract "
                   f"{macro['pins'][name]}, DEF {pins[name]['shapes']})")
    results.judge("pins", not missing and not extra and not different, detail)


def check_layers(results, macro, layers):
    top = max(layout_shapes.layer_number(name) for name, _ in layers)
    named = set(re.findall(r"^\s*LAYER (\S+)", macro["text"], re.M))
    above = sorted(name for name in named
                   if re.match(r"^[MV]\d+$", name) and int(name[1:]) + (1 if name[0] == "V" else 0) > top)
    unknown = sorted(name for name in named if re.match(r"^[MV]\d+$", name) and name not in
                     {routing for routing, _ in layers} and not re.match(r"^V\d+$", name))
    results.judge("layers", not above and not unknown,
                  f"the technology routes up to M{top}; the abstract names {len(named)} layers"
                  + (f", above M{top}: {' '.join(above)}" if above else "")
                  + (f", not in the technology: {' '.join(unknown)}" if unknown else ""))


def check_obstructions(results, macro, layers):
    die = (0.0, 0.0, macro["width"], macro["height"])
    for layer, spacing in layers:
        obstructions = [rect for name, rect in macro["obs"] if name == layer]
        pin_shapes = [rect for shapes in macro["pins"].values() for name, rect in shapes if name == layer]
        allowed = [layout_shapes.grow(rect, spacing + GRID, die) for rect in pin_shapes]
        if not obstructions:
            results.judge(f"{layer} closed", False, "no obstruction on this layer")
            continue

        # Open area must lie beside a pin
        open_rects = layout_shapes.subtract(die, obstructions)
        stray = []
        for rect in open_rects:
            near = [hole for hole in allowed if layout_shapes.overlap(hole, rect)]
            rest = layout_shapes.subtract(rect, near) if near else [rect]
            stray += [piece for piece in rest if layout_shapes.area([piece]) > GRID * GRID]
        open_area = layout_shapes.area(open_rects)
        results.judge(f"{layer} closed", not stray,
                      f"{len(obstructions)} obstructions leave {open_area:.3f} um2 open, all within {spacing} um "
                      f"of {len(pin_shapes)} pin shapes" if not stray else
                      f"{len(stray)} open areas away from every pin, {layout_shapes.area(stray):.3f} um2, "
                      f"first at {tuple(round(value, 3) for value in stray[0])}")

        # Pins must stay clear of the obstructions
        covered = [rect for rect in pin_shapes if any(layout_shapes.overlap(rect, obs) for obs in obstructions)]
        results.judge(f"{layer} pins clear", not covered,
                      f"{len(pin_shapes)} pin shapes, {len(covered)} under an obstruction"
                      + (f", first at {covered[0]}" if covered else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("lef", help="abstract of the block")
    args = parser.parse_args()

    results = Results()
    try:
        layers = layout_shapes.routing_layers(args.tech)
        macro = layout_shapes.read_lef_macro(args.lef)
        print(f"abstract check: {args.lef}: {macro['name']}, {macro['width']} x {macro['height']} um, "
              f"{len(macro['pins'])} pins, {len(macro['obs'])} obstructions", flush=True)
        die, pins = layout_shapes.read_def_pins(args.def_file)
        print(f"abstract check: {args.def_file}: die {die}, {len(pins)} pins", flush=True)
        results.judge("outline", abs(die[2] - die[0] - macro["width"]) < GRID
                      and abs(die[3] - die[1] - macro["height"]) < GRID and die[:2] == (0.0, 0.0),
                      f"abstract {macro['width']} x {macro['height']} um, DEF die {die}")
        check_pins(results, macro, pins)
        check_layers(results, macro, layers)
        check_obstructions(results, macro, layers)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        results.judge("inputs", False, f"could not be read: {type(error).__name__}: {error}")
    print(f"abstract check: {'PASS' if not results.failed else 'FAIL'}")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
